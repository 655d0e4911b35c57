# Scan shift and four-state simulations

SIM_SIGNOFF_DIR ?= build/signoff-sim
SIM_RUN := bash tools/simulate.sh

# Kit simulation models: cells with their primitives, and the SRAMs with their cores
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELLS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_PRIMITIVES := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_CARRIER_SRAM := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
SIM_CARRIER_SRAM_CORE := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
TOP_BANK_MASTER ?= RM_IHPSG13_1P_256x64_c2_bm_bist
SIM_TOP_SRAM := $(SIM_KIT)/sg13g2_sram/verilog/$(TOP_BANK_MASTER).v
SIM_TOP_SRAM_CORE := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_CARRIER_MODELS := $(SIM_CELLS) $(SIM_CARRIER_SRAM)
SIM_TOP_MODELS := $(SIM_CARRIER_MODELS) $(SIM_TOP_SRAM)
SIM_CARRIER_CORES := $(SIM_PRIMITIVES) $(SIM_CARRIER_SRAM_CORE)
SIM_TOP_CORES := $(SIM_CARRIER_CORES) $(SIM_TOP_SRAM_CORE)

# Final netlists of both levels. The top's run takes the partition's netlist in each instance.
SIM_CARRIER_NETLIST ?= $(FLOW_BUILD)/rxa_carrier/final.v
SIM_TOP_NETLIST ?= $(FLOW_BUILD)/rxa_top/final.v

.PHONY: signoff-scan-sim signoff-scan-carrier signoff-scan-top signoff-fourstate \
  fourstate-rtl-carrier fourstate-rtl-top fourstate-netlist-carrier fourstate-netlist-top \
  signoff-sim-faults scan-faults fourstate-faults sim-netlist-from-def

# Scan shift of one level: $(1) level, $(2) netlists, level first, $(3) models, $(4) primitives and cores
define scan_shift
python3 scripts/signoff/scan_shift.py --top $(1) $(foreach netlist,$(2),--netlist $(netlist)) \
  $(foreach model,$(3),--cells $(model)) $(foreach model,$(4),--primitives $(model)) \
  --simulate "$(SIM_RUN)" --out $(SIM_SIGNOFF_DIR)/scan/$(1)
endef

SCAN_CARRIER = $(call scan_shift,rxa_carrier,$(SIM_CARRIER_NETLIST),$(SIM_CARRIER_MODELS),$(SIM_CARRIER_CORES))
SCAN_TOP = $(call scan_shift,rxa_top,$(SIM_TOP_NETLIST) $(SIM_CARRIER_NETLIST),$(SIM_TOP_MODELS),$(SIM_TOP_CORES))

# Scan shift through every chain of both levels
signoff-scan-sim: $(SIM_CARRIER_NETLIST) $(SIM_TOP_NETLIST)
	@status=0; $(SCAN_CARRIER) || status=1; $(SCAN_TOP) || status=1; \
	  test $$status -eq 0 && echo "scan shift: PASS at both levels" || { echo "scan shift: FAIL"; exit 1; }

signoff-scan-carrier: $(SIM_CARRIER_NETLIST)
	@$(SCAN_CARRIER)

signoff-scan-top: $(SIM_TOP_NETLIST) $(SIM_CARRIER_NETLIST)
	@$(SCAN_TOP)

# One four-state run, which sets status to 1 where it fails: $(1) name, $(2) testbench top, $(3) files,
# $(4) more options
define fourstate_run
mkdir -p $(SIM_SIGNOFF_DIR)/fourstate; echo "fourstate: $(1), log $(SIM_SIGNOFF_DIR)/fourstate/$(1).log"; \
start=$$(date +%s); $(SIM_RUN) --top $(2) $(4) -- $(3) > $(SIM_SIGNOFF_DIR)/fourstate/$(1).log 2>&1; \
run_status=$$?; grep -E '^fourstate: |^FOURSTATE ' $(SIM_SIGNOFF_DIR)/fourstate/$(1).log; \
echo "fourstate: $(1) took $$(( $$(date +%s) - start )) s"; \
if test $$run_status -ne 0 || ! grep -q '^FOURSTATE .* PASS$$' $(SIM_SIGNOFF_DIR)/fourstate/$(1).log; then \
  echo "fourstate: $(1) FAIL (status $$run_status)"; status=1; fi
endef

# A netlist run gives every register a small clock-to-output delay, as the scan shift does:
# $(1) level, $(2) netlists
define register_delays
mkdir -p $(SIM_SIGNOFF_DIR)/fourstate; \
python3 scripts/signoff/scan_chains.py --registers-only --top $(1) --sdf $(SIM_SIGNOFF_DIR)/fourstate/$(1).sdf \
  $(foreach netlist,$(2),--netlist $(netlist)) $(foreach model,$(SIM_TOP_MODELS),--cells $(model)) \
  > /dev/null || status=1
endef

FOURSTATE_RTL_CARRIER = $(call fourstate_run,rtl-carrier,fourstate_carrier_tb,\
  $(SIM_CARRIER_CORES) $(SIM_CARRIER_MODELS) $(CARRIER_SOURCES) scripts/signoff/fourstate_carrier_tb.sv)
# A derivative top gives its own sources and defines
FOURSTATE_TOP_SOURCES ?= $(TOP_SOURCES)
FOURSTATE_TOP_DEFINES ?=
FOURSTATE_RTL_TOP = $(call fourstate_run,rtl-top,fourstate_top_tb,\
  $(SIM_TOP_CORES) $(SIM_TOP_MODELS) $(FOURSTATE_TOP_SOURCES) scripts/signoff/fourstate_top_tb.sv,\
  $(addprefix --define ,$(FOURSTATE_TOP_DEFINES)))
FOURSTATE_NETLIST_CARRIER = $(call register_delays,rxa_carrier,$(SIM_CARRIER_NETLIST)); \
  $(call fourstate_run,netlist-carrier,fourstate_carrier_tb,\
  $(SIM_CARRIER_CORES) $(SIM_CARRIER_MODELS) $(SIM_CARRIER_NETLIST) scripts/signoff/fourstate_carrier_tb.sv,\
  --sdf fourstate_carrier_tb.dut=$(SIM_SIGNOFF_DIR)/fourstate/rxa_carrier.sdf)
FOURSTATE_NETLIST_TOP = $(call register_delays,rxa_top,$(SIM_TOP_NETLIST) $(SIM_CARRIER_NETLIST)); \
  $(call fourstate_run,netlist-top,fourstate_top_tb,\
  $(SIM_TOP_CORES) $(SIM_TOP_MODELS) $(SIM_TOP_NETLIST) $(SIM_CARRIER_NETLIST) scripts/signoff/fourstate_top_tb.sv,\
  --sdf fourstate_top_tb.dut=$(SIM_SIGNOFF_DIR)/fourstate/rxa_top.sdf)

# No control output unknown after reset: RTL and final netlist of each level
signoff-fourstate: $(SIM_CARRIER_NETLIST) $(SIM_TOP_NETLIST)
	@status=0; $(FOURSTATE_RTL_CARRIER); $(FOURSTATE_RTL_TOP); \
	  $(FOURSTATE_NETLIST_CARRIER); $(FOURSTATE_NETLIST_TOP); \
	  test $$status -eq 0 && echo "fourstate: PASS at both levels" || { echo "fourstate: FAIL"; exit 1; }

fourstate-rtl-carrier:
	@status=0; $(FOURSTATE_RTL_CARRIER); exit $$status

fourstate-rtl-top:
	@status=0; $(FOURSTATE_RTL_TOP); exit $$status

fourstate-netlist-carrier: $(SIM_CARRIER_NETLIST)
	@status=0; $(FOURSTATE_NETLIST_CARRIER); exit $$status

fourstate-netlist-top: $(SIM_TOP_NETLIST) $(SIM_CARRIER_NETLIST)
	@status=0; $(FOURSTATE_NETLIST_TOP); exit $$status

# Both checks on broken inputs, which must fail
SCAN_FAULTS = python3 tests/cases/scan_faults.py --netlist $(SIM_CARRIER_NETLIST) \
	  $(foreach model,$(SIM_CARRIER_MODELS),--cells $(model)) \
	  $(foreach model,$(SIM_CARRIER_CORES),--primitives $(model)) \
	  --simulate "$(SIM_RUN)" --out $(SIM_SIGNOFF_DIR)/faults/scan
FOURSTATE_FAULTS = python3 tests/cases/fourstate_faults.py --simulate "$(SIM_RUN)" \
	  $(foreach model,$(SIM_TOP_CORES) $(SIM_TOP_MODELS),--models $(model)) \
	  --out $(SIM_SIGNOFF_DIR)/faults/fourstate

signoff-sim-faults: $(SIM_CARRIER_NETLIST)
	@status=0; $(SCAN_FAULTS) || status=1; $(FOURSTATE_FAULTS) || status=1; exit $$status

scan-faults: $(SIM_CARRIER_NETLIST)
	@$(SCAN_FAULTS)

fourstate-faults:
	@$(FOURSTATE_FAULTS)

# Netlist of a placed or routed DEF, to try the checks before the final netlist exists:
#   make sim-netlist-from-def SIM_LEVEL=rxa_top SIM_DEF=build/rxa_top/5_detail_place.def SIM_NETLIST_OUT=...
SIM_LEVEL ?= rxa_top
sim-netlist-from-def:
	@test -n "$(SIM_DEF)" -a -n "$(SIM_NETLIST_OUT)" || { echo "set SIM_DEF and SIM_NETLIST_OUT"; exit 1; }
	@LEVEL=$(SIM_LEVEL) PLACED_DEF=$(SIM_DEF) NETLIST_FILE=$(SIM_NETLIST_OUT) CARRIER_LEF=$(CARRIER_LEF) \
	  CARRIER_VIEWS=$(CARRIER_VIEWS) $(OPENROAD) -no_init -no_splash -exit scripts/signoff/scan_placed_netlist.tcl \
	  > $(SIM_NETLIST_OUT).log 2>&1 || { tail -20 $(SIM_NETLIST_OUT).log; exit 1; }
	@echo "wrote $(SIM_NETLIST_OUT)"

# Recovery from illegal state codes, with the fault injector bound into the top's testbench.
# It reaches inside the design, so it runs here and not among the sign-off bench's runs.
RECOVERY_FILES := $(SIM_TOP_CORES) $(SIM_TOP_MODELS) $(TOP_SOURCES) tb/rxa_tb_pkg.sv tb/rxa_tb.sv tb/rxa_fault.sv
RECOVERY_ARGS := +test=recovery +seed=20 +period_ns=8.138
RECOVERY_BAD_ARGS = $(shell grep -v '^#' tests/cases/recovery_wrong_state.args)

.PHONY: sim-recovery sim-recovery-fault

# One recovery run, which sets status to 1 where the run fails: $(1) name, $(2) plusargs
define recovery_run
mkdir -p $(SIM_SIGNOFF_DIR)/recovery; echo "recovery: $(1), log $(SIM_SIGNOFF_DIR)/recovery/$(1).log"; \
start=$$(date +%s); $(SIM_RUN) --top rxa_tb -- $(RECOVERY_FILES) $(2) > $(SIM_SIGNOFF_DIR)/recovery/$(1).log 2>&1; \
run_status=$$?; grep -E 'ERROR|^BENCH ' $(SIM_SIGNOFF_DIR)/recovery/$(1).log | head -8; \
echo "recovery: $(1) took $$(( $$(date +%s) - start )) s"; \
if test $$run_status -ne 0 || test "$$(grep '^BENCH ' $(SIM_SIGNOFF_DIR)/recovery/$(1).log | tail -n 1)" != "BENCH PASS"; then status=1; fi
endef

sim-recovery:
	@status=0; $(call recovery_run,seed20,$(RECOVERY_ARGS)); \
	  test $$status -eq 0 && echo "recovery: PASS" || { echo "recovery: FAIL"; exit 1; }

# The same run expecting the wrong state after the aligner's recovery must fail on that check
sim-recovery-fault:
	@status=0; $(call recovery_run,wrong_state,$(RECOVERY_BAD_ARGS)); \
	  if test $$status -eq 0; then echo "recovery: the run with a wrong expectation passed"; exit 1; fi; \
	  grep -q 'ERROR aligner state 0 at the clk_ref edge after code 3, expected 1' \
	    $(SIM_SIGNOFF_DIR)/recovery/wrong_state.log || { echo "recovery: failed, but not on the recovery check"; exit 1; }; \
	  echo "recovery: the run with a wrong expectation failed on the recovery check, as it must"

# Broken copies of the top's RTL, each of which the lost or recovery run must fail
BENCH_FAULT_DIR := $(SIM_SIGNOFF_DIR)/bench-faults
BENCH_FAULT_CASES := $(sort $(wildcard tests/cases/bench_*.patch))
BENCH_LOST_ARGS := +test=lost +seed=13
BENCH_RECOVERY_ARGS := +test=recovery +seed=20

.PHONY: bench-faults

# One bench run of the RTL and bench in the folder $$tree, which sets status to 1 where the run
# fails: $(1) log, $(2) plusargs. The recovery run adds the fault injector.
define bench_fault_run
files="$(SIM_TOP_CORES) $(SIM_TOP_MODELS)"; \
for source in $(TOP_SOURCES) tb/rxa_tb_pkg.sv tb/rxa_tb.sv; do files="$$files $$tree/$$source"; done; \
case "$(2)" in *test=recovery*) files="$$files $$tree/tb/rxa_fault.sv" ;; esac; \
$(SIM_RUN) --top rxa_tb -- $$files $(2) +period_ns=8.138 > $(1) 2>&1; \
if test $$? -ne 0 || test "$$(grep '^BENCH ' $(1) | tail -n 1)" != "BENCH PASS"; then status=1; fi
endef

# Each case patches a copy of rtl/ and tb/. Every run that its Run lines name must fail, with a
# line for each of its Expect patterns, and the checkout's own runs must show none of them.
bench-faults:
	@test -n "$(BENCH_FAULT_CASES)" || { echo "bench faults: no case in tests/cases"; exit 1; }
	@mkdir -p $(BENCH_FAULT_DIR)
	@echo "bench faults: lost and recovery runs of the checkout"
	@status=0; tree=.; \
	  $(call bench_fault_run,$(BENCH_FAULT_DIR)/checkout_lost.log,$(BENCH_LOST_ARGS)); \
	  $(call bench_fault_run,$(BENCH_FAULT_DIR)/checkout_recovery.log,$(BENCH_RECOVERY_ARGS)); \
	  for run in lost recovery; do echo "  $$run: $$(grep -E '^BENCH ' $(BENCH_FAULT_DIR)/checkout_$$run.log)"; done; \
	  test $$status -eq 0 || echo "  the checkout fails, see $(BENCH_FAULT_DIR)/checkout_*.log"; \
	  for case in $(BENCH_FAULT_CASES); do \
	    grep '^Expect: ' $$case | cut -c9- | { found=0; while read -r pattern; do \
	      if grep -qE "$$pattern" $(BENCH_FAULT_DIR)/checkout_*.log; then \
	        echo "  $$case expects '$$pattern', which the checkout shows already"; found=1; fi; \
	    done; test $$found -eq 0; } || status=1; \
	  done; \
	  for case in $(BENCH_FAULT_CASES); do \
	    name=$$(basename $$case .patch); copy=$(BENCH_FAULT_DIR)/$$name; \
	    echo "bench faults: $$name, $$(head -n 1 $$case | sed 's/^Bench fault: //')"; \
	    rm -rf $$copy; mkdir -p $$copy; cp -r rtl tb $$copy/; \
	    if ! patch -d $$copy -p1 --no-backup-if-mismatch --quiet < $$case; then \
	      echo "  $$case does not apply"; status=1; continue; fi; \
	    grep '^Run: ' $$case | cut -c6- | { runs=0; passed=0; while read -r plusargs; do \
	      runs=$$((runs + 1)); log=$$copy/run$$runs.log; status=0; tree=$$copy; \
	      $(call bench_fault_run,$$log,$$plusargs); \
	      if test $$status -eq 0; then echo "  $$plusargs: passed on the broken copy, see $$log"; passed=1; \
	      else echo "  $$plusargs: failed, see $$log"; fi; \
	    done; test $$runs -gt 0 && test $$passed -eq 0; } || { echo "  a run passed, or the case has no Run line"; status=1; continue; }; \
	    grep '^Expect: ' $$case | cut -c9- | { missing=0; while read -r pattern; do \
	      if grep -qE "$$pattern" $$copy/run*.log; then grep -hE -m1 "$$pattern" $$copy/run*.log | cut -c1-150 | sed 's/^/  /'; \
	      else echo "  no line of $$copy/run*.log matches '$$pattern'"; missing=1; fi; \
	    done; test $$missing -eq 0; } || status=1; \
	  done; \
	  test $$status -eq 0 && echo "bench faults: every broken copy failed where it must" \
	    || { echo "bench faults: FAIL"; exit 1; }
