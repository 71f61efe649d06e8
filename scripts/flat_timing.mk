FLAT_DIR := $(CURDIR)/build/flat_timing
FLAT_TIMING := python3 $(CURDIR)/scripts/flat_timing.py
SLVT_SHARE := python3 $(CURDIR)/scripts/slvt_share.py

# Limits from the requirement. Tighter values can be passed on make's command line, and
# looser ones never give a pass. FLAT_DEV=1 times the newest unrouted top
# with estimated parasitics, which is never a sign-off figure.
FLAT_LATENCY_LIMIT_PS ?= 595
FLAT_SKEW_LIMIT_PS ?= 100
FLAT_CLOCK_SLEW_LIMIT_PS ?= 60
FLAT_DEV ?=
FLAT_OPTIONS = --latency-limit $(FLAT_LATENCY_LIMIT_PS) --skew-limit $(FLAT_SKEW_LIMIT_PS) \
	--clock-slew-limit $(FLAT_CLOCK_SLEW_LIMIT_PS) $(if $(FLAT_DEV),--dev)

.PHONY: flat-timing port-insertion slvt-share flat-timing-dev flat-timing-selftest

# FLAT TIMING
flat-timing:
	$(FLAT_TIMING) all --out $(FLAT_DIR) $(FLAT_OPTIONS)

port-insertion:
	$(FLAT_TIMING) ports --out $(FLAT_DIR) $(FLAT_OPTIONS)

slvt-share:
	$(SLVT_SHARE) --out $(FLAT_DIR)/slvt_share.txt $(if $(FLAT_DEV),--dev)

flat-timing-dev:
	$(FLAT_TIMING) dev-netlist

# SELFTEST
# Every check is shown failing on a bad input while the same check passes on the good one.
# The good input is the routed top, or the unrouted one until the routed top exists. Where
# the good input itself has unmatched SPEF names, the bad one must show more of them.
SELFTEST := $(FLAT_DIR)/selftest
SELFTEST_TOP = $(if $(wildcard $(CURDIR)/build/flow_top/results/asap7/tieke_dcg/base/6_final.spef),,--dev)
SELFTEST_TILE := $(CURDIR)/build/flow/results/asap7/dcg_tile/base

flat-timing-selftest:
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)/inputs
	$(if $(SELFTEST_TOP),test -s $(FLAT_DIR)/dev/tieke_dcg_dev.spef || $(FLAT_TIMING) dev-netlist)

# Bad inputs
	awk '/^\*D_NET/ { count++; skip = (count % 10 == 0) } !skip { print } /^\*END/ { skip = 0 }' \
		$(SELFTEST_TILE)/6_final.spef | sed 's/^\*1 /*1 no_such_net_/' > $(SELFTEST)/inputs/tile_short.spef
	sed 's/^module dcg_tile (/module dcg_tile_renamed (/' $(SELFTEST_TILE)/6_final.v > $(SELFTEST)/inputs/tile_renamed.v
	grep -v cell_code $(CURDIR)/constraints/tieke_dcg/func.sdc > $(SELFTEST)/inputs/func_bad.sdc
	echo 'set_case_analysis 1 [get_pins u_bridge_csr.u_control_gate.u_icg/SE]' >> $(SELFTEST)/inputs/func_bad.sdc
	echo 'set unmatched [get_cells no_such_cell]' >> $(SELFTEST)/inputs/func_bad.sdc
	sed -e 's/_ASAP7_75t_R /_ASAP7_75t_SL /' -e 's/^endmodule/ TAPCELL_ASAP7_75t_R selftest_tap ();\nendmodule/' \
		$(SELFTEST_TILE)/6_final.v > $(SELFTEST)/inputs/tile_slvt.v
	awk '!done && /^ *S?DF[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ .*\.CLK\(/ { sub(/\.CLK\([^)]*\)/, ".CLK()"); done = 1 } { print }' \
		$(SELFTEST_TILE)/6_final.v > $(SELFTEST)/inputs/tile_open_clock.v
	test $$(grep -c '\.CLK()' $(SELFTEST)/inputs/tile_open_clock.v) -eq 1

# Sessions, four at a time
	$(FLAT_TIMING) run --mode func --out $(SELFTEST)/base $(SELFTEST_TOP) > $(SELFTEST)/base.log 2>&1 & \
	$(FLAT_TIMING) run --mode func --corner ss --out $(SELFTEST)/spef $(SELFTEST_TOP) \
		--tile-spef $(SELFTEST)/inputs/tile_short.spef > $(SELFTEST)/spef.log 2>&1 & \
	$(FLAT_TIMING) run --mode func --corner ss --out $(SELFTEST)/sdc $(SELFTEST_TOP) \
		--sdc $(SELFTEST)/inputs/func_bad.sdc > $(SELFTEST)/sdc.log 2>&1 & \
	wait
	! $(FLAT_TIMING) run --mode func --corner ss --out $(SELFTEST)/open_clock $(SELFTEST_TOP) \
		--tile-netlist $(SELFTEST)/inputs/tile_open_clock.v > $(SELFTEST)/open_clock.log 2>&1
	! $(FLAT_TIMING) run --mode func --corner ss --out $(SELFTEST)/link $(SELFTEST_TOP) \
		--tile-netlist $(SELFTEST)/inputs/tile_renamed.v > $(SELFTEST)/link.log 2>&1
	! $(FLAT_TIMING) run --mode func --corner ss --out $(SELFTEST)/missing $(SELFTEST_TOP) \
		--top-spef $(SELFTEST)/inputs/no_such.spef > $(SELFTEST)/missing.log 2>&1
	! $(FLAT_TIMING) run --mode func --corner ss --out $(SELFTEST)/timeout $(SELFTEST_TOP) \
		--timeout 5 > $(SELFTEST)/timeout.log 2>&1

# Good input passes what the bad ones fail
	for line in 'missing_files 0 (== 0 pass)' 'unlinked_instances 0 (== 0 pass)' 'unannotated_drivers 0 (== 0 pass)' \
		'sdc_unmatched 0 (== 0 pass)' 'held_gate_enables 0 (== 0 pass)' 'unconstrained_endpoints 0 (== 0 pass)' \
		'unclocked_sinks 0 (== 0 pass)' 'timed_out 0 (== 0 pass)' 'clock_pins_unread 0 (== 0 pass)'; do \
		grep -qF "$$line" $(SELFTEST)/base/func_ss/summary.txt || { echo "base lacks: $$line"; exit 1; }; \
	done
	for corner in ss ff; do \
		grep -E '^clock_pins_read [1-9][0-9]* \(> 0 pass\)' $(SELFTEST)/base/func_$$corner/summary.txt && \
		grep -E '^clock_pin_slew_max_ps [0-9.]+ \(<= 60 pass\) ' $(SELFTEST)/base/func_$$corner/summary.txt || exit 1; \
	done

# Each bad input fails its check
	grep -E '^missing_files 1 \(== 0 FAIL\)' $(SELFTEST)/missing/func_ss/summary.txt
	grep -E '^unlinked_instances [1-9][0-9]* \(== 0 FAIL\)' $(SELFTEST)/link/func_ss/summary.txt
	grep -E '^unannotated_drivers [1-9][0-9]* \(== 0 FAIL\)' $(SELFTEST)/spef/func_ss/summary.txt
	for name in spef_unmatched partially_annotated_drivers; do \
		good=$$(sed -n "s/^$$name \([0-9]*\) .*/\1/p" $(SELFTEST)/base/func_ss/summary.txt); \
		bad=$$(sed -n "s/^$$name \([0-9]*\) (== 0 FAIL).*/\1/p" $(SELFTEST)/spef/func_ss/summary.txt); \
		echo "$$name: good $$good, bad $$bad"; \
		test -n "$$good" && test -n "$$bad" && test "$$bad" -gt "$$good" || exit 1; \
	done
	grep -E '^unconstrained_endpoints [1-9][0-9]* \(== 0 FAIL\)' $(SELFTEST)/sdc/func_ss/summary.txt
	grep -E '^sdc_unmatched [1-9][0-9]* \(== 0 FAIL\)' $(SELFTEST)/sdc/func_ss/summary.txt
	grep -E '^held_gate_enables 1 \(== 0 FAIL\)' $(SELFTEST)/sdc/func_ss/summary.txt
	grep -E '^unclocked_sinks [1-9][0-9]* \(== 0 FAIL\)' $(SELFTEST)/sdc/func_ss/summary.txt
	grep -E '^timed_out 1 \(== 0 FAIL\)' $(SELFTEST)/timeout/func_ss/summary.txt
	grep -E '^clock_pins_unread [1-9][0-9]* \(== 0 FAIL\)' $(SELFTEST)/open_clock/func_ss/summary.txt
	grep -F 'clock_pins_read missing (> 0 FAIL)' $(SELFTEST)/missing/func_ss/summary.txt
	grep -F 'clock_pin_slew_max_ps missing (<= 60 FAIL)' $(SELFTEST)/missing/func_ss/summary.txt

# Limits passed as variables, judged again on the good run
	cp -r $(SELFTEST)/base $(SELFTEST)/tight
	! $(FLAT_TIMING) judge --mode func --corner ss --out $(SELFTEST)/tight \
		--latency-limit 1 --skew-limit 1 --setup-slack 100000 --hold-slack 100000 --clock-slew-limit 1 > $(SELFTEST)/tight.log
	grep -E '^clk_core\.latency_max_ps [0-9.]+ \(<= 1 FAIL\)' $(SELFTEST)/tight/func_ss/summary.txt
	grep -E '^clk_core\.skew_ps [0-9.]+ \(<= 1 FAIL\)' $(SELFTEST)/tight/func_ss/summary.txt
	grep -E '^setup_wns_ps -?[0-9.]+ \(>= 100000 FAIL\)' $(SELFTEST)/tight/func_ss/summary.txt
	grep -E '^hold_wns_ps -?[0-9.]+ \(>= 100000 FAIL\)' $(SELFTEST)/tight/func_ss/summary.txt
	grep -E '^clock_pin_slew_max_ps [0-9.]+ \(<= 1 FAIL\)' $(SELFTEST)/tight/func_ss/summary.txt
	! $(FLAT_TIMING) judge --mode func --corner ss --out $(SELFTEST)/tight \
		--latency-limit 100000 --skew-limit 100000 --setup-slack -100000 --hold-slack -100000 \
		--clock-slew-limit 100000 > $(SELFTEST)/loose.log
	grep -E '^clk_core\.latency_max_ps [0-9.]+ \(<= 100000 pass\)' $(SELFTEST)/tight/func_ss/summary.txt
	grep -E '^clock_pin_slew_max_ps [0-9.]+ \(<= 100000 pass\)' $(SELFTEST)/tight/func_ss/summary.txt
	grep -E '^hold_wns_ps -?[0-9.]+ \(>= -100000 pass\)' $(SELFTEST)/tight/func_ss/summary.txt
	grep -F 'FLAT TIMING FAIL' $(SELFTEST)/tight/func_ss/summary.txt

# Clock-pin slew limit at the measured value passes, 0.1 ps below it fails
	cp -r $(SELFTEST)/base $(SELFTEST)/slew
	measured=$$(sed -n 's/^clock_pin_slew_max_ps \([0-9.]*\) .*/\1/p' $(SELFTEST)/slew/func_ss/summary.txt); \
	below=$$(awk -v value="$$measured" 'BEGIN { printf "%.1f", value - 0.1 }'); \
	echo "clock_pin_slew_max_ps: measured $$measured, limit below $$below"; \
	test -n "$$measured" || exit 1; \
	$(FLAT_TIMING) judge --mode func --corner ss --out $(SELFTEST)/slew --clock-slew-limit $$below > $(SELFTEST)/slew_below.log; \
	grep -E "^clock_pin_slew_max_ps $$measured \(<= [0-9.]+ FAIL\)" $(SELFTEST)/slew/func_ss/summary.txt || exit 1; \
	$(FLAT_TIMING) judge --mode func --corner ss --out $(SELFTEST)/slew --clock-slew-limit $$measured > $(SELFTEST)/slew_at.log; \
	grep -E "^clock_pin_slew_max_ps $$measured \(<= [0-9.]+ pass\)" $(SELFTEST)/slew/func_ss/summary.txt

# A looser clock-pin slew limit alone fails the verdict. The copy is labelled final so that
# the verdict reaches the comparison of limits, which a development or custom input never does.
	sed -i 's/^input .*/input final/' $(SELFTEST)/slew/func_ss/figures.txt
	-$(FLAT_TIMING) judge --mode func --corner ss --out $(SELFTEST)/slew > $(SELFTEST)/slew_default.log
	! grep -F 'limits looser' $(SELFTEST)/slew/func_ss/summary.txt
	! $(FLAT_TIMING) judge --mode func --corner ss --out $(SELFTEST)/slew --clock-slew-limit 60.1 > $(SELFTEST)/slew_looser.log
	grep -F 'FLAT TIMING FAIL (limits looser than the requirement)' $(SELFTEST)/slew/func_ss/summary.txt

# A missing or unreadable figure
	cp -r $(SELFTEST)/base $(SELFTEST)/unparsed
	sed -i -e '/^hold_wns_ps /d' -e 's/^clk_core\.skew_ps [^ ]*/clk_core.skew_ps nan/' \
		-e 's/^clock_pin_slew_max_ps [^ ]*/clock_pin_slew_max_ps nan/' $(SELFTEST)/unparsed/func_ss/figures.txt
	! $(FLAT_TIMING) judge --mode func --corner ss --out $(SELFTEST)/unparsed > $(SELFTEST)/unparsed.log
	grep -F 'hold_wns_ps missing (>= 0 FAIL)' $(SELFTEST)/unparsed/func_ss/summary.txt
	grep -F 'clk_core.skew_ps nan (<= 100 FAIL)' $(SELFTEST)/unparsed/func_ss/summary.txt
	grep -F 'clock_pin_slew_max_ps nan (<= 60 FAIL)' $(SELFTEST)/unparsed/func_ss/summary.txt

# Output port registers: a port without a register, a port without its fast figure
	-$(FLAT_TIMING) port-report --out $(SELFTEST)/base > $(SELFTEST)/ports_base.log
	! grep -E '^failing: .*(has no|reached from)' $(SELFTEST)/base/port_insertion.txt
	mkdir -p $(SELFTEST)/ports
	cp -r $(SELFTEST)/base/func_ss $(SELFTEST)/base/func_ff $(SELFTEST)/ports/
	sed -i '/^csr_ack,/d' $(SELFTEST)/ports/func_ff/port_registers.csv
	sed -i 's/^csr_error,csr_error,.*/csr_error,csr_error,,none,,,,/' $(SELFTEST)/ports/func_ss/port_registers.csv \
		$(SELFTEST)/ports/func_ff/port_registers.csv
	! $(FLAT_TIMING) port-report --out $(SELFTEST)/ports > $(SELFTEST)/ports.log
	grep -E '^failing: csr_ack .* has no ff figure' $(SELFTEST)/ports/port_insertion.txt
	grep -F 'failing: csr_error has no launching register' $(SELFTEST)/ports/port_insertion.txt

# SLVT share: SL cells and a tap in the tile, a missing top
	! $(SLVT_SHARE) --tile $(SELFTEST)/inputs/tile_slvt.v $(SELFTEST_TOP) > $(SELFTEST)/slvt.txt
	grep -E '^failing: tile SLVT share [0-9.]+% above 25%' $(SELFTEST)/slvt.txt
	grep -F 'tile physical-only: TAPCELL_ASAP7_75t_R x1' $(SELFTEST)/slvt.txt
	! $(SLVT_SHARE) --top $(SELFTEST)/inputs/no_such.v > $(SELFTEST)/slvt_missing.txt
	grep -F 'failing: top netlist missing' $(SELFTEST)/slvt_missing.txt
	-$(SLVT_SHARE) $(SELFTEST_TOP) > $(SELFTEST)/slvt_good.txt
	! grep -F 'failing:' $(SELFTEST)/slvt_good.txt
	@echo "flat-timing-selftest: every bad input failed its check"

# PORT SUMMARY
# The summary names the commit that its table came from. The default is this checkout's
# HEAD, which is right only when port-insertion ran on it, so pass PORT_COMMIT otherwise.
PORT_SUMMARY := python3 $(CURDIR)/scripts/port_summary.py
PORT_COMMIT ?= $(shell git -C $(CURDIR) rev-parse --short HEAD)

.PHONY: port-summary port-summary-selftest

port-summary:
	$(PORT_SUMMARY) $(FLAT_DIR)/port_insertion.csv $(FLAT_DIR)/port_summary.rst --commit $(PORT_COMMIT)

# The committed table of runs/006 is the good input, and each bad copy is made from it.
PORT_SELFTEST := $(FLAT_DIR)/port_summary_selftest
PORT_GOOD := $(CURDIR)/runs/006_port_insertion.csv
PORT_GOOD_COMMIT := eef68ca

port-summary-selftest:
	rm -rf $(PORT_SELFTEST)
	mkdir -p $(PORT_SELFTEST)

# Good input
	$(PORT_SUMMARY) $(PORT_GOOD) $(PORT_SELFTEST)/good.rst --commit $(PORT_GOOD_COMMIT)
	tr '\n' ' ' < $(PORT_SELFTEST)/good.rst | grep -qF '``runs/006_port_insertion.csv`` (commit ``$(PORT_GOOD_COMMIT)``)'
	for group in cell_code csr_ack csr_error csr_rdata scan_out 'cell_code, lane 0' 'cell_code, lane 1' \
		'cell_code, lane 2' 'cell_code, lane 3' 'cell_code, lane 4' 'cell_code, lane 5' 'cell_code, lane 6' \
		'cell_code, lane 7'; do \
		grep -qE "^$$group  +[0-9]" $(PORT_SELFTEST)/good.rst || { echo "good summary lacks: $$group"; exit 1; }; \
	done

# Lane 5 recomputed by awk must match its row
	awk -F, 'NR > 1 { split($$1, name, /[][]/) } \
		NR > 1 && name[1] == "cell_code" && int(name[2] / 272) == 5 { \
			count++; ss += $$6; ff += $$7; \
			if (count == 1 || $$6 < ss_min) ss_min = $$6; if ($$6 > ss_max) ss_max = $$6; \
			if (count == 1 || $$7 < ff_min) ff_min = $$7; if ($$7 > ff_max) ff_max = $$7 } \
		END { printf "cell_code, lane 5 %d %d clk_core %.1f %.1f %.1f %.1f %.1f %.1f\n", \
			count, count, ss_min, ss_max, ss / count, ff_min, ff_max, ff / count }' $(PORT_GOOD) > $(PORT_SELFTEST)/lane5.txt
	grep '^cell_code, lane 5 ' $(PORT_SELFTEST)/good.rst | tr -s ' ' > $(PORT_SELFTEST)/lane5_table.txt
	diff $(PORT_SELFTEST)/lane5.txt $(PORT_SELFTEST)/lane5_table.txt

# Bad copies
	cut -d, -f1-6,8- $(PORT_GOOD) > $(PORT_SELFTEST)/dropped_column.csv
	awk -F, -v OFS=, 'NR == 100 { $$6 = "" } { print }' $(PORT_GOOD) > $(PORT_SELFTEST)/blank_figure.csv
	awk -F, -v OFS=, 'NR == 2000 { $$7 = "n/a" } NR == 2200 { $$6 = "nan" } { print }' $(PORT_GOOD) \
		> $(PORT_SELFTEST)/text_figure.csv
	awk -F, '{ split($$1, name, /[][]/) } !(name[1] == "cell_code" && name[2] >= 1360 && name[2] < 1632)' \
		$(PORT_GOOD) > $(PORT_SELFTEST)/lane5_removed.csv
	sed -e 's/^cell_code\[7\],/cell_code_7,/' -e 's/^cell_code\[2175\],/cell_code[2176],/' $(PORT_GOOD) \
		> $(PORT_SELFTEST)/no_lane.csv
	grep -v '^csr_error,' $(PORT_GOOD) > $(PORT_SELFTEST)/group_missing.csv

# Each bad copy fails with its own message, and leaves no summary behind
	for case in dropped_column blank_figure text_figure lane5_removed no_lane group_missing; do \
		cp $(PORT_SELFTEST)/good.rst $(PORT_SELFTEST)/$$case.rst; \
		if $(PORT_SUMMARY) $(PORT_SELFTEST)/$$case.csv $(PORT_SELFTEST)/$$case.rst --commit $(PORT_GOOD_COMMIT) \
			> $(PORT_SELFTEST)/$$case.log 2>&1; then echo "$$case: passed a bad input"; exit 1; fi; \
		test ! -e $(PORT_SELFTEST)/$$case.rst || { echo "$$case: stale summary left"; exit 1; }; \
	done
	grep -F 'port_summary: missing column ff_late_ps' $(PORT_SELFTEST)/dropped_column.log
	grep -F 'port_summary: line 100 (cell_code[98]): empty ss_late_ps' $(PORT_SELFTEST)/blank_figure.log
	grep -F "port_summary: line 2000 (cell_code[1998]): non-numeric ff_late_ps 'n/a'" $(PORT_SELFTEST)/text_figure.log
	grep -F "port_summary: line 2200 (csr_rdata[20]): ss_late_ps 'nan' is not a finite number" $(PORT_SELFTEST)/text_figure.log
	grep -F 'port_summary: lane 5 has no ports (cell_code[1631:1360])' $(PORT_SELFTEST)/lane5_removed.log
	grep -F "port_summary: line 9 (cell_code_7): cannot derive the lane of 'cell_code_7'" $(PORT_SELFTEST)/no_lane.log
	grep -F "port_summary: line 2177 (cell_code[2176]): cannot derive the lane of 'cell_code[2176]'" $(PORT_SELFTEST)/no_lane.log
	grep -F 'port_summary: group csr_error has no ports' $(PORT_SELFTEST)/group_missing.log

# A missing table and a commit that is not a hash
	! $(PORT_SUMMARY) $(PORT_SELFTEST)/no_such.csv $(PORT_SELFTEST)/missing.rst --commit $(PORT_GOOD_COMMIT) \
		> $(PORT_SELFTEST)/missing.log 2>&1
	grep -F 'port_summary: cannot read' $(PORT_SELFTEST)/missing.log
	! $(PORT_SUMMARY) $(PORT_GOOD) $(PORT_SELFTEST)/commit.rst --commit HEAD > $(PORT_SELFTEST)/commit.log 2>&1
	grep -F "port_summary: commit 'HEAD' is not a hash" $(PORT_SELFTEST)/commit.log
	@echo "port-summary-selftest: the good table passed and every bad copy failed"
