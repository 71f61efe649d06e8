# RELEASE 1.2 ECO
# The patches in eco/ are applied to copies of the RTL, the model and the bench under
# build/eco/src, in the order of their names. The 1.1 sources stay as they are.
ECO_BUILD := $(CURDIR)/build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(CURDIR)/eco/*.patch))

.PHONY: eco-sources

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
	ECO_DIFF=$(ECO_BUILD)/diff/difference.txt ECO_CHANGED_NETS=$(ECO_OUT)/changed_nets.txt \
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

eco-route:
	test -s $(ECO_OUT)/eco_1_patched.odb
	rm -f $(ECO_OUT)/eco_2_routed.odb
	mkdir -p $(ECO_LOGS)
	ECO_LEFS='$(ECO_LEFS)' ECO_PATCHED_DEF=$(ECO_OUT)/eco_1_patched.def ECO_CHANGED_NETS=$(ECO_OUT)/changed_nets.txt \
	ECO_PATCHED_DB=$(ECO_OUT)/eco_1_patched.odb ECO_SCRATCH_DB=$(ECO_OUT)/eco_2_scratch.odb \
	ECO_ROUTED_DB=$(ECO_OUT)/eco_2_routed.odb ECO_ROUTED_NETS=$(ECO_OUT)/routed_nets.txt ECO_DRC_REPORT=$(ECO_OUT)/eco_2_route_drc.rpt ECO_THREADS=$(ECO_THREADS) \
		openroad -python -no_splash -exit flow/eco/splice_route.py > $(ECO_LOGS)/eco_2_route.log 2>&1; \
	status=$$?; grep "^eco splice" $(ECO_LOGS)/eco_2_route.log; exit $$status
	grep -q "^eco splice: pass" $(ECO_LOGS)/eco_2_route.log

# TIMING
# ECO_STAGE names the database read: eco_2_routed, eco_3_repaired.
ECO_STAGE ?= eco_2_routed

.PHONY: eco-timing

eco-timing:
	test -s $(ECO_OUT)/$(ECO_STAGE).odb
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/timing.tcl RUN_LOG_NAME_STEM=timing_$(ECO_STAGE) \
		ECO_TIMING_DB=$(ECO_OUT)/$(ECO_STAGE).odb ECO_TIMING_SPEF=$(ECO_OUT)/$(ECO_STAGE).spef \
		ECO_TIMING_LABEL=$(ECO_STAGE)
	grep "^eco timing" $(ECO_LOGS)/timing_$(ECO_STAGE).log
