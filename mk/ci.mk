# Checks run on every landing

CI_JOBS ?= $(shell echo $$(( ($$(nproc) + 1) / 2 )))
CI_OUT := build/signoff/ci
CI_TILE_VIEWS := build/router_tile/placed_views

.PHONY: check check-function check-function-slice check-function-tile check-flow check-early ci-tile-views

# Run the function checks of both levels beside the tile flow
check:
	@$(MAKE) --no-print-directory -j 4 check-function check-flow check-early
	@echo "check: every CI check passes"

# Run lock, design, bench, coverage and mutants at both levels, side by side
check-function: check-function-slice check-function-tile

check-function-slice:
	signoff run signoff/navelwort_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/slice_function

check-function-tile:
	signoff run signoff/router_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/tile_function

# Run the tile flow through global placement with its checks, and the floorplan and scan rules
check-flow: flow-ci check-floorplan check-floorplan-fault

# Write timing and physical views of the placed tile for the slice's early run
ci-tile-views: build/router_tile/place/router_tile.odb
	@mkdir -p $(CI_TILE_VIEWS)
	@for corner in ss tt ff; do \
	  echo "ci-tile-views: $$corner view of the placed tile"; \
	  BUILD_DIR=build/router_tile DESIGN=router_tile CORNER=$$corner VIEW_STAGE=place VIEW_DIR=$(CI_TILE_VIEWS) \
	    $(OPENROAD_RUN) flow/tile/abstract.tcl > $(CI_TILE_VIEWS)/abstract_$$corner.log 2>&1 \
	    || { tail -n 20 $(CI_TILE_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done

# Judge constraints and taps before routing: the placed tile, and the synthesized slice with the placed tile's views
check-early: build/router_tile/global_place/router_tile.odb slice-synth ci-tile-views
	signoff run signoff/router_tile.toml --early build/router_tile/global_place/router_tile.odb -j $(CI_JOBS) --out $(CI_OUT)/tile_early
	signoff run signoff/navelwort_slice.toml --early build/navelwort_slice/synth/navelwort_slice.v -D tile_views=$(CI_TILE_VIEWS) \
	  -j $(CI_JOBS) --out $(CI_OUT)/slice_early
