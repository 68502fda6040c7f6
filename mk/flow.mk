# Router tile flow and slice synthesis

TILE_BUILD := build/router_tile
SLICE_BUILD := build/navelwort_slice
FLOW_THREADS := 8
OPENROAD_RUN := openroad -no_init -threads $(FLOW_THREADS) -exit
FLOW_SESSION := flow/common/settings.tcl flow/common/session.tcl
FLOW_TOOLS = $(shell yosys -V; openroad -version)
FLOW_PYTHON := $(or $(PYTHON_EXE),python3)
TILE_SOURCES := rtl/common/noc_pkg.sv rtl/common/clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
SLICE_SOURCES := rtl/common/noc_pkg.sv rtl/common/clock_gate.sv rtl/common/clock_mux.sv \
  $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TILE_MODES := func shift capture
TILE_SDC := $(foreach mode,$(TILE_MODES),constraints/router_tile_$(mode).sdc) /opt/signoff/sdc.tcl

.PHONY: tile-synth tile-floorplan tile-pdn tile-global-place tile-place tile-abstract tile-checks flow-ci slice-synth flow-stamp-force

tile-synth: $(TILE_BUILD)/synth/router_tile.v
tile-floorplan: $(TILE_BUILD)/floorplan/router_tile.odb
tile-pdn: $(TILE_BUILD)/pdn/router_tile.odb
tile-global-place: $(TILE_BUILD)/global_place/router_tile.odb
tile-place: $(TILE_BUILD)/place/router_tile.odb $(TILE_BUILD)/place/router_tile.png
tile-abstract: $(TILE_BUILD)/abstract/router_tile.lef $(TILE_BUILD)/abstract/router_tile_ss.lib $(TILE_BUILD)/abstract/router_tile_ff.lib
tile-checks: $(foreach mode,$(TILE_MODES),$(TILE_BUILD)/checks/place_$(mode).ok)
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
	  yosys -c flow/tile/synth.tcl > $(TILE_BUILD)/synth/synth.log 2>&1 \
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

# Repair, legalization, reports and picture
$(TILE_BUILD)/place/stamp: $(TILE_BUILD)/global_place/router_tile.odb $(FLOW_SESSION) flow/tile/place.tcl \
  flow/tile/report.tcl $(TILE_SDC) flow-stamp-force
	$(write_stamp)

$(TILE_BUILD)/place/router_tile.odb: $(TILE_BUILD)/place/stamp
	$(call run_tile_stage,tile-place,place)
	@cat $(TILE_BUILD)/place/summary.rpt

$(TILE_BUILD)/place/router_tile.png: $(TILE_BUILD)/place/router_tile.odb flow/common/layout_image.py
	@$(FLOW_PYTHON) flow/common/layout_image.py $(TILE_BUILD)/place/router_tile.def $@

# Abstract, one corner a session
$(TILE_BUILD)/abstract/stamp: $(TILE_BUILD)/place/router_tile.odb $(FLOW_SESSION) flow/tile/abstract.tcl flow/common/views.tcl \
  $(TILE_SDC) flow-stamp-force
	$(write_stamp)

$(TILE_BUILD)/abstract/router_tile.lef $(TILE_BUILD)/abstract/router_tile_ss.lib &: $(TILE_BUILD)/abstract/stamp
	$(call run_tile_stage,tile-abstract,abstract,_ss,CORNER=ss)

$(TILE_BUILD)/abstract/router_tile_ff.lib: $(TILE_BUILD)/abstract/stamp
	$(call run_tile_stage,tile-abstract,abstract,_ff,CORNER=ff)

# Checks of a stage in one mode
define tile_check_rules
$(TILE_BUILD)/checks/$(1)_$(2).stamp: $(TILE_BUILD)/$(1)/router_tile.odb $(FLOW_SESSION) flow/tile/checks.tcl \
  $(TILE_SDC) flow-stamp-force
	$$(write_stamp)

$(TILE_BUILD)/checks/$(1)_$(2).ok: $(TILE_BUILD)/checks/$(1)_$(2).stamp
	@echo "checks: $(1) in $(2) mode, log $(TILE_BUILD)/checks/$(1)_$(2).log"
	@rm -f $$@
	@BUILD_DIR=$(TILE_BUILD) DESIGN=router_tile FLOW_THREADS=$(FLOW_THREADS) CHECK_STAGE=$(1) MODE=$(2) $(OPENROAD_RUN) flow/tile/checks.tcl \
	  > $(TILE_BUILD)/checks/$(1)_$(2).log 2>&1 || { grep -E "^(Checks|Error)" $(TILE_BUILD)/checks/$(1)_$(2).log; exit 1; }
	@grep -E "^Checks:" $(TILE_BUILD)/checks/$(1)_$(2).log
	@touch $$@
endef
$(foreach stage,global_place place,$(foreach mode,$(TILE_MODES),$(eval $(call tile_check_rules,$(stage),$(mode)))))

# Slice synthesis with the tile and the SRAM as black boxes
$(SLICE_BUILD)/synth/stamp: $(SLICE_SOURCES) flow/common/settings.tcl flow/common/synthesis.tcl flow/slice/synth.tcl \
  constraints/navelwort_slice_func.sdc flow-stamp-force
	$(write_stamp)

$(SLICE_BUILD)/synth/navelwort_slice.v: $(SLICE_BUILD)/synth/stamp
	@echo "slice-synth: running yosys, log $(SLICE_BUILD)/synth/synth.log"
	@rm -f $@
	@SYNTH_DIR=$(SLICE_BUILD)/synth SOURCES="$(SLICE_SOURCES)" SDC=constraints/navelwort_slice_func.sdc \
	  yosys -c flow/slice/synth.tcl > $(SLICE_BUILD)/synth/synth.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(SLICE_BUILD)/synth/synth.log; exit 1; }
	@grep -E "cells$$|Chip area" $(SLICE_BUILD)/synth/cells.rpt

flow-stamp-force:
