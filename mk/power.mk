# Idle, partial-load and full-load power from the netlists and the bench's activity

# Final netlists and parasitics. Give empty parasitics to measure netlists without wires (metric-power-synth).
POWER_NETLIST ?= build/navelwort_slice/final/navelwort_slice.v
POWER_SPEF ?= build/navelwort_slice/final/navelwort_slice.spef
POWER_TILE_NETLIST ?= build/router_tile/final/router_tile.v
POWER_TILE_SPEF ?= build/router_tile/final/router_tile.spef
POWER_SDC ?= constraints/navelwort_slice_func.sdc
POWER_BUILD ?= build/power/final

# The design in the activity files, below the bench and the simulation's wrapper
POWER_SCOPE ?= TOP/navelwort_slice_tb/dut/u_core

POWER_CPUS ?= 0-2
POWER_THREADS ?= 3
POWER_PIN := taskset -c $(POWER_CPUS)
POWER_RUNS := workload partial idle
POWER_RESULTS := $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/$(run)/power.result)
POWER_FAULT := $(POWER_BUILD)/fault
POWER_BENCH_FILES := design.json rtl/common/noc_pkg.sv $(wildcard tb/*.sv tb/*.svh model/*.sv)

.PHONY: metric-power metric-power-synth metric-power-fault metric-power-synth-fault metric-power-groups \
  metric-power-groups-fault

# Print a script's own lines from its log, with the run time
define power_step
@mkdir -p $(dir $(2))
@start=$$(date +%s); \
  { $(1); } > $(2) 2>&1; status=$$?; \
  grep -E "^(Power|METRIC)" $(2); \
  echo "$(3): done in $$(( $$(date +%s) - start )) s, log $(2)"; \
  exit $$status
endef

# Stamp the inputs by content. The netlists and parasitics are no prerequisites, so that these targets never start
# the flow that writes them, and a missing file fails here.
define power_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new 2> $$@.missing || { sed "s/^sha256sum: /Power: FAIL missing /" $$@.missing; rm -f $$@.new; exit 1; }
	@rm -f $$@.missing
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

POWER_SIM_INPUTS := $(POWER_NETLIST) $(POWER_TILE_NETLIST) $(POWER_BENCH_FILES) flow/checks/power_activity.sh \
  flow/checks/power_main.cpp flow/checks/power_netlist.py flow/checks/power_cells.py flow/checks/fakeram_256x64_model.v
POWER_STA_INPUTS := $(POWER_NETLIST) $(POWER_TILE_NETLIST) $(POWER_SPEF) $(POWER_TILE_SPEF) $(POWER_SDC) \
  flow/checks/power.tcl flow/checks/power_netlist.py flow/common/settings.tcl
$(eval $(call power_stamp,$(POWER_BUILD)/stamps/simulation,$(POWER_SIM_INPUTS)))
$(eval $(call power_stamp,$(POWER_BUILD)/stamps/analysis,$(POWER_STA_INPUTS)))

# Build the bench around the gate-level netlists
$(POWER_BUILD)/sim/obj/Vpower: $(POWER_BUILD)/stamps/simulation
	$(call power_step,POWER_THREADS=$(POWER_THREADS) $(POWER_PIN) bash flow/checks/power_activity.sh build $(POWER_BUILD)/sim \
	  $(POWER_NETLIST) $(POWER_TILE_NETLIST),$(POWER_BUILD)/sim.log,gate-level bench)

# Record the activity of one run over its window, and keep it for the fault target
.PRECIOUS: $(POWER_BUILD)/%/activity.saif

$(POWER_BUILD)/%/activity.saif: $(POWER_BUILD)/sim/obj/Vpower flow/checks/power_window.py
	$(call power_step,$(POWER_PIN) bash flow/checks/power_activity.sh run $(POWER_BUILD)/sim $* $(POWER_BUILD)/$*,$(POWER_BUILD)/$*.activity.log,$* activity)

# Measure one run's power. The script removes its result first, so a failed run leaves none.
POWER_STA_ENV = POWER_NETLIST=$(POWER_NETLIST) POWER_TILE_NETLIST=$(POWER_TILE_NETLIST) POWER_SPEF=$(POWER_SPEF) \
  POWER_TILE_SPEF=$(POWER_TILE_SPEF) POWER_SDC=$(POWER_SDC)
POWER_STA_RUN := $(POWER_PIN) sta -no_init -no_splash -threads 1 -exit flow/checks/power.tcl

$(POWER_BUILD)/%/power.result: $(POWER_BUILD)/%/activity.saif $(POWER_BUILD)/stamps/analysis
	$(call power_step,$(POWER_STA_ENV) POWER_RUN=$* POWER_SCOPE=$(POWER_SCOPE) POWER_ACTIVITY=$< POWER_RESULT=$@ \
	  POWER_BUILD=$(POWER_BUILD)/$*/sta $(POWER_STA_RUN),$(POWER_BUILD)/$*.power.log,$* power)

# Report idle and partial-load power as shares of full load
metric-power: $(POWER_RESULTS)
	@tclsh flow/checks/power_shares.tcl $(POWER_RESULTS)

# Measure the synthesized netlists, without parasitics, while the final ones do not exist
POWER_SYNTH := POWER_NETLIST=build/navelwort_slice/synth/navelwort_slice.v \
  POWER_TILE_NETLIST=build/router_tile/synth/router_tile.v POWER_SPEF= POWER_TILE_SPEF= POWER_BUILD=build/power/synth

metric-power-synth:
	@$(MAKE) --no-print-directory metric-power $(POWER_SYNTH)

metric-power-synth-fault:
	@$(MAKE) --no-print-directory metric-power-fault $(POWER_SYNTH)

# Run the power script on a bad input and expect it to fail with a message
define power_refusal
@$(POWER_STA_ENV) POWER_RUN=idle POWER_RESULT=$(POWER_FAULT)/idle.result POWER_BUILD=$(POWER_FAULT)/sta $(1) \
  $(POWER_STA_RUN) > $(POWER_FAULT)/$(2).log 2>&1; status=$$?; grep -E "^(Power|METRIC)" $(POWER_FAULT)/$(2).log; \
  if [ $$status -eq 0 ]; then echo "$@: the power script passed the bad input"; exit 1; fi
@grep -qE "$(3)" $(POWER_FAULT)/$(2).log || { echo "$@: the power script failed for another reason"; exit 1; }
endef

# Show that the scripts refuse a share for an idle window without toggles, for a scope that matches nothing, and for
# the scope of one tile, which annotates too few of the slice's pins
metric-power-fault: $(POWER_RESULTS) $(POWER_BUILD)/idle/activity.saif
	@mkdir -p $(POWER_FAULT)
	@python3 tests/cases/power_quiet_window.py $(POWER_BUILD)/idle/activity.saif $(POWER_FAULT)/quiet.saif
	$(call power_refusal,POWER_SCOPE=$(POWER_SCOPE) POWER_ACTIVITY=$(POWER_FAULT)/quiet.saif,quiet,^Power: FAIL the window of .* holds no toggles)
	@if tclsh flow/checks/power_shares.tcl $(POWER_BUILD)/workload/power.result $(POWER_BUILD)/partial/power.result \
	  $(POWER_FAULT)/idle.result > $(POWER_FAULT)/quiet_shares.log 2>&1; then \
	  cat $(POWER_FAULT)/quiet_shares.log; echo "$@: the shares script reported a share without an idle result"; exit 1; fi
	@cat $(POWER_FAULT)/quiet_shares.log
	@grep -q "^Power: FAIL no result of the idle run .* so no share is reported" $(POWER_FAULT)/quiet_shares.log \
	  || { echo "$@: the shares script failed for another reason"; exit 1; }
	$(call power_refusal,POWER_SCOPE=TOP/navelwort_slice_tb/no_such_instance POWER_ACTIVITY=$(POWER_BUILD)/idle/activity.saif,scope,^Power: FAIL no net clk in scope TOP/navelwort_slice_tb/no_such_instance)
	$(call power_refusal,POWER_SCOPE='$(POWER_SCOPE)/gen_tile[0].u_tile' POWER_ACTIVITY=$(POWER_BUILD)/idle/activity.saif,tile_scope,^Power: FAIL .* of the pins annotated, under the 95% floor)
	@echo "$@: the scripts refuse a share for a window without toggles, a scope that matches nothing and a scope of one tile"

# Split each run's power by group from the same activity, one core and one thread per run, the three side by side.
# Each run is stamped with its own activity file, and never remakes it.
POWER_GROUPS_BUILD := $(POWER_BUILD)/groups
POWER_GROUPS_CPU_workload ?= 0
POWER_GROUPS_CPU_partial ?= 1
POWER_GROUPS_CPU_idle ?= 2
POWER_GROUPS_RESULTS := $(foreach run,$(POWER_RUNS),$(POWER_GROUPS_BUILD)/$(run)/groups.result)
POWER_GROUPS_INPUTS := $(POWER_STA_INPUTS) flow/checks/power_groups.tcl
POWER_GROUPS_RUN = POWER_RUN=$(1) POWER_SCOPE=$(POWER_SCOPE) POWER_ACTIVITY=$(POWER_BUILD)/$(1)/activity.saif \
  POWER_RESULT=$(2)/total.result POWER_GROUPS_RESULT=$(2)/groups.result POWER_BUILD=$(2)/sta \
  taskset -c $(POWER_GROUPS_CPU_$(1)) sta -no_init -no_splash -threads 1 -exit flow/checks/power_groups.tcl
$(foreach run,$(POWER_RUNS),$(eval $(call power_stamp,$(POWER_GROUPS_BUILD)/stamps/$(run),$(POWER_GROUPS_INPUTS) \
  $(POWER_BUILD)/$(run)/activity.saif)))

$(POWER_GROUPS_BUILD)/%/groups.result: $(POWER_GROUPS_BUILD)/stamps/%
	$(call power_step,$(POWER_STA_ENV) $(call POWER_GROUPS_RUN,$*,$(@D)),$(POWER_GROUPS_BUILD)/$*.log,$* power groups)

metric-power-groups:
	@$(MAKE) --no-print-directory -j3 $(POWER_GROUPS_RESULTS)
	@tclsh flow/checks/power_group_table.tcl $(POWER_GROUPS_RESULTS)

# Rename the allocator's registers in a copy of the tile netlist, as if they had lost their RTL path, and expect the
# script to refuse the group before it reads anything else
POWER_GROUPS_FAULT := $(POWER_GROUPS_BUILD)/fault

metric-power-groups-fault:
	@mkdir -p $(POWER_GROUPS_FAULT)
	@sed 's/u_allocator\./u_arbiter./g' $(POWER_TILE_NETLIST) > $(POWER_GROUPS_FAULT)/router_tile.v
	@renamed=$$(grep -c '\\u_arbiter\.' $(POWER_GROUPS_FAULT)/router_tile.v); \
	  [ "$$renamed" -gt 0 ] || { echo "$@: the copy renames no allocator register"; exit 1; }; \
	  echo "$@: $$renamed lines of $(POWER_GROUPS_FAULT)/router_tile.v name the renamed allocator"
	@$(POWER_STA_ENV) POWER_TILE_NETLIST=$(POWER_GROUPS_FAULT)/router_tile.v $(call POWER_GROUPS_RUN,idle,$(POWER_GROUPS_FAULT)) \
	  > $(POWER_GROUPS_FAULT)/renamed.log 2>&1; status=$$?; grep -E "^Power" $(POWER_GROUPS_FAULT)/renamed.log; \
	  if [ $$status -eq 0 ]; then echo "$@: the group script passed the renamed netlist"; exit 1; fi
	@grep -q "^Power: FAIL group tile_allocator matches no register" $(POWER_GROUPS_FAULT)/renamed.log \
	  || { echo "$@: the group script failed for another reason"; exit 1; }
	@echo "$@: the group script refuses a netlist in which a group matches no register"

FORCE:
