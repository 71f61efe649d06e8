# RELEASE 1.4: THE REGISTER PORT'S RESET FIX, IN METAL ONLY
# The patches in eco/ are applied to copies of the RTL, the model and the benches under
# build/eco/src, in the order of their names; rtl/, model/ and tb/ stay 1.3's. The change
# is made on the final 1.3 top by rewiring spare cells (eco/spare_patch.txt) and is signed
# off as the level tieke_dcg_eco2 (signoff/tieke_dcg_eco2.toml).
ECO_BUILD := $(CURDIR)/build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(CURDIR)/eco/*.patch))
ECO_DESIGN := designs/tieke_dcg_eco2.json

.PHONY: eco-sources eco-fourstate

eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
		patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch_file || exit 1; \
	done
	! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .

# SYNTHESIS OF THE PATCHED RTL
# The top's own synthesis settings on the patched copies. Its netlist is files.synth of the
# ECO level, so sign-off's equivalence check compares the ECO layout with it.
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RTL_FILES = $(ECO_SRC)/rtl/common/dcg_pkg.sv $(ECO_SRC)/rtl/common/dcg_clock_gate.sv \
	$(ECO_SRC)/rtl/common/dcg_sync_2ff.sv $(ECO_SRC)/rtl/common/dcg_reset_sync.sv \
	$(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv))
ECO_LEVEL_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_FLOW) TILE_VIEW_DIR=$(abspath $(TOP_TILE_VIEWS)) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'
ECO_RESULTS := $(ECO_FLOW)/results/asap7/tieke_dcg/base
ECO_LOGS := $(ECO_FLOW)/logs/asap7/tieke_dcg/base

.PHONY: eco-synth

eco-synth: eco-sources
	test -s $(TOP_TILE_VIEWS)/dcg_tile_ss.lib
	$(ECO_LEVEL_ORFS) clean_synth
	$(ECO_LEVEL_ORFS) VERILOG_FILES='$(ECO_RTL_FILES)' synth
	mkdir -p $(ECO_BUILD)/synth
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_BUILD)/synth/1_2_yosys.v

# PATCH ON THE FINAL 1.3 TOP
# eco/spare_patch.txt rewires spare cells by name on the 1.3 database and removes the
# changed nets' wires; the outputs are the inputs of the splice route (flow/eco/eco.mk).
ECO_PATCH := $(CURDIR)/eco/spare_patch.txt
ECO_BASE_DB := $(TOP_RESULTS)/6_final.odb
ECO_PATCHED_DB := $(ECO_DIR)/patched.odb
ECO_PATCHED_DEF := $(ECO_DIR)/patched.def
ECO_CHANGED_NETS := $(ECO_DIR)/changed_nets.txt
ECO_NEW_CELLS := $(ECO_DIR)/new_cells.txt

.PHONY: eco-patch eco-near-nets eco-critical eco-splice eco-splice-timing

eco-patch:
	test -s $(ECO_BASE_DB)
	rm -f $(ECO_PATCHED_DB) $(ECO_PATCHED_DEF) $(ECO_CHANGED_NETS) $(ECO_NEW_CELLS)
	mkdir -p $(ECO_DIR)
	ECO_START_DB=$(ECO_BASE_DB) ECO_PATCH=$(ECO_PATCH) ECO_PATCH_OUT=$(ECO_DIR) \
		openroad -no_init -no_splash -exit $(CURDIR)/flow/eco/spare_patch.tcl > $(ECO_DIR)/patch.log 2>&1; \
		status=$$?; grep "^eco patch" $(ECO_DIR)/patch.log; test $$status -eq 0
	grep -q "^eco patch: pass" $(ECO_DIR)/patch.log

# The held nets that the splice releases for passing near the rewired cells, counted on
# the patched DEF before any route (the nets-rerouted bound of the ECO level uses it).
eco-near-nets:
	test -s $(ECO_PATCHED_DEF)
	ECO_LEFS='$(ECO_LEFS)' ECO_PATCHED_DEF=$(ECO_PATCHED_DEF) ECO_CHANGED_NETS=$(ECO_CHANGED_NETS) \
		ECO_NEW_CELLS=$(ECO_NEW_CELLS) ECO_NEAR_NETS=$(ECO_DIR)/near_nets.txt \
		openroad -python -no_splash -exit $(CURDIR)/flow/eco/near_nets.py > $(ECO_DIR)/near_nets.log 2>&1; \
		status=$$?; grep "^eco near nets" $(ECO_DIR)/near_nets.log; test $$status -eq 0

# Setup paths within 20 ps of the worst on the 1.3 top: their endpoints are timed again
# after the splice, and their nets are kept a track away from the routed wires.
eco-critical:
	$(MAKE) --no-print-directory eco-timing ECO_TIMING_DB=$(ECO_BASE_DB) ECO_NEW_CELLS= \
		ECO_OUT=$(ECO_DIR)/base_timing ECO_CRITICAL_OUT=$(ECO_DIR)/critical
	test -s $(ECO_DIR)/critical.endpoints
	test -s $(ECO_DIR)/critical.nets

# The changed nets are routed on M2 to M4, the layers that their 1.3 wires use, so that
# no other metal mask changes. Every rewired cell stood in the base when it was routed, so
# no held net is released for passing near one.
eco-splice:
	$(MAKE) --no-print-directory eco-route ECO_SIGNAL_LAYERS=M2-M4 ECO_KEEP_OFF_NETS=$(ECO_DIR)/critical.nets \
		ECO_PLACED_CELLS=

eco-splice-timing:
	$(MAKE) --no-print-directory eco-timing ECO_WATCH_ENDPOINTS=$(ECO_DIR)/critical.endpoints

# FINISH
# The spliced database takes the place of the filled 1.3 top in the ECO level's own flow
# folder, and the top's final steps extract it and write the netlist, DEF and GDS. The
# fill cells are the base's, so the fill step does not run again.
ECO_FINAL_SOURCE ?= $(ECO_OUT)/routed.odb

.PHONY: eco-final

eco-final:
	test -s $(ECO_FINAL_SOURCE)
	mkdir -p $(ECO_RESULTS)
	$(ECO_LEVEL_ORFS) clean_finish
	cp $(ECO_FINAL_SOURCE) $(ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_LEVEL_ORFS) do-6_final.sdc do-6_report
	$(ECO_LEVEL_ORFS) do-gds
	test -s $(ECO_RESULTS)/6_final.gds

# HAND-OFF VIEWS OF 1.4
# GDS, LEF, Liberty at SS and FF, netlist, SPEF and the SDC of each mode, from the ECO
# database, in build/eco/views/tieke_dcg; the tile's are 1.3's, in build/views/dcg_tile.
ECO_VIEWS := $(ECO_BUILD)/views/tieke_dcg
ECO_VIEW_RUN = $(ECO_LEVEL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
	VIEW_DB=$(ECO_RESULTS)/6_final.odb VIEW_SPEF=$(ECO_RESULTS)/6_final.spef \
	VIEW_SDC=$(CURDIR)/constraints/tieke_dcg/views.sdc

.PHONY: eco-views

eco-views:
	test -f $(ECO_RESULTS)/6_final.odb
	mkdir -p $(ECO_VIEWS)
	$(ECO_VIEW_RUN) RUN_LOG_NAME_STEM=views_ss VIEW_CORNER=slow VIEW_LIBRARY=tieke_dcg_ss \
		VIEW_LIB=$(ECO_VIEWS)/tieke_dcg_ss.lib VIEW_LEF=$(ECO_VIEWS)/tieke_dcg.lef
	$(ECO_VIEW_RUN) RUN_LOG_NAME_STEM=views_ff VIEW_CORNER=fast VIEW_LIBRARY=tieke_dcg_ff VIEW_EARLY=1 \
		VIEW_LIB=$(ECO_VIEWS)/tieke_dcg_ff.lib
	rm -rf $(ECO_BUILD)/views/dcg_tile
	cp -r $(VIEWS_OUT)/dcg_tile $(ECO_BUILD)/views/dcg_tile
	cp $(ECO_RESULTS)/6_final.v $(ECO_VIEWS)/tieke_dcg.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/tieke_dcg.gds
	cp $(ECO_RESULTS)/6_final.spef $(ECO_VIEWS)/tieke_dcg.spef
	for mode in func shift; do \
		$(ECO_LEVEL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_mode_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode \
			VIEW_DB=$(ECO_RESULTS)/6_final.odb VIEW_SPEF=$(ECO_RESULTS)/6_final.spef \
			MODE_SDC=$(CURDIR)/constraints/tieke_dcg/$$mode.sdc MODE_OUT=$(ECO_VIEWS)/tieke_dcg_$$mode.sdc || exit 1; \
		test -s $(ECO_VIEWS)/tieke_dcg_$$mode.sdc || exit 1; \
	done

# OWN CHECKS ON THE ECO LAYOUT
# The checks of the 1.3 top, pointed at the ECO database and its views, each with its own
# output folder, and the mask report against the 1.3 GDS. The spare report and the power
# breakdown read sign-off's instance power of the ECO level, so they come after it.
ECO_OWN_CHECKS := eco-fourstate fourstate-netlist-eco eco-chains eco-scan-enable eco-flat-timing eco-port-insertion \
	eco-slvt-share eco-scan-shift eco-pin-check eco-view-compare mask-report
ECO_LATE_CHECKS := spare-report-eco eco-power-breakdown
ECO_CHECK_OUT := $(CURDIR)/build/signoff

.PHONY: eco-checks eco-late-checks eco-chains eco-scan-enable eco-flat-timing eco-port-insertion eco-slvt-share
.PHONY: eco-scan-shift eco-pin-check eco-view-compare eco-power-breakdown

# Four-state simulation of the patched RTL with the patched testbench. The copies are not
# made again here, since the ECO level's sign-off may be reading them beside it.
eco-fourstate:
	test -s $(ECO_SRC)/tb/fourstate_tb.sv
	FOURSTATE_TB=$(ECO_SRC)/tb/fourstate_tb.sv bash scripts/fourstate.sh build/eco/fourstate \
		$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

eco-checks:
	mkdir -p $(ECO_CHECK_OUT)
	for check in $(ECO_OWN_CHECKS); do \
		if $(MAKE) --no-print-directory -j1 $$check > $(ECO_CHECK_OUT)/$$check.log 2>&1; then \
			echo "$$check: pass"; \
		else \
			echo "$$check: FAIL (see $(ECO_CHECK_OUT)/$$check.log)"; \
		fi; \
	done | tee $(ECO_CHECK_OUT)/eco_checks.txt; \
	! grep -q FAIL $(ECO_CHECK_OUT)/eco_checks.txt

eco-late-checks:
	mkdir -p $(ECO_CHECK_OUT)
	for check in $(ECO_LATE_CHECKS); do \
		if $(MAKE) --no-print-directory -j1 $$check > $(ECO_CHECK_OUT)/$$check.log 2>&1; then \
			echo "$$check: pass"; \
		else \
			echo "$$check: FAIL (see $(ECO_CHECK_OUT)/$$check.log)"; \
		fi; \
	done | tee $(ECO_CHECK_OUT)/eco_late_checks.txt; \
	! grep -q FAIL $(ECO_CHECK_OUT)/eco_late_checks.txt

eco-chains:
	$(ECO_LEVEL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tieke_dcg/check_chains.tcl RUN_LOG_NAME_STEM=check_chains_final \
		CHECK_DB=$(ECO_RESULTS)/6_final.odb
	grep -q "^chains: pass" $(ECO_LOGS)/check_chains_final.log

eco-scan-enable:
	rm -f $(ECO_LOGS)/scan_enable.log
	$(ECO_LEVEL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tieke_dcg/report_scan_enable.tcl RUN_LOG_NAME_STEM=scan_enable \
		REPORT_DB=$(ECO_RESULTS)/6_final.odb REPORT_SPEF=$(ECO_RESULTS)/6_final.spef \
		REPORT_SDC=$(CURDIR)/constraints/tieke_dcg/shift.sdc
	grep -q "^scan enable: pass" $(ECO_LOGS)/scan_enable.log

eco-flat-timing:
	FLAT_TOP_RESULTS=$(ECO_RESULTS) $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(ECO_BUILD)/flat_timing

eco-port-insertion:
	FLAT_TOP_RESULTS=$(ECO_RESULTS) $(MAKE) --no-print-directory port-insertion FLAT_DIR=$(ECO_BUILD)/flat_timing

eco-slvt-share:
	python3 scripts/slvt_share.py --top $(ECO_RESULTS)/6_final.v --out $(ECO_BUILD)/flat_timing/slvt_share.txt

eco-scan-shift:
	$(SCAN_SHIFT) top --netlist $(ECO_RESULTS)/6_final.v --tile-netlist $(SCAN_SHIFT_TILE_NETLIST) \
		--out $(ECO_BUILD)/scan_shift

eco-pin-check:
	$(MAKE) --no-print-directory pin-check PIN_TOP_LEF=$(ECO_VIEWS)/tieke_dcg.lef PIN_TOP_DEF=$(ECO_RESULTS)/6_final.def \
		PIN_OUT=$(ECO_BUILD)/pins

eco-view-compare:
	$(MAKE) --no-print-directory view-compare OLD_VIEWS=$(CURDIR)/build/views NEW_VIEWS=$(ECO_BUILD)/views \
		OLD_LABEL=1.3 NEW_LABEL=1.4 VIEW_COMPARE_OUT=$(ECO_BUILD)/view_compare

eco-power-breakdown:
	$(MAKE) --no-print-directory power-breakdown POWER_TOP=build/signoff/tieke_dcg_eco2 \
		POWER_OUT=$(ECO_BUILD)/power/breakdown.rst

# PICTURE
# The register port area of the ECO top, with the spares used, the rewired cells of the
# base and the changed nets' wires marked, for the run record.
ECO_IMAGE_DB ?= $(ECO_RESULTS)/6_final.odb
ECO_IMAGE_WINDOW ?= 0 355 45 456

.PHONY: eco-image

eco-image:
	IMAGE_DB=$(ECO_IMAGE_DB) IMAGE_USED=$(ECO_DIR)/used_spares.csv IMAGE_REWIRED=$(ECO_DIR)/rewired_cells.csv \
		IMAGE_NETS=$(ECO_CHANGED_NETS) IMAGE_WINDOW='$(ECO_IMAGE_WINDOW)' IMAGE_CSV=$(ECO_DIR)/image.csv \
		openroad -python -no_splash -exit $(CURDIR)/flow/eco/image_dump.py
	IMAGE_CSV=$(ECO_DIR)/image.csv IMAGE_PNG=$(ECO_DIR)/eco_port.png python3 $(CURDIR)/flow/eco/image.py
