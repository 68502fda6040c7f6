# Full build and sign-off of both levels

TILE_FINAL_DB := build/router_tile/final/router_tile.odb
SLICE_FINAL_DB := build/navelwort_slice/final/navelwort_slice.odb

.PHONY: signoff signoff-tile signoff-slice signoff-scripts

# Rebuild both levels to GDS, run sign-off at each and the project's own scripts.
# Each part runs even when an earlier one fails, and the target fails at the end if any did.
signoff:
	@failed=""; \
	  $(MAKE) signoff-tile || failed="$$failed signoff-tile"; \
	  $(MAKE) signoff-slice || failed="$$failed signoff-slice"; \
	  $(MAKE) signoff-scripts || failed="$$failed signoff-scripts"; \
	  if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	  echo "signoff: both levels and every script pass"

# Tile to GDS and its views, then the tile's full run, whose report the slice's levels check reads
signoff-tile: tile-final tile-abstract
	signoff run signoff/router_tile.toml -j 8

# Slice to GDS with the routed tile's views, then the slice's full run
signoff-slice: tile-final tile-abstract
	$(MAKE) slice-final slice-abstract
	signoff run signoff/navelwort_slice.toml -j 8

# Scripts for the targets that sign-off does not measure, each run even when another fails
SIGNOFF_SCRIPTS := metric-xprop metric-shares metric-shares-slice metric-flat-timing metric-skew metric-scan-tile \
  metric-scan-slice metric-power
signoff-scripts:
	@failed=""; \
	  for target in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) $$target TILE_DB=$(TILE_FINAL_DB) SLICE_DB=$(SLICE_FINAL_DB) || failed="$$failed $$target"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "signoff-scripts: failed:$$failed"; exit 1; fi
