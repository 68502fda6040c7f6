# Router tile flow and slice synthesis

TILE_BUILD := build/router_tile
SLICE_BUILD := build/navelwort_slice
FLOW_THREADS := 8
# Pin each run to the last eight processors, or to all of them on a smaller machine
TILE_CPUS ?= $(shell n=$$(nproc); if [ $$n -gt 8 ]; then echo $$((n - 8))-$$((n - 1)); else echo 0-$$((n - 1)); fi)
OPENROAD_RUN := taskset -c $(TILE_CPUS) openroad -no_init -threads $(FLOW_THREADS) -exit
FLOW_SESSION := flow/common/settings.tcl flow/common/session.tcl
FLOW_BACKEND := $(FLOW_SESSION) flow/common/backend.tcl
FLOW_TOOLS = $(shell yosys -V; openroad -version)
# Synthesis runs without address-space randomization. Some of Yosys's sets are ordered by pointer, so that the
# order of the buffers that insbuf put on the tile's tied scan_out ports changed from run to run: two clean runs of
# one commit gave netlists that differed in which buffer drove which port, and placed and routed tiles that
# differed from the first placement on (setup -32.2 against -22.0 ps at global route). Under setarch -R two runs
# gave the same netlist. Where the machine refuses the setting, synthesis runs as before and make says so.
YOSYS_NORANDOM := $(shell setarch $$(uname -m) -R true 2>/dev/null && echo setarch $$(uname -m) -R)
YOSYS_RUN := $(if $(YOSYS_NORANDOM),$(YOSYS_NORANDOM) yosys,echo "synthesis: address randomization stays on" && yosys)
FLOW_PYTHON := $(or $(PYTHON_EXE),python3)
TILE_SOURCES := rtl/common/noc_pkg.sv rtl/common/clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
SLICE_SOURCES := rtl/common/noc_pkg.sv rtl/common/clock_gate.sv rtl/common/clock_mux.sv \
  $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TILE_MODES := func shift capture
TILE_SDC := $(foreach mode,$(TILE_MODES),constraints/router_tile_$(mode).sdc) /opt/signoff/sdc.tcl

.PHONY: tile-synth tile-floorplan tile-pdn tile-global-place tile-scan tile-place tile-cts tile-global-route tile-detail-route \
  tile-route-repair tile-eco tile-skew-eco tile-final tile-abstract tile-checks tile-timing flow-ci slice-synth flow-stamp-force

tile-synth: $(TILE_BUILD)/synth/router_tile.v
tile-floorplan: $(TILE_BUILD)/floorplan/router_tile.odb
tile-pdn: $(TILE_BUILD)/pdn/router_tile.odb
tile-global-place: $(TILE_BUILD)/global_place/router_tile.odb
tile-scan: $(TILE_BUILD)/scan/router_tile.odb
tile-place: $(TILE_BUILD)/place/router_tile.odb $(TILE_BUILD)/place/router_tile.png
tile-cts: $(TILE_BUILD)/cts/router_tile.odb
tile-global-route: $(TILE_BUILD)/global_route/router_tile.odb
tile-detail-route: $(TILE_BUILD)/detail_route/router_tile.odb
tile-route-repair: $(TILE_BUILD)/route_repair/router_tile.odb
tile-eco: $(TILE_BUILD)/eco/router_tile.odb
tile-skew-eco: $(TILE_BUILD)/skew_eco/router_tile.odb
tile-final: $(TILE_BUILD)/final/router_tile.odb $(TILE_BUILD)/final/router_tile.gds $(TILE_BUILD)/final/router_tile.png
tile-abstract: $(foreach view,router_tile.lef router_tile_ss.lib router_tile_tt.lib router_tile_ff.lib,$(TILE_BUILD)/abstract/$(view))
tile-checks: $(foreach stage,place final,$(foreach mode,$(TILE_MODES),$(TILE_BUILD)/checks/$(stage)_$(mode).ok))
slice-synth: $(SLICE_BUILD)/synth/navelwort_slice.v

# Tile synthesis through global placement with its checks, for CI
flow-ci: $(foreach mode,$(TILE_MODES),$(TILE_BUILD)/checks/global_place_$(mode).ok)
	@echo "flow-ci: tile flow through global placement passes its checks"

# Write a stage's stamp, the hash of its inputs and tools. It is rewritten only when that changes,
# so that a stage reruns on a change of content and never on a date alone.
define write_stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out flow-stamp-force,$^); echo "$(FLOW_TOOLS)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Run a tile stage's OpenROAD script with its log, showing the log's end on failure and the run time after
define run_tile_stage
@echo "$(1): running flow/tile/$(2).tcl, log $(TILE_BUILD)/$(2)/$(2)$(3).log"
@rm -f $@
@mkdir -p $(TILE_BUILD)/$(2)
@start=$$(date +%s); \
  BUILD_DIR=$(TILE_BUILD) DESIGN=router_tile FLOW_THREADS=$(FLOW_THREADS) $(4) $(OPENROAD_RUN) flow/tile/$(2).tcl > $(TILE_BUILD)/$(2)/$(2)$(3).log 2>&1 \
  || { rm -f $@; tail -n 30 $(TILE_BUILD)/$(2)/$(2)$(3).log; exit 1; }; \
  echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

# Synthesis
$(TILE_BUILD)/synth/stamp: $(TILE_SOURCES) flow/common/settings.tcl flow/common/synthesis.tcl flow/tile/synth.tcl \
  constraints/router_tile_func.sdc flow-stamp-force
	$(write_stamp)

$(TILE_BUILD)/synth/router_tile.v: $(TILE_BUILD)/synth/stamp
	@echo "tile-synth: running yosys, log $(TILE_BUILD)/synth/synth.log"
	@rm -f $@
	@start=$$(date +%s); \
	  DESIGN=router_tile SYNTH_DIR=$(TILE_BUILD)/synth SOURCES="$(TILE_SOURCES)" SDC=constraints/router_tile_func.sdc \
	  $(YOSYS_RUN) -c flow/tile/synth.tcl > $(TILE_BUILD)/synth/synth.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(TILE_BUILD)/synth/synth.log; exit 1; }; \
	  echo "tile-synth: done in $$(( $$(date +%s) - start )) s"
	@grep -E "cells$$|Chip area" $(TILE_BUILD)/synth/cells.rpt

# Floorplan with scan flops, pins and taps
$(TILE_BUILD)/floorplan/stamp: $(TILE_BUILD)/synth/router_tile.v $(FLOW_SESSION) flow/common/scan_swap.tcl \
  flow/tile/floorplan.tcl flow-stamp-force
	$(write_stamp)

$(TILE_BUILD)/floorplan/router_tile.odb: $(TILE_BUILD)/floorplan/stamp
	$(call run_tile_stage,tile-floorplan,floorplan)
	@grep -E "^(Floorplan|Scan):" $(TILE_BUILD)/floorplan/floorplan.log

# Power grid
$(TILE_BUILD)/pdn/stamp: $(TILE_BUILD)/floorplan/router_tile.odb $(FLOW_SESSION) flow/tile/pdn.tcl flow-stamp-force
	$(write_stamp)

$(TILE_BUILD)/pdn/router_tile.odb: $(TILE_BUILD)/pdn/stamp
	$(call run_tile_stage,tile-pdn,pdn)
	@grep -E "PSM-0040" $(TILE_BUILD)/pdn/pdn.log

# Global placement
$(TILE_BUILD)/global_place/stamp: $(TILE_BUILD)/pdn/router_tile.odb $(FLOW_SESSION) flow/tile/global_place.tcl \
  $(TILE_SDC) flow-stamp-force
	$(write_stamp)

$(TILE_BUILD)/global_place/router_tile.odb: $(TILE_BUILD)/global_place/stamp
	$(call run_tile_stage,tile-global-place,global_place)
	@grep -E "GPL-1014|GPL-1005" $(TILE_BUILD)/global_place/global_place.log

# Scan chains stitched on the global placement
$(TILE_BUILD)/scan/stamp: $(TILE_BUILD)/global_place/router_tile.odb $(FLOW_BACKEND) flow/common/scan_swap.tcl \
  flow/common/scan_chains.tcl flow/tile/scan.tcl flow-stamp-force
	$(write_stamp)

$(TILE_BUILD)/scan/router_tile.odb $(TILE_BUILD)/scan/chains.txt &: $(TILE_BUILD)/scan/stamp
	$(call run_tile_stage,tile-scan,scan)
	@grep -E "^Scan:" $(TILE_BUILD)/scan/scan.log

# Repair, legalization, reports and picture
$(TILE_BUILD)/place/stamp: $(TILE_BUILD)/scan/router_tile.odb $(FLOW_BACKEND) flow/tile/place.tcl \
  flow/tile/report.tcl $(TILE_SDC) flow-stamp-force
	$(write_stamp)

$(TILE_BUILD)/place/router_tile.odb: $(TILE_BUILD)/place/stamp
	$(call run_tile_stage,tile-place,place)
	@cat $(TILE_BUILD)/place/summary.rpt

$(TILE_BUILD)/place/router_tile.png: $(TILE_BUILD)/place/router_tile.odb flow/common/layout_image.py
	@$(FLOW_PYTHON) flow/common/layout_image.py $(TILE_BUILD)/place/router_tile.def $@

# Clock tree, timing repair against the tree and legalization
$(TILE_BUILD)/cts/stamp: $(TILE_BUILD)/place/router_tile.odb $(FLOW_BACKEND) flow/common/scan_chains.tcl flow/common/clock_gates.tcl \
  flow/tile/cts.tcl flow/tile/report.tcl flow/common/hold_mend.tcl \
  $(TILE_SDC) flow-stamp-force
	$(write_stamp)

$(TILE_BUILD)/cts/router_tile.odb: $(TILE_BUILD)/cts/stamp
	$(call run_tile_stage,tile-cts,cts)
	@cat $(TILE_BUILD)/cts/summary.rpt

# Global routing with repair on its parasitics, decap cells
$(TILE_BUILD)/global_route/stamp: $(TILE_BUILD)/cts/router_tile.odb $(FLOW_BACKEND) flow/tile/global_route.tcl flow/common/hold_mend.tcl \
  flow/tile/report.tcl $(TILE_SDC) flow-stamp-force
	$(write_stamp)

$(TILE_BUILD)/global_route/router_tile.odb: $(TILE_BUILD)/global_route/stamp
	$(call run_tile_stage,tile-global-route,global_route)
	@grep -E "^Route:" $(TILE_BUILD)/global_route/global_route.log
	@cat $(TILE_BUILD)/global_route/summary.rpt

# Detailed routing
$(TILE_BUILD)/detail_route/stamp: $(TILE_BUILD)/global_route/router_tile.odb $(FLOW_BACKEND) flow/tile/detail_route.tcl \
  $(TILE_SDC) flow-stamp-force
	$(write_stamp)

$(TILE_BUILD)/detail_route/router_tile.odb: $(TILE_BUILD)/detail_route/stamp
	$(call run_tile_stage,tile-detail-route,detail_route)
	@grep -E "^Route:" $(TILE_BUILD)/detail_route/detail_route.log

# Repair on the extracted parasitics of the routed tile where it misses timing, and the tile routed again
$(TILE_BUILD)/route_repair/stamp: $(TILE_BUILD)/detail_route/router_tile.odb $(FLOW_BACKEND) flow/common/views.tcl \
  flow/tile/route_repair.tcl $(TILE_SDC) flow-stamp-force
	$(write_stamp)

$(TILE_BUILD)/route_repair/router_tile.odb: $(TILE_BUILD)/route_repair/stamp
	$(call run_tile_stage,tile-route-repair,route_repair)
	@grep -E "^Route:" $(TILE_BUILD)/route_repair/route_repair.log

# Threshold swaps on the routed tile's last setup misses, with the wires kept
$(TILE_BUILD)/eco/stamp: $(TILE_BUILD)/route_repair/router_tile.odb $(FLOW_BACKEND) flow/common/views.tcl \
  flow/common/vt_eco.tcl flow/tile/eco.tcl flow/tile/eco_apply.tcl $(TILE_SDC) flow-stamp-force
	$(write_stamp)

$(TILE_BUILD)/eco/router_tile.odb: $(TILE_BUILD)/eco/stamp
	$(call run_tile_stage,tile-eco,eco)
	@grep -E "^ECO: [0-9]+ cells" $(TILE_BUILD)/eco/eco.log
	$(call run_tile_stage,tile-eco,eco_apply)
	@grep -E "^ECO: [0-9]+ swaps" $(TILE_BUILD)/eco_apply/eco_apply.log

# Delay cells ahead of the early-clocked registers that still miss setup, with hold cells at their scan inputs,
# routed over the finished wires
$(TILE_BUILD)/skew_eco/stamp: $(TILE_BUILD)/eco/router_tile.odb $(FLOW_BACKEND) flow/common/views.tcl \
  flow/tile/skew_eco.tcl flow/tile/skew_eco_apply.tcl $(TILE_SDC) flow-stamp-force
	$(write_stamp)

$(TILE_BUILD)/skew_eco/router_tile.odb: $(TILE_BUILD)/skew_eco/stamp
	$(call run_tile_stage,tile-skew-eco,skew_eco)
	@grep -E "^Skew: [0-9]+ cells chosen" $(TILE_BUILD)/skew_eco/skew_eco.log
	$(call run_tile_stage,tile-skew-eco,skew_eco_apply)
	@grep -E "^Skew: [0-9]+ clock|^Route:" $(TILE_BUILD)/skew_eco_apply/skew_eco_apply.log

# Final database, netlist, parasitics and reports
$(TILE_BUILD)/final/stamp: $(TILE_BUILD)/skew_eco/router_tile.odb $(FLOW_BACKEND) flow/common/views.tcl \
  flow/tile/final.tcl flow/tile/report.tcl $(TILE_SDC) flow-stamp-force
	$(write_stamp)

$(TILE_BUILD)/final/router_tile.odb: $(TILE_BUILD)/final/stamp
	$(call run_tile_stage,tile-final,final)
	@cat $(TILE_BUILD)/final/summary.rpt

# GDS streamed by KLayout with the kit's technology file and cell layouts
$(TILE_BUILD)/final/router_tile.gds: $(TILE_BUILD)/final/router_tile.odb flow/common/stream_gds.py
	@echo "tile-final: streaming $@, log $(TILE_BUILD)/final/stream.log"
	@rm -f $@
	@$(FLOW_PYTHON) flow/common/stream_gds.py $(TILE_BUILD)/final/router_tile.def router_tile $@ \
	  > $(TILE_BUILD)/final/stream.log 2>&1 || { tail -n 20 $(TILE_BUILD)/final/stream.log; rm -f $@; exit 1; }
	@grep -E "^Stream:" $(TILE_BUILD)/final/stream.log

$(TILE_BUILD)/final/router_tile.png: $(TILE_BUILD)/final/router_tile.odb flow/common/layout_image.py
	@$(FLOW_PYTHON) flow/common/layout_image.py --routed $(TILE_BUILD)/final/router_tile.def $@

# Abstract of the routed tile, one corner a session
$(TILE_BUILD)/abstract/stamp: $(TILE_BUILD)/final/router_tile.odb $(FLOW_SESSION) flow/tile/abstract.tcl flow/common/views.tcl \
  $(TILE_SDC) flow-stamp-force
	$(write_stamp)

$(TILE_BUILD)/abstract/router_tile.lef $(TILE_BUILD)/abstract/router_tile_ss.lib &: $(TILE_BUILD)/abstract/stamp
	$(call run_tile_stage,tile-abstract,abstract,_ss,CORNER=ss)

$(TILE_BUILD)/abstract/router_tile_tt.lib: $(TILE_BUILD)/abstract/stamp
	$(call run_tile_stage,tile-abstract,abstract,_tt,CORNER=tt)

$(TILE_BUILD)/abstract/router_tile_ff.lib: $(TILE_BUILD)/abstract/stamp
	$(call run_tile_stage,tile-abstract,abstract,_ff,CORNER=ff)

# Timing and layout sign-off of the routed tile, in a folder of its own
tile-timing: $(TILE_BUILD)/final/router_tile.odb $(TILE_BUILD)/final/router_tile.gds
	signoff run signoff/router_tile.toml --only timing,layout --out build/signoff/router_tile_timing

# Checks of a stage in one mode
define tile_check_rules
$(TILE_BUILD)/checks/$(1)_$(2).stamp: $(TILE_BUILD)/$(1)/router_tile.odb $(FLOW_BACKEND) flow/tile/checks.tcl \
  $(if $(filter global_place,$(1)),,flow/common/scan_chains.tcl $(TILE_BUILD)/scan/chains.txt) $(TILE_SDC) flow-stamp-force
	$$(write_stamp)

$(TILE_BUILD)/checks/$(1)_$(2).ok: $(TILE_BUILD)/checks/$(1)_$(2).stamp
	@echo "checks: $(1) in $(2) mode, log $(TILE_BUILD)/checks/$(1)_$(2).log"
	@rm -f $$@
	@BUILD_DIR=$(TILE_BUILD) DESIGN=router_tile FLOW_THREADS=$(FLOW_THREADS) CHECK_STAGE=$(1) MODE=$(2) $(OPENROAD_RUN) flow/tile/checks.tcl \
	  > $(TILE_BUILD)/checks/$(1)_$(2).log 2>&1 || { grep -E "^(Checks|Error)" $(TILE_BUILD)/checks/$(1)_$(2).log; exit 1; }
	@grep -E "^Checks:" $(TILE_BUILD)/checks/$(1)_$(2).log
	@touch $$@
endef
$(foreach stage,global_place place final,$(foreach mode,$(TILE_MODES),$(eval $(call tile_check_rules,$(stage),$(mode)))))

# Slice synthesis with the tile and the SRAM as black boxes
$(SLICE_BUILD)/synth/stamp: $(SLICE_SOURCES) flow/common/settings.tcl flow/common/synthesis.tcl flow/slice/synth.tcl \
  constraints/navelwort_slice_func.sdc flow-stamp-force
	$(write_stamp)

$(SLICE_BUILD)/synth/navelwort_slice.v: $(SLICE_BUILD)/synth/stamp
	@echo "slice-synth: running yosys, log $(SLICE_BUILD)/synth/synth.log"
	@rm -f $@
	@SYNTH_DIR=$(SLICE_BUILD)/synth SOURCES="$(SLICE_SOURCES)" SDC=constraints/navelwort_slice_func.sdc \
	  $(YOSYS_RUN) -c flow/slice/synth.tcl > $(SLICE_BUILD)/synth/synth.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(SLICE_BUILD)/synth/synth.log; exit 1; }
	@grep -E "cells$$|Chip area" $(SLICE_BUILD)/synth/cells.rpt

flow-stamp-force:

# Views of the tile from an earlier stage, for slice runs before the tile is routed, one corner a session.
# The slice then reads them with TILE_ABSTRACT=build/router_tile/<stage>_views.
TILE_VIEW_STAGE ?= cts
TILE_VIEW_CORNERS ?= ss ff tt
.PHONY: tile-stage-views
tile-stage-views: $(TILE_BUILD)/$(TILE_VIEW_STAGE)/router_tile.odb
	@mkdir -p $(TILE_BUILD)/$(TILE_VIEW_STAGE)_views
	@for corner in $(TILE_VIEW_CORNERS); do \
	  echo "tile-stage-views: $$corner view of the $(TILE_VIEW_STAGE) stage"; \
	  BUILD_DIR=$(TILE_BUILD) DESIGN=router_tile CORNER=$$corner VIEW_STAGE=$(TILE_VIEW_STAGE) VIEW_DIR=$(TILE_BUILD)/$(TILE_VIEW_STAGE)_views \
	    $(OPENROAD_RUN) flow/tile/abstract.tcl > $(TILE_BUILD)/$(TILE_VIEW_STAGE)_views/abstract_$$corner.log 2>&1 \
	    || { tail -n 20 $(TILE_BUILD)/$(TILE_VIEW_STAGE)_views/abstract_$$corner.log; exit 1; }; \
	done
