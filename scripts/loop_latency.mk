# Loop latency check on the RTL and on broken copies of it

LOOP_LATENCY_DIR ?= build/loop-latency-fault
LOOP_LATENCY_CASE_DIR ?= tests/cases
LOOP_LATENCY_ARGS := +test=advance +seed=3

# Broken copies, each with the part of the check that must fire on it
LOOP_LATENCY_FAULTS ?= stages:latency error_late:error filter_late:rate rate_late:phase mu_late:mu

.PHONY: loop-latency-fault

# Run the bench on a copy of the RTL: $(1) folder, $(2) patch or nothing. Sets run_status, to
# "none" where the copy cannot be made.
define loop_latency_run
run_status=none; \
if rm -rf $(1) && mkdir -p $(1) && cp -r rtl tb $(1)/ && \
    { test -z "$(2)" || patch -p1 --fuzz=0 -s -d $(1) -i $(2); }; then \
  files="$(SIM_TOP_CORES) $(SIM_TOP_MODELS)"; \
  for source in $(TOP_SOURCES) tb/rxa_tb_pkg.sv tb/rxa_tb.sv; do files="$$files $(1)/$$source"; done; \
  start=$$(date +%s); $(SIM_RUN) --top rxa_tb -- $$files $(LOOP_LATENCY_ARGS) +period_ns=8.138 > $(1)/run.log 2>&1; \
  run_status=$$?; echo "loop latency fault: run took $$(( $$(date +%s) - start )) s, status $$run_status"; \
else echo "loop latency fault: the copy could not be made or $(2) does not apply"; fi
endef

# Run the bench on the RTL, which must pass with tags measured in every carrier, then on each broken
# copy, which must stop on its part of the check
loop-latency-fault:
	@test -n "$(SIM_RUN)" -a -n "$(SIM_TOP_MODELS)" -a -n "$(TOP_SOURCES)" || \
	  { echo "loop latency fault: the simulator and source variables of the Makefile are missing"; exit 1; }
	@echo "loop latency fault: bench run on the RTL, log $(LOOP_LATENCY_DIR)/reference/run.log"; \
	$(call loop_latency_run,$(LOOP_LATENCY_DIR)/reference,); \
	grep -sE 'loop latency of [0-9]+ tags' $(LOOP_LATENCY_DIR)/reference/run.log | sort -u | sed 's/^/  /'; \
	carriers=$$(grep -sE 'loop latency of [1-9][0-9]* tags' $(LOOP_LATENCY_DIR)/reference/run.log | sort -u | wc -l); \
	if test "$$run_status" != 0 -o $$carriers -ne 4; then \
	  echo "loop latency fault: FAIL, the run on the RTL failed or measured no tag in some carrier"; exit 1; fi; \
	status=0; for fault in $(LOOP_LATENCY_FAULTS); do \
	  name=$${fault%%:*}; part=$${fault#*:}; case=$(LOOP_LATENCY_CASE_DIR)/loop_latency_$$name.patch; \
	  case $$part in \
	    latency) message='rxa_carrier: loop latency of [0-9]+ clk_div2 edges' ;; \
	    error) message='rxa_carrier: loop filter took error' ;; \
	    rate) message='rxa_carrier: loop filter loaded rate' ;; \
	    phase) message='rxa_carrier: loop NCO phase' ;; \
	    mu) message='rxa_carrier: loop window took mu' ;; \
	    *) echo "loop latency fault: $$name: FAIL, no message for part $$part"; status=1; continue ;; \
	  esac; \
	  echo "loop latency fault: $$name, bench run on a copy with $$case, log $(LOOP_LATENCY_DIR)/$$name/run.log"; \
	  $(call loop_latency_run,$(LOOP_LATENCY_DIR)/$$name,$(CURDIR)/$$case); \
	  if test "$$run_status" != 0 -a "$$run_status" != none && grep -qE "$$message" $(LOOP_LATENCY_DIR)/$$name/run.log; then \
	    grep -m1 -E "$$message" $(LOOP_LATENCY_DIR)/$$name/run.log | sed 's/^.*rxa_carrier: /  rxa_carrier: /' | cut -c1-160; \
	    echo "loop latency fault: $$name: the check fired on its $$part, as it must"; \
	  else \
	    grep -s -m1 -E 'rxa_carrier: loop (latency of|filter|NCO|window|holds)' $(LOOP_LATENCY_DIR)/$$name/run.log \
	      | sed 's/^.*rxa_carrier: /  rxa_carrier: /' | cut -c1-160; \
	    echo "loop latency fault: $$name: FAIL, the run ended without the check firing on its $$part"; status=1; \
	  fi; \
	done; \
	if test $$status -eq 0; then echo "loop latency faults: the check fired on every broken copy"; \
	else echo "loop latency faults: FAIL"; fi; \
	exit $$status
