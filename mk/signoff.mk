# Full build and sign-off of both levels

TILE_FINAL_DB := build/router_tile/final/router_tile.odb
SLICE_FINAL_DB := build/navelwort_slice/final/navelwort_slice.odb
SIGNOFF_TIMES := build/signoff_times.log

# Processor sets of the parallel run. The flows take the last eight processors; sign-off runs and scripts share
# the first seven. On a smaller machine every set is the whole machine.
SIGNOFF_WIDE := $(shell n=$$(nproc); [ $$n -ge 15 ] && echo 15 || echo 0)
SIGNOFF_FLOW_CPUS := $(if $(filter 15,$(SIGNOFF_WIDE)),7-14,0-$(shell echo $$(($$(nproc) - 1))))
SIGNOFF_CHECK_CPUS := $(if $(filter 15,$(SIGNOFF_WIDE)),0-3,$(SIGNOFF_FLOW_CPUS))
SIGNOFF_SCRIPT_CPUS := $(if $(filter 15,$(SIGNOFF_WIDE)),6,$(SIGNOFF_FLOW_CPUS))
SIGNOFF_POWER_CPUS := $(if $(filter 15,$(SIGNOFF_WIDE)),0-2,$(SIGNOFF_FLOW_CPUS))
SIGNOFF_FLAT_CPUS := $(if $(filter 15,$(SIGNOFF_WIDE)),3-5,$(SIGNOFF_FLOW_CPUS))
# The slice's detailed route runs 14 threads; by then the tile's sign-off run has mostly ended, so it takes every
# processor
SIGNOFF_ROUTE_CPUS := 0-$(shell echo $$(($$(nproc) - 1)))

.PHONY: signoff signoff-tile signoff-tile-flow signoff-slice signoff-slice-flow signoff-scripts signoff-scripts-tile \
  signoff-scripts-slice $(addprefix signoff-script-,$(SIGNOFF_SCRIPTS))

# Run a step and append its wall time and exit status to the times log
define timed
@mkdir -p $(dir $(SIGNOFF_TIMES))
@start=$$(date +%s); echo "$@: started $$(date -u +%H:%M:%S)"; \
  { $(1); }; status=$$?; \
  echo "$@ $$(( $$(date +%s) - start )) s, exit $$status" >> $(SIGNOFF_TIMES); \
  echo "$@: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status
endef

# Rebuild both levels to GDS, run sign-off at each and the project's own scripts, independent parts side by side.
# Every part runs even when another fails (make -k), and the target fails at the end if any did.
signoff:
	@rm -f $(SIGNOFF_TIMES)
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -k -j 6 signoff-tile signoff-slice signoff-scripts; status=$$?; \
	  echo "signoff $$(( $$(date +%s) - start )) s, exit $$status" >> $(SIGNOFF_TIMES); \
	  cat $(SIGNOFF_TIMES); \
	  if [ $$status -ne 0 ]; then echo "signoff: a part failed, see $(SIGNOFF_TIMES)"; exit 1; fi; \
	  echo "signoff: both levels and every script pass"

# Tile to GDS and its views
signoff-tile-flow:
	$(call timed,$(MAKE) --no-print-directory tile-final TILE_CPUS=$(SIGNOFF_FLOW_CPUS) \
	  && $(MAKE) --no-print-directory -j 3 tile-abstract TILE_CPUS=$(SIGNOFF_FLOW_CPUS) FLOW_THREADS=2)

# The tile's full run, whose report the slice's levels check reads
signoff-tile: signoff-tile-flow
	$(call timed,taskset -c $(SIGNOFF_CHECK_CPUS) signoff run signoff/router_tile.toml -j 4 --record)

# Slice to GDS with the routed tile's views, beside the tile's sign-off run
signoff-slice-flow: signoff-tile-flow
	$(call timed,$(MAKE) --no-print-directory slice-final slice-abstract SLICE_CPUS=$(SIGNOFF_FLOW_CPUS) \
	  SLICE_ROUTE_CPUS=$(SIGNOFF_ROUTE_CPUS))

# The slice's full run, once the tile's run has written its report
signoff-slice: signoff-slice-flow signoff-tile
	$(call timed,taskset -c $(SIGNOFF_FLOW_CPUS) signoff run signoff/navelwort_slice.toml -j 8 --record)

# Scripts for the targets that sign-off does not measure, each run even when another fails
SIGNOFF_SCRIPTS_TILE := metric-shares metric-scan-tile
SIGNOFF_SCRIPTS_SLICE := metric-shares-slice metric-flat-timing metric-scan-slice metric-power
SIGNOFF_SCRIPTS := metric-xprop $(SIGNOFF_SCRIPTS_TILE) $(SIGNOFF_SCRIPTS_SLICE)
SIGNOFF_SCRIPT_SETTINGS := TILE_DB=$(TILE_FINAL_DB) SLICE_DB=$(SLICE_FINAL_DB) SCAN_CPUS=$(SIGNOFF_SCRIPT_CPUS) \
  POWER_CPUS=$(SIGNOFF_POWER_CPUS) POWER_THREADS=3

signoff-scripts: $(addprefix signoff-script-,$(SIGNOFF_SCRIPTS))

signoff-script-metric-xprop:
	$(call timed,taskset -c $(SIGNOFF_SCRIPT_CPUS) $(MAKE) --no-print-directory metric-xprop)

$(addprefix signoff-script-,$(SIGNOFF_SCRIPTS_TILE)): signoff-script-%: signoff-tile-flow
	$(call timed,taskset -c $(SIGNOFF_SCRIPT_CPUS) $(MAKE) --no-print-directory $* $(SIGNOFF_SCRIPT_SETTINGS))

# The slice's scripts run beside the slice's sign-off run, which takes the flow's processors.
signoff-script-metric-shares-slice signoff-script-metric-scan-slice: signoff-script-%: signoff-slice-flow
	$(call timed,taskset -c $(SIGNOFF_SCRIPT_CPUS) $(MAKE) --no-print-directory $* $(SIGNOFF_SCRIPT_SETTINGS))

# The skew script reads the netlist and parasitics that the flat timing run writes into its inputs, so it runs
# in the same step, after flat timing and whatever that run's verdict: as a target of its own behind flat timing,
# make -k skipped it whenever flat timing failed. The step fails if either script does.
signoff-script-metric-flat-timing: signoff-slice-flow
	$(call timed,taskset -c $(SIGNOFF_FLAT_CPUS) $(MAKE) --no-print-directory metric-flat-timing FLAT_THREADS=3; flat=$$?; \
	  taskset -c $(SIGNOFF_SCRIPT_CPUS) $(MAKE) --no-print-directory metric-skew $(SIGNOFF_SCRIPT_SETTINGS); skew=$$?; \
	  echo "flat timing exit $$flat and skew exit $$skew"; [ $$flat -eq 0 ] && [ $$skew -eq 0 ])

signoff-script-metric-power: signoff-slice-flow
	$(call timed,$(MAKE) --no-print-directory metric-power $(SIGNOFF_SCRIPT_SETTINGS))
