FLOW_HOME ?= /opt/orfs/flow
FOURSTATE_TOP_NETLIST ?= build/flow_top/results/asap7/tieke_dcg/base/6_final.v
FOURSTATE_TILE_NETLIST ?= build/flow/results/asap7/dcg_tile/base/6_final.v
FOURSTATE_OPTIONS ?=
FOURSTATE_NETLIST_OUT ?= build/fourstate_netlist
FOURSTATE_NETLIST = FLOW_HOME=$(FLOW_HOME) python3 scripts/fourstate_netlist.py
FOURSTATE_NETLISTS = --top-netlist $(FOURSTATE_TOP_NETLIST) --tile-netlist $(FOURSTATE_TILE_NETLIST) $(FOURSTATE_OPTIONS)

.PHONY: fourstate-netlist fourstate-netlist-selftest

# FOUR-STATE SIMULATION OF THE FINAL NETLISTS
# FOURSTATE_OPTIONS=--allow-no-spares takes netlists from before release 1.3. A metal-only
# change is simulated on its own top netlist with its testbench and list of used spares,
# whose flops and gates are watched for X only:
#   FOURSTATE_TOP_NETLIST=<changed top>.v FOURSTATE_OPTIONS='--testbench <bench> --used <list>'
fourstate-netlist:
	$(FOURSTATE_NETLIST) block $(FOURSTATE_NETLISTS) --out $(FOURSTATE_NETLIST_OUT)

# A control run and two broken copies of the tile netlist, each on the full block. With
# --used, a spare flop of the top that the change leaves alone is listed as used as well
# and takes an undriven D.
fourstate-netlist-selftest:
	$(FOURSTATE_NETLIST) selftest $(FOURSTATE_NETLISTS) --out $(FOURSTATE_NETLIST_OUT)/selftest
