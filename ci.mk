# LANDING CHECKS
# Function of both levels with coverage and mutants, the four-state simulation of the RTL,
# the selftests that read no layout, the tile through placement with its checks and the
# spare report's selftest on that placement, the top synthesized against views of the
# placed tile, and early sign-off of both levels. The other selftests (pin check, view
# comparison, flat timing, power breakdown, scan shift, netlist four-state, mask report on
# the top) read routed layouts or sign-off's output, which CI does not make.
CI_OUT := build/ci

.PHONY: ci ci-function ci-tile-function ci-fourstate ci-selftests ci-tile ci-spares ci-top ci-early

ci: ci-function ci-tile-function ci-fourstate ci-selftests ci-tile ci-spares ci-top ci-early

ci-function:
	signoff run signoff/tieke_dcg.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

ci-tile-function:
	signoff run signoff/dcg_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tile_function

ci-fourstate:
	bash scripts/fourstate.sh $(CI_OUT)/fourstate

ci-selftests:
	$(MAKE) --no-print-directory mask-report-selftest
	$(MAKE) --no-print-directory port-summary-selftest
	$(MAKE) --no-print-directory register-activity-selftest
	$(MAKE) --no-print-directory thermometer-proof-selftest

ci-tile: tile-ci

ci-spares: ci-tile
	$(MAKE) --no-print-directory spare-report-selftest

ci-top:
	$(MAKE) --no-print-directory top-views TILE_VIEW_DB=$(TILE_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory top-synth TOP_TILE_VIEWS=$(TOP_BUILD)/tile_views

ci-early:
	signoff run signoff/dcg_tile.toml --early build/flow/results/asap7/dcg_tile/base/3_place.odb --out $(CI_OUT)/tile_early
	signoff run signoff/tieke_dcg.toml --early build/flow_top/results/asap7/tieke_dcg/base/1_2_yosys.v -D tile_views=build/flow_top/tile_views \
		--out $(CI_OUT)/top_early
