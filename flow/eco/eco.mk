# ECO TOOLS FOR A METAL-ONLY CHANGE
# A change made on a routed top by rewiring spare cells: the changed nets are routed in
# scratch sessions with every other net held as special wiring and spliced into the patched
# database, the router's checker compares the result with the base, and the timing gate
# reads it. See flow/eco/README.md. The inputs default to build/eco; each can be set on
# make's command line.
ECO_DIR := $(CURDIR)/build/eco
# The patched database and its DEF: the base with the changed nets' wires removed
ECO_PATCHED_DB ?= $(ECO_DIR)/patched.odb
ECO_PATCHED_DEF ?= $(ECO_DIR)/patched.def
# Net names and instance names, one a line
ECO_CHANGED_NETS ?= $(ECO_DIR)/changed_nets.txt
ECO_NEW_CELLS ?= $(ECO_DIR)/new_cells.txt
# The cells placed by the change, whose neighbourhood the splice releases: the new cells
# unless set (empty for a change that only rewires cells of the base)
ECO_PLACED_CELLS ?= $(ECO_NEW_CELLS)
# The database that the change was made on, whose DRC report the spliced one is compared with
ECO_BASE_DB ?= $(ECO_DIR)/base.odb
ECO_OUT ?= $(ECO_DIR)/results
# The router's result depends on the thread count.
ECO_THREADS := 8
# The layers that the changed nets may use, and the held nets that routed wires keep a
# track away from (a file, one net a line; empty for none)
ECO_SIGNAL_LAYERS ?= M2-M7
ECO_KEEP_OFF_NETS ?=

ECO_LOG_DIR = $(ECO_OUT)/logs
ECO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(abspath $(TOP_TILE_VIEWS))/dcg_tile.lef

# The box of the DRC check, in database units, is the whole die: the bounding box of the
# patched DEF's DIEAREA (0 0 130464 455760 for the top). Every routed wire must lie in it.
ECO_DIE_BOX = awk '/^DIEAREA/ { n = 0; for (i = 2; i <= NF; i++) if ($$i ~ /^-?[0-9]+$$/) v[n++] = $$i + 0; \
	x1 = x2 = v[0]; y1 = y2 = v[1]; \
	for (i = 2; i + 1 < n; i += 2) { if (v[i] < x1) x1 = v[i]; if (v[i] > x2) x2 = v[i]; \
		if (v[i + 1] < y1) y1 = v[i + 1]; if (v[i + 1] > y2) y2 = v[i + 1] } \
	print x1, y1, x2, y2; exit }'
ECO_DRC_BOX ?= $(shell $(ECO_DIE_BOX) $(ECO_PATCHED_DEF) 2> /dev/null)

.PHONY: eco-near-nets eco-route eco-timing

# NEAR NETS
# The held nets within the splice's margin of the cells of ECO_NEW_CELLS, counted on the
# patched DEF before any route. A bound on nets rerouted is set from this count before the
# first route.
eco-near-nets:
	test -s $(ECO_PATCHED_DEF)
	test -s $(ECO_CHANGED_NETS)
	test -f $(ECO_NEW_CELLS)
	mkdir -p $(ECO_OUT) $(ECO_LOG_DIR)
	rm -f $(ECO_OUT)/near_nets.txt
	ECO_LEFS='$(ECO_LEFS)' ECO_PATCHED_DEF=$(ECO_PATCHED_DEF) ECO_CHANGED_NETS=$(ECO_CHANGED_NETS) \
		ECO_NEW_CELLS=$(ECO_NEW_CELLS) ECO_NEAR_NETS=$(ECO_OUT)/near_nets.txt \
		openroad -python -no_splash -exit $(CURDIR)/flow/eco/near_nets.py > $(ECO_LOG_DIR)/near_nets.log 2>&1 \
		&& grep "^eco near nets: " $(ECO_LOG_DIR)/near_nets.log || { tail -n 20 $(ECO_LOG_DIR)/near_nets.log; exit 1; }
	test -f $(ECO_OUT)/near_nets.txt

# SPLICE ROUTE
# The changed nets are routed in a scratch session from the patched DEF, with every other
# net held as special wiring, and their wires are copied into the patched database. A
# session that must release held nets stops with status 3, and the next one routes them
# too. After a clean session the router's own checker compares the spliced database with
# the base over the whole die, and a new violation that names a held net releases that net
# for the next session. Six sessions at most.
ECO_SPLICE = ECO_LEFS='$(ECO_LEFS)' ECO_PATCHED_DEF=$(ECO_PATCHED_DEF) \
	ECO_CHANGED_NETS=$(ECO_CHANGED_NETS) ECO_RELEASED_NETS=$(ECO_OUT)/released_nets.txt \
	ECO_NEW_CELLS=$(ECO_NEW_CELLS) ECO_PLACED_CELLS=$(ECO_PLACED_CELLS) ECO_ROUTE_BOX='$(ECO_DRC_BOX)' \
	ECO_PATCHED_DB=$(ECO_PATCHED_DB) ECO_SCRATCH_DB=$(ECO_OUT)/scratch.odb \
	ECO_ROUTED_DB=$(ECO_OUT)/routed.odb ECO_ROUTED_NETS=$(ECO_OUT)/routed_nets.txt \
	ECO_THREADS=$(ECO_THREADS) ECO_SIGNAL_LAYERS=$(ECO_SIGNAL_LAYERS) ECO_KEEP_OFF_NETS=$(ECO_KEEP_OFF_NETS)
ECO_CHECK_DRC = ECO_THREADS=$(ECO_THREADS) ECO_DRC_BOX='$(ECO_DRC_BOX)'
ECO_DRC_COMMAND = openroad -no_init -no_splash -exit $(CURDIR)/flow/eco/splice_drc.tcl

eco-route:
	test -s $(ECO_PATCHED_DB)
	test -s $(ECO_PATCHED_DEF)
	test -s $(ECO_CHANGED_NETS)
	test -f $(ECO_NEW_CELLS)
	test -s $(ECO_BASE_DB)
	test "$(words $(ECO_DRC_BOX))" = 4
	mkdir -p $(ECO_OUT) $(ECO_LOG_DIR)
	rm -f $(ECO_OUT)/routed.odb $(ECO_OUT)/scratch.odb $(ECO_OUT)/routed_nets.txt $(ECO_OUT)/released_nets.txt \
		$(ECO_OUT)/route_drc_*.rpt $(ECO_OUT)/drc_*.rpt
	rm -f $(ECO_LOG_DIR)/route_*.log $(ECO_LOG_DIR)/drc_*.log
	$(ECO_CHECK_DRC) ECO_DRC_DB=$(ECO_BASE_DB) ECO_DRC_OUT=$(ECO_OUT)/drc_base.rpt \
		$(ECO_DRC_COMMAND) > $(ECO_LOG_DIR)/drc_base.log 2>&1
	test -f $(ECO_OUT)/drc_base.rpt
	for session in 1 2 3 4 5 6; do \
		$(ECO_SPLICE) ECO_DRC_REPORT=$(ECO_OUT)/route_drc_$$session.rpt \
			openroad -python -no_splash -exit $(CURDIR)/flow/eco/splice_route.py > $(ECO_LOG_DIR)/route_$$session.log 2>&1; \
		status=$$?; grep "^eco splice" $(ECO_LOG_DIR)/route_$$session.log; \
		test $$status -eq 3 && continue; \
		test $$status -eq 0 || exit $$status; \
		$(ECO_CHECK_DRC) ECO_DRC_DB=$(ECO_OUT)/routed.odb ECO_DRC_OUT=$(ECO_OUT)/drc_spliced_$$session.rpt \
			$(ECO_DRC_COMMAND) > $(ECO_LOG_DIR)/drc_$$session.log 2>&1; \
		test -f $(ECO_OUT)/drc_spliced_$$session.rpt || exit 1; \
		python3 $(CURDIR)/flow/eco/compare_drc.py --baseline $(ECO_OUT)/drc_base.rpt \
			--spliced $(ECO_OUT)/drc_spliced_$$session.rpt --routed $(ECO_OUT)/routed_nets.txt \
			--released $(ECO_OUT)/released_nets.txt > $(ECO_LOG_DIR)/drc_compare_$$session.log; \
		status=$$?; tail -2 $(ECO_LOG_DIR)/drc_compare_$$session.log; \
		test $$status -eq 3 || exit $$status; \
		rm -f $(ECO_OUT)/routed.odb; \
	done; exit 1

# TIMING
# Setup at SS and hold at FF on parasitics extracted from ECO_TIMING_DB, the spliced
# database unless set, with the paths through the cells of ECO_NEW_CELLS. The flow stops on
# a miss. With ECO_NEW_CELLS set empty, the whole die is reported with no verdict, as a
# reference (for the base, say).
ECO_TIMING_DB ?= $(ECO_OUT)/routed.odb
# ECO_CRITICAL_OUT (a path stem) writes the endpoints and nets of the setup paths within
# ECO_CRITICAL_WINDOW ps of the worst; ECO_WATCH_ENDPOINTS (such an endpoints file) times
# them again and fails on a negative one.
ECO_CRITICAL_OUT ?=
ECO_CRITICAL_WINDOW ?= 20
ECO_WATCH_ENDPOINTS ?=
ECO_TIMING_LABEL = $(basename $(notdir $(ECO_TIMING_DB)))
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(abspath $(ECO_OUT))/flow TILE_VIEW_DIR=$(abspath $(TOP_TILE_VIEWS)) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'
ECO_TIMING_LOG = $(ECO_OUT)/flow/logs/asap7/tieke_dcg/base/timing_$(ECO_TIMING_LABEL).log

eco-timing:
	test -s $(ECO_TIMING_DB)
	$(if $(ECO_NEW_CELLS),test -f $(ECO_NEW_CELLS))
	mkdir -p $(ECO_OUT)
	rm -f $(ECO_TIMING_LOG)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/timing.tcl RUN_LOG_NAME_STEM=timing_$(ECO_TIMING_LABEL) \
		ECO_TIMING_DB=$(abspath $(ECO_TIMING_DB)) ECO_TIMING_SPEF=$(abspath $(ECO_OUT))/timing_$(ECO_TIMING_LABEL).spef \
		ECO_TIMING_LABEL=$(ECO_TIMING_LABEL) ECO_NEW_CELLS=$(if $(ECO_NEW_CELLS),$(abspath $(ECO_NEW_CELLS))) \
		ECO_CRITICAL_OUT=$(ECO_CRITICAL_OUT) ECO_CRITICAL_WINDOW=$(ECO_CRITICAL_WINDOW) \
		ECO_WATCH_ENDPOINTS=$(ECO_WATCH_ENDPOINTS)
	grep "^eco timing" $(ECO_TIMING_LOG)
	$(if $(ECO_NEW_CELLS),grep -q "^eco timing: pass" $(ECO_TIMING_LOG))
