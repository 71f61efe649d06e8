# LANDING CHECKS
# Function of both levels and of the ECO level (the patched RTL and bench) with coverage and
# mutants, the four-state simulations, the mask report's selftest, the tile
# through placement with its checks and the spare report's selftest on that placement, the
# top synthesized against views of the placed tile, and early sign-off of both levels.
CI_OUT := build/ci

.PHONY: ci ci-function ci-tile-function ci-eco-function ci-fourstate ci-tile ci-spares ci-masks ci-top ci-early

ci: ci-function ci-tile-function ci-eco-function ci-fourstate ci-tile ci-spares ci-masks ci-top ci-early

ci-function:
	signoff run signoff/tieke_dcg.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

ci-tile-function:
	signoff run signoff/dcg_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tile_function

ci-eco-function: eco-sources
	signoff run signoff/tieke_dcg_eco2.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/eco_function

ci-fourstate: eco-sources
	bash scripts/fourstate.sh $(CI_OUT)/fourstate
	$(MAKE) --no-print-directory eco-fourstate

ci-masks:
	$(MAKE) --no-print-directory mask-report-selftest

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
