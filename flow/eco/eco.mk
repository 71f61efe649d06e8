# RELEASE 1.2 ECO
# The patches in eco/ are applied to copies of the RTL, the model and the bench under
# build/eco/src, in the order of their names. The 1.1 sources stay as they are.
ECO_BUILD := $(CURDIR)/build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(CURDIR)/eco/*.patch))

ECO_RTL_FOURSTATE = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tieke_dcg_eco1.json"))["files"]))')

.PHONY: eco-sources eco-fourstate

eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
		patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch_file || exit 1; \
	done
	! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .

# Four-state simulation of the patched RTL
eco-fourstate: eco-sources
	bash scripts/fourstate.sh build/eco/fourstate $(ECO_RTL_FOURSTATE)

# SYNTHESIS OF THE PATCHED RTL
# The top's own synthesis settings on the patched copies. Its netlist is files.synth of the
# ECO level, so sign-off's equivalence check compares the ECO layout with it.
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RTL_FILES = $(ECO_SRC)/rtl/common/dcg_pkg.sv $(ECO_SRC)/rtl/common/dcg_clock_gate.sv \
	$(ECO_SRC)/rtl/common/dcg_sync_2ff.sv $(ECO_SRC)/rtl/common/dcg_reset_sync.sv \
	$(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv))
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_FLOW) TILE_VIEW_DIR=$(abspath $(TOP_TILE_VIEWS)) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'
ECO_RESULTS := $(ECO_FLOW)/results/asap7/tieke_dcg/base
ECO_LOGS := $(ECO_FLOW)/logs/asap7/tieke_dcg/base

.PHONY: eco-synth

eco-synth: eco-sources
	test -s $(TOP_TILE_VIEWS)/dcg_tile_ss.lib
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) VERILOG_FILES='$(ECO_RTL_FILES)' synth
	mkdir -p $(ECO_BUILD)/synth
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_BUILD)/synth/1_2_yosys.v

# LOGIC DIFFERENCE
# The 1.1 and patched RTL, as the two syntheses elaborated them, compared signal by signal,
# and their netlists compared register by register.
.PHONY: eco-diff

eco-diff:
	test -s $(ECO_RESULTS)/1_1_yosys_canonicalize.rtlil
	python3 flow/eco/logic_diff.py --old-rtlil $(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil \
		--new-rtlil $(ECO_RESULTS)/1_1_yosys_canonicalize.rtlil \
		--old-netlist $(TOP_RESULTS)/1_2_yosys.v --new-netlist $(ECO_BUILD)/synth/1_2_yosys.v \
		--out $(ECO_BUILD)/diff

# PATCH ON THE ROUTED 1.1 TOP
# Each stage reads the one before from build/eco/results and writes its own database.
ECO_OUT := $(ECO_BUILD)/results
ECO_RUN = $(ECO_ORFS) run ECO_START_DB=$(TOP_RESULTS)/6_final.odb ECO_START_SPEF=$(TOP_RESULTS)/6_final.spef \
	ECO_DIFF=$(ECO_BUILD)/diff/difference.txt ECO_CHANGED_NETS=$(ECO_OUT)/changed_nets.txt ECO_NEW_CELLS=$(ECO_OUT)/new_cells.txt \
	ECO_PATCHED_DB=$(ECO_OUT)/eco_1_patched.odb ECO_PATCHED_DEF=$(ECO_OUT)/eco_1_patched.def

.PHONY: eco-patch

eco-patch:
	test -s $(ECO_BUILD)/diff/difference.txt
	mkdir -p $(ECO_OUT)
	rm -f $(ECO_OUT)/eco_1_patched.odb
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco/patch.tcl RUN_LOG_NAME_STEM=eco_1_patch
	grep -q "^eco patch: pass" $(ECO_LOGS)/eco_1_patch.log

# SPLICE ROUTE
# The changed nets are routed in a scratch session from the patched DEF, with every other
# net held as special wiring, and their wires are copied into the patched database.
ECO_THREADS := 8
ECO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(abspath $(TOP_TILE_VIEWS))/dcg_tile.lef

.PHONY: eco-route

# A session that must release held nets stops with status 3, and the next one routes them
# too. After a clean session the router's own checker compares the spliced wires with the
# 1.1 top over the whole die, and a new violation that names a
# held net releases that net for the next session. Six sessions at most.
ECO_DRC_BOX := 0 0 130464 455760
ECO_SPLICE = ECO_LEFS='$(ECO_LEFS)' ECO_PATCHED_DEF=$(ECO_OUT)/eco_1_patched.def \
	ECO_CHANGED_NETS=$(ECO_OUT)/changed_nets.txt ECO_RELEASED_NETS=$(ECO_OUT)/released_nets.txt \
	ECO_NEW_CELLS=$(ECO_OUT)/new_cells.txt ECO_ROUTE_BOX='$(ECO_DRC_BOX)' \
	ECO_PATCHED_DB=$(ECO_OUT)/eco_1_patched.odb ECO_SCRATCH_DB=$(ECO_OUT)/eco_2_scratch.odb \
	ECO_ROUTED_DB=$(ECO_OUT)/eco_2_routed.odb ECO_ROUTED_NETS=$(ECO_OUT)/routed_nets.txt \
	ECO_THREADS=$(ECO_THREADS)
ECO_CHECK_DRC = ECO_THREADS=$(ECO_THREADS) ECO_DRC_BOX='$(ECO_DRC_BOX)'
ECO_DRC_COMMAND = openroad -no_init -no_splash -exit flow/eco/splice_drc.tcl

eco-route:
	test -s $(ECO_OUT)/eco_1_patched.odb
	rm -f $(ECO_OUT)/eco_2_routed.odb $(ECO_OUT)/released_nets.txt $(ECO_OUT)/eco_2_route_drc_*.rpt $(ECO_OUT)/drc_*.rpt
	mkdir -p $(ECO_LOGS)
	rm -f $(ECO_LOGS)/eco_2_route_*.log $(ECO_LOGS)/eco_2_drc_*.log
	$(ECO_CHECK_DRC) ECO_DRC_DB=$(TOP_RESULTS)/6_final.odb ECO_DRC_OUT=$(ECO_OUT)/drc_baseline.rpt \
		$(ECO_DRC_COMMAND) > $(ECO_LOGS)/eco_2_drc_baseline.log 2>&1
	test -f $(ECO_OUT)/drc_baseline.rpt
	for session in 1 2 3 4 5 6; do \
		$(ECO_SPLICE) ECO_DRC_REPORT=$(ECO_OUT)/eco_2_route_drc_$$session.rpt \
			openroad -python -no_splash -exit flow/eco/splice_route.py > $(ECO_LOGS)/eco_2_route_$$session.log 2>&1; \
		status=$$?; grep "^eco splice" $(ECO_LOGS)/eco_2_route_$$session.log; \
		test $$status -eq 3 && continue; \
		test $$status -eq 0 || exit $$status; \
		$(ECO_CHECK_DRC) ECO_DRC_DB=$(ECO_OUT)/eco_2_routed.odb ECO_DRC_OUT=$(ECO_OUT)/drc_spliced_$$session.rpt \
			$(ECO_DRC_COMMAND) > $(ECO_LOGS)/eco_2_drc_$$session.log 2>&1; \
		test -f $(ECO_OUT)/drc_spliced_$$session.rpt || exit 1; \
		python3 flow/eco/compare_drc.py --baseline $(ECO_OUT)/drc_baseline.rpt \
			--spliced $(ECO_OUT)/drc_spliced_$$session.rpt --routed $(ECO_OUT)/routed_nets.txt \
			--released $(ECO_OUT)/released_nets.txt > $(ECO_LOGS)/eco_2_drc_compare_$$session.log; \
		status=$$?; tail -2 $(ECO_LOGS)/eco_2_drc_compare_$$session.log; \
		test $$status -eq 3 || exit $$status; \
		rm -f $(ECO_OUT)/eco_2_routed.odb; \
	done; exit 1

# REPAIR
# Setup and hold misses of the spliced database are mended by same-footprint threshold
# swaps, which move no cell and no wire. A database with no miss is copied unchanged.
# ECO_REPAIR_SETUP_MARGIN and ECO_REPAIR_HOLD_MARGIN (ps) raise the slack that counts as
# met; ECO_REPAIR_IN and ECO_REPAIR_OUT let a trial write elsewhere.
ECO_REPAIR_IN ?= $(ECO_OUT)/eco_2_routed.odb
ECO_REPAIR_OUT ?= $(ECO_OUT)/eco_3_repaired.odb
ECO_REPAIR_LOG ?= eco_3_repair
ECO_REPAIR_SETUP_MARGIN ?= 0
ECO_REPAIR_HOLD_MARGIN ?= 0

.PHONY: eco-repair

eco-repair:
	test -s $(ECO_REPAIR_IN)
	rm -f $(ECO_REPAIR_OUT) $(basename $(ECO_REPAIR_OUT)).swaps.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/repair.tcl RUN_LOG_NAME_STEM=$(ECO_REPAIR_LOG) \
		ECO_REPAIR_IN=$(ECO_REPAIR_IN) ECO_REPAIR_OUT=$(ECO_REPAIR_OUT) \
		ECO_REPAIR_SPEF=$(basename $(ECO_REPAIR_OUT)).spef ECO_REPAIR_SWAPS=$(basename $(ECO_REPAIR_OUT)).swaps.txt \
		ECO_REPAIR_SETUP_MARGIN=$(ECO_REPAIR_SETUP_MARGIN) ECO_REPAIR_HOLD_MARGIN=$(ECO_REPAIR_HOLD_MARGIN)
	grep "^eco repair" $(ECO_LOGS)/$(ECO_REPAIR_LOG).log
	grep -q "^eco repair: pass" $(ECO_LOGS)/$(ECO_REPAIR_LOG).log
	test -s $(ECO_REPAIR_OUT)

# TIMING
# ECO_STAGE names the database read: eco_3_repaired (or eco_2_routed) in
# build/eco/results, or 1.1 for the final 1.1 top, whose paths the record compares with
# the ECO's.
ECO_STAGE ?= eco_3_repaired
ECO_TIMING_SOURCE = $(if $(filter 1.1,$(ECO_STAGE)),$(TOP_RESULTS)/6_final.odb,$(ECO_OUT)/$(ECO_STAGE).odb)

.PHONY: eco-timing

eco-timing:
	test -s $(ECO_TIMING_SOURCE)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/timing.tcl RUN_LOG_NAME_STEM=timing_$(ECO_STAGE) \
		ECO_TIMING_DB=$(ECO_TIMING_SOURCE) ECO_TIMING_SPEF=$(ECO_OUT)/timing_$(ECO_STAGE).spef \
		ECO_TIMING_LABEL=$(ECO_STAGE)
	grep "^eco timing" $(ECO_LOGS)/timing_$(ECO_STAGE).log
	grep -q "^eco timing: pass" $(ECO_LOGS)/timing_$(ECO_STAGE).log

# FINISH
# The repaired database takes the place of the routed top in the ECO's own flow folder,
# and the top's finishing steps add the fill, extract, and write the netlist, DEF and GDS.
ECO_FINAL_SOURCE ?= $(ECO_OUT)/eco_3_repaired.odb

.PHONY: eco-final

eco-final:
	test -s $(ECO_FINAL_SOURCE)
	mkdir -p $(ECO_RESULTS)
	$(ECO_ORFS) clean_finish
	rm -f $(ECO_RESULTS)/5_2_route.odb $(ECO_RESULTS)/5_1_grt.sdc
	cp $(ECO_FINAL_SOURCE) $(ECO_RESULTS)/5_2_route.odb
	cp $(TOP_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	test -s $(ECO_RESULTS)/6_final.gds

# HAND-OFF VIEWS OF 1.2
# GDS, LEF, Liberty at SS and FF, netlist, SPEF and the SDC of each mode, from the ECO
# database, in build/eco/views/tieke_dcg.
ECO_VIEWS := $(ECO_BUILD)/views/tieke_dcg
ECO_VIEW_RUN = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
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
	cp $(ECO_RESULTS)/6_final.v $(ECO_VIEWS)/tieke_dcg.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/tieke_dcg.gds
	cp $(ECO_RESULTS)/6_final.spef $(ECO_VIEWS)/tieke_dcg.spef
	for mode in func shift; do \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_mode_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode \
			VIEW_DB=$(ECO_RESULTS)/6_final.odb VIEW_SPEF=$(ECO_RESULTS)/6_final.spef \
			MODE_SDC=$(CURDIR)/constraints/tieke_dcg/$$mode.sdc MODE_OUT=$(ECO_VIEWS)/tieke_dcg_$$mode.sdc || exit 1; \
		test -s $(ECO_VIEWS)/tieke_dcg_$$mode.sdc || exit 1; \
	done

# OWN CHECKS ON THE ECO LAYOUT
# The checks of the 1.1 top, pointed at the ECO database and its views, each with its own
# output folder. The chain trace and the scan enable tree read the final database.
ECO_OWN_CHECKS := eco-base-check eco-fourstate eco-chains eco-scan-enable eco-flat-timing eco-port-insertion eco-slvt-share \
	eco-scan-shift eco-pin-check eco-view-compare
ECO_CHECK_OUT := $(CURDIR)/build/signoff

.PHONY: eco-checks $(filter-out eco-fourstate,$(ECO_OWN_CHECKS))

eco-checks:
	mkdir -p $(ECO_CHECK_OUT)
	status=0; \
	for check in $(ECO_OWN_CHECKS); do \
		if $(MAKE) --no-print-directory -j1 $$check > $(ECO_CHECK_OUT)/$$check.log 2>&1; then \
			echo "$$check: pass"; \
		else \
			echo "$$check: FAIL (see $(ECO_CHECK_OUT)/$$check.log)"; status=1; \
		fi; \
	done | tee $(ECO_CHECK_OUT)/eco_checks.txt; \
	! grep -q FAIL $(ECO_CHECK_OUT)/eco_checks.txt

eco-chains:
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tieke_dcg/check_chains.tcl RUN_LOG_NAME_STEM=check_chains_final \
		CHECK_DB=$(ECO_RESULTS)/6_final.odb
	grep -q "^chains: pass" $(ECO_LOGS)/check_chains_final.log

eco-scan-enable:
	rm -f $(ECO_LOGS)/scan_enable.log
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tieke_dcg/report_scan_enable.tcl RUN_LOG_NAME_STEM=scan_enable \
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
		OLD_LABEL=1.1 NEW_LABEL=1.2 VIEW_COMPARE_OUT=$(ECO_BUILD)/view_compare

# PICTURE
# The final ECO top with the new cells marked, for the run record.
.PHONY: eco-image

eco-image:
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/image.tcl RUN_LOG_NAME_STEM=image \
		IMAGE_DB=$(ECO_RESULTS)/6_final.odb IMAGE_NEW_CELLS=$(ECO_OUT)/new_cells.txt \
		IMAGE_CSV=$(ECO_BUILD)/eco_cells.csv
	IMAGE_CSV=$(ECO_BUILD)/eco_cells.csv IMAGE_PNG=$(ECO_BUILD)/eco_top.png python3 $(CURDIR)/flow/eco/image.py

# THE 1.1 LAYOUTS UNDER THE ECO
# The rebuilt 1.1 tile and top must equal the Release 1.1 build (first 12 hex digits of the
# md5 of the final netlists and DEFs, runs/014), since the ECO is made on that top.
# ECO_BASE_BUILD names another build folder; the selftest alters one file and must fail.
ECO_BASE_BUILD ?= $(CURDIR)/build

.PHONY: eco-base-check eco-base-check-selftest

eco-base-check:
	while read digest path; do \
		test -f $(ECO_BASE_BUILD)/$$path || { echo "eco base: FAIL $$path missing"; exit 1; }; \
		found=$$(md5sum < $(ECO_BASE_BUILD)/$$path | cut -c1-12); \
		if [ "$$found" = "$$digest" ]; then echo "eco base: $$path $$found as in 1.1"; \
		else echo "eco base: FAIL $$path $$found, 1.1 has $$digest"; exit 1; fi; \
	done < flow/eco/base_md5.txt

eco-base-check-selftest:
	rm -rf $(ECO_BUILD)/base_selftest
	mkdir -p $(ECO_BUILD)/base_selftest/flow_top/results/asap7/tieke_dcg/base $(ECO_BUILD)/base_selftest/flow/results/asap7/dcg_tile/base
	for path in $$(cut -d' ' -f2 flow/eco/base_md5.txt); do cp $(CURDIR)/build/$$path $(ECO_BUILD)/base_selftest/$$path; done
	$(MAKE) --no-print-directory eco-base-check ECO_BASE_BUILD=$(ECO_BUILD)/base_selftest
	sed -i '1s/$$/ /' $(ECO_BUILD)/base_selftest/flow/results/asap7/dcg_tile/base/6_final.def
	! $(MAKE) --no-print-directory eco-base-check ECO_BASE_BUILD=$(ECO_BUILD)/base_selftest
	rm $(ECO_BUILD)/base_selftest/flow_top/results/asap7/tieke_dcg/base/6_final.v
	! $(MAKE) --no-print-directory eco-base-check ECO_BASE_BUILD=$(ECO_BUILD)/base_selftest
	echo "eco base selftest: pass"
