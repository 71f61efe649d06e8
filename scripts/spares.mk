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

# $(call spare_level,level,db,power,design[,options]): dump the database, then judge it with
# the design's islands
spare_power_option = $(if $(SPARE_NO_POWER),--no-power,--power $(1))
define spare_level
	mkdir -p $(SPARE_OUT)
	test -f $(2) || { echo "spare report: FAIL $(1): no database $(2)"; exit 1; }
	rm -f $(SPARE_OUT)/$(1).jsonl $(SPARE_OUT)/$(1).rst
	SPARE_DB=$(2) SPARE_DUMP=$(SPARE_OUT)/$(1).jsonl $(SPARE_OPENROAD) $(SPARE_DUMP_TCL) > $(SPARE_OUT)/$(1)_dump.log 2>&1 \
		|| { cat $(SPARE_OUT)/$(1)_dump.log; echo "spare report: FAIL $(1): the dump of $(2) failed"; exit 1; }
	$(SPARE_REPORT_PY) --level $(1) --dump $(SPARE_OUT)/$(1).jsonl --islands $(CURDIR)/flow/$(4)/spare_islands.csv \
		$(call spare_power_option,$(3)) $(5) --out $(SPARE_OUT)/$(1).rst
endef

.PHONY: spare-report spare-report-tile spare-report-top spare-report-selftest spare-chains

# Both levels are reported even where the first fails.
spare-report:
	status=0; \
	$(MAKE) --no-print-directory -f $(SPARE_MAKEFILE) spare-report-tile || status=1; \
	$(MAKE) --no-print-directory -f $(SPARE_MAKEFILE) spare-report-top || status=1; \
	exit $$status

spare-report-tile:
	$(call spare_level,dcg_tile,$(SPARE_TILE_DB),$(SPARE_TILE_POWER),dcg_tile)

spare-report-top:
	$(call spare_level,tieke_dcg,$(SPARE_TOP_DB),$(SPARE_TOP_POWER),tieke_dcg)

# SELFTEST
# Runs in CI once the tile is placed, without sign-off, so power is left out. Each case is a
# copy of the placed tile made by scripts/spare_mutate.tcl: the control copy must pass, and
# each broken copy must fail for its own reason. The ECO cases judge a copy with five spares
# of the island in use (use), with their list and the control copy as the base.
SPARE_SELFTEST := $(SPARE_OUT)/selftest
SPARE_SELFTEST_DB ?= $(TILE_RESULTS)/3_place.odb
SPARE_SELFTEST_ISLAND ?= centresouth
SPARE_SELFTEST_CASES := master loaded signal island eco_unlisted eco_missing eco_nonspare eco_moved
spare_stem := spare_$(SPARE_SELFTEST_ISLAND)
spare_reason_master := FAIL dcg_tile: master differs from the mix: $(spare_stem)_nand_0 is
spare_reason_loaded := FAIL dcg_tile: free gate output loaded: $(spare_stem)_nor_0/Y drives selftest_spare_load_0/A
spare_reason_signal := FAIL dcg_tile: free gate input not on its tie: $(spare_stem)_and_0/A is on net
spare_reason_island := FAIL dcg_tile: missing island: $(SPARE_SELFTEST_ISLAND) has no spare cells

# ECO cases: the reasons each must fail for, and for no other
spare_reasons_eco_unlisted := 'free gate input not on its tie: $(spare_stem)_nor_0/A is on net' \
	'free gate output loaded: $(spare_stem)_nor_0/Y drives selftest_spare_load_0/A' \
	'flop QN loads other than one scan input: $(spare_stem)_core_flop_0/QN loads selftest_spare_load_1/A' \
	'reset_and A not on the synchronized reset: $(spare_stem)_core_reset_and_0/A is on net' \
	'gate ENA not on in_reset: $(spare_stem)_core_gate_0/ENA is on net' \
	'tie net loads a cell that is no spare of its island: $(spare_stem)_tie_high loads selftest_spare_load_2/A'
spare_reasons_eco_missing := 'used spare not in the database: $(spare_stem)_nand_9 (selftest)'
spare_reasons_eco_nonspare := 'used cell is no spare: selftest_spare_load_0 (selftest)'
spare_reasons_eco_moved := 'used flop left its chain place: $(spare_stem)_core_flop_0/SI is on net' \
	'used spare moved: $(spare_stem)_nor_0 is at'
spare_xor_master := $(shell grep '^xor,' $(CURDIR)/flow/common/spare_mix.csv | cut -d, -f2)

# $(call spare_copy,copy,mutation): mutate a copy and dump it
define spare_copy
	@SPARE_DB=$(SPARE_SELFTEST_DB) SPARE_MUTATED=$(SPARE_SELFTEST)/$(1).odb MUTATION=$(2) \
		MUTATION_ISLAND=$(SPARE_SELFTEST_ISLAND) SPARE_USED_LIST=$(SPARE_SELFTEST)/$(1)_used.csv \
		$(SPARE_OPENROAD) $(SPARE_MUTATE_TCL) > $(SPARE_SELFTEST)/$(1)_mutate.log 2>&1 \
		|| { cat $(SPARE_SELFTEST)/$(1)_mutate.log; echo "$(1): the mutation failed"; exit 1; }
	@grep '^spare mutate:' $(SPARE_SELFTEST)/$(1)_mutate.log | sed 's/^/    /' || true
	@SPARE_DB=$(SPARE_SELFTEST)/$(1).odb SPARE_DUMP=$(SPARE_SELFTEST)/$(1).jsonl $(SPARE_OPENROAD) $(SPARE_DUMP_TCL) \
		> $(SPARE_SELFTEST)/$(1)_dump.log 2>&1 || { cat $(SPARE_SELFTEST)/$(1)_dump.log; echo "$(1): the dump failed"; exit 1; }
endef

# $(call spare_judge,case,copy[,options]): judge a copy without power
define spare_judge
	@$(SPARE_REPORT_PY) --level dcg_tile --dump $(SPARE_SELFTEST)/$(2).jsonl \
		--islands $(CURDIR)/flow/dcg_tile/spare_islands.csv --no-power $(3) --out $(SPARE_SELFTEST)/$(1).rst \
		> $(SPARE_SELFTEST)/$(1).log 2>&1; echo $$? > $(SPARE_SELFTEST)/$(1).status
endef

# $(call spare_case,case,mutation)
define spare_case
	@echo "spare-report-selftest: case $(1)"
	$(call spare_copy,$(1),$(2))
	$(call spare_judge,$(1),$(1))
endef

# $(call spare_eco_case,case,copy,list): judge a copy with a list of used spares
define spare_eco_case
	@echo "spare-report-selftest: case $(1)"
	$(call spare_judge,$(1),$(2),--used $(3) --base $(SPARE_SELFTEST)/good.jsonl)
endef

# $(call spare_expect,case,count,reasons): the case failed for each reason and for no other
define spare_expect
	@for reason in $(3); do \
		grep -qF "spare report: FAIL dcg_tile: $$reason" $(SPARE_SELFTEST)/$(1).log \
			|| { echo "$(1): not failed for: $$reason"; exit 1; }; \
	done
	@tail -n 1 $(SPARE_SELFTEST)/$(1).log | grep -qx 'spare report: FAIL dcg_tile: $(2) broken rules' \
		|| { echo "$(1): broken rules other than the $(2) expected"; exit 1; }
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
	@echo "spare-report-selftest: copy use"
	$(call spare_copy,use,use)
	$(call spare_eco_case,eco_used,use,$(SPARE_SELFTEST)/use_used.csv)
	@printf 'instance,master,function\n$(spare_stem)_xor_0,$(spare_xor_master),selftest\n' \
		> $(SPARE_SELFTEST)/eco_unlisted_used.csv
	$(call spare_eco_case,eco_unlisted,use,$(SPARE_SELFTEST)/eco_unlisted_used.csv)
	@{ cat $(SPARE_SELFTEST)/use_used.csv; echo '$(spare_stem)_nand_9,NAND2x1_ASAP7_75t_L,selftest'; } \
		> $(SPARE_SELFTEST)/eco_missing_used.csv
	$(call spare_eco_case,eco_missing,use,$(SPARE_SELFTEST)/eco_missing_used.csv)
	@{ cat $(SPARE_SELFTEST)/use_used.csv; echo 'selftest_spare_load_0,BUFx2_ASAP7_75t_R,selftest'; } \
		> $(SPARE_SELFTEST)/eco_nonspare_used.csv
	$(call spare_eco_case,eco_nonspare,use,$(SPARE_SELFTEST)/eco_nonspare_used.csv)
	@echo "spare-report-selftest: copy use_moved"
	$(call spare_copy,use_moved,use_moved)
	$(call spare_eco_case,eco_moved,use_moved,$(SPARE_SELFTEST)/use_moved_used.csv)
# Verdicts: the control and the ECO's own list pass, each broken copy or list fails, and for
# the reason of its case
	@for case in good eco_used; do \
		echo "$$case: $$(tail -n 1 $(SPARE_SELFTEST)/$$case.log)"; \
		test "$$(cat $(SPARE_SELFTEST)/$$case.status)" = 0 && tail -n 1 $(SPARE_SELFTEST)/$$case.log | grep -qx 'spare report: pass' \
			|| { grep 'FAIL' $(SPARE_SELFTEST)/$$case.log; echo "spare-report-selftest: $$case failed"; exit 1; }; \
	done
	@for case in $(SPARE_SELFTEST_CASES); do \
		echo "$$case: $$(tail -n 1 $(SPARE_SELFTEST)/$$case.log)"; \
		grep '^spare report: FAIL' $(SPARE_SELFTEST)/$$case.log | grep -v 'broken rules$$' | sed 's/^/    /' | head -n 6; \
		test "$$(cat $(SPARE_SELFTEST)/$$case.status)" = 1 \
			|| { echo "spare-report-selftest: $$case did not fail"; exit 1; }; \
	done
	@grep -qF '$(spare_reason_master)' $(SPARE_SELFTEST)/master.log || { echo "master: not failed for the master"; exit 1; }
	@grep -qF '$(spare_reason_loaded)' $(SPARE_SELFTEST)/loaded.log || { echo "loaded: not failed for the load"; exit 1; }
	@grep -qF '$(spare_reason_signal)' $(SPARE_SELFTEST)/signal.log || { echo "signal: not failed for the input"; exit 1; }
	@grep -qF '$(spare_reason_island)' $(SPARE_SELFTEST)/island.log || { echo "island: not failed for the island"; exit 1; }
	$(call spare_expect,eco_unlisted,6,$(spare_reasons_eco_unlisted))
	$(call spare_expect,eco_missing,1,$(spare_reasons_eco_missing))
	$(call spare_expect,eco_nonspare,1,$(spare_reasons_eco_nonspare))
	$(call spare_expect,eco_moved,2,$(spare_reasons_eco_moved))
	@echo "spare-report-selftest: the control copy and the ECO list passed, and all $(words $(SPARE_SELFTEST_CASES)) broken cases failed for their reasons"

# Chain and position of every spare flop, for the integration notes
spare-chains:
	mkdir -p $(SPARE_OUT)
	CHAIN_DB=$(SPARE_TILE_DB) CHAIN_CSV=$(SPARE_OUT)/dcg_tile_chains.csv $(SPARE_OPENROAD) $(CURDIR)/flow/common/spare_chains.tcl
	CHAIN_DB=$(SPARE_TOP_DB) CHAIN_CSV=$(SPARE_OUT)/tieke_dcg_chains.csv $(SPARE_OPENROAD) $(CURDIR)/flow/common/spare_chains.tcl
