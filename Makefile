# frascati-rxa build

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
-include scripts/signoff/signoff.mk
-include scripts/signoff/sim.mk
include scripts/signoff/b1k.mk
include scripts/carrier_checks.mk
include scripts/b1k_benches.mk
include scripts/mutant_proofs.mk
include scripts/sram_access.mk
include scripts/bank_gate_proof.mk
include scripts/loop_latency.mk
include scripts/timing_correlation.mk

.PHONY: all ci synth synth-carrier synth-top synth-b1k equiv

all: synth equiv

# Synthesis of both levels and the derivative top, the partition a black box at the tops
synth: synth-carrier synth-top synth-b1k
synth-carrier: $(CARRIER_NETLIST)
synth-top: $(TOP_NETLIST)
synth-b1k: $(B1K_NETLIST)

# Synthesized netlists against the RTL
equiv: equiv-carrier equiv-top equiv-b1k

# Continuous integration, in order. A trial can build apart from the layout folders in use:
#   make ci FLOW_BUILD=$PWD/build/NAME SYNTH_DIR=build/NAME/synth CI_OUT=build/NAME/ci
.PHONY: ci-model ci-bench ci-recovery ci-proof ci-flow ci-equiv ci-early ci-floorplan check-placed check-placed-faults
.NOTPARALLEL: ci

ci: ci-model ci-bench ci-recovery ci-proof ci-flow ci-equiv ci-early ci-floorplan
	@echo "ci: every step passed"

CI_OUT := build/ci
CI_LAYOUT := $(patsubst $(CURDIR)/%,%,$(FLOW_BUILD))/rxa_carrier
CI_PLACED := $(CI_LAYOUT)/3_global_place

# The layout rules name their files by absolute path
PLACED_DB := $(FLOW_BUILD)/rxa_carrier/3_global_place.odb
DETAIL_PLACED_DB := $(FLOW_BUILD)/rxa_carrier/5_detail_place.odb

# Model against the specification's figures
ci-model:
	@echo "ci: model tests"
	python3 -m pytest -q tests

# Lock, design, bench, coverage and mutants of each level, and lock, design, bench and coverage
# of the derivative top. Its mutants, some ten minutes, run at sign-off and at a release.
SIGNOFF_CORES := 4
ci-bench:
	@status=0; for level in rxa_top rxa_carrier; do \
	  echo "ci: lock, design, bench, coverage and mutants of $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	    --out $(CI_OUT)/$$level || status=1; \
	done; \
	echo "ci: lock, design, bench and coverage of rxa_top_b1k"; \
	signoff run signoff/rxa_top_b1k.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) \
	  --out $(CI_OUT)/rxa_top_b1k || status=1; \
	exit $$status

# Recovery from illegal state codes, and the same run seen to fail on a wrong expectation
ci-recovery:
	@echo "ci: recovery run"
	@$(MAKE) --no-print-directory sim-recovery sim-recovery-fault

# Frame-bank launch gates against release 1.7 at the macro pins, and the proof's broken copies;
# the loop latency check on the RTL and on its broken copies
ci-proof:
	@echo "ci: bank gate proof"
	@$(MAKE) --no-print-directory bank-gate-proof bank-gate-proof-fault
	@echo "ci: loop latency check"
	@$(MAKE) --no-print-directory loop-latency-fault

# Synthesis of both levels, and the partition through global placement
ci-flow: $(CARRIER_NETLIST) $(TOP_NETLIST) $(B1K_NETLIST) check-placed check-placed-faults

check-placed: $(PLACED_DB)
	@mkdir -p $(CI_OUT)/rxa_carrier
	@echo "ci: placed check of $(CI_PLACED).def"
	@PLACED_DEF=$(CI_PLACED).def SDC_FILE=constraints/rxa_carrier.func.sdc $(OPENROAD) -no_init -no_splash -exit \
	  scripts/check_placed.tcl > $(CI_OUT)/rxa_carrier/check_placed.log 2>&1; \
	  status=$$?; grep -E '^  (PASS|FAIL)  ' $(CI_OUT)/rxa_carrier/check_placed.log | cut -c1-200; \
	  test $$status -eq 0 || { echo "ci: placed check failed, see $(CI_OUT)/rxa_carrier/check_placed.log"; exit 1; }

# The placed check must fail on each broken copy of its inputs
check-placed-faults: $(PLACED_DB)
	@echo "ci: placed check on broken inputs"
	@OPENROAD=$(OPENROAD) tclsh tests/cases/placed_faults.tcl $(CI_PLACED).def constraints/rxa_carrier.func.sdc \
	  $(CI_OUT)/rxa_carrier/faults

# Placed partition netlist against the RTL
ci-equiv: $(CI_OUT)/rxa_carrier/equiv/pass

$(CI_OUT)/rxa_carrier/placed.v: $(PLACED_DB) scripts/write_placed_netlist.tcl
	@echo "ci: netlist of $(CI_PLACED).def"
	@PLACED_DEF=$(CI_PLACED).def NETLIST_FILE=$@ $(OPENROAD) -no_init -no_splash -exit \
	  scripts/write_placed_netlist.tcl > $(CI_OUT)/rxa_carrier/placed_netlist.log 2>&1 \
	  || { tail -20 $(CI_OUT)/rxa_carrier/placed_netlist.log; exit 1; }

$(eval $(call placed_equiv_rules,$(CI_OUT)/rxa_carrier/placed.v,$(CI_OUT)/rxa_carrier/equiv))

# Constraints and taps of each level before routing: the partition placed, the top synthesized.
# The detailed placement has its scan chains stitched, so the sign-off judges their ports too.
# The best verdict of such a run is SIGNOFF PARTIAL.
ci-early: $(DETAIL_PLACED_DB) $(TOP_NETLIST) $(B1K_NETLIST)
	@mkdir -p $(CI_OUT)/early
	@status=0; for run in rxa_carrier:$(CI_LAYOUT)/5_detail_place.def rxa_top:$(TOP_NETLIST) \
	    rxa_top_b1k:$(B1K_NETLIST); do \
	  level=$${run%%:*}; design=$${run#*:}; \
	  echo "ci: early sign-off of $$level on $$design"; \
	  signoff run signoff/$$level.toml --early $$design -j $(SIGNOFF_CORES) --out $(CI_OUT)/early/$$level 2>&1 \
	    | tee $(CI_OUT)/early/$$level.log; \
	  tail -1 $(CI_OUT)/early/$$level.log | grep -q '^SIGNOFF PARTIAL' || status=1; \
	done; exit $$status

# Floorplan, scan and spare-cell targets of the placed partition, and the check on a turned capture
# buffer, a grown outline, a floorplan under and over the utilization window, a missing spare
# cluster and miswired spare cells
ci-floorplan: $(DETAIL_PLACED_DB)
	@echo "ci: floorplan check of $(CI_LAYOUT)"
	python3 scripts/check_floorplan.py --level rxa_carrier --build $(CI_LAYOUT)
	python3 tests/cases/turned_capture_buffer.py --build $(CI_LAYOUT)
	python3 tests/cases/grown_outline.py --build $(CI_LAYOUT)
	python3 tests/cases/sparse_floorplan.py --build $(CI_LAYOUT)
	python3 tests/cases/dense_floorplan.py --build $(CI_LAYOUT)
	python3 tests/cases/missing_spare_cluster.py --build $(CI_LAYOUT)
	python3 tests/cases/broken_spare_wiring.py --build $(CI_LAYOUT)

# Sign-off: every level from this checkout to GDS, the whole sign-off of each, and the project's
# own checks. Every step runs, and the target fails if any of them failed.
.PHONY: signoff signoff-runs signoff-own
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS := 8
SIGNOFF_CONFIGS := rxa_carrier rxa_top rxa_top_b1k
# Give SIGNOFF_FLAGS=--record after a change that moves the recorded figures
SIGNOFF_FLAGS :=

signoff: layout handoff .WAIT spare-tables
	@status=0; \
	for step in signoff-runs signoff-own signoff-own-b1k; do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "signoff: every step passed"; else echo "signoff: some steps failed"; fi; \
	exit $$status

# Spare cells of both levels for integration, beside the hand-off views. The hand-off rule clears
# its folder, so run this after it.
.PHONY: spare-tables
SPARE_TABLE_DIR ?= $(HANDOFF)
B1K_LEFS := $(KIT_LEF_DIR)/sg13g2_tech.lef $(KIT_LEF_DIR)/sg13g2_stdcell.lef \
  $(KIT_SRAM_LEF_DIR)/$(B1K_BANK_MASTER).lef $(CARRIER_ABSTRACT)

spare-tables: $(CARRIER_FINAL_DEF) $(TOP_FINAL_DEF) $(B1K_BUILD)/final.def $(CARRIER_ABSTRACT) scripts/spare_table.py
	@mkdir -p $(SPARE_TABLE_DIR)
	python3 scripts/spare_table.py --def $(CARRIER_FINAL_DEF) $(addprefix --lef ,$(CARRIER_LEFS)) \
	  --out $(SPARE_TABLE_DIR)/rxa_carrier_spares.csv
	python3 scripts/spare_table.py --def $(TOP_FINAL_DEF) $(addprefix --lef ,$(TOP_LEFS)) \
	  --out $(SPARE_TABLE_DIR)/rxa_top_spares.csv
	python3 scripts/spare_table.py --def $(B1K_BUILD)/final.def $(addprefix --lef ,$(B1K_LEFS)) \
	  --out $(SPARE_TABLE_DIR)/rxa_top_b1k_spares.csv

signoff-runs:
	@status=0; for level in $(SIGNOFF_CONFIGS); do \
	  echo "signoff: $$level"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level \
	    > $(SIGNOFF_OUT)-$$level.log 2>&1; \
	  tail -1 $(SIGNOFF_OUT)-$$level.log; \
	  tail -1 $(SIGNOFF_OUT)-$$level.log | grep -Eq '^SIGNOFF (PASS|OPEN)' || status=1; \
	done; exit $$status

signoff-own:
	@status=0; for check in signoff-own-sta signoff-scan-sim signoff-fourstate sim-recovery signoff-own-faults signoff-sim-faults sim-recovery-fault bench-faults carrier-checks carrier-checks-faults mutant-proofs mutant-proofs-fault mutant-proofs-scan mutant-proofs-scan-fault bank-gate-proof bank-gate-proof-fault loop-latency-fault timing-correlation-check timing-correlation-faults; do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check FAILED"; status=1; }; \
	done; exit $$status

# Floorplan pictures and the top's clock arrival map, drawn from the layouts in build/ and
# committed with these rules as their generator, and the top's cell breakdown
.PHONY: doc-pictures top-cell-breakdown
PICTURE_DIR := doc/images
PICTURE_BUILD := build/pictures
PICTURE_SCRIPTS := scripts/pictures/canvas.py scripts/pictures/floorplan.py scripts/def_layout.py
TOP_STAGES := floorplan scan_swap global_place scan_stitch detail_place clock_tree global_route detail_route
TOP_STAGE_DEFS := $(foreach stage,$(TOP_STAGES),$(firstword $(wildcard build/rxa_top/*_$(stage).def)))

doc-pictures: $(PICTURE_DIR)/rxa_carrier_floorplan.png $(PICTURE_DIR)/rxa_top_floorplan.png \
    $(PICTURE_DIR)/rxa_top_clock_arrival.png

$(PICTURE_DIR)/rxa_carrier_floorplan.png: $(CARRIER_FINAL_DEF) $(PICTURE_SCRIPTS)
	$(PYTHON_EXE) scripts/pictures/floorplan.py --level rxa_carrier --def $(CARRIER_FINAL_DEF) \
	  $(addprefix --lef ,$(CARRIER_LEFS)) --width 1800 --out $@

$(PICTURE_DIR)/rxa_top_floorplan.png: $(TOP_FINAL_DEF) $(CARRIER_ABSTRACT) $(PICTURE_SCRIPTS)
	$(PYTHON_EXE) scripts/pictures/floorplan.py --level rxa_top --def $(TOP_FINAL_DEF) \
	  $(addprefix --lef ,$(TOP_LEFS)) --width 2400 --out $@

$(PICTURE_BUILD)/clock_arrivals.txt: $(CARRIER_PARASITICS)/slow.spef $(TOP_PARASITICS)/slow.spef \
    scripts/pictures/clock_arrivals.tcl $(SIGNOFF_SCRIPTS)/flat_design.tcl $(SIGNOFF_SCRIPTS)/clock_paths.tcl
	@mkdir -p $(PICTURE_BUILD)
	@echo "pictures: clock arrivals of the flat design, slow corner, function mode"
	@test -n "$(FLAT_TIMER)" || { echo "FLAT_TIMER is not set: include the tools make file"; exit 1; }
	@env FLAT_MODE=func FLAT_CORNERS=slow CARRIER_NETLIST=$(CARRIER_FLAT_NETLIST) TOP_NETLIST=$(TOP_FLAT_NETLIST) \
	  CARRIER_PARASITICS=$(CARRIER_PARASITICS) TOP_PARASITICS=$(TOP_PARASITICS) TOP_SDC=$(TOP_CONSTRAINTS).func.sdc \
	  FLAT_SDC=$(SIGNOFF_SCRIPTS)/flat_partitions.sdc ARRIVAL_FILE=$@.part \
	  $(FLAT_TIMER) scripts/pictures/clock_arrivals.tcl > $(PICTURE_BUILD)/clock_arrivals.log 2>&1 \
	  || { tail -5 $(PICTURE_BUILD)/clock_arrivals.log; echo "pictures: FAILED, see $(PICTURE_BUILD)/clock_arrivals.log"; \
	       rm -f $@.part; exit 1; }
	@grep -E '^\[flat .*(clock pins|wrote)' $(PICTURE_BUILD)/clock_arrivals.log
	@mv $@.part $@

$(PICTURE_DIR)/rxa_top_clock_arrival.png: $(PICTURE_BUILD)/clock_arrivals.txt $(TOP_FINAL_DEF) $(CARRIER_FINAL_DEF) \
    scripts/pictures/clock_map.py $(PICTURE_SCRIPTS)
	$(PYTHON_EXE) scripts/pictures/clock_map.py --arrivals $< --top-def $(TOP_FINAL_DEF) \
	  --carrier-def $(CARRIER_FINAL_DEF) $(addprefix --lef ,$(CARRIER_LEFS) $(filter-out $(CARRIER_LEFS),$(TOP_LEFS))) \
	  --points $(PICTURE_BUILD)/clock_arrival_points.txt --width 2400 --out $@

# The netlist is read as it stands, not remade, since a newer synthesis would not match the layout
top-cell-breakdown: $(TOP_FINAL_DEF) scripts/cell_breakdown.py scripts/def_layout.py
	@mkdir -p $(PICTURE_BUILD)
	python3 scripts/cell_breakdown.py --level rxa_top --def $(TOP_FINAL_DEF) --netlist $(TOP_NETLIST) \
	  $(foreach stage,$(TOP_STAGES),--stage $(stage)=$(or $(filter %_$(stage).def,$(TOP_STAGE_DEFS)),build/rxa_top/missing_$(stage).def)) \
	  $(addprefix --lef ,$(TOP_LEFS)) --report $(PICTURE_BUILD)/rxa_top_cells.rst
