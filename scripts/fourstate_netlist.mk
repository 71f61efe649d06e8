FLOW_HOME ?= /opt/orfs/flow
FOURSTATE_TOP_NETLIST ?= build/flow_top/results/asap7/tieke_dcg/base/6_final.v
FOURSTATE_TILE_NETLIST ?= build/flow/results/asap7/dcg_tile/base/6_final.v
FOURSTATE_OPTIONS ?=
FOURSTATE_NETLIST_OUT ?= build/fourstate_netlist
FOURSTATE_NETLIST = FLOW_HOME=$(FLOW_HOME) python3 scripts/fourstate_netlist.py
FOURSTATE_NETLISTS = --top-netlist $(FOURSTATE_TOP_NETLIST) --tile-netlist $(FOURSTATE_TILE_NETLIST) $(FOURSTATE_OPTIONS)

.PHONY: fourstate-netlist fourstate-netlist-selftest fourstate-netlist-eco fourstate-netlist-eco-selftest

# FOUR-STATE SIMULATION OF THE FINAL NETLISTS
# FOURSTATE_OPTIONS=--allow-no-spares takes netlists from before release 1.3.
fourstate-netlist:
	$(FOURSTATE_NETLIST) block $(FOURSTATE_NETLISTS) --out $(FOURSTATE_NETLIST_OUT)

# A control run and two broken copies of the tile netlist, each on the full block
fourstate-netlist-selftest:
	$(FOURSTATE_NETLIST) selftest $(FOURSTATE_NETLISTS) --out $(FOURSTATE_NETLIST_OUT)/selftest

# ECO OF THE TOP
# The 1.4 top on the 1.3 tile, with the patched testbench of make eco-sources. Used spares
# are watched for X only.
FOURSTATE_ECO_NETLIST ?= build/eco/flow/results/asap7/tieke_dcg/base/6_final.v
FOURSTATE_ECO_TESTBENCH ?= build/eco/src/tb/fourstate_tb.sv
FOURSTATE_ECO_USED ?= build/eco/used_spares.csv
FOURSTATE_ECO_OUT ?= build/fourstate_netlist_eco
FOURSTATE_ECO = --top-netlist $(FOURSTATE_ECO_NETLIST) --tile-netlist $(FOURSTATE_TILE_NETLIST) \
	--testbench $(FOURSTATE_ECO_TESTBENCH) --used $(FOURSTATE_ECO_USED) $(FOURSTATE_OPTIONS)

fourstate-netlist-eco:
	$(FOURSTATE_NETLIST) block $(FOURSTATE_ECO) --out $(FOURSTATE_ECO_OUT)

# The control and tile cases on the ECO, and a spare flop listed as used with an undriven D
fourstate-netlist-eco-selftest:
	$(FOURSTATE_NETLIST) selftest $(FOURSTATE_ECO) --out $(FOURSTATE_ECO_OUT)/selftest
