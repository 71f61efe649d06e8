PIN_COMPARE := python3 $(CURDIR)/scripts/compare_pins.py
PIN_REFERENCES := $(CURDIR)/signoff/pins

# Inputs come from this checkout's build unless another build folder or file is named
# on make's command line.
PIN_BUILD_DIR ?= $(CURDIR)/build
PIN_TILE_LEF ?= $(PIN_BUILD_DIR)/flow/views/dcg_tile.lef
PIN_TILE_DEF ?= $(PIN_BUILD_DIR)/flow/results/asap7/dcg_tile/base/6_final.def
PIN_TOP_LEF ?= $(PIN_BUILD_DIR)/views/tieke_dcg/tieke_dcg.lef
PIN_TOP_DEF ?= $(PIN_BUILD_DIR)/flow_top/results/asap7/tieke_dcg/base/6_final.def
PIN_SOURCE ?= the build in $(PIN_BUILD_DIR)

PIN_CHECK_TILE := $(PIN_COMPARE) check --design dcg_tile --reference $(PIN_REFERENCES)/dcg_tile.csv
PIN_CHECK_TOP := $(PIN_COMPARE) check --design tieke_dcg --reference $(PIN_REFERENCES)/tieke_dcg.csv

.PHONY: pin-reference pin-reference-tile pin-reference-top pin-check pin-check-selftest

# REFERENCE
# The references are committed and are written again only for a new release.
pin-reference: pin-reference-tile pin-reference-top

pin-reference-tile:
	$(PIN_COMPARE) extract --design dcg_tile --lef $(PIN_TILE_LEF) --def $(PIN_TILE_DEF) \
		--reference $(PIN_REFERENCES)/dcg_tile.csv --source '$(PIN_SOURCE)'

pin-reference-top:
	$(PIN_COMPARE) extract --design tieke_dcg --lef $(PIN_TOP_LEF) --def $(PIN_TOP_DEF) \
		--reference $(PIN_REFERENCES)/tieke_dcg.csv --source '$(PIN_SOURCE)'

# CHECK
PIN_OUT := $(CURDIR)/build/pins

pin-check:
	mkdir -p $(PIN_OUT)
	status=0; \
	$(PIN_CHECK_TILE) --lef $(PIN_TILE_LEF) --def $(PIN_TILE_DEF) > $(PIN_OUT)/dcg_tile.log || status=1; \
	cat $(PIN_OUT)/dcg_tile.log; \
	$(PIN_CHECK_TOP) --lef $(PIN_TOP_LEF) --def $(PIN_TOP_DEF) > $(PIN_OUT)/tieke_dcg.log || status=1; \
	cat $(PIN_OUT)/tieke_dcg.log; \
	exit $$status

# SELFTEST
# Each edited copy differs from the intact file in one pin or in the outline, so the check
# must report exactly one difference. Cut and missing files must stop the check. Pins on M4 move by one horizontal track and pins on M5
# by one vertical track (both 0.048 um).
PIN_SELFTEST := $(PIN_OUT)/selftest
PIN_TRACK := 0.048
PIN_TILE_MOVED := cell_code[5]
PIN_TOP_MOVED := scan_in[3]
PIN_TOP_RELAYERED := csr_ack

# Adds PIN_TRACK to the y of a DEF pin's placement, in database units
DEF_MOVE_Y := awk -v track=$(PIN_TRACK) ' \
	$$1 == "UNITS" && $$2 == "DISTANCE" { step = track * $$4 } \
	$$1 == "PINS" { inside = 1 } \
	$$1 == "END" && $$2 == "PINS" { inside = 0 } \
	inside && $$1 == "-" && $$2 == pin { found = 1 } \
	found && ($$2 == "FIXED" || $$2 == "PLACED") { $$5 += step; found = 0; moved++ } \
	{ print } \
	END { exit moved != 1 }'

DEF_LAYER := awk ' \
	$$1 == "PINS" { inside = 1 } \
	$$1 == "END" && $$2 == "PINS" { inside = 0 } \
	inside && $$1 == "-" { found = ($$2 == pin) } \
	found && $$2 == "LAYER" { $$3 = layer; found = 0; changed++ } \
	{ print } \
	END { exit changed != 1 }'

DEF_SWAP_FIRST := awk ' \
	$$1 == "PINS" { inside = 1; print; next } \
	$$1 == "END" && $$2 == "PINS" { inside = 0 } \
	inside { \
		block = block $$0 "\n"; \
		if ($$0 !~ /;[ \t]*$$/) next; \
		count++; \
		if (count == 1) first = block; else if (count == 2) printf "%s%s", block, first; else printf "%s", block; \
		block = ""; next \
	} \
	{ print }'

# Adds PIN_TRACK to the upper x of the DEF's DIEAREA, in database units
DEF_WIDEN := awk -v track=$(PIN_TRACK) ' \
	$$1 == "UNITS" && $$2 == "DISTANCE" { step = track * $$4 } \
	$$1 == "DIEAREA" && NF == 10 { $$7 += step; changed++ } \
	{ print } \
	END { exit changed != 1 }'

# Leaves out one LEF pin
LEF_DROP := awk ' \
	$$1 == "PIN" && $$2 == pin { inside = 1; dropped++ } \
	!inside { print } \
	inside && $$1 == "END" && $$2 == pin { inside = 0 } \
	END { exit dropped != 1 }'

# Adds PIN_TRACK to one coordinate pair of every RECT of a LEF pin (3 and 5 for y, 2 and 4 for x)
LEF_MOVE := awk -v track=$(PIN_TRACK) ' \
	$$1 == "PIN" && $$2 == pin { inside = 1 } \
	inside && $$1 == "RECT" { $$low = sprintf("%.3f", $$low + track); $$high = sprintf("%.3f", $$high + track); moved++ } \
	inside && $$1 == "END" && $$2 == pin { inside = 0 } \
	{ print } \
	END { exit moved != 1 }'

pin-check-selftest:
	rm -rf $(PIN_SELFTEST)
	mkdir -p $(PIN_SELFTEST)

# Intact files pass
	$(PIN_CHECK_TILE) --lef $(PIN_TILE_LEF) --def $(PIN_TILE_DEF) > $(PIN_SELFTEST)/tile_intact.log
	$(PIN_CHECK_TOP) --lef $(PIN_TOP_LEF) --def $(PIN_TOP_DEF) > $(PIN_SELFTEST)/top_intact.log
	grep -F 'PIN CHECK PASS dcg_tile' $(PIN_SELFTEST)/tile_intact.log
	grep -F 'PIN CHECK PASS tieke_dcg' $(PIN_SELFTEST)/top_intact.log

# Bad copies
	$(DEF_MOVE_Y) pin='$(PIN_TILE_MOVED)' $(PIN_TILE_DEF) > $(PIN_SELFTEST)/tile_moved.def
	$(LEF_MOVE) pin='$(PIN_TILE_MOVED)' low=3 high=5 $(PIN_TILE_LEF) > $(PIN_SELFTEST)/tile_moved.lef
	$(DEF_LAYER) pin='$(PIN_TOP_RELAYERED)' layer=M6 $(PIN_TOP_DEF) > $(PIN_SELFTEST)/top_layer.def
	$(LEF_MOVE) pin='$(PIN_TOP_MOVED)' low=2 high=4 $(PIN_TOP_LEF) > $(PIN_SELFTEST)/top_moved.lef
	$(DEF_SWAP_FIRST) $(PIN_TILE_DEF) > $(PIN_SELFTEST)/tile_order.def
	awk '$$1 == "SIZE" { $$2 = sprintf("%.3f", $$2 + $(PIN_TRACK)); changed++ } { print } END { exit changed != 1 }' \
		$(PIN_TILE_LEF) > $(PIN_SELFTEST)/tile_size.lef
	$(DEF_WIDEN) $(PIN_TOP_DEF) > $(PIN_SELFTEST)/top_wide.def
	$(LEF_DROP) pin='$(PIN_TILE_MOVED)' $(PIN_TILE_LEF) > $(PIN_SELFTEST)/tile_dropped.lef
	awk '{ print } $$1 == "-" && $$2 == pin { exit }' pin='$(PIN_TILE_MOVED)' $(PIN_TILE_DEF) > $(PIN_SELFTEST)/tile_cut.def
	awk '{ print } $$1 == "END" && $$2 == "PINS" { exit }' $(PIN_TILE_DEF) > $(PIN_SELFTEST)/tile_tail.def
	awk '$$1 == "END" && $$2 == "LIBRARY" { exit } { print }' $(PIN_TOP_LEF) > $(PIN_SELFTEST)/top_tail.lef
	! cmp -s $(PIN_TILE_DEF) $(PIN_SELFTEST)/tile_order.def

# Each bad copy fails with exactly its own difference
	! $(PIN_CHECK_TILE) --lef $(PIN_TILE_LEF) --def $(PIN_SELFTEST)/tile_moved.def > $(PIN_SELFTEST)/tile_moved_def.log
	grep -F 'compare_pins: dcg_tile: DEF pin $(PIN_TILE_MOVED): y ' $(PIN_SELFTEST)/tile_moved_def.log
	grep -F 'PIN CHECK FAIL dcg_tile: 1 difference from' $(PIN_SELFTEST)/tile_moved_def.log
	! $(PIN_CHECK_TILE) --lef $(PIN_SELFTEST)/tile_moved.lef --def $(PIN_TILE_DEF) > $(PIN_SELFTEST)/tile_moved_lef.log
	grep -F 'compare_pins: dcg_tile: LEF pin $(PIN_TILE_MOVED): y1 ' $(PIN_SELFTEST)/tile_moved_lef.log
	grep -F 'PIN CHECK FAIL dcg_tile: 1 difference from' $(PIN_SELFTEST)/tile_moved_lef.log
	! $(PIN_CHECK_TOP) --lef $(PIN_TOP_LEF) --def $(PIN_SELFTEST)/top_layer.def > $(PIN_SELFTEST)/top_layer_def.log
	grep -F 'compare_pins: tieke_dcg: DEF pin $(PIN_TOP_RELAYERED): layer ' $(PIN_SELFTEST)/top_layer_def.log
	grep -F 'PIN CHECK FAIL tieke_dcg: 1 difference from' $(PIN_SELFTEST)/top_layer_def.log
	! $(PIN_CHECK_TOP) --lef $(PIN_SELFTEST)/top_moved.lef --def $(PIN_TOP_DEF) > $(PIN_SELFTEST)/top_moved_lef.log
	grep -F 'compare_pins: tieke_dcg: LEF pin $(PIN_TOP_MOVED): x1 ' $(PIN_SELFTEST)/top_moved_lef.log
	grep -F 'PIN CHECK FAIL tieke_dcg: 1 difference from' $(PIN_SELFTEST)/top_moved_lef.log
	! $(PIN_CHECK_TILE) --lef $(PIN_TILE_LEF) --def $(PIN_SELFTEST)/tile_order.def > $(PIN_SELFTEST)/tile_order.log
	grep -E '^compare_pins: dcg_tile: DEF pin order: pin 0 is ' $(PIN_SELFTEST)/tile_order.log
	grep -F 'PIN CHECK FAIL dcg_tile: 1 difference from' $(PIN_SELFTEST)/tile_order.log
	! $(PIN_CHECK_TILE) --lef $(PIN_SELFTEST)/tile_size.lef --def $(PIN_TILE_DEF) > $(PIN_SELFTEST)/tile_size.log
	grep -E '^compare_pins: dcg_tile: LEF SIZE: x2 [0-9.]+ in the reference, x2 [0-9.]+ now$$' $(PIN_SELFTEST)/tile_size.log
	grep -F 'PIN CHECK FAIL dcg_tile: 1 difference from' $(PIN_SELFTEST)/tile_size.log
	! $(PIN_CHECK_TOP) --lef $(PIN_TOP_LEF) --def $(PIN_SELFTEST)/top_wide.def > $(PIN_SELFTEST)/top_wide.log
	grep -E '^compare_pins: tieke_dcg: DEF DIEAREA: x2 [0-9.]+ in the reference, x2 [0-9.]+ now$$' $(PIN_SELFTEST)/top_wide.log
	grep -F 'PIN CHECK FAIL tieke_dcg: 1 difference from' $(PIN_SELFTEST)/top_wide.log
	! $(PIN_CHECK_TILE) --lef $(PIN_SELFTEST)/tile_dropped.lef --def $(PIN_TILE_DEF) > $(PIN_SELFTEST)/tile_dropped.log
	grep -F 'compare_pins: dcg_tile: LEF pin $(PIN_TILE_MOVED): in the reference, missing now' $(PIN_SELFTEST)/tile_dropped.log
	grep -F 'PIN CHECK FAIL dcg_tile: 1 difference from' $(PIN_SELFTEST)/tile_dropped.log

# Cut files and a missing one
	! $(PIN_CHECK_TILE) --lef $(PIN_TILE_LEF) --def $(PIN_SELFTEST)/tile_cut.def > $(PIN_SELFTEST)/tile_cut.log
	grep -F 'tile_cut.def: file ends inside pin $(PIN_TILE_MOVED)' $(PIN_SELFTEST)/tile_cut.log
	grep -F 'PIN CHECK FAIL dcg_tile: the inputs could not be read' $(PIN_SELFTEST)/tile_cut.log
	! $(PIN_CHECK_TILE) --lef $(PIN_TILE_LEF) --def $(PIN_SELFTEST)/tile_tail.def > $(PIN_SELFTEST)/tile_tail.log
	grep -F 'tile_tail.def: file ends before END DESIGN' $(PIN_SELFTEST)/tile_tail.log
	! $(PIN_CHECK_TOP) --lef $(PIN_SELFTEST)/top_tail.lef --def $(PIN_TOP_DEF) > $(PIN_SELFTEST)/top_tail.log
	grep -F 'top_tail.lef: file ends before END LIBRARY' $(PIN_SELFTEST)/top_tail.log
	! $(PIN_CHECK_TOP) --lef $(PIN_SELFTEST)/no_such.lef --def $(PIN_TOP_DEF) > $(PIN_SELFTEST)/top_missing.log
	grep -F 'no_such.lef is missing' $(PIN_SELFTEST)/top_missing.log
	@echo "pin-check-selftest: the intact files passed and every bad copy failed"
