# Navelwort-NoC build

SHELL := /bin/bash
.DEFAULT_GOAL := help

export TMPDIR := /tmp

# Stage fragments
include $(sort $(wildcard mk/*.mk))

.PHONY: help check

help:
	@echo "make check      CI checks (bench, mutants, tile flow to global placement, early sign-off, floorplan rules)"
	@echo "make model      Murphi models of the link and the tile pipeline (outside CI)"
	@echo "make tile-place placed router tile"
	@echo "make signoff    every level to GDS, the full sign-off run at both levels and the project's scripts"
	@echo "make handoff    hand-off views of slice and tile with their manifest, in build/handoff"
