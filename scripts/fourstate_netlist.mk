FLOW_HOME ?= /opt/orfs/flow
FOURSTATE_TOP_NETLIST ?= build/flow_top/results/asap7/tieke_dcg/base/6_final.v
FOURSTATE_TILE_NETLIST ?= build/flow/results/asap7/dcg_tile/base/6_final.v
FOURSTATE_OPTIONS ?=
FOURSTATE_NETLIST = FLOW_HOME=$(FLOW_HOME) python3 scripts/fourstate_netlist.py
FOURSTATE_NETLISTS = --top-netlist $(FOURSTATE_TOP_NETLIST) --tile-netlist $(FOURSTATE_TILE_NETLIST) $(FOURSTATE_OPTIONS)

.PHONY: fourstate-netlist fourstate-netlist-selftest

# FOUR-STATE SIMULATION OF THE FINAL NETLISTS
# FOURSTATE_OPTIONS=--allow-no-spares takes netlists from before release 1.3.
fourstate-netlist:
	$(FOURSTATE_NETLIST) block $(FOURSTATE_NETLISTS) --out build/fourstate_netlist

# A control run and two broken copies of the tile netlist, each on the full block
fourstate-netlist-selftest:
	$(FOURSTATE_NETLIST) selftest $(FOURSTATE_NETLISTS) --out build/fourstate_netlist/selftest
