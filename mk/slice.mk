# Slice flow

SLICE_DIR := build/navelwort_slice
SLICE_STANDIN := $(SLICE_DIR)/standin
SLICE_THREADS := 4
SLICE_CPUS ?= 0-3
SLICE_OPENROAD := taskset -c $(SLICE_CPUS) openroad -no_splash -threads $(SLICE_THREADS) -exit
SLICE_TIME := /usr/bin/time -f "%e s, %M kB peak"

# Tile views: the tile flow's abstract once it exists, else the stand-in
TILE_ABSTRACT := build/router_tile/abstract
TILE_LEF := $(or $(wildcard $(TILE_ABSTRACT)/router_tile.lef),$(SLICE_STANDIN)/router_tile.lef)
TILE_LIB_SS := $(or $(wildcard $(TILE_ABSTRACT)/router_tile_ss.lib),$(SLICE_STANDIN)/router_tile_ss.lib)
TILE_LIB_FF := $(or $(wildcard $(TILE_ABSTRACT)/router_tile_ff.lib),$(SLICE_STANDIN)/router_tile_ff.lib)
TILE_STANDIN_SIDE := 92.88

SLICE_FUNC_SDC := constraints/navelwort_slice_func.sdc

# Netlist from slice-synth (mk/flow.mk)
SLICE_NETLIST ?= $(SLICE_DIR)/synth/navelwort_slice.v
SLICE_COMMON := flow/common/session.tcl flow/common/settings.tcl flow/slice/views.tcl
SLICE_VIEWS := $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF)

SLICE_ENV := DESIGN=navelwort_slice BUILD_DIR=$(SLICE_DIR) FLOW_THREADS=$(SLICE_THREADS) NETLIST=$(SLICE_NETLIST) \
  TILE_LEF=$(TILE_LEF) TILE_LIB_SS=$(TILE_LIB_SS) TILE_LIB_FF=$(TILE_LIB_FF)

.PHONY: slice-standin slice-floorplan slice-pdn slice-place slice-early FORCE

slice-standin: $(SLICE_STANDIN)/router_tile.lef
slice-floorplan: $(SLICE_DIR)/floorplan/navelwort_slice.odb
slice-pdn: $(SLICE_DIR)/pdn/navelwort_slice.odb
slice-place: $(SLICE_DIR)/place/navelwort_slice.odb

# Stamp a stage's inputs by content, with the settings it runs with. The stamp is rewritten only when a
# hash or a setting changes, so that make reruns a stage for changed content and never for a newer date alone.
# The tile flow's abstract is hashed but is no prerequisite, so that a slice target never starts the tile flow.
define slice_stamp
$(SLICE_DIR)/stamps/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) $(3); echo "$(4)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Slice: $(1) inputs changed"; fi
endef

SLICE_TILE_OWN := $(filter $(SLICE_STANDIN)/%,$(SLICE_VIEWS))
SLICE_TILE_ABSTRACT := $(filter-out $(SLICE_STANDIN)/%,$(SLICE_VIEWS))

$(eval $(call slice_stamp,standin,flow/slice/standin.tcl rtl/common/noc_pkg.sv rtl/tile/router_tile.sv,,side $(TILE_STANDIN_SIDE)))
$(eval $(call slice_stamp,floorplan,flow/slice/floorplan.tcl flow/slice/units.tcl flow/common/scan_swap.tcl $(SLICE_COMMON) $(SLICE_TILE_OWN) $(SLICE_NETLIST),$(SLICE_TILE_ABSTRACT),$(SLICE_ENV)))
$(eval $(call slice_stamp,pdn,flow/slice/pdn.tcl $(SLICE_COMMON) $(SLICE_TILE_OWN) $(SLICE_DIR)/floorplan/navelwort_slice.odb,$(SLICE_TILE_ABSTRACT),$(SLICE_ENV)))
$(eval $(call slice_stamp,place,flow/slice/place.tcl flow/slice/units.tcl flow/slice/report.tcl flow/slice/picture.py $(SLICE_COMMON) $(SLICE_TILE_OWN) $(SLICE_FUNC_SDC) $(SLICE_DIR)/pdn/navelwort_slice.odb,$(SLICE_TILE_ABSTRACT),$(SLICE_ENV)))

# Write the stand-in tile views
$(SLICE_STANDIN)/router_tile.lef $(SLICE_STANDIN)/router_tile_ss.lib $(SLICE_STANDIN)/router_tile_ff.lib &: $(SLICE_DIR)/stamps/standin
	STANDIN_DIR=$(SLICE_STANDIN) TILE_SIDE=$(TILE_STANDIN_SIDE) tclsh flow/slice/standin.tcl

# Run one OpenROAD stage with its log and run time
define slice_stage
$(SLICE_DIR)/$(1)/navelwort_slice.odb: $(SLICE_DIR)/stamps/$(1)
	@mkdir -p $$(@D)
	@echo "Slice: $(1)"
	$(SLICE_ENV) $(SLICE_TIME) -o $$(@D)/time.txt $(SLICE_OPENROAD) flow/slice/$(1).tcl > $$(@D)/$(1).log 2>&1 \
	  || (tail -30 $$(@D)/$(1).log; false)
	@grep -E "^(Floorplan|Pins|Bumps|Place):" $$(@D)/$(1).log || true
	@test ! -f $$(@D)/summary.rpt || cat $$(@D)/summary.rpt
	@echo "Slice: $(1) took $$$$(cat $$(@D)/time.txt)"
endef

$(eval $(call slice_stage,floorplan))
$(eval $(call slice_stage,pdn))
$(eval $(call slice_stage,place))

# Check constraints and taps of the placed slice before routing
slice-early: $(SLICE_DIR)/place/navelwort_slice.odb
	signoff run signoff/navelwort_slice.toml --early $<

FORCE:
