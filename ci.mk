# LANDING CHECKS
# Function at the top with coverage and mutants, the four-state simulation, the tile through placement with its checks, the
# top synthesized against views of the placed tile, and early sign-off of both levels. The 1.2 ECO level gets its own
# function checks and four-state simulation on the patched copies, and early sign-off on the patched RTL's synthesis.
CI_OUT := build/ci

.PHONY: ci ci-function ci-fourstate ci-tile ci-top ci-early ci-eco-function ci-eco-early

ci: ci-function ci-fourstate ci-tile ci-top ci-early ci-eco-function ci-eco-early

ci-function:
	signoff run signoff/tieke_dcg.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

ci-fourstate:
	bash scripts/fourstate.sh $(CI_OUT)/fourstate

ci-tile: tile-ci

ci-top:
	$(MAKE) --no-print-directory top-views TILE_VIEW_DB=$(TILE_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory top-synth TOP_TILE_VIEWS=$(TOP_BUILD)/tile_views

ci-early:
	signoff run signoff/dcg_tile.toml --early build/flow/results/asap7/dcg_tile/base/3_place.odb --out $(CI_OUT)/tile_early
	signoff run signoff/tieke_dcg.toml --early build/flow_top/results/asap7/tieke_dcg/base/1_2_yosys.v -D tile_views=build/flow_top/tile_views \
		--out $(CI_OUT)/top_early

ci-eco-function: eco-sources
	signoff run signoff/tieke_dcg_eco1.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/eco_function
	bash scripts/fourstate.sh $(CI_OUT)/eco_fourstate $(ECO_RTL_FOURSTATE)

ci-eco-early:
	$(MAKE) --no-print-directory eco-synth TOP_TILE_VIEWS=$(TOP_BUILD)/tile_views
	signoff run signoff/tieke_dcg_eco1.toml --early build/eco/synth/1_2_yosys.v -D tile_views=build/flow_top/tile_views \
		--out $(CI_OUT)/eco_early
