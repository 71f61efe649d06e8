# MASK REPORT
# A metal-only change is compared with its base layer by layer, and a layer outside M1 to
# M9 and V1 to V9 that differs fails the report. Both layouts are named on make's command
# line:
#   make mask-report MASK_OLD_GDS=<base build>/flow_top/results/asap7/tieke_dcg/base/6_final.gds \
#       MASK_NEW_GDS=<changed top>.gds
MASK_OLD_GDS ?=
MASK_NEW_GDS ?=
MASK_OUT ?= $(CURDIR)/build/mask_report
MASK_TOP ?= tieke_dcg
MASK_JOBS ?= 4
MASK_TIMEOUT ?= 900
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASK_KLAYOUT_DIR ?= $(FLOW_HOME)/platforms/asap7/KLayout

MASK_SCRIPT := $(MASK_PYTHON) $(CURDIR)/scripts/mask_report.py
MASK_COMPARE := timeout $(MASK_TIMEOUT) $(MASK_SCRIPT) compare --jobs $(MASK_JOBS) \
	--layer-properties $(MASK_KLAYOUT_DIR)/asap7.lyp --technology $(MASK_KLAYOUT_DIR)/asap7.lyt

.PHONY: mask-report mask-report-selftest mask-report-selftest-top

# $(call mask_inputs,old,new): both layouts are named
mask_inputs = test -n "$(strip $(1))" -a -n "$(strip $(2))" || { \
	echo "mask report: FAIL name the base and the changed layout as MASK_OLD_GDS and MASK_NEW_GDS"; exit 1; }

# A crash or a time-out prints no verdict of its own, so one is printed here.
mask-report:
	$(call mask_inputs,$(MASK_OLD_GDS),$(MASK_NEW_GDS))
	$(MASK_COMPARE) --top $(MASK_TOP) --out $(MASK_OUT) $(MASK_OLD_GDS) $(MASK_NEW_GDS) || { \
		status=$$?; test $$status -eq 1 || echo "mask report: FAIL the report stopped with status $$status"; exit 1; }

# SELFTEST
# mask-report-selftest draws its own small layout and needs no build, so it can run in CI.
# mask-report-selftest-top makes the same cases from this build's final top GDS. Each case
# is a copy of the source: identical, one cell instance moved, one M2 wire added, and one
# shape on a layer that the layer map does not name. The cell is moved off every pitch of
# the library (0.054 um gates, 0.027 um fins) so that no periodic layer lands on itself
# and hides.
MASK_MOVE_OFFSET := 0.012 0.006
MASK_UNNAMED_LAYER := 255/0

mask-report-selftest: MASK_SELFTEST_DIR = $(MASK_OUT)/selftest
mask-report-selftest: MASK_SELFTEST_GDS = $(MASK_SELFTEST_DIR)/drawn.gds
mask-report-selftest: MASK_SELFTEST_TOP = selftest_top
mask-report-selftest: MASK_SELFTEST_CELL = INVx1
mask-report-selftest: MASK_SELFTEST_WIRE = 1.0 1.0 2.0 1.018
mask-report-selftest: MASK_SELFTEST_SOURCE = $(MASK_SCRIPT) draw $(MASK_SELFTEST_GDS) --top $(MASK_SELFTEST_TOP)

mask-report-selftest-top: MASK_SELFTEST_DIR = $(MASK_OUT)/selftest_top
mask-report-selftest-top: MASK_SELFTEST_GDS = $(TOP_RESULTS)/6_final.gds
mask-report-selftest-top: MASK_SELFTEST_TOP = $(MASK_TOP)
mask-report-selftest-top: MASK_SELFTEST_CELL = BUFx2_ASAP7_75t_R
mask-report-selftest-top: MASK_SELFTEST_WIRE = 10.0 100.0 12.0 100.018
mask-report-selftest-top: MASK_SELFTEST_SOURCE = test -f $(MASK_SELFTEST_GDS)

mask-report-selftest mask-report-selftest-top:
	rm -rf $(MASK_SELFTEST_DIR)
	mkdir -p $(MASK_SELFTEST_DIR)
	$(MASK_SELFTEST_SOURCE)

# Copies
	$(MASK_SCRIPT) move-cell $(MASK_SELFTEST_GDS) $(MASK_SELFTEST_DIR)/moved.gds --top $(MASK_SELFTEST_TOP) \
		--cell $(MASK_SELFTEST_CELL) --offset $(MASK_MOVE_OFFSET) --expect $(MASK_SELFTEST_DIR)/moved.expect
	$(MASK_SCRIPT) add-wire $(MASK_SELFTEST_GDS) $(MASK_SELFTEST_DIR)/wire.gds --top $(MASK_SELFTEST_TOP) \
		--layer 20/0 --box $(MASK_SELFTEST_WIRE) --expect $(MASK_SELFTEST_DIR)/wire.expect
	$(MASK_SCRIPT) add-wire $(MASK_SELFTEST_GDS) $(MASK_SELFTEST_DIR)/unnamed.gds --top $(MASK_SELFTEST_TOP) \
		--layer $(MASK_UNNAMED_LAYER) --box $(MASK_SELFTEST_WIRE) --expect $(MASK_SELFTEST_DIR)/unnamed.expect
	echo '# scripts/mask.mk: no layer differs' > $(MASK_SELFTEST_DIR)/same.expect
	size=$$(stat -c %s $(MASK_SELFTEST_GDS)); head -c $$((size / 2)) $(MASK_SELFTEST_GDS) > $(MASK_SELFTEST_DIR)/cut.gds

# Identical files pass
	$(MASK_COMPARE) --top $(MASK_SELFTEST_TOP) --out $(MASK_SELFTEST_DIR)/same \
		$(MASK_SELFTEST_GDS) $(MASK_SELFTEST_GDS) > $(MASK_SELFTEST_DIR)/same.log
	grep -Fx 'mask report: pass (0 metal layers differ)' $(MASK_SELFTEST_DIR)/same.log
	$(MASK_SCRIPT) check $(MASK_SELFTEST_DIR)/same/mask_report.json --verdict pass --expect $(MASK_SELFTEST_DIR)/same.expect

# A moved cell fails with every layer of its master
	! $(MASK_COMPARE) --top $(MASK_SELFTEST_TOP) --out $(MASK_SELFTEST_DIR)/moved \
		$(MASK_SELFTEST_GDS) $(MASK_SELFTEST_DIR)/moved.gds > $(MASK_SELFTEST_DIR)/moved.log
	grep -E '^mask report: FAIL [0-9]+ layers differ outside metal: .*\(fin drawing\)' $(MASK_SELFTEST_DIR)/moved.log
	$(MASK_SCRIPT) check $(MASK_SELFTEST_DIR)/moved/mask_report.json --verdict fail --expect $(MASK_SELFTEST_DIR)/moved.expect

# An M2 wire passes with M2 alone and the wire's own area
	$(MASK_COMPARE) --top $(MASK_SELFTEST_TOP) --out $(MASK_SELFTEST_DIR)/wire \
		$(MASK_SELFTEST_GDS) $(MASK_SELFTEST_DIR)/wire.gds > $(MASK_SELFTEST_DIR)/wire.log
	grep -Fx 'mask report: pass (1 metal layer differs)' $(MASK_SELFTEST_DIR)/wire.log
	$(MASK_SCRIPT) check $(MASK_SELFTEST_DIR)/wire/mask_report.json --verdict pass --expect $(MASK_SELFTEST_DIR)/wire.expect

# A layer without a name fails
	! $(MASK_COMPARE) --top $(MASK_SELFTEST_TOP) --out $(MASK_SELFTEST_DIR)/unnamed \
		$(MASK_SELFTEST_GDS) $(MASK_SELFTEST_DIR)/unnamed.gds > $(MASK_SELFTEST_DIR)/unnamed.log
	grep -Fx 'mask report: FAIL 1 layer differs outside metal: $(MASK_UNNAMED_LAYER) (unnamed)' $(MASK_SELFTEST_DIR)/unnamed.log
	$(MASK_SCRIPT) check $(MASK_SELFTEST_DIR)/unnamed/mask_report.json --verdict fail --expect $(MASK_SELFTEST_DIR)/unnamed.expect

# The check rejects a report with the wrong verdict or layers
	! $(MASK_SCRIPT) check $(MASK_SELFTEST_DIR)/moved/mask_report.json --verdict fail \
		--expect $(MASK_SELFTEST_DIR)/wire.expect > $(MASK_SELFTEST_DIR)/check_layers.log
	grep -F 'was expected to differ but does not' $(MASK_SELFTEST_DIR)/check_layers.log
	! $(MASK_SCRIPT) check $(MASK_SELFTEST_DIR)/wire/mask_report.json --verdict fail \
		--expect $(MASK_SELFTEST_DIR)/wire.expect > $(MASK_SELFTEST_DIR)/check_verdict.log
	grep -F 'verdict pass, expected fail' $(MASK_SELFTEST_DIR)/check_verdict.log

# Unreadable files and a missing top cell
	! $(MASK_COMPARE) --top $(MASK_SELFTEST_TOP) --out $(MASK_SELFTEST_DIR)/cut \
		$(MASK_SELFTEST_GDS) $(MASK_SELFTEST_DIR)/cut.gds > $(MASK_SELFTEST_DIR)/cut.log
	grep -F 'mask report: FAIL cannot read $(MASK_SELFTEST_DIR)/cut.gds' $(MASK_SELFTEST_DIR)/cut.log
	! $(MASK_COMPARE) --top $(MASK_SELFTEST_TOP) --out $(MASK_SELFTEST_DIR)/missing \
		$(MASK_SELFTEST_GDS) $(MASK_SELFTEST_DIR)/no_such.gds > $(MASK_SELFTEST_DIR)/missing.log
	grep -F 'mask report: FAIL $(MASK_SELFTEST_DIR)/no_such.gds is missing' $(MASK_SELFTEST_DIR)/missing.log
	! $(MASK_COMPARE) --top no_such_cell --out $(MASK_SELFTEST_DIR)/no_top \
		$(MASK_SELFTEST_GDS) $(MASK_SELFTEST_GDS) > $(MASK_SELFTEST_DIR)/no_top.log
	grep -F 'has no cell no_such_cell' $(MASK_SELFTEST_DIR)/no_top.log
	grep -F '"verdict": "fail"' $(MASK_SELFTEST_DIR)/cut/mask_report.json
	grep -F '"verdict": "fail"' $(MASK_SELFTEST_DIR)/no_top/mask_report.json

# A layout left unnamed
	! ( $(call mask_inputs,$(MASK_SELFTEST_GDS),) ) > $(MASK_SELFTEST_DIR)/unnamed_input.log
	grep -F 'mask report: FAIL name the base and the changed layout' $(MASK_SELFTEST_DIR)/unnamed_input.log
	( $(call mask_inputs,$(MASK_SELFTEST_GDS),$(MASK_SELFTEST_GDS)) )
	@echo "$@: the identical and M2 copies passed, and the moved cell, the unnamed layer and every bad input failed"
