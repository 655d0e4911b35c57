# Own checks on the patched top of ECO 2

ECO_OWN_DIR := build/signoff-own-eco
ECO_SIM_DIR := build/signoff-sim-eco
ECO_SIGNOFF_RUN := build/signoff/rxa_top_eco2
ECO_USED_SPARES := $(ECO_LAYOUT)/reports/eco_spares.txt

# The checks of the top alone. The partition is the base's, so its own checks are those of
# make signoff-own.
ECO_STA_CHECKS := flat-timing-func flat-timing-shift clock-skew clock-skew-shift crossing-table hold-share-top \
  utilization-top topmetal2-spacing ir-drop-sum clock-slew-limit
ECO_OWN_CHECKS := signoff-own-sta signoff-scan-top fourstate-rtl-top fourstate-netlist-top eco-recovery \
  floorplan-check-eco floorplan-check-eco-fault eco-bench-faults eco-bench-unpatched

# RTL of the patched copy, listed by the make that runs the checks, after the copy exists
ECO_TOP_SOURCES = $(wildcard $(ECO_SRC)/rtl/lib/*.sv $(ECO_SRC)/rtl/carrier/*.sv $(ECO_SRC)/rtl/top/*.sv)

# Inputs of the own checks moved to the patched top, its copy of the RTL, and the sign-off run
# of the ECO's configuration. The partition's run stays the base's.
ECO_OWN_INPUTS := SIGNOFF_OWN_DIR=$(ECO_OWN_DIR) SIM_SIGNOFF_DIR=$(ECO_SIM_DIR) \
  TOP_FINAL_DEF=$(ECO_DIR)/rxa_top/final.def TOP_FINAL_GDS=$(ECO_DIR)/rxa_top/final.gds \
  TOP_SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) SIM_TOP_NETLIST=$(ECO_LAYOUT)/final.v \
  'FOURSTATE_TOP_SOURCES=$$(ECO_TOP_SOURCES)' 'OWN_STA_CHECKS=$(ECO_STA_CHECKS)'

.PHONY: signoff-own-eco floorplan-check-eco floorplan-check-eco-fault

# Run every check to its verdict, then list the verdicts
signoff-own-eco: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.v $(ECO_SRC)/applied
	@mkdir -p $(ECO_OWN_DIR)
	@rm -f $(ECO_OWN_DIR)/verdicts.txt
	@status=0; for check in $(ECO_OWN_CHECKS); do \
	  echo "signoff-own-eco: $$check"; \
	  if $(MAKE) --no-print-directory $$check $(ECO_OWN_INPUTS); then \
	    echo "PASS  $$check" >> $(ECO_OWN_DIR)/verdicts.txt; \
	  else \
	    echo "FAIL  $$check" >> $(ECO_OWN_DIR)/verdicts.txt; status=1; \
	  fi; \
	done; \
	echo "own checks of the patched top:"; sed 's/^/  /' $(ECO_OWN_DIR)/verdicts.txt; \
	if test $$status -eq 0; then echo "own checks of the patched top: PASS"; \
	else echo "own checks of the patched top: FAIL"; fi; exit $$status

# Floorplan, scan and spare targets on the routed patched top. The ECO keeps the base's
# floorplan, so the floorplan part reads that, and the placement, chains and spares the
# final DEF, with the spares that the ECO took into use left out of the tie checks.
floorplan-check-eco: $(ECO_LAYOUT)/final.def
	@mkdir -p $(ECO_OWN_DIR)
	@echo "own sign-off: floorplan of $(FLOW_BUILD)/rxa_top/1_floorplan.def, the rest on $(ECO_LAYOUT)/final.def"
	@python3 scripts/check_floorplan.py --level rxa_top --floorplan-def $(FLOW_BUILD)/rxa_top/1_floorplan.def \
	  --placed-def $(ECO_LAYOUT)/final.def --lef $(CARRIER_LEF) --used-spares $(ECO_USED_SPARES) \
	  > $(ECO_OWN_DIR)/floorplan.log 2>&1; \
	  status=$$?; grep -E '^  (PASS|FAIL)  |check (passed|failed)' $(ECO_OWN_DIR)/floorplan.log; exit $$status

# The same check without the list of spares in use must fail on the spares' outputs and inputs
floorplan-check-eco-fault: $(ECO_LAYOUT)/final.def
	@mkdir -p $(ECO_OWN_DIR)
	@echo "own sign-off: floorplan check of the patched top without its list of spares in use, which must fail"
	@python3 scripts/check_floorplan.py --level rxa_top --floorplan-def $(FLOW_BUILD)/rxa_top/1_floorplan.def \
	  --placed-def $(ECO_LAYOUT)/final.def --lef $(CARRIER_LEF) > $(ECO_OWN_DIR)/floorplan_fault.log 2>&1; \
	  status=$$?; grep -E '^  FAIL  ' $(ECO_OWN_DIR)/floorplan_fault.log; \
	  if test $$status -eq 0; then echo "floorplan check passed without the list of spares in use"; exit 1; fi; \
	  grep -q '^  FAIL  spare outputs unconnected' $(ECO_OWN_DIR)/floorplan_fault.log \
	    || { echo "floorplan check failed, but not on the spares' outputs"; exit 1; }; \
	  echo "floorplan check failed on the spares in use, as it must"
