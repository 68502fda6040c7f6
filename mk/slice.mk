# Slice flow

SLICE_DIR := build/navelwort_slice
SLICE_STANDIN := $(SLICE_DIR)/standin
SLICE_THREADS := 8
SLICE_CPUS ?= $(TILE_CPUS)
SLICE_OPENROAD := taskset -c $(SLICE_CPUS) openroad -no_splash -threads $(SLICE_THREADS) -exit

# Detailed routing takes most of the slice's run time and scales with threads, so it runs wider, on every
# processor unless told otherwise. Its results depend on the thread count, which is fixed.
SLICE_ROUTE_THREADS := 14
SLICE_ROUTE_CPUS ?= $(shell n=$$(nproc); echo 0-$$((n - 1)))
SLICE_TIME := /usr/bin/time -f "%e s, %M kB peak"

# Tile views: the tile flow's abstract once it exists, else the stand-in
TILE_ABSTRACT ?= build/router_tile/abstract
TILE_LEF := $(or $(wildcard $(TILE_ABSTRACT)/router_tile.lef),$(SLICE_STANDIN)/router_tile.lef)
TILE_LIB_SS := $(or $(wildcard $(TILE_ABSTRACT)/router_tile_ss.lib),$(SLICE_STANDIN)/router_tile_ss.lib)
TILE_LIB_FF := $(or $(wildcard $(TILE_ABSTRACT)/router_tile_ff.lib),$(SLICE_STANDIN)/router_tile_ff.lib)
TILE_LIB_TT := $(wildcard $(TILE_ABSTRACT)/router_tile_tt.lib)
TILE_GDS ?= build/router_tile/final/router_tile.gds
TILE_STANDIN_SIDE := 99.36

SLICE_FUNC_SDC := constraints/navelwort_slice_func.sdc

# Netlist from slice-synth (mk/flow.mk)
SLICE_NETLIST ?= $(SLICE_DIR)/synth/navelwort_slice.v
SLICE_COMMON := flow/common/session.tcl flow/common/settings.tcl flow/slice/views.tcl
SLICE_VIEWS := $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF)

# Chains of the tile, which the slice's chain file expands
TILE_CHAINS ?= build/router_tile/scan/chains.txt

# The tile stage's summary, whose mean register clock arrival at SS the slice's clock spines are balanced to
TILE_SUMMARY ?= build/router_tile/final/summary.rpt

SLICE_ENV := DESIGN=navelwort_slice BUILD_DIR=$(SLICE_DIR) FLOW_THREADS=$(SLICE_THREADS) NETLIST=$(SLICE_NETLIST) \
  TILE_LEF=$(TILE_LEF) TILE_LIB_SS=$(TILE_LIB_SS) TILE_LIB_FF=$(TILE_LIB_FF) TILE_LIB_TT=$(TILE_LIB_TT) TILE_CHAINS=$(TILE_CHAINS) \
  TILE_SUMMARY=$(TILE_SUMMARY)

.PHONY: slice-standin slice-floorplan slice-pdn slice-place slice-cts slice-global-route slice-detail-route slice-route-repair slice-trim slice-mode-hold slice-final \
  slice-abstract slice-early FORCE

slice-standin: $(SLICE_STANDIN)/router_tile.lef
slice-floorplan: $(SLICE_DIR)/floorplan/navelwort_slice.odb
slice-pdn: $(SLICE_DIR)/pdn/navelwort_slice.odb
slice-place: $(SLICE_DIR)/place/navelwort_slice.odb
slice-cts: $(SLICE_DIR)/cts/navelwort_slice.odb
slice-global-route: $(SLICE_DIR)/global_route/navelwort_slice.odb
slice-detail-route: $(SLICE_DIR)/detail_route/navelwort_slice.odb
slice-route-repair: $(SLICE_DIR)/route_repair/navelwort_slice.odb
slice-trim: $(SLICE_DIR)/trim/swaps.txt
slice-mode-hold: $(SLICE_DIR)/mode_hold/swaps.txt
slice-final: $(SLICE_DIR)/final/navelwort_slice.odb $(SLICE_DIR)/final/navelwort_slice.gds $(SLICE_DIR)/final/navelwort_slice.png
slice-abstract: $(foreach view,navelwort_slice.lef navelwort_slice_ss.lib navelwort_slice_tt.lib navelwort_slice_ff.lib,$(SLICE_DIR)/abstract/$(view))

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
$(eval $(call slice_stamp,place,flow/slice/place.tcl flow/slice/units.tcl flow/slice/scan.tcl flow/slice/report.tcl flow/slice/picture.py flow/common/backend.tcl flow/common/scan_chains.tcl $(SLICE_COMMON) $(SLICE_TILE_OWN) $(SLICE_FUNC_SDC) $(SLICE_DIR)/pdn/navelwort_slice.odb $(TILE_CHAINS),$(SLICE_TILE_ABSTRACT),$(SLICE_ENV)))

# Write the stand-in tile views
$(SLICE_STANDIN)/router_tile.lef $(SLICE_STANDIN)/router_tile_ss.lib $(SLICE_STANDIN)/router_tile_ff.lib &: $(SLICE_DIR)/stamps/standin
	STANDIN_DIR=$(SLICE_STANDIN) TILE_SIDE=$(TILE_STANDIN_SIDE) tclsh flow/slice/standin.tcl

# Run one OpenROAD stage with its log and run time, on the slice's threads and processors or on those given
define slice_stage
$(SLICE_DIR)/$(1)/navelwort_slice.odb: $(SLICE_DIR)/stamps/$(1)
	@mkdir -p $$(@D)
	@echo "Slice: $(1)"
	$(SLICE_ENV) $(if $(2),FLOW_THREADS=$(2)) $(SLICE_TIME) -o $$(@D)/time.txt \
	  taskset -c $(or $(3),$(SLICE_CPUS)) openroad -no_splash -threads $(or $(2),$(SLICE_THREADS)) -exit flow/slice/$(1).tcl > $$(@D)/$(1).log 2>&1 \
	  || (tail -30 $$(@D)/$(1).log; false)
	@grep -E "^(Floorplan|Pins|Bumps|Place|Route):" $$(@D)/$(1).log || true
	@test ! -f $$(@D)/summary.rpt || cat $$(@D)/summary.rpt
	@echo "Slice: $(1) took $$$$(cat $$(@D)/time.txt)"
endef

SLICE_BACKEND := flow/common/backend.tcl flow/common/scan_chains.tcl flow/common/clock_gates.tcl flow/slice/views.tcl flow/slice/units.tcl flow/common/hold_mend.tcl $(SLICE_COMMON) $(SLICE_TILE_OWN) \
  $(foreach mode,func shift capture,constraints/navelwort_slice_$(mode).sdc)
# The clock stage reads only the tile's mean register clock arrival at SS from its summary, so only that line is stamped
TILE_INSERTION = $(shell grep -h "^clock at SS" $(TILE_SUMMARY) 2>/dev/null)
$(eval $(call slice_stamp,cts,flow/slice/cts.tcl flow/slice/clock_spine.tcl $(SLICE_BACKEND) $(SLICE_DIR)/place/navelwort_slice.odb,$(SLICE_TILE_ABSTRACT),$(SLICE_ENV) tile $(TILE_INSERTION)))
$(eval $(call slice_stamp,global_route,flow/slice/global_route.tcl flow/slice/hold_extra.tcl $(SLICE_BACKEND) $(SLICE_DIR)/cts/navelwort_slice.odb,$(SLICE_TILE_ABSTRACT),$(SLICE_ENV)))
$(eval $(call slice_stamp,detail_route,flow/slice/detail_route.tcl $(SLICE_BACKEND) $(SLICE_DIR)/global_route/navelwort_slice.odb,$(SLICE_TILE_ABSTRACT),$(SLICE_ENV) route threads $(SLICE_ROUTE_THREADS)))
$(eval $(call slice_stamp,route_repair,flow/slice/route_repair.tcl flow/common/views.tcl $(SLICE_BACKEND) $(SLICE_DIR)/detail_route/navelwort_slice.odb,$(SLICE_TILE_ABSTRACT),$(SLICE_ENV) route threads $(SLICE_ROUTE_THREADS)))
$(eval $(call slice_stamp,trim,flow/slice/trim.tcl flow/slice/clock_spine.tcl flow/common/vt_eco.tcl flow/common/views.tcl $(SLICE_BACKEND) $(SLICE_DIR)/route_repair/navelwort_slice.odb,$(SLICE_TILE_ABSTRACT),$(SLICE_ENV) tile $(TILE_INSERTION)))
$(eval $(call slice_stamp,mode_hold,flow/slice/mode_hold.tcl flow/common/vt_eco.tcl flow/common/views.tcl $(SLICE_BACKEND) $(SLICE_DIR)/route_repair/navelwort_slice.odb $(SLICE_DIR)/trim/swaps.txt,$(SLICE_TILE_ABSTRACT),$(SLICE_ENV)))
$(eval $(call slice_stamp,final,flow/slice/final.tcl flow/common/views.tcl $(SLICE_BACKEND) $(SLICE_DIR)/route_repair/navelwort_slice.odb $(SLICE_DIR)/trim/swaps.txt $(SLICE_DIR)/mode_hold/swaps.txt,$(SLICE_TILE_ABSTRACT),$(SLICE_ENV)))

$(eval $(call slice_stage,floorplan))
$(eval $(call slice_stage,pdn))
$(eval $(call slice_stage,place))
$(eval $(call slice_stage,cts))
$(eval $(call slice_stage,global_route))
$(eval $(call slice_stage,detail_route,$(SLICE_ROUTE_THREADS),$(SLICE_ROUTE_CPUS)))
$(eval $(call slice_stage,route_repair,$(SLICE_ROUTE_THREADS),$(SLICE_ROUTE_CPUS)))
$(eval $(call slice_stage,final))

# Threshold swaps of the spine buffers on the routed slice, chosen on its extracted wires
$(SLICE_DIR)/trim/swaps.txt: $(SLICE_DIR)/stamps/trim
	@mkdir -p $(@D)
	@echo "Slice: trim"
	$(SLICE_ENV) $(SLICE_TIME) -o $(@D)/time.txt $(SLICE_OPENROAD) flow/slice/trim.tcl > $(@D)/trim.log 2>&1 \
	  || (rm -f $@; tail -30 $(@D)/trim.log; false)
	@grep -E "^Trim: (before,|model|kept|dropped|lockup|[0-9]+ (data-path|latch clock))" $(@D)/trim.log
	@echo "Slice: trim took $$(cat $(@D)/time.txt)"

# Hold in the scan modes, one session a mode: shift, then capture on shift's swaps, then functional mode on both,
# which keeps the swaps that functional timing allows
$(SLICE_DIR)/mode_hold/swaps.txt: $(SLICE_DIR)/stamps/mode_hold
	@mkdir -p $(@D)
	@echo "Slice: mode_hold"
	@rm -f $@
	$(SLICE_ENV) MODE=shift MODE_HOLD_BEFORE= $(SLICE_TIME) -o $(@D)/time_shift.txt $(SLICE_OPENROAD) flow/slice/mode_hold.tcl \
	  > $(@D)/shift.log 2>&1 || (tail -30 $(@D)/shift.log; false)
	$(SLICE_ENV) MODE=capture MODE_HOLD_BEFORE=shift $(SLICE_TIME) -o $(@D)/time_capture.txt $(SLICE_OPENROAD) flow/slice/mode_hold.tcl \
	  > $(@D)/capture.log 2>&1 || (tail -30 $(@D)/capture.log; false)
	$(SLICE_ENV) MODE=func MODE_HOLD_BEFORE="shift capture" $(SLICE_TIME) -o $(@D)/time_func.txt $(SLICE_OPENROAD) flow/slice/mode_hold.tcl \
	  > $(@D)/func.log 2>&1 || (rm -f $@; tail -30 $(@D)/func.log; false)
	@grep -h "^Mode hold:" $(@D)/shift.log $(@D)/capture.log $(@D)/func.log
	@echo "Slice: mode_hold took $$(cat $(@D)/time_shift.txt), $$(cat $(@D)/time_capture.txt) and $$(cat $(@D)/time_func.txt)"

# GDS of the slice with the routed tile's layout. The kit ships no layout of fakeram_256x64, so its cells stay empty.
$(SLICE_DIR)/final/navelwort_slice.gds: $(SLICE_DIR)/final/navelwort_slice.odb flow/common/stream_gds.py $(TILE_GDS)
	@echo "Slice: streaming $@, log $(SLICE_DIR)/final/stream.log"
	@rm -f $@
	@$(FLOW_PYTHON) flow/common/stream_gds.py $(SLICE_DIR)/final/navelwort_slice.def navelwort_slice $@ \
	  --lef $(TILE_LEF) --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --layout $(TILE_GDS) --empty fakeram_256x64 \
	  > $(SLICE_DIR)/final/stream.log 2>&1 || { tail -n 20 $(SLICE_DIR)/final/stream.log; rm -f $@; exit 1; }
	@grep -E "^Stream:" $(SLICE_DIR)/final/stream.log

# Picture of the routed slice from its GDS, so that the tiles show their own layout
$(SLICE_DIR)/final/navelwort_slice.png: $(SLICE_DIR)/final/navelwort_slice.gds flow/common/layout_image.py
	@$(FLOW_PYTHON) flow/common/layout_image.py --gds --routed --width 2400 --height 320 $(SLICE_DIR)/final/navelwort_slice.gds $@

# Abstract and timing views of the slice, one corner a session
$(eval $(call slice_stamp,abstract,flow/slice/abstract.tcl flow/common/views.tcl $(SLICE_BACKEND) $(SLICE_DIR)/final/navelwort_slice.odb,$(SLICE_TILE_ABSTRACT),$(SLICE_ENV)))

define slice_view
$(SLICE_DIR)/abstract/navelwort_slice_$(1).lib $(if $(filter ss,$(1)),$(SLICE_DIR)/abstract/navelwort_slice.lef) &: $(SLICE_DIR)/stamps/abstract
	@mkdir -p $(SLICE_DIR)/abstract
	@echo "Slice: $(1) views"
	$(SLICE_ENV) CORNER=$(1) $(SLICE_OPENROAD) flow/slice/abstract.tcl > $(SLICE_DIR)/abstract/abstract_$(1).log 2>&1 \
	  || (tail -30 $(SLICE_DIR)/abstract/abstract_$(1).log; false)
endef
$(foreach corner,ss tt ff,$(eval $(call slice_view,$(corner))))

# Check constraints and taps of the placed slice before routing
slice-early: $(SLICE_DIR)/place/navelwort_slice.odb
	signoff run signoff/navelwort_slice.toml --early $<

FORCE:
