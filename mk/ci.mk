# Checks run on every landing

CI_JOBS ?= $(shell echo $$(( ($$(nproc) + 1) / 2 )))
CI_OUT := build/signoff/ci
CI_TILE_VIEWS := build/router_tile/global_place_views

.PHONY: check check-function check-function-slice check-function-tile check-flow check-early check-early-tile \
  check-early-slice ci-tile-views

# Run the function checks of both levels beside the tile flow and the early checks
check:
	@$(MAKE) --no-print-directory -j 6 check-function check-flow check-early
	@echo "check: every CI check passes"

# Run lock, design, bench, coverage and mutants at both levels, side by side
check-function: check-function-slice check-function-tile

check-function-slice:
	signoff run signoff/navelwort_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/slice_function

check-function-tile:
	signoff run signoff/router_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/tile_function

# Run the tile flow through global placement with its checks, the floorplan and scan rules, and the hold-by-mode
# comparison on a planted bad list
check-flow: flow-ci check-floorplan check-floorplan-fault report-hold-modes-fault

# Write timing and physical views of the globally placed tile for the slice's early run, one corner a session.
# The early run judges the slice's constraints and taps, which the tile's scan and repair do not change.
CI_VIEW_CORNERS := ss tt ff
CI_VIEW_FILES := $(CI_TILE_VIEWS)/router_tile.lef $(foreach corner,$(CI_VIEW_CORNERS),$(CI_TILE_VIEWS)/router_tile_$(corner).lib)

ci-tile-views: $(CI_VIEW_FILES)

$(CI_TILE_VIEWS)/router_tile.lef: $(CI_TILE_VIEWS)/router_tile_ss.lib

$(CI_TILE_VIEWS)/router_tile_%.lib: build/router_tile/global_place/router_tile.odb flow/tile/abstract.tcl
	@mkdir -p $(CI_TILE_VIEWS)
	@echo "ci-tile-views: $* view of the globally placed tile"
	@BUILD_DIR=build/router_tile DESIGN=router_tile CORNER=$* VIEW_STAGE=global_place VIEW_DIR=$(CI_TILE_VIEWS) \
	  $(OPENROAD_RUN) flow/tile/abstract.tcl > $(CI_TILE_VIEWS)/abstract_$*.log 2>&1 \
	  || { tail -n 20 $(CI_TILE_VIEWS)/abstract_$*.log; rm -f $@; exit 1; }

# Judge constraints and taps before routing: the placed tile, and the synthesized slice with the placed tile's views
check-early: check-early-tile check-early-slice

check-early-tile: build/router_tile/global_place/router_tile.odb
	signoff run signoff/router_tile.toml --early build/router_tile/global_place/router_tile.odb -j $(CI_JOBS) --out $(CI_OUT)/tile_early

check-early-slice: slice-synth ci-tile-views
	signoff run signoff/navelwort_slice.toml --early build/navelwort_slice/synth/navelwort_slice.v -D tile_views=$(CI_TILE_VIEWS) \
	  -j $(CI_JOBS) --out $(CI_OUT)/slice_early
