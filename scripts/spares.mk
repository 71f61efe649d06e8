# SPARE REPORT
# Either level alone, with its database and power table overridden, or without power:
#   make spare-report-tile SPARE_TILE_DB=build/flow/results/asap7/dcg_tile/base/3_place.odb SPARE_NO_POWER=1
SPARE_OUT ?= $(CURDIR)/build/spares
SPARE_TILE_DB ?= $(TILE_RESULTS)/6_final.odb
SPARE_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
SPARE_TILE_POWER ?= $(CURDIR)/build/signoff/dcg_tile/power/instances.tsv
SPARE_TOP_POWER ?= $(CURDIR)/build/signoff/tieke_dcg/power/instances.tsv
SPARE_LIMIT_UM ?= 30
SPARE_NO_POWER ?=

SPARE_DUMP_TCL := $(CURDIR)/flow/common/spare_dump.tcl
SPARE_MUTATE_TCL := $(CURDIR)/scripts/spare_mutate.tcl
SPARE_REPORT_PY := python3 $(CURDIR)/scripts/spare_report.py --mix $(CURDIR)/flow/common/spare_mix.csv \
	--limit-um $(SPARE_LIMIT_UM)
SPARE_OPENROAD := openroad -no_init -no_splash -exit
SPARE_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# $(call spare_level,level,db,power): dump the database, then judge it
spare_power_option = $(if $(SPARE_NO_POWER),--no-power,--power $(1))
define spare_level
	mkdir -p $(SPARE_OUT)
	test -f $(2) || { echo "spare report: FAIL $(1): no database $(2)"; exit 1; }
	rm -f $(SPARE_OUT)/$(1).jsonl $(SPARE_OUT)/$(1).rst
	SPARE_DB=$(2) SPARE_DUMP=$(SPARE_OUT)/$(1).jsonl $(SPARE_OPENROAD) $(SPARE_DUMP_TCL) > $(SPARE_OUT)/$(1)_dump.log 2>&1 \
		|| { cat $(SPARE_OUT)/$(1)_dump.log; echo "spare report: FAIL $(1): the dump of $(2) failed"; exit 1; }
	$(SPARE_REPORT_PY) --level $(1) --dump $(SPARE_OUT)/$(1).jsonl --islands $(CURDIR)/flow/$(1)/spare_islands.csv \
		$(call spare_power_option,$(3)) --out $(SPARE_OUT)/$(1).rst
endef

.PHONY: spare-report spare-report-tile spare-report-top spare-report-selftest spare-chains

# Both levels are reported even where the first fails.
spare-report:
	status=0; \
	$(MAKE) --no-print-directory -f $(SPARE_MAKEFILE) spare-report-tile || status=1; \
	$(MAKE) --no-print-directory -f $(SPARE_MAKEFILE) spare-report-top || status=1; \
	exit $$status

spare-report-tile:
	$(call spare_level,dcg_tile,$(SPARE_TILE_DB),$(SPARE_TILE_POWER))

spare-report-top:
	$(call spare_level,tieke_dcg,$(SPARE_TOP_DB),$(SPARE_TOP_POWER))

# SELFTEST
# Runs in CI once the tile is placed, without sign-off, so power is left out. Each case is a
# copy of the placed tile made by scripts/spare_mutate.tcl: the control copy must pass, and
# each broken copy must fail for its own reason.
SPARE_SELFTEST := $(SPARE_OUT)/selftest
SPARE_SELFTEST_DB ?= $(TILE_RESULTS)/3_place.odb
SPARE_SELFTEST_ISLAND ?= centresouth
SPARE_SELFTEST_CASES := master loaded signal island
spare_reason_master := FAIL dcg_tile: master differs from the mix: spare_$(SPARE_SELFTEST_ISLAND)_nand_0 is
spare_reason_loaded := FAIL dcg_tile: free gate output loaded: spare_$(SPARE_SELFTEST_ISLAND)_nor_0/Y drives selftest_spare_load_0/A
spare_reason_signal := FAIL dcg_tile: free gate input not on its tie: spare_$(SPARE_SELFTEST_ISLAND)_and_0/A is on net
spare_reason_island := FAIL dcg_tile: missing island: $(SPARE_SELFTEST_ISLAND) has no spare cells

# $(call spare_case,case,mutation): mutate a copy, dump it and judge it without power
define spare_case
	@echo "spare-report-selftest: case $(1)"
	@SPARE_DB=$(SPARE_SELFTEST_DB) SPARE_MUTATED=$(SPARE_SELFTEST)/$(1).odb MUTATION=$(2) \
		MUTATION_ISLAND=$(SPARE_SELFTEST_ISLAND) $(SPARE_OPENROAD) $(SPARE_MUTATE_TCL) > $(SPARE_SELFTEST)/$(1)_mutate.log 2>&1 \
		|| { cat $(SPARE_SELFTEST)/$(1)_mutate.log; echo "$(1): the mutation failed"; exit 1; }
	@grep '^spare mutate:' $(SPARE_SELFTEST)/$(1)_mutate.log | sed 's/^/    /' || true
	@SPARE_DB=$(SPARE_SELFTEST)/$(1).odb SPARE_DUMP=$(SPARE_SELFTEST)/$(1).jsonl $(SPARE_OPENROAD) $(SPARE_DUMP_TCL) \
		> $(SPARE_SELFTEST)/$(1)_dump.log 2>&1 || { cat $(SPARE_SELFTEST)/$(1)_dump.log; echo "$(1): the dump failed"; exit 1; }
	@$(SPARE_REPORT_PY) --level dcg_tile --dump $(SPARE_SELFTEST)/$(1).jsonl \
		--islands $(CURDIR)/flow/dcg_tile/spare_islands.csv --no-power --out $(SPARE_SELFTEST)/$(1).rst \
		> $(SPARE_SELFTEST)/$(1).log 2>&1; echo $$? > $(SPARE_SELFTEST)/$(1).status
endef

spare-report-selftest:
	test -f $(SPARE_SELFTEST_DB) || { echo "spare-report-selftest: no database $(SPARE_SELFTEST_DB)"; exit 1; }
	rm -rf $(SPARE_SELFTEST)
	mkdir -p $(SPARE_SELFTEST)
	$(call spare_case,good,none)
	$(call spare_case,master,master)
	$(call spare_case,loaded,loaded)
	$(call spare_case,signal,signal)
	$(call spare_case,island,island)
# Verdicts: the control passes, each broken copy fails, and for the reason of its case
	@echo "good: $$(tail -n 1 $(SPARE_SELFTEST)/good.log)"
	@test "$$(cat $(SPARE_SELFTEST)/good.status)" = 0 && tail -n 1 $(SPARE_SELFTEST)/good.log | grep -qx 'spare report: pass' \
		|| { grep 'FAIL' $(SPARE_SELFTEST)/good.log; echo "spare-report-selftest: the good copy failed"; exit 1; }
	@for case in $(SPARE_SELFTEST_CASES); do \
		echo "$$case: $$(tail -n 1 $(SPARE_SELFTEST)/$$case.log)"; \
		grep '^spare report: FAIL' $(SPARE_SELFTEST)/$$case.log | grep -v 'broken rules$$' | sed 's/^/    /' | head -n 3; \
		test "$$(cat $(SPARE_SELFTEST)/$$case.status)" = 1 \
			|| { echo "spare-report-selftest: $$case did not fail"; exit 1; }; \
	done
	@grep -qF '$(spare_reason_master)' $(SPARE_SELFTEST)/master.log || { echo "master: not failed for the master"; exit 1; }
	@grep -qF '$(spare_reason_loaded)' $(SPARE_SELFTEST)/loaded.log || { echo "loaded: not failed for the load"; exit 1; }
	@grep -qF '$(spare_reason_signal)' $(SPARE_SELFTEST)/signal.log || { echo "signal: not failed for the input"; exit 1; }
	@grep -qF '$(spare_reason_island)' $(SPARE_SELFTEST)/island.log || { echo "island: not failed for the island"; exit 1; }
	@echo "spare-report-selftest: the good copy passed and all $(words $(SPARE_SELFTEST_CASES)) broken copies failed for their reasons"

# Chain and position of every spare flop, for the integration notes
spare-chains:
	mkdir -p $(SPARE_OUT)
	CHAIN_DB=$(SPARE_TILE_DB) CHAIN_CSV=$(SPARE_OUT)/dcg_tile_chains.csv $(SPARE_OPENROAD) $(CURDIR)/flow/common/spare_chains.tcl
	CHAIN_DB=$(SPARE_TOP_DB) CHAIN_CSV=$(SPARE_OUT)/tieke_dcg_chains.csv $(SPARE_OPENROAD) $(CURDIR)/flow/common/spare_chains.tcl
