# Floorplan and scan rules

CHECKS_BUILD := build/checks
RULES_RUN := openroad -no_init -no_splash -exit flow/checks/floorplan_rules.tcl

.PHONY: check-floorplan check-floorplan-fault

# Hold the tile placed in CI to the plan's floorplan and scan targets
check-floorplan: build/router_tile/global_place/router_tile.odb
	@mkdir -p $(CHECKS_BUILD)
	@echo "check-floorplan: rules on the globally placed tile"
	@CHECK_DB=$< CHECK_LEVEL=router_tile $(RULES_RUN) > $(CHECKS_BUILD)/floorplan_tile.log 2>&1 \
	  || { grep "^Rules" $(CHECKS_BUILD)/floorplan_tile.log; tail -n 5 $(CHECKS_BUILD)/floorplan_tile.log; exit 1; }
	@grep "^Rules" $(CHECKS_BUILD)/floorplan_tile.log

# Show that the rules fail on a database with one pin on the wrong edge
check-floorplan-fault: build/router_tile/global_place/router_tile.odb
	@mkdir -p $(CHECKS_BUILD)
	@GOOD_DB=$< FAULT_DB=$(CHECKS_BUILD)/moved_pin.odb openroad -no_init -no_splash -exit tests/cases/floorplan_moved_pin.tcl \
	  > $(CHECKS_BUILD)/moved_pin.log 2>&1 || { tail -n 20 $(CHECKS_BUILD)/moved_pin.log; exit 1; }
	@if CHECK_DB=$(CHECKS_BUILD)/moved_pin.odb CHECK_LEVEL=router_tile $(RULES_RUN) > $(CHECKS_BUILD)/floorplan_fault.log 2>&1; then \
	  echo "check-floorplan-fault: the rules passed a pin on the wrong edge"; exit 1; fi
	@grep -q "FAIL pin west_in_valid is on the north edge" $(CHECKS_BUILD)/floorplan_fault.log \
	  || { echo "check-floorplan-fault: the rules failed for another reason"; grep "^Rules" $(CHECKS_BUILD)/floorplan_fault.log; exit 1; }
	@echo "check-floorplan-fault: the rules catch west_in_valid on the north edge"
