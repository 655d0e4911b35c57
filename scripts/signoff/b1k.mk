# Own checks of the derivative top rxa_top_b1k

B1K_OWN_DIR := build/signoff-own-b1k
B1K_SIM_DIR := build/signoff-sim-b1k

# The derivative's layout, constraints and sign-off run. Give other paths to judge a layout that
# was built in another folder; the partition's layout and views stay those of build/.
B1K_LEVEL ?= rxa_top_b1k
B1K_BUILD ?= build/rxa_top_b1k
B1K_CONSTRAINTS ?= constraints/rxa_top_b1k
B1K_SIGNOFF_RUN ?= build/signoff/rxa_top_b1k
B1K_GDS_CELL ?= rxa_top
B1K_BANK_MASTER ?= RM_IHPSG13_1P_1024x64_c2_bm_bist
B1K_BANK ?= u_store_c0/u_sram/
B1K_PARTITION_NETLIST := build/rxa_carrier/final.v

# Sources and defines of the design description, which synthesis may have listed already
B1K_DESIGN ?= designs/rxa_top_b1k.json
B1K_SOURCES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(B1K_DESIGN))
B1K_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["defines"]))' \
  $(B1K_DESIGN))

# The checks of the top alone. The partition is the base's, so its own checks are those of
# make signoff-own.
B1K_STA_CHECKS := flat-timing-func flat-timing-shift clock-skew clock-skew-shift crossing-table ref-time-spread-slow \
  ref-time-spread-fast hold-share-top \
  utilization-top floorplan-top topmetal2-spacing ir-drop-sum clock-slew-limit bank-read-path
B1K_OWN_CHECKS := signoff-own-sta signoff-scan-top fourstate-rtl-top fourstate-netlist-top signoff-own-faults \
  signoff-sim-faults-b1k bank-read-path-fault-b1k

# Inputs of the own checks moved to the derivative. Netlists are named relative to the checkout,
# so that no layout rule rebuilds them. The broken-input cases leave out the partition's, which
# make signoff-own runs, and add the base's frame bank, which the derivative's netlist lacks.
B1K_OWN_INPUTS := SIGNOFF_OWN_DIR=$(B1K_OWN_DIR) SIM_SIGNOFF_DIR=$(B1K_SIM_DIR) TOP_LEVEL=$(B1K_LEVEL) \
  TOP_BANK_MASTER=$(B1K_BANK_MASTER) TOP_GDS_CELL=$(B1K_GDS_CELL) TOP_CONSTRAINTS=$(B1K_CONSTRAINTS) \
  TOP_FINAL_DEF=$(B1K_BUILD)/final.def TOP_FINAL_GDS=$(B1K_BUILD)/final.gds \
  TOP_FLOORPLAN_DEF=$(B1K_BUILD)/1_floorplan.def TOP_SIGNOFF_RUN=$(B1K_SIGNOFF_RUN) \
  SIM_TOP_NETLIST=$(B1K_BUILD)/final.v SIM_CARRIER_NETLIST=$(B1K_PARTITION_NETLIST) \
  'FOURSTATE_TOP_SOURCES=$(B1K_SOURCES)' 'FOURSTATE_TOP_DEFINES=$(B1K_DEFINES)' \
  'OWN_STA_CHECKS=$(B1K_STA_CHECKS)' \
  'CLOCK_SLEW_SDC=$(B1K_CONSTRAINTS).func.sdc $(B1K_CONSTRAINTS).shift.sdc constraints/rxa_carrier.func.sdc constraints/rxa_carrier.shift.sdc' \
  FAULT_PARTITION=no FAULT_BANK_MASTER=RM_IHPSG13_1P_256x64_c2_bm_bist

.PHONY: signoff-own-b1k signoff-sim-faults-b1k

# Run every check to its verdict, then list the verdicts
signoff-own-b1k:
	@mkdir -p $(B1K_OWN_DIR)
	@rm -f $(B1K_OWN_DIR)/verdicts.txt
	@status=0; for check in $(B1K_OWN_CHECKS); do \
	  echo "signoff-own-b1k: $$check"; \
	  if $(MAKE) --no-print-directory $$check $(B1K_OWN_INPUTS); then \
	    echo "PASS  $$check" >> $(B1K_OWN_DIR)/verdicts.txt; \
	  else \
	    echo "FAIL  $$check" >> $(B1K_OWN_DIR)/verdicts.txt; status=1; \
	  fi; \
	done; \
	echo "own checks of $(B1K_LEVEL) on $(B1K_BUILD):"; \
	for check in $(B1K_STA_CHECKS); do \
	  if test -s $(B1K_OWN_DIR)/$$check.result && ! grep -q '^FAIL' $(B1K_OWN_DIR)/$$check.result; then \
	    echo "  PASS  $$check"; else echo "  FAIL  $$check"; fi; \
	done; \
	grep -v ' signoff-own-sta$$' $(B1K_OWN_DIR)/verdicts.txt | sed 's/^/  /'; \
	if test $$status -eq 0; then echo "own checks of $(B1K_LEVEL): PASS"; \
	else echo "own checks of $(B1K_LEVEL): FAIL"; fi; exit $$status

# The four-state check on the derivative's RTL with the bank's write data never loaded, and the
# scan shift on its netlist with a frame bank's wrapper broken, which must fail
B1K_SIM_MODELS := $(SIM_CARRIER_MODELS) $(SIM_KIT)/sg13g2_sram/verilog/$(B1K_BANK_MASTER).v
B1K_SIM_CORES := $(SIM_CARRIER_CORES) $(SIM_TOP_SRAM_CORE)

signoff-sim-faults-b1k: $(B1K_BUILD)/final.v $(B1K_PARTITION_NETLIST)
	@status=0; \
	python3 tests/cases/fourstate_faults.py --design $(B1K_DESIGN) --simulate "$(SIM_RUN)" \
	  $(foreach model,$(B1K_SIM_CORES) $(B1K_SIM_MODELS),--models $(model)) \
	  --out $(B1K_SIM_DIR)/faults/fourstate || status=1; \
	python3 tests/cases/scan_faults.py --top rxa_top --netlist $(B1K_BUILD)/final.v \
	  --partition-netlist $(B1K_PARTITION_NETLIST) --bank $(B1K_BANK) \
	  $(foreach model,$(B1K_SIM_MODELS),--cells $(model)) $(foreach model,$(B1K_SIM_CORES),--primitives $(model)) \
	  --simulate "$(SIM_RUN)" --out $(B1K_SIM_DIR)/faults/scan || status=1; \
	exit $$status

# The derivative's crossing table, and its copy in the design documents. Give LAYOUT_COMMIT when the
# layouts in build/ were made at another commit than the checkout's.
.PHONY: crossing-table-b1k doc-crossings-b1k
B1K_CROSSING_DOC := doc/ratio_crossings_b1k.rst
LAYOUT_COMMIT ?=

crossing-table-b1k:
	@$(MAKE) --no-print-directory crossing-table $(B1K_OWN_INPUTS)

doc-crossings-b1k: crossing-table-b1k
	python3 scripts/crossing_doc.py --table $(B1K_OWN_DIR)/crossings.rst --log $(B1K_OWN_DIR)/crossing-table.log \
	  --level $(B1K_LEVEL) --layouts $(B1K_BUILD) $(if $(LAYOUT_COMMIT),--layout-commit $(LAYOUT_COMMIT)) \
	  --command "make doc-crossings-b1k" --out $(B1K_CROSSING_DOC)

# The bank read paths timed in one clk_ref period, as the constraints without the
# multicycle give them, must fail: the check then shows what the two-cycle read buys
.PHONY: bank-read-path-fault-b1k
B1K_SINGLE_CYCLE := $(B1K_OWN_DIR)/single_cycle/rxa_top_b1k
bank-read-path-fault-b1k:
	@mkdir -p $(dir $(B1K_SINGLE_CYCLE))
	@grep -v '^set_multicycle_path' $(B1K_CONSTRAINTS).func.sdc > $(B1K_SINGLE_CYCLE).func.sdc
	@! grep -q set_multicycle_path $(B1K_SINGLE_CYCLE).func.sdc
	@if $(MAKE) --no-print-directory bank-read-path $(B1K_OWN_INPUTS) TOP_CONSTRAINTS=$(B1K_SINGLE_CYCLE) \
	    SIGNOFF_OWN_DIR=$(B1K_OWN_DIR)/single_cycle CARRIER_PARASITICS=$(B1K_OWN_DIR)/parasitics/rxa_carrier \
	    TOP_PARASITICS=$(B1K_OWN_DIR)/parasitics/$(B1K_LEVEL) > $(B1K_SINGLE_CYCLE).log 2>&1; then \
	  echo "bank read path: passed in one clk_ref period, see $(B1K_SINGLE_CYCLE).log"; exit 1; \
	fi
	@grep -q '^FAIL  bank read setup at slow' $(B1K_SINGLE_CYCLE).log \
	  || { tail -5 $(B1K_SINGLE_CYCLE).log; echo "bank read path: failed, but not on setup"; exit 1; }
	@grep '^FAIL  bank read setup' $(B1K_SINGLE_CYCLE).log; echo "bank read path: one clk_ref period fails, as it must"
