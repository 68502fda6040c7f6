# Hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_LEVELS ?= navelwort_slice router_tile
HANDOFF_FAULT_DIR ?= build/handoff_fault
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift capture

# Views of each level as level:view:source:database
HANDOFF_SLICE_DB := $(SLICE_BUILD)/final/navelwort_slice.odb
HANDOFF_VIEWS_navelwort_slice := \
  navelwort_slice:gds:$(SLICE_BUILD)/final/navelwort_slice.gds:$(HANDOFF_SLICE_DB) \
  navelwort_slice:lef:$(SLICE_BUILD)/abstract/navelwort_slice.lef:$(HANDOFF_SLICE_DB) \
  $(foreach corner,$(HANDOFF_CORNERS),navelwort_slice:liberty_$(corner):$(SLICE_BUILD)/abstract/navelwort_slice_$(corner).lib:$(HANDOFF_SLICE_DB)) \
  navelwort_slice:netlist:$(SLICE_BUILD)/final/navelwort_slice.v:$(HANDOFF_SLICE_DB) \
  navelwort_slice:spef:$(SLICE_BUILD)/final/navelwort_slice.spef:$(HANDOFF_SLICE_DB) \
  $(foreach mode,$(HANDOFF_MODES),navelwort_slice:sdc_$(mode):constraints/navelwort_slice_$(mode).sdc:none)

HANDOFF_TILE_DB := $(TILE_BUILD)/final/router_tile.odb
HANDOFF_VIEWS_router_tile := \
  router_tile:lef:$(TILE_BUILD)/abstract/router_tile.lef:$(HANDOFF_TILE_DB) \
  $(foreach corner,$(HANDOFF_CORNERS),router_tile:liberty_$(corner):$(TILE_BUILD)/abstract/router_tile_$(corner).lib:$(HANDOFF_TILE_DB)) \
  router_tile:netlist:$(TILE_BUILD)/final/router_tile.v:$(HANDOFF_TILE_DB) \
  router_tile:spef:$(TILE_BUILD)/final/router_tile.spef:$(HANDOFF_TILE_DB)

HANDOFF_COLLECT = bash flow/handoff/collect.sh $(HANDOFF_DIR) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_VIEWS_$(level)))

.PHONY: handoff handoff-collect handoff-fault

# Build the tile and its views first, then the slice in a make of its own, which picks up the routed
# tile's views only once they exist (as signoff-slice does)
handoff: tile-final tile-abstract
	$(MAKE) slice-final slice-abstract
	$(HANDOFF_COLLECT)

# Copy the views that the flow has already built and write the manifest
handoff-collect:
	$(HANDOFF_COLLECT)

# Plant an empty view and a missing one, and check that the collection refuses them
handoff-fault:
	@rm -rf $(HANDOFF_FAULT_DIR)
	@mkdir -p $(HANDOFF_FAULT_DIR)
	@: > $(HANDOFF_FAULT_DIR)/router_tile_ss.lib
	@if bash flow/handoff/collect.sh $(HANDOFF_FAULT_DIR)/views \
	    router_tile:liberty_ss:$(HANDOFF_FAULT_DIR)/router_tile_ss.lib:none \
	    router_tile:lef:$(HANDOFF_FAULT_DIR)/router_tile.lef:none > $(HANDOFF_FAULT_DIR)/collect.log 2>&1; then \
	  cat $(HANDOFF_FAULT_DIR)/collect.log; echo "$@: the collection passed a bad input"; exit 1; \
	fi
	@cat $(HANDOFF_FAULT_DIR)/collect.log
	@grep -q "FAIL 2 of 2 views missing" $(HANDOFF_FAULT_DIR)/collect.log || { echo "$@: the collection failed for another reason"; exit 1; }
	@test ! -e $(HANDOFF_FAULT_DIR)/views || { echo "$@: the collection wrote views despite the fault"; exit 1; }
	@echo "$@: the collection fails as expected"
