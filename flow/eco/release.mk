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
# no other metal mask changes.
eco-splice:
	$(MAKE) --no-print-directory eco-route ECO_SIGNAL_LAYERS=M2-M4 ECO_KEEP_OFF_NETS=$(ECO_DIR)/critical.nets

eco-splice-timing:
	$(MAKE) --no-print-directory eco-timing ECO_WATCH_ENDPOINTS=$(ECO_DIR)/critical.endpoints
