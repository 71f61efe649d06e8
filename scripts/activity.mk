ACTIVITY_DIR := $(CURDIR)/build/activity
REGISTER_ACTIVITY := python3 $(CURDIR)/scripts/register_activity.py

.PHONY: register-activity register-activity-tile register-activity-top register-activity-selftest

# REGISTER ACTIVITY
register-activity: register-activity-tile register-activity-top
	$(REGISTER_ACTIVITY) report --out $(ACTIVITY_DIR)

register-activity-tile:
	$(REGISTER_ACTIVITY) run tile --out $(ACTIVITY_DIR)

register-activity-top:
	$(REGISTER_ACTIVITY) run top --out $(ACTIVITY_DIR)

# SELFTEST
# A short tile run is the good input, and each bad copy of its trace or log must fail
# with its own message and leave no summary behind.
ACTIVITY_SELFTEST := $(ACTIVITY_DIR)/selftest
ACTIVITY_GOOD := $(ACTIVITY_SELFTEST)/good/tile
ACTIVITY_INPUTS := $(ACTIVITY_SELFTEST)/inputs

register-activity-selftest:
	rm -rf $(ACTIVITY_SELFTEST)
	mkdir -p $(ACTIVITY_INPUTS)
	$(REGISTER_ACTIVITY) run tile --out $(ACTIVITY_SELFTEST)/good
	test -s $(ACTIVITY_GOOD)/summary.json

# Bad copies
	lines=$$(wc -l < $(ACTIVITY_GOOD)/trace.vcd); \
	head -n $$((lines / 2)) $(ACTIVITY_GOOD)/trace.vcd > $(ACTIVITY_INPUTS)/short.vcd; \
	{ head -n $$((lines / 2)) $(ACTIVITY_GOOD)/trace.vcd; sed -n "$$((lines / 2 + 1))p" $(ACTIVITY_GOOD)/trace.vcd | head -c 3; } \
		> $(ACTIVITY_INPUTS)/cut.vcd
	sed '/scope module g_carry\[3\]/,/upscope/{/ held /d}' $(ACTIVITY_GOOD)/trace.vcd > $(ACTIVITY_INPUTS)/no_register.vcd
	code=$$(awk '$$1 == "$$var" && $$5 == "tbl_read" { print $$4; exit }' $(ACTIVITY_GOOD)/trace.vcd); \
	test -n "$$code" && awk -v code="$$code" '$$1 == "$$var" && $$5 == "stage_clk" { $$4 = code } { print }' \
		$(ACTIVITY_GOOD)/trace.vcd > $(ACTIVITY_INPUTS)/wrong_clock.vcd
	grep -v '^FIGURE stream_start_ns ' $(ACTIVITY_GOOD)/bench.log > $(ACTIVITY_INPUTS)/no_start.log
	sed 's/^FIGURE cycles .*/FIGURE cycles many/' $(ACTIVITY_GOOD)/bench.log > $(ACTIVITY_INPUTS)/bad_figure.log
	! diff -q $(ACTIVITY_GOOD)/bench.log $(ACTIVITY_INPUTS)/no_start.log > /dev/null
	! diff -q $(ACTIVITY_GOOD)/trace.vcd $(ACTIVITY_INPUTS)/no_register.vcd > /dev/null

# Each bad copy fails
	for case in short cut no_register wrong_clock missing; do \
		if $(REGISTER_ACTIVITY) analyze tile --out $(ACTIVITY_SELFTEST)/$$case --trace $(ACTIVITY_INPUTS)/$$case.vcd \
			--log $(ACTIVITY_GOOD)/bench.log > $(ACTIVITY_SELFTEST)/$$case.log 2>&1; then \
			echo "$$case: passed a bad trace"; exit 1; fi; \
		test ! -e $(ACTIVITY_SELFTEST)/$$case/tile/summary.json || { echo "$$case: summary left"; exit 1; }; \
	done
	for case in no_start bad_figure; do \
		if $(REGISTER_ACTIVITY) analyze tile --out $(ACTIVITY_SELFTEST)/$$case --trace $(ACTIVITY_GOOD)/trace.vcd \
			--log $(ACTIVITY_INPUTS)/$$case.log > $(ACTIVITY_SELFTEST)/$$case.log 2>&1; then \
			echo "$$case: passed a bad log"; exit 1; fi; \
		test ! -e $(ACTIVITY_SELFTEST)/$$case/tile/summary.json || { echo "$$case: summary left"; exit 1; }; \
	done
	grep -F 'short.vcd ends at' $(ACTIVITY_SELFTEST)/short.log
	grep -F 'cut.vcd ends in the middle of a line' $(ACTIVITY_SELFTEST)/cut.log
	grep -F '1 registers not found in' $(ACTIVITY_SELFTEST)/no_register.log
	grep -E 'changed at [0-9.]+ ns without a rising edge of stage_clk\[' $(ACTIVITY_SELFTEST)/wrong_clock.log
	grep -F 'missing.vcd missing or empty' $(ACTIVITY_SELFTEST)/missing.log
	grep -F 'figure stream_start_ns missing from' $(ACTIVITY_SELFTEST)/no_start.log
	grep -F "unreadable figure line 'FIGURE cycles many'" $(ACTIVITY_SELFTEST)/bad_figure.log

# The good input passes the same analysis
	$(REGISTER_ACTIVITY) analyze tile --out $(ACTIVITY_SELFTEST)/again --trace $(ACTIVITY_GOOD)/trace.vcd \
		--log $(ACTIVITY_GOOD)/bench.log > $(ACTIVITY_SELFTEST)/again.log
	cmp $(ACTIVITY_GOOD)/registers_run.csv $(ACTIVITY_SELFTEST)/again/tile/registers_run.csv
	@echo "register-activity-selftest: the good run passed and every bad input failed"
