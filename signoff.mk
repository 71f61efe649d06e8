# FULL SIGN-OFF
# make signoff rebuilds both levels from synthesis to GDS, writes the views, runs the
# signoff command at each level and then the project's own checks. The tile's sign-off
# runs beside the top's build, and the top's sign-off beside the own checks that do not
# read it; each flow keeps its pinned thread count, so the layout is the same as in a
# serial run. The power breakdown and the spare report read sign-off's instance power,
# so they come last. Every step runs even after a failure, and the exit status gives the
# verdict of all of them.
# The boundary timing is compared with Release 1.4's hand-off views where
# RELEASE_1_4_VIEWS names their folder (<1.4 build>/eco/views). Without it the comparison
# is listed in checks.txt as not run.
SIGNOFF_OUT := build/signoff
RELEASE_1_4_VIEWS ?=
OWN_CHECKS := fourstate fourstate-netlist tile-check top-final-check top-scan-enable flat-timing port-insertion slvt-share \
	scan-shift-tile scan-shift-top pin-check $(if $(RELEASE_1_4_VIEWS),view-compare-1.4)
LATE_CHECKS := spare-report power-breakdown
# The checks' own make runs are named through a variable, so that make -n lists the loops
# below and runs none of them. Make runs a line that names $(MAKE) directly even under -n,
# and the loops would then write their logs and check lists.
CHECK_MAKE = $(MAKE) --no-print-directory -j1

.PHONY: signoff signoff-build signoff-tile-build signoff-top-build signoff-run signoff-run-tile signoff-run-top
.PHONY: signoff-checks signoff-late-checks views tile-view-files top-view-files top-final-check fourstate view-compare-1.4

signoff:
	$(MAKE) --no-print-directory signoff-tile-build
	status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-top-build signoff-run-tile || status=1; \
	$(MAKE) --no-print-directory -k -j2 signoff-run-top signoff-checks || status=1; \
	$(MAKE) --no-print-directory signoff-late-checks || status=1; \
	exit $$status

signoff-build: signoff-tile-build
	$(MAKE) --no-print-directory signoff-top-build

signoff-tile-build:
	$(MAKE) --no-print-directory -j1 tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views

# The steps of each build run one after the other (-j1), also under make -j2 above.
signoff-top-build:
	$(MAKE) --no-print-directory -j1 top-synth top-floorplan top-place top-cts top-route top-eco top-final
	$(MAKE) --no-print-directory -j1 views

signoff-run: signoff-run-tile signoff-run-top

signoff-run-tile:
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/dcg_tile.toml --out $(SIGNOFF_OUT)/dcg_tile > $(SIGNOFF_OUT)/dcg_tile.log 2>&1; \
	status=$$?; tail -3 $(SIGNOFF_OUT)/dcg_tile.log; exit $$status

signoff-run-top:
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/tieke_dcg.toml --out $(SIGNOFF_OUT)/tieke_dcg > $(SIGNOFF_OUT)/tieke_dcg.log 2>&1; \
	status=$$?; tail -3 $(SIGNOFF_OUT)/tieke_dcg.log; exit $$status

signoff-checks:
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	{ for check in $(OWN_CHECKS); do \
		if $(CHECK_MAKE) $$check > $(SIGNOFF_OUT)/$$check.log 2>&1; then \
			echo "$$check: pass"; \
		else \
			echo "$$check: FAIL (see $(SIGNOFF_OUT)/$$check.log)"; status=1; \
		fi; \
	done; \
	$(if $(RELEASE_1_4_VIEWS),,echo "view-compare-1.4: not run (no RELEASE_1_4_VIEWS given)";) } | tee $(SIGNOFF_OUT)/checks.txt; \
	! grep -q FAIL $(SIGNOFF_OUT)/checks.txt

signoff-late-checks:
	mkdir -p $(SIGNOFF_OUT)
	for check in $(LATE_CHECKS); do \
		if $(CHECK_MAKE) $$check > $(SIGNOFF_OUT)/$$check.log 2>&1; then \
			echo "$$check: pass"; \
		else \
			echo "$$check: FAIL (see $(SIGNOFF_OUT)/$$check.log)"; \
		fi; \
	done | tee $(SIGNOFF_OUT)/late_checks.txt; \
	! grep -q FAIL $(SIGNOFF_OUT)/late_checks.txt

view-compare-1.4:
	test -s "$(RELEASE_1_4_VIEWS)/tieke_dcg/tieke_dcg_ss.lib" || { \
		echo "view-compare-1.4: no 1.4 top views in '$(RELEASE_1_4_VIEWS)' (RELEASE_1_4_VIEWS=<1.4 build>/eco/views)"; exit 1; }
	$(MAKE) --no-print-directory view-compare OLD_VIEWS=$(RELEASE_1_4_VIEWS) OLD_LABEL=1.4 NEW_LABEL=2.0

fourstate:
	bash scripts/fourstate.sh build/fourstate

# The top's chains are traced on its final database, after every repair has run.
top-final-check:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tieke_dcg/check_chains.tcl RUN_LOG_NAME_STEM=check_chains_final \
		CHECK_DB=$(TOP_RESULTS)/6_final.odb
	grep -q "^chains: pass" $(TOP_LOGS)/check_chains_final.log

# VIEWS
# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode for both levels,
# in build/views.
VIEWS_OUT := $(CURDIR)/build/views

views: tile-view-files top-view-files

tile-view-files: tile-views
	mkdir -p $(VIEWS_OUT)/dcg_tile
	cp $(TILE_VIEWS)/dcg_tile.lef $(TILE_VIEWS)/dcg_tile_ss.lib $(TILE_VIEWS)/dcg_tile_tt.lib \
		$(TILE_VIEWS)/dcg_tile_ff.lib $(VIEWS_OUT)/dcg_tile/
	cp $(TILE_RESULTS)/6_final.v $(VIEWS_OUT)/dcg_tile/dcg_tile.v
	cp $(TILE_RESULTS)/6_final.gds $(VIEWS_OUT)/dcg_tile/dcg_tile.gds
	cp $(TILE_RESULTS)/6_final.spef $(VIEWS_OUT)/dcg_tile/dcg_tile.spef
	for mode in func shift; do \
		$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_mode_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode \
			VIEW_DB=$(TILE_RESULTS)/6_final.odb VIEW_SPEF=$(TILE_RESULTS)/6_final.spef \
			MODE_SDC=$(CURDIR)/constraints/dcg_tile/$$mode.sdc MODE_OUT=$(VIEWS_OUT)/dcg_tile/dcg_tile_$$mode.sdc || exit 1; \
		test -s $(VIEWS_OUT)/dcg_tile/dcg_tile_$$mode.sdc || exit 1; \
	done

TOP_VIEW_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
	VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
	VIEW_SDC=$(CURDIR)/constraints/tieke_dcg/views.sdc

top-view-files:
	test -f $(TOP_RESULTS)/6_final.odb
	mkdir -p $(VIEWS_OUT)/tieke_dcg
	$(TOP_VIEW_RUN) RUN_LOG_NAME_STEM=views_ss VIEW_CORNER=slow VIEW_LIBRARY=tieke_dcg_ss \
		VIEW_LIB=$(VIEWS_OUT)/tieke_dcg/tieke_dcg_ss.lib VIEW_LEF=$(VIEWS_OUT)/tieke_dcg/tieke_dcg.lef
	$(TOP_VIEW_RUN) RUN_LOG_NAME_STEM=views_ff VIEW_CORNER=fast VIEW_LIBRARY=tieke_dcg_ff VIEW_EARLY=1 \
		VIEW_LIB=$(VIEWS_OUT)/tieke_dcg/tieke_dcg_ff.lib
	cp $(TOP_RESULTS)/6_final.v $(VIEWS_OUT)/tieke_dcg/tieke_dcg.v
	cp $(TOP_RESULTS)/6_final.gds $(VIEWS_OUT)/tieke_dcg/tieke_dcg.gds
	cp $(TOP_RESULTS)/6_final.spef $(VIEWS_OUT)/tieke_dcg/tieke_dcg.spef
	for mode in func shift; do \
		$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_mode_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode \
			VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
			MODE_SDC=$(CURDIR)/constraints/tieke_dcg/$$mode.sdc MODE_OUT=$(VIEWS_OUT)/tieke_dcg/tieke_dcg_$$mode.sdc || exit 1; \
		test -s $(VIEWS_OUT)/tieke_dcg/tieke_dcg_$$mode.sdc || exit 1; \
	done
