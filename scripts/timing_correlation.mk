# Flow against sign-off timing at the tops

CORRELATION_LEVELS ?= rxa_top rxa_top_b1k
CORRELATION_FLOW ?= build
CORRELATION_SIGNOFF ?= build/signoff
CORRELATION_CORNER := slow_1p08V_125C
CORRELATION_OUT ?= runs/timing-correlation
CORRELATION_SOURCE ?=
CORRELATION_FAULTS_DIR ?= build/timing-correlation-faults

.PHONY: timing-correlation timing-correlation-check timing-correlation-faults

# Write one table a top, and fail where an end differs by over 0.05 ns or is missing
timing-correlation:
	@status=0; for level in $(CORRELATION_LEVELS); do \
	  python3 scripts/timing_correlation.py --level $$level \
	    --flow $(CORRELATION_FLOW)/$$level/reports/final_setup_ends.rpt \
	    --signoff $(CORRELATION_SIGNOFF)/$$level/timing/func/$(CORRELATION_CORNER)/sta.tsv \
	    --source "$(CORRELATION_SOURCE)" --out $(CORRELATION_OUT)-$$level.rst || status=1; \
	done; exit $$status

# The same among the own checks of a sign-off, with the tables in the build folder
timing-correlation-check:
	@$(MAKE) --no-print-directory timing-correlation CORRELATION_OUT=build/signoff-own/timing-correlation

# The same on a flow report that reads every end 0.06 ns better and lacks its worst end
timing-correlation-faults:
	@CORRELATION_FLOW=$(CORRELATION_FLOW) CORRELATION_SIGNOFF=$(CORRELATION_SIGNOFF) \
	  CORRELATION_CORNER=$(CORRELATION_CORNER) CORRELATION_FAULTS_DIR=$(CORRELATION_FAULTS_DIR) \
	  sh tests/cases/timing_correlation_faults.sh $(CORRELATION_LEVELS)
