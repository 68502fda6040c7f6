# Scan shift simulation

SCAN_BUILD ?= build/scan_sim
SCAN_CPUS ?=

# Verilator decides a flush in two-state logic and compiles with one job per processor that the run may use
# (SCAN_CPUS). Set SCAN_SIMULATOR=icarus for the four-state run, which is far slower on the slice.
SCAN_SIMULATOR ?= verilator
SCAN_SHIFT := $(if $(SCAN_CPUS),taskset -c $(SCAN_CPUS)) python3 flow/checks/scan_shift.py --simulator $(SCAN_SIMULATOR)

# Final netlists and chain files of both levels. A netlist under build/scan_sim/STAGE/ is written from the
# tile's database of that stage, to run the simulation before the final netlist exists.
SCAN_TILE_NETLIST ?= build/router_tile/final/router_tile.v
SCAN_TILE_CHAINS ?= build/router_tile/scan/chains.txt
SCAN_SLICE_NETLIST ?= build/navelwort_slice/final/navelwort_slice.v
SCAN_SLICE_TILE_NETLIST ?= build/router_tile/final/router_tile.v
SCAN_SLICE_CHAINS ?= build/navelwort_slice/scan/chains.txt
SCAN_FAULT_CHAIN := 3

.PHONY: metric-scan-tile metric-scan-slice metric-scan-fault

# Run the simulation with its log, printing its progress and the run time
define run_scan
@mkdir -p $(2)
@start=$$(date +%s); \
  set -o pipefail; $(SCAN_SHIFT) $(1) --build $(2) 2>&1 | tee $(2)/scan_shift.log; status=$$?; \
  echo "$@: done in $$(( $$(date +%s) - start )) s, log $(2)/scan_shift.log"; \
  exit $$status
endef

# Write the netlist of a tile stage's database when it is missing or older. The database is no prerequisite,
# so that this target never starts the tile flow.
define scan_stage_netlist
@database=build/router_tile/$$(basename $$(dirname $(1)))/router_tile.odb; \
  [ -f $$database ] || { echo "$@: missing $$database"; exit 1; }; \
  if [ ! -f $(1) ] || [ $$database -nt $(1) ]; then \
    mkdir -p $(dir $(1)); \
    SCAN_DB=$$database SCAN_NETLIST=$(1) $(if $(SCAN_CPUS),taskset -c $(SCAN_CPUS)) openroad -no_init -no_splash -threads 1 \
      -exit flow/checks/scan_netlist.tcl > $(dir $(1))netlist.log 2>&1 || { tail -n 20 $(dir $(1))netlist.log; rm -f $(1); exit 1; }; \
    grep "^Scan:" $(dir $(1))netlist.log; \
  fi
endef

metric-scan-tile:
	$(if $(filter $(SCAN_BUILD)/%,$(SCAN_TILE_NETLIST)),$(call scan_stage_netlist,$(SCAN_TILE_NETLIST)))
	$(call run_scan,--netlist $(SCAN_TILE_NETLIST) --top router_tile --chains $(SCAN_TILE_CHAINS) --clock clk \
	  --set rst_n=1,$(SCAN_BUILD)/router_tile)

# Shift through the slice's own flops and every tile, with scan_clk on both trees through the test clock select
metric-scan-slice:
	$(call run_scan,--netlist $(SCAN_SLICE_NETLIST) --netlist $(SCAN_SLICE_TILE_NETLIST) --top navelwort_slice \
	  --chains $(SCAN_SLICE_CHAINS) --clock scan_clk --set test_mode=1 --set rst_n=1 --set cfg_rst_n=1 \
	  --extra flow/checks/fakeram_256x64_model.v,$(SCAN_BUILD)/navelwort_slice)

# Skip one flop of a tile chain in a copy of the netlist, once the netlist as it stands passes
SCAN_FAULT := $(SCAN_BUILD)/fault

metric-scan-fault: metric-scan-tile
	@mkdir -p $(SCAN_FAULT)
	@python3 tests/cases/scan_skip_flop.py $(SCAN_TILE_NETLIST) $(SCAN_TILE_CHAINS) $(SCAN_FAULT)/router_tile.v \
	  $(SCAN_FAULT_CHAIN)
	@start=$$(date +%s); \
	  shortened=$$(awk '$$1 == $(SCAN_FAULT_CHAIN) && $$4 ~ /^scan_out/ {print $$2 - 1}' $(SCAN_TILE_CHAINS)); \
	  if $(SCAN_SHIFT) --netlist $(SCAN_FAULT)/router_tile.v --top router_tile --chains $(SCAN_TILE_CHAINS) --clock clk \
	    --set rst_n=1 --build $(SCAN_FAULT)/run > $(SCAN_FAULT)/scan_shift.log 2>&1; then \
	    grep -E "^(scan: (error|FAIL|PASS)|METRIC)" $(SCAN_FAULT)/scan_shift.log; \
	    echo "$@: the simulation passed a skipped flop"; exit 1; \
	  fi; \
	  grep -E "^(scan: (error|FAIL|PASS)|METRIC)" $(SCAN_FAULT)/scan_shift.log; \
	  grep -qE "^scan: error chain $(SCAN_FAULT_CHAIN): scan_out\[$(SCAN_FAULT_CHAIN)\] shows the pattern after $$shortened cycles" \
	    $(SCAN_FAULT)/scan_shift.log || { echo "$@: the simulation failed for another reason"; exit 1; }; \
	  echo "$@: the simulation fails as expected in $$(( $$(date +%s) - start )) s, log $(SCAN_FAULT)/scan_shift.log"
