# Project metrics that sign-off does not measure

METRICS_BUILD := build/metrics
METRICS_THREADS := 4
METRICS_OPENROAD := openroad -no_init -no_splash -threads $(METRICS_THREADS) -exit
METRICS_STA := sta -no_init -no_splash -threads $(METRICS_THREADS) -exit

# Databases and netlists, placed now and routed later
TILE_DB ?= build/router_tile/place/router_tile.odb
SLICE_DB ?= build/navelwort_slice/place/navelwort_slice.odb
# The skew reads the parasitics that metric-flat-timing prepares from the final ones, in which each tile's port
# nets are joined into the slice's nets: read apart, a tile's own parasitics left out the slice's wire to its
# clock pin.
SKEW_NETLIST ?= build/navelwort_slice/final/navelwort_slice.v
SKEW_SPEF ?= build/flat_timing/run/inputs/navelwort_slice_ss.spef
SKEW_TILE_NETLIST ?= build/flat_timing/run/inputs/router_tile.v
SKEW_TILE_SPEF ?= build/flat_timing/run/inputs/router_tile_ss.spef
SKEW_SDC ?= constraints/navelwort_slice_func.sdc

# The tile's clock tree database once it exists, else the placed one. The clock is propagated from the clock
# tree stage on and ideal before it.
SKEW_TEST_DB ?= $(or $(wildcard build/router_tile/cts/router_tile.odb),$(TILE_DB))
SKEW_TEST_PROPAGATED ?= $(if $(filter %/cts/router_tile.odb %/global_route/router_tile.odb %/detail_route/router_tile.odb \
  %/final/router_tile.odb,$(SKEW_TEST_DB)),1,0)

.PHONY: metric-xprop metric-xprop-fault metric-skew-annotation-fault metric-shares metric-shares-slice metric-shares-fault \
  metric-skew metric-skew-db metric-skew-fault

# Run a metric script with its log, printing the script's own lines and the run time
define run_metric
@mkdir -p $(dir $(2))
@start=$$(date +%s); \
  { $(1); } > $(2) 2>&1; status=$$?; \
  grep -E "^(xprop|Shares|Skew|Fault|METRIC)" $(2); \
  echo "$@: done in $$(( $$(date +%s) - start )) s, log $(2)"; \
  exit $$status
endef

# Show that a metric script fails on a bad input with the expected message
define expect_failure
@mkdir -p $(dir $(2))
@start=$$(date +%s); \
  if { $(1); } > $(2) 2>&1; then \
    grep -E "^(xprop|Shares|Skew|METRIC)" $(2); echo "$@: the script passed a bad input"; exit 1; \
  fi; \
  grep -E "^(xprop|Shares|Skew|METRIC)" $(2); \
  grep -qE "$(3)" $(2) || { echo "$@: the script failed for another reason"; exit 1; }; \
  echo "$@: the script fails as expected in $$(( $$(date +%s) - start )) s, log $(2)"
endef

# Four-state simulation of the slice RTL
XPROP_FAULT := $(METRICS_BUILD)/xprop_fault

metric-xprop:
	$(call run_metric,bash flow/checks/xprop.sh $(METRICS_BUILD)/xprop,$(METRICS_BUILD)/xprop/xprop.log)

# Remove the reset of s_axi_bvalid in a copy of the RTL, once the RTL as it stands passes
metric-xprop-fault: metric-xprop
	@rm -rf $(XPROP_FAULT)
	@mkdir -p $(XPROP_FAULT)
	@cp -r rtl $(XPROP_FAULT)/rtl
	@sed -i "/^      s_axi_bvalid <= 1'b0;$$/d" $(XPROP_FAULT)/rtl/top/axi_lite_slave.sv
	@removed=$$(diff rtl/top/axi_lite_slave.sv $(XPROP_FAULT)/rtl/top/axi_lite_slave.sv | grep -c "^<"); \
	  [ "$$removed" -eq 1 ] || { echo "$@: the edit removed $$removed lines, expected the one reset of s_axi_bvalid"; exit 1; }
	@echo "$@: s_axi_bvalid loses its reset in $(XPROP_FAULT)/rtl"
	$(call expect_failure,bash flow/checks/xprop.sh $(XPROP_FAULT)/run $(XPROP_FAULT),$(XPROP_FAULT)/xprop.log,^xprop: unknown s_axi_bvalid)

# Clock-gated flops, SLVT share and utilization
SHARES_FAULT := $(METRICS_BUILD)/shares_fault
SHARES_RUN := $(METRICS_OPENROAD) flow/checks/shares.tcl

metric-shares:
	$(call run_metric,SHARES_DB=$(TILE_DB) $(SHARES_RUN),$(METRICS_BUILD)/shares/router_tile.log)

# Count the slice's own flops on both register clocks. The tiles' flops are counted in the tile's database.
metric-shares-slice:
	$(call run_metric,SHARES_DB=$(SLICE_DB) SHARES_CLOCKS="clk cfg_clk" $(SHARES_RUN),$(METRICS_BUILD)/shares/navelwort_slice.log)

# Move a tenth of the tile's flops from their clock gates to the root clock in a copy of the database,
# once the database as it stands meets the share
metric-shares-fault:
	@mkdir -p $(SHARES_FAULT)
	@SHARES_DB=$(TILE_DB) $(SHARES_RUN) > $(SHARES_FAULT)/good.log 2>&1 || true
	@grep "^METRIC .*_clock_gated_flop_pct" $(SHARES_FAULT)/good.log \
	  || { tail -n 20 $(SHARES_FAULT)/good.log; echo "$@: no share measured on $(TILE_DB)"; exit 1; }
	@! grep "^Shares: FAIL clock-gated" $(SHARES_FAULT)/good.log \
	  || { echo "$@: $(TILE_DB) misses the share already, so the fault would show nothing"; exit 1; }
	@GOOD_DB=$(TILE_DB) FAULT_DB=$(SHARES_FAULT)/bypassed.odb $(METRICS_OPENROAD) tests/cases/bypass_clock_gates.tcl \
	  > $(SHARES_FAULT)/fault.log 2>&1 || { tail -n 20 $(SHARES_FAULT)/fault.log; exit 1; }
	@grep "^Fault:" $(SHARES_FAULT)/fault.log
	$(call expect_failure,SHARES_DB=$(SHARES_FAULT)/bypassed.odb $(SHARES_RUN),$(SHARES_FAULT)/shares.log,^Shares: FAIL clock-gated flop share .* under the 92% target)

# Skew over every core register of the flat slice, from the final netlists and parasitics
SKEW_FAULT := $(METRICS_BUILD)/skew_fault
SKEW_FLAT_INPUTS := SKEW_NETLIST=$(SKEW_NETLIST) SKEW_SPEF=$(SKEW_SPEF) SKEW_TILE_NETLIST=$(SKEW_TILE_NETLIST) \
  SKEW_TILE_SPEF=$(SKEW_TILE_SPEF) SKEW_SDC="$(SKEW_SDC)" SKEW_BUILD=$(METRICS_BUILD)/skew
SKEW_DB_RUN := SKEW_PROPAGATED=$(SKEW_TEST_PROPAGATED) SKEW_SDC=constraints/router_tile_func.sdc $(METRICS_OPENROAD) flow/checks/skew.tcl

metric-skew:
	$(call run_metric,$(SKEW_FLAT_INPUTS) $(METRICS_STA) flow/checks/skew.tcl,$(METRICS_BUILD)/skew/skew.log)

# Read the slice's parasitics in place of the tile's, so that the tiles' drivers have none, and check that the
# skew script refuses the reading (it took an unannotated reading for a figure before)
metric-skew-annotation-fault:
	$(call expect_failure,$(SKEW_FLAT_INPUTS) SKEW_TILE_SPEF=$(SKEW_SPEF) SKEW_BUILD=$(SKEW_FAULT)/annotation $(METRICS_STA) flow/checks/skew.tcl,$(SKEW_FAULT)/annotation/skew.log,^Skew: FAIL [0-9]+ drivers with loads lack parasitics)

# Measure one tile database, to test the measurement before the final netlists exist
metric-skew-db:
	$(call run_metric,SKEW_DB=$(SKEW_TEST_DB) $(SKEW_DB_RUN),$(METRICS_BUILD)/skew_db/skew.log)

# Clock one register of the tile through ten more buffers in a copy of the database, once the database as it
# stands meets the limit
metric-skew-fault: metric-skew-db
	@mkdir -p $(SKEW_FAULT)
	@GOOD_DB=$(SKEW_TEST_DB) FAULT_DB=$(SKEW_FAULT)/late_register.odb $(METRICS_OPENROAD) tests/cases/skew_late_register.tcl \
	  > $(SKEW_FAULT)/fault.log 2>&1 || { tail -n 20 $(SKEW_FAULT)/fault.log; exit 1; }
	@grep "^Fault:" $(SKEW_FAULT)/fault.log
	$(call expect_failure,SKEW_DB=$(SKEW_FAULT)/late_register.odb $(SKEW_DB_RUN),$(SKEW_FAULT)/skew.log,^Skew: FAIL clock skew .* over the 100 ps limit)

# Hold at FF by endpoint on the routed slice in each mode, and each scan mode against functional mode: a report,
# since sign-off's slack group judges hold (flow/checks/hold_by_mode.py)
HOLD_MODES_BUILD := $(METRICS_BUILD)/hold_modes
HOLD_MODES_FAULT := $(METRICS_BUILD)/hold_modes_fault

.PHONY: report-hold-modes report-hold-modes-fault

report-hold-modes:
	@mkdir -p $(HOLD_MODES_BUILD)
	@for mode in func shift capture; do \
	  $(SLICE_ENV) FLOW_THREADS=$(METRICS_THREADS) MODE=$$mode HOLD_OUT=$(HOLD_MODES_BUILD)/$$mode.tsv \
	    $(METRICS_OPENROAD) flow/checks/hold_by_mode.tcl > $(HOLD_MODES_BUILD)/$$mode.log 2>&1 \
	    || { tail -n 20 $(HOLD_MODES_BUILD)/$$mode.log; exit 1; }; \
	  grep "^Hold by mode" $(HOLD_MODES_BUILD)/$$mode.log; \
	done
	@python3 flow/checks/hold_by_mode.py $(HOLD_MODES_BUILD)/func.tsv $(HOLD_MODES_BUILD)/shift.tsv \
	  $(HOLD_MODES_BUILD)/capture.tsv > $(HOLD_MODES_BUILD)/report.txt; status=$$?; cat $(HOLD_MODES_BUILD)/report.txt; exit $$status

# Show that the comparison fails on a list with an unparsed line
report-hold-modes-fault:
	@rm -rf $(HOLD_MODES_FAULT)
	@mkdir -p $(HOLD_MODES_FAULT)
	@printf 'u_a/D\tpin\tu_b/CLK\tpin\t3.0\n' > $(HOLD_MODES_FAULT)/func.tsv
	@printf '# planted\nu_a/D\tpin\tu_b/CLK\tpin\t1.0\nu_c/D\tpin\tu_d/CLK\tflop\t2.0\n' > $(HOLD_MODES_FAULT)/capture.tsv
	$(call expect_failure,python3 flow/checks/hold_by_mode.py $(HOLD_MODES_FAULT)/func.tsv $(HOLD_MODES_FAULT)/capture.tsv,$(HOLD_MODES_FAULT)/fault.log,capture.tsv line 3 is not endpoint)
