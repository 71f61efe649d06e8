POWER_BREAKDOWN := python3 $(CURDIR)/scripts/power_breakdown.py
POWER_DIR := $(CURDIR)/build/power

# Sign-off output folders of both levels. The layouts are the netlist and DEF that sign-off
# wrote from the databases it measured.
POWER_TILE ?= build/signoff/dcg_tile
POWER_TOP ?= build/signoff/tieke_dcg
POWER_TILE_LAYOUT ?= $(POWER_TILE)/layout
POWER_TOP_LAYOUT ?= $(POWER_TOP)/layout
# The ECO's hold buffers are told from the earlier ones by the routed top it started from,
# found beside the sign-off folder in the same build.
POWER_PRE_ECO ?= $(POWER_TOP)/../../flow_top/results/asap7/tieke_dcg/base/5_2_route_pre_eco.odb
POWER_LEVELS ?= tile,top
POWER_OUT ?= $(POWER_DIR)/breakdown.rst

POWER_OPTIONS = --tile-signoff $(POWER_TILE) --top-signoff $(POWER_TOP) \
	--tile-layout $(POWER_TILE_LAYOUT) --top-layout $(POWER_TOP_LAYOUT) --pre-eco-db $(POWER_PRE_ECO)

.PHONY: power-breakdown power-breakdown-selftest

# POWER BREAKDOWN
power-breakdown:
	FLOW_HOME=$(FLOW_HOME) $(POWER_BREAKDOWN) $(POWER_OPTIONS) --levels $(POWER_LEVELS) --out $(POWER_OUT)

# SELFTEST
# The tile's sign-off output is the good input, and each bad copy is made from it.
POWER_SELFTEST := $(POWER_DIR)/selftest
POWER_CASES := truncated cut column unparsed sum figure total verdict missing
POWER_DROP := import json, sys; path, *keys = sys.argv[1:]; report = json.load(open(path)); \
	parent = report if len(keys) == 1 else report[keys[0]]; del parent[keys[-1]]; json.dump(report, open(path, 'w'))
POWER_RAISE := import json, sys; path = sys.argv[1]; report = json.load(open(path)); \
	report['figures']['power_mw'] *= 1.02; json.dump(report, open(path, 'w'))
POWER_SELFTEST_RUN = FLOW_HOME=$(FLOW_HOME) $(POWER_BREAKDOWN) --levels tile --tile-layout $(POWER_TILE_LAYOUT)

power-breakdown-selftest:
	rm -rf $(POWER_SELFTEST)
	for case in good $(POWER_CASES); do \
		mkdir -p $(POWER_SELFTEST)/$$case/power || exit 1; \
		cp $(POWER_TILE)/report.json $(POWER_SELFTEST)/$$case/ || exit 1; \
		cp $(POWER_TILE)/power/instances.tsv $(POWER_SELFTEST)/$$case/power/ || exit 1; \
	done

# Bad copies
	head -n -200 $(POWER_TILE)/power/instances.tsv > $(POWER_SELFTEST)/truncated/power/instances.tsv
	head -n -10 $(POWER_TILE)/power/instances.tsv > $(POWER_SELFTEST)/cut/power/instances.tsv
	tail -n 10 $(POWER_TILE)/power/instances.tsv | head -n 1 | cut -c 1-30 | tr -d '\n' >> $(POWER_SELFTEST)/cut/power/instances.tsv
	cut -f1-5 $(POWER_TILE)/power/instances.tsv > $(POWER_SELFTEST)/column/power/instances.tsv
	awk -F'\t' -v OFS='\t' 'NR == 500 { $$4 = "n/a" } { print }' $(POWER_TILE)/power/instances.tsv \
		> $(POWER_SELFTEST)/unparsed/power/instances.tsv
	awk -F'\t' -v OFS='\t' 'NR == 300 { $$6 = 2 * $$6 + 1e-6 } { print }' $(POWER_TILE)/power/instances.tsv \
		> $(POWER_SELFTEST)/sum/power/instances.tsv
	python3 -c "$(POWER_DROP)" $(POWER_SELFTEST)/figure/report.json figures power_mw
	python3 -c "$(POWER_RAISE)" $(POWER_SELFTEST)/total/report.json
	python3 -c "$(POWER_DROP)" $(POWER_SELFTEST)/verdict/report.json verdict
	rm $(POWER_SELFTEST)/missing/power/instances.tsv

# The good copy passes, and each bad copy fails with its own message and leaves no tables
	$(POWER_SELFTEST_RUN) --tile-signoff $(POWER_SELFTEST)/good --out $(POWER_SELFTEST)/good.rst > $(POWER_SELFTEST)/good.log 2>&1
	grep -q '^- dcg_tile: the units add up to' $(POWER_SELFTEST)/good.rst
	test -s $(POWER_SELFTEST)/good_clock_gates.csv
	for case in $(POWER_CASES); do \
		cp $(POWER_SELFTEST)/good.rst $(POWER_SELFTEST)/$$case.rst; \
		cp $(POWER_SELFTEST)/good_clock_gates.csv $(POWER_SELFTEST)/$${case}_clock_gates.csv; \
		if $(POWER_SELFTEST_RUN) --tile-signoff $(POWER_SELFTEST)/$$case --out $(POWER_SELFTEST)/$$case.rst \
			> $(POWER_SELFTEST)/$$case.log 2>&1; then echo "$$case: passed a bad input"; exit 1; fi; \
		test ! -e $(POWER_SELFTEST)/$$case.rst || { echo "$$case: stale tables left"; exit 1; }; \
		test ! -e $(POWER_SELFTEST)/$${case}_clock_gates.csv || { echo "$$case: stale gate list left"; exit 1; }; \
	done
	grep -E '^power_breakdown: [0-9]+ instances of .*/final.def are not in .*truncated/power/instances.tsv' $(POWER_SELFTEST)/truncated.log
	grep -F 'cut/power/instances.tsv does not end in a newline' $(POWER_SELFTEST)/cut.log
	grep -F 'column/power/instances.tsv: missing column total_w' $(POWER_SELFTEST)/column.log
	grep -E 'unparsed/power/instances.tsv: line 500 \(.*\): cannot read' $(POWER_SELFTEST)/unparsed.log
	grep -E 'sum/power/instances.tsv: line 300 \(.*\): total_w is not the sum of its parts' $(POWER_SELFTEST)/sum.log
	grep -F 'figure/report.json lacks the figures power_mw' $(POWER_SELFTEST)/figure.log
	grep -E 'dcg_tile: power_mw is [0-9.]+ mW and instances.tsv sums to [0-9.]+ mW' $(POWER_SELFTEST)/total.log
	grep -F 'verdict/report.json has no verdict' $(POWER_SELFTEST)/verdict.log
	grep -E 'cannot read .*missing/power/instances.tsv' $(POWER_SELFTEST)/missing.log
	@echo "power-breakdown-selftest: the intact output passed and all $(words $(POWER_CASES)) bad copies failed"
