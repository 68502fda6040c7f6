# Flat timing of the slice with its tiles

FLAT_BUILD := build/flat_timing
FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 3600
FLAT_MODES ?= func shift capture
FLAT_CORNERS ?= ss ff
FLAT_RUN := bash flow/checks/flat_timing.sh
FLAT_OPENROAD := openroad -no_init -no_splash -threads 1 -exit

# Final netlists and parasitics of the flow, one extraction for both corners
FLAT_SLICE_NETLIST ?= build/navelwort_slice/final/navelwort_slice.v
FLAT_TILE_NETLIST ?= build/router_tile/final/router_tile.v
FLAT_SLICE_SPEF ?= build/navelwort_slice/final/navelwort_slice.spef
FLAT_TILE_SPEF ?= build/router_tile/final/router_tile.spef
FLAT_SLICE_SPEF_SS ?= $(FLAT_SLICE_SPEF)
FLAT_SLICE_SPEF_FF ?= $(FLAT_SLICE_SPEF)
FLAT_TILE_SPEF_SS ?= $(FLAT_TILE_SPEF)
FLAT_TILE_SPEF_FF ?= $(FLAT_TILE_SPEF)

# Or the files of two sign-off runs, each with its own extraction per corner, for example
#   make metric-flat-timing FLAT_SIGNOFF_SLICE=build/signoff/navelwort_slice FLAT_SIGNOFF_TILE=build/signoff/router_tile
FLAT_SIGNOFF_SLOW ?= slow
FLAT_SIGNOFF_FAST ?= fast
ifdef FLAT_SIGNOFF_SLICE
FLAT_SLICE_NETLIST := $(FLAT_SIGNOFF_SLICE)/layout/final.v
FLAT_SLICE_SPEF_SS := $(FLAT_SIGNOFF_SLICE)/parasitics/$(FLAT_SIGNOFF_SLOW).spef
FLAT_SLICE_SPEF_FF := $(FLAT_SIGNOFF_SLICE)/parasitics/$(FLAT_SIGNOFF_FAST).spef
endif
ifdef FLAT_SIGNOFF_TILE
FLAT_TILE_NETLIST := $(FLAT_SIGNOFF_TILE)/layout/final.v
FLAT_TILE_SPEF_SS := $(FLAT_SIGNOFF_TILE)/parasitics/$(FLAT_SIGNOFF_SLOW).spef
FLAT_TILE_SPEF_FF := $(FLAT_SIGNOFF_TILE)/parasitics/$(FLAT_SIGNOFF_FAST).spef
endif

# The same SDC files as the slice's sign-off
FLAT_SDC_FUNC ?= constraints/navelwort_slice_func.sdc
FLAT_SDC_SHIFT ?= constraints/navelwort_slice_shift.sdc
FLAT_SDC_CAPTURE ?= constraints/navelwort_slice_capture.sdc

FLAT_SETTINGS = FLAT_THREADS=$(FLAT_THREADS) FLAT_TIMEOUT=$(FLAT_TIMEOUT) FLAT_SDC_FUNC=$(FLAT_SDC_FUNC) FLAT_SDC_SHIFT=$(FLAT_SDC_SHIFT) \
  FLAT_SDC_CAPTURE=$(FLAT_SDC_CAPTURE)
FLAT_INPUTS := FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  FLAT_SLICE_SPEF_SS=$(FLAT_SLICE_SPEF_SS) FLAT_SLICE_SPEF_FF=$(FLAT_SLICE_SPEF_FF) \
  FLAT_TILE_SPEF_SS=$(FLAT_TILE_SPEF_SS) FLAT_TILE_SPEF_FF=$(FLAT_TILE_SPEF_FF)

# Development inputs: netlists written from the placed databases, with wire parasitics estimated from placement,
# or the synthesized slice without parasitics until the slice is placed. Clocks stay ideal, as neither database
# has its clock tree, so no figure of such a run is a sign-off figure.
FLAT_DEV_TILE_DB ?= build/router_tile/place/router_tile.odb
FLAT_DEV_SLICE_DB ?= build/navelwort_slice/place/navelwort_slice.odb
FLAT_DEV_SLICE_SYNTH ?= build/navelwort_slice/synth/navelwort_slice.v
FLAT_DEV_TILE_LIB ?= $(or $(wildcard build/router_tile/abstract/router_tile_ss.lib),build/router_tile/placed_views/router_tile_ss.lib)
FLAT_DEV := $(FLAT_BUILD)/dev
FLAT_DEV_PLACED := $(if $(wildcard $(FLAT_DEV_SLICE_DB)),1,0)
FLAT_DEV_RUN := $(FLAT_DEV)/$(if $(filter 1,$(FLAT_DEV_PLACED)),placed,synthesized)
FLAT_DEV_INPUTS = FLAT_DEVELOPMENT=1 FLAT_PROPAGATED=0 FLAT_TILE_NETLIST=$(FLAT_DEV)/router_tile.v \
  FLAT_TILE_SPEF_SS=$(FLAT_DEV)/router_tile.spef FLAT_TILE_SPEF_FF=$(FLAT_DEV)/router_tile.spef \
  $(if $(filter 1,$(FLAT_DEV_PLACED)),FLAT_SLICE_NETLIST=$(FLAT_DEV)/navelwort_slice.v \
  FLAT_SLICE_SPEF_SS=$(FLAT_DEV)/navelwort_slice.spef FLAT_SLICE_SPEF_FF=$(FLAT_DEV)/navelwort_slice.spef,\
  FLAT_SLICE_NETLIST=$(FLAT_DEV_SLICE_SYNTH))

.PHONY: metric-flat-timing metric-flat-timing-dev metric-flat-timing-fault

# Run the driver with its log, printing its own lines and the run time
define run_flat_timing
@mkdir -p $(2)
@echo "$@: log $(2)/flat_timing.log"
@start=$$(date +%s); \
  { $(1); } > $(2)/flat_timing.log 2>&1; status=$$?; \
  grep -E "^(Flat timing|METRIC|mode )|^(func|shift|capture) " $(2)/flat_timing.log; \
  echo "$@: done in $$(( $$(date +%s) - start )) s, reports in $(2)/reports"; \
  exit $$status
endef

metric-flat-timing:
	$(call run_flat_timing,FLAT_BUILD=$(FLAT_BUILD)/run $(FLAT_SETTINGS) $(FLAT_INPUTS) FLAT_MODES="$(FLAT_MODES)" \
	  FLAT_CORNERS="$(FLAT_CORNERS)" $(FLAT_RUN),$(FLAT_BUILD)/run)

metric-flat-timing-dev:
	$(flat_dev_files)
	$(call run_flat_timing,FLAT_BUILD=$(FLAT_DEV_RUN) $(FLAT_SETTINGS) $(FLAT_DEV_INPUTS) FLAT_MODES="$(FLAT_MODES)" \
	  FLAT_CORNERS="$(FLAT_CORNERS)" $(FLAT_RUN),$(FLAT_DEV_RUN))

# Write the development netlists and parasitics from the placed databases, where a database is newer than its
# netlist. The databases are no prerequisites, so that a flat timing target never starts the flow.
define flat_dev_netlist
@[ -f $(2) ] || { echo "$@: missing $(2)"; exit 1; }
@if [ ! $(FLAT_DEV)/$(1).v -nt $(2) ]; then \
  mkdir -p $(FLAT_DEV); \
  echo "$@: writing $(FLAT_DEV)/$(1).v and .spef from $(2), log $(FLAT_DEV)/$(1).log"; \
  BUILD_DIR=$(FLAT_DEV) DESIGN=$(1) FLOW_THREADS=1 TILE_LIB_SS=$(FLAT_DEV_TILE_LIB) FLAT_DB=$(2) \
    FLAT_NETLIST_OUT=$(FLAT_DEV)/$(1).v FLAT_SPEF_OUT=$(FLAT_DEV)/$(1).spef $(FLAT_OPENROAD) \
    flow/checks/flat_timing_netlist.tcl > $(FLAT_DEV)/$(1).log 2>&1 \
    || { tail -n 20 $(FLAT_DEV)/$(1).log; rm -f $(FLAT_DEV)/$(1).v; exit 1; }; \
fi
endef

define flat_dev_files
$(call flat_dev_netlist,router_tile,$(FLAT_DEV_TILE_DB))
$(if $(filter 1,$(FLAT_DEV_PLACED)),$(call flat_dev_netlist,navelwort_slice,$(FLAT_DEV_SLICE_DB)),\
@echo "$@: no placed slice, timing the synthesized slice without its parasitics")
endef

# Time functional mode at the slow corner on the development inputs, once with the slice's SDC and once with a
# copy whose core clock is 300 ps, which must fail on setup
FLAT_FAULT := $(FLAT_BUILD)/fault

metric-flat-timing-fault:
	$(flat_dev_files)
	@mkdir -p $(FLAT_FAULT)
	@tclsh tests/cases/flat_timing_fast_clock.tcl $(FLAT_SDC_FUNC) $(FLAT_FAULT)/fast_clock.sdc
	@echo "$@: timing the slice's own SDC first, log $(FLAT_FAULT)/good/flat_timing.log"
	@mkdir -p $(FLAT_FAULT)/good
	@FLAT_BUILD=$(FLAT_FAULT)/good $(FLAT_SETTINGS) $(FLAT_DEV_INPUTS) FLAT_MODES=func FLAT_CORNERS=ss $(FLAT_RUN) \
	  > $(FLAT_FAULT)/good/flat_timing.log 2>&1 || true
	@grep -E "^Flat timing: (PASS|FAIL) func ss|^METRIC flat_setup_wns_ps_func_ss" $(FLAT_FAULT)/good/flat_timing.log \
	  || { tail -n 20 $(FLAT_FAULT)/good/flat_timing.log; echo "$@: no figure from the slice's own SDC"; exit 1; }
	@! grep -qE "^Flat timing: FAIL func ss: .*setup slack -[0-9]{3,}" $(FLAT_FAULT)/good/flat_timing.log \
	  || { echo "$@: the slice's own SDC already misses setup by 100 ps or more, so the fault would show nothing"; exit 1; }
	@echo "$@: timing the 300 ps copy, log $(FLAT_FAULT)/bad/flat_timing.log"
	@mkdir -p $(FLAT_FAULT)/bad
	@if FLAT_BUILD=$(FLAT_FAULT)/bad $(FLAT_SETTINGS) FLAT_SDC_FUNC=$(FLAT_FAULT)/fast_clock.sdc $(FLAT_DEV_INPUTS) \
	  FLAT_MODES=func FLAT_CORNERS=ss $(FLAT_RUN) > $(FLAT_FAULT)/bad/flat_timing.log 2>&1; then \
	  grep -E "^(Flat timing|METRIC)" $(FLAT_FAULT)/bad/flat_timing.log; echo "$@: the script passed a 300 ps clock"; exit 1; fi
	@grep -E "^Flat timing: (PASS|FAIL) func ss|^METRIC flat_setup_wns_ps_func_ss" $(FLAT_FAULT)/bad/flat_timing.log
	@grep -qE "^Flat timing: FAIL func ss: .*setup slack -[0-9]{3,}" $(FLAT_FAULT)/bad/flat_timing.log \
	  || { echo "$@: the script failed for another reason"; exit 1; }
	@echo "$@: the script fails on the 300 ps clock as expected"
