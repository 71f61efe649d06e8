FLOW_HOME ?= /opt/orfs/flow
SCAN_SHIFT_TILE_NETLIST ?= build/flow/results/asap7/dcg_tile/base/6_final.v
SCAN_SHIFT_TOP_NETLIST ?= build/flow_top/results/asap7/tieke_dcg/base/6_final.v
SCAN_SHIFT = FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift.py

.PHONY: scan-shift-tile scan-shift-top scan-shift-selftest

# SCAN SHIFT SIMULATION
scan-shift-tile:
	$(SCAN_SHIFT) tile --netlist $(SCAN_SHIFT_TILE_NETLIST) --out build/scan_shift/tile

scan-shift-top:
	$(SCAN_SHIFT) top --netlist $(SCAN_SHIFT_TOP_NETLIST) --tile-netlist $(SCAN_SHIFT_TILE_NETLIST) \
		--out build/scan_shift/top

# Broken copies of the tile netlist that must each fail
scan-shift-selftest:
	$(SCAN_SHIFT) selftest --netlist $(SCAN_SHIFT_TILE_NETLIST) --out build/scan_shift/selftest
