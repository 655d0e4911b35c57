# Own sign-off scripts

SIGNOFF_OWN_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
SIGNOFF_OWN_ROOT := $(abspath $(dir $(SIGNOFF_OWN_MK))/../..)
include $(SIGNOFF_OWN_ROOT)/tools/sta.mk

OPENROAD ?= openroad
PYTHON_EXE ?= python3
SIGNOFF_SCRIPTS := scripts/signoff

# Inputs, which default to the final layouts of both levels. A derivative top names its level,
# its frame bank and the top cell of its GDS.
SIGNOFF_OWN_DIR ?= build/signoff-own
TOP_LEVEL ?= rxa_top
TOP_BANK_MASTER ?= RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_GDS_CELL ?= rxa_top
CARRIER_FINAL_DEF ?= build/rxa_carrier/final.def
TOP_FINAL_DEF ?= build/rxa_top/final.def
TOP_FINAL_GDS ?= build/rxa_top/final.gds
CARRIER_FLOORPLAN_DEF ?= $(dir $(CARRIER_FINAL_DEF))1_floorplan.def
TOP_FLOORPLAN_DEF ?= $(dir $(TOP_FINAL_DEF))1_floorplan.def
CARRIER_ABSTRACT ?= build/rxa_carrier/views/rxa_carrier.lef
CARRIER_SIGNOFF_RUN ?= build/signoff/rxa_carrier
TOP_SIGNOFF_RUN ?= build/signoff/rxa_top
TOP_CONSTRAINTS ?= constraints/rxa_top
FLAT_CORNER_LIST ?= slow typ fast
CLOCK_SLEW_SDC ?= $(wildcard constraints/*.sdc)

# Parasitics and netlists of each level, written together from its final DEF
CARRIER_PARASITICS ?= $(SIGNOFF_OWN_DIR)/parasitics/rxa_carrier
TOP_PARASITICS ?= $(SIGNOFF_OWN_DIR)/parasitics/$(TOP_LEVEL)
CARRIER_FLAT_NETLIST ?= $(CARRIER_PARASITICS)/rxa_carrier.v
TOP_FLAT_NETLIST ?= $(TOP_PARASITICS)/$(TOP_LEVEL).v

KIT_LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
KIT_SRAM_LEF_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
CARRIER_LEFS := $(KIT_LEF_DIR)/sg13g2_tech.lef $(KIT_LEF_DIR)/sg13g2_stdcell.lef \
  $(KIT_SRAM_LEF_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
TOP_LEFS := $(KIT_LEF_DIR)/sg13g2_tech.lef $(KIT_LEF_DIR)/sg13g2_stdcell.lef \
  $(KIT_SRAM_LEF_DIR)/$(TOP_BANK_MASTER).lef $(CARRIER_ABSTRACT)

OWN_STA_CHECKS := flat-timing-func flat-timing-shift clock-skew clock-skew-shift crossing-table ref-time-spread-slow \
  ref-time-spread-fast hold-share-carrier hold-share-top utilization-carrier utilization-top floorplan-carrier \
  floorplan-top topmetal2-spacing ir-drop-sum clock-slew-limit equiv-release15 equiv-release15-fault

.PHONY: signoff-own-sta signoff-own-faults crossing-table own-parasitics ref-time-spread $(OWN_STA_CHECKS)

# Run every own check, each to its end, and list the verdicts
signoff-own-sta:
	@mkdir -p $(SIGNOFF_OWN_DIR)
	@rm -f $(SIGNOFF_OWN_DIR)/*.result
	@status=0; $(MAKE) --no-print-directory -k -f $(SIGNOFF_OWN_MK) $(OWN_STA_CHECKS) || status=1; \
	  echo "own sign-off checks:"; \
	  for check in $(OWN_STA_CHECKS); do \
	    if test -s $(SIGNOFF_OWN_DIR)/$$check.result; then sed 's/^/  /' $(SIGNOFF_OWN_DIR)/$$check.result; \
	    else echo "  FAIL  $$check: no result"; status=1; fi; \
	  done; \
	  if test $$status -eq 0; then echo "own sign-off checks: PASS"; else echo "own sign-off checks: FAIL"; fi; \
	  exit $$status

# Run one timer script on the flat design: $(1) script, $(2) log and result name, $(3) mode,
# $(4) corners, $(5) more variables
define flat_run
	@mkdir -p $(SIGNOFF_OWN_DIR)
	@echo "own sign-off: $(2)"
	@test -n "$(FLAT_TIMER)" || { echo "FLAT_TIMER is not set: include the tools make file"; exit 1; }
	@env FLAT_MODE=$(3) FLAT_CORNERS="$(4)" CARRIER_NETLIST=$(CARRIER_FLAT_NETLIST) TOP_NETLIST=$(TOP_FLAT_NETLIST) \
	  FRAME_BANK_MASTER=$(TOP_BANK_MASTER) CARRIER_PARASITICS=$(CARRIER_PARASITICS) TOP_PARASITICS=$(TOP_PARASITICS) \
	  TOP_SDC=$(TOP_CONSTRAINTS).$(3).sdc FLAT_SDC="$(SIGNOFF_SCRIPTS)/flat_partitions.sdc $(FLAT_EXTRA_SDC)" $(5) \
	  $(FLAT_TIMER) $(SIGNOFF_SCRIPTS)/$(1) > $(SIGNOFF_OWN_DIR)/$(2).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(SIGNOFF_OWN_DIR)/$(2).log > $(SIGNOFF_OWN_DIR)/$(2).result; \
	  cat $(SIGNOFF_OWN_DIR)/$(2).result; \
	  if test $$status -ne 0; then \
	    grep -q '^FAIL' $(SIGNOFF_OWN_DIR)/$(2).result || { tail -5 $(SIGNOFF_OWN_DIR)/$(2).log; \
	      echo "FAIL  $(2) did not finish, see $(SIGNOFF_OWN_DIR)/$(2).log" | tee -a $(SIGNOFF_OWN_DIR)/$(2).result; }; \
	    exit 1; fi
endef

# Run one script that prints its verdict: $(1) result name, $(2) command
define own_run
	@mkdir -p $(SIGNOFF_OWN_DIR)
	@echo "own sign-off: $(1)"
	@$(2) > $(SIGNOFF_OWN_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(SIGNOFF_OWN_DIR)/$(1).log > $(SIGNOFF_OWN_DIR)/$(1).result; \
	  if test $$status -ne 0 && ! grep -q '^FAIL' $(SIGNOFF_OWN_DIR)/$(1).result; then \
	    tail -5 $(SIGNOFF_OWN_DIR)/$(1).log; echo "FAIL  $(1) did not finish" >> $(SIGNOFF_OWN_DIR)/$(1).result; fi; \
	  cat $(SIGNOFF_OWN_DIR)/$(1).result; exit $$status
endef

# Extract each level from its final DEF
own-parasitics: $(CARRIER_PARASITICS)/slow.spef $(TOP_PARASITICS)/slow.spef

$(CARRIER_PARASITICS)/slow.spef: $(CARRIER_FINAL_DEF) $(SIGNOFF_SCRIPTS)/extract.tcl
	@mkdir -p $(CARRIER_PARASITICS)
	@echo "own sign-off: parasitics of $(CARRIER_FINAL_DEF)"
	@EXTRACT_LEVEL=rxa_carrier EXTRACT_DEF=$(CARRIER_FINAL_DEF) EXTRACT_DIR=$(CARRIER_PARASITICS) \
	  $(OPENROAD) -threads 4 -no_init -no_splash -exit $(SIGNOFF_SCRIPTS)/extract.tcl \
	  > $(CARRIER_PARASITICS)/extract.log 2>&1 || { tail -5 $(CARRIER_PARASITICS)/extract.log; exit 1; }

$(TOP_PARASITICS)/slow.spef: $(TOP_FINAL_DEF) $(CARRIER_ABSTRACT) $(SIGNOFF_SCRIPTS)/extract.tcl
	@mkdir -p $(TOP_PARASITICS)
	@echo "own sign-off: parasitics of $(TOP_FINAL_DEF)"
	@EXTRACT_LEVEL=$(TOP_LEVEL) EXTRACT_DEF=$(TOP_FINAL_DEF) CARRIER_LEF=$(CARRIER_ABSTRACT) EXTRACT_DIR=$(TOP_PARASITICS) \
	  $(OPENROAD) -threads 4 -no_init -no_splash -exit $(SIGNOFF_SCRIPTS)/extract.tcl \
	  > $(TOP_PARASITICS)/extract.log 2>&1 || { tail -5 $(TOP_PARASITICS)/extract.log; exit 1; }

# Flat timing in each mode
flat-timing-func flat-timing-shift: flat-timing-%: own-parasitics
	$(call flat_run,flat_timing.tcl,flat-timing-$*,$*,$(FLAT_CORNER_LIST),FLAT_REPORT=$(SIGNOFF_OWN_DIR)/flat-timing-$*.rpt)

# Bank read paths into their read registers, setup at the slow corner and hold at the fast one
bank-read-path: own-parasitics
	$(call flat_run,read_path.tcl,bank-read-path,func,slow fast,READ_PATH_REPORT=$(SIGNOFF_OWN_DIR)/bank-read-path.rpt)

# Skew and insertion delay, function mode at the slow corner
clock-skew: own-parasitics
	$(call flat_run,clock_skew.tcl,clock-skew,func,slow,SKEW_REPORT=$(SIGNOFF_OWN_DIR)/clock-skew.rpt)

# Skew and insertion delay in shift mode at the slow corner, within the test clock
clock-skew-shift: own-parasitics
	$(call flat_run,clock_skew.tcl,clock-skew-shift,shift,slow,SKEW_REPORT=$(SIGNOFF_OWN_DIR)/clock-skew-shift.rpt)

# Table of the ratio crossings
crossing-table: own-parasitics
	$(call flat_run,crossing_table.tcl,crossing-table,func,slow fast,CROSSING_TABLE=$(SIGNOFF_OWN_DIR)/crossings.rst)

# The top's crossing table copied into the design documents, with the commit of its run
TOP_CROSSING_DOC := doc/ratio_crossings.rst
.PHONY: doc-crossings
doc-crossings: crossing-table
	python3 scripts/crossing_doc.py --table $(SIGNOFF_OWN_DIR)/crossings.rst --log $(SIGNOFF_OWN_DIR)/crossing-table.log \
	  --level $(TOP_LEVEL) --layouts $(dir $(TOP_FINAL_DEF)) $(if $(LAYOUT_COMMIT),--layout-commit $(LAYOUT_COMMIT)) \
	  --command "make doc-crossings" --out $(TOP_CROSSING_DOC)

# Arrival of the reference time at the four partitions' first registers, one corner a session.
# The alignment accuracy takes their spread as under 1 ns.
REF_TIME_SPREAD_NS := 1.0
ref-time-spread: ref-time-spread-slow ref-time-spread-fast

ref-time-spread-slow ref-time-spread-fast: ref-time-spread-%: own-parasitics
	$(call flat_run,ref_time_spread.tcl,ref-time-spread-$*,func,$*,SPREAD_REPORT=$(SIGNOFF_OWN_DIR)/ref-time-spread-$*.rpt \
	  SPREAD_LIMIT_NS=$(REF_TIME_SPREAD_NS))

# Slack of the scan inputs into the partitions in each mode, beside the top's own timing
.PHONY: scan-input-slack-func scan-input-slack-shift
scan-input-slack-func scan-input-slack-shift: scan-input-slack-%: own-parasitics
	$(call flat_run,scan_input_slack.tcl,scan-input-slack-$*,$*,slow fast,SCAN_INPUT_REPORT=$(SIGNOFF_OWN_DIR)/scan-input-slack-$*.rpt)

# Hold-buffer share and utilization of each level
hold-share-carrier:
	$(call own_run,hold-share-carrier,python3 $(SIGNOFF_SCRIPTS)/cell_area.py --check hold --level rxa_carrier \
	  --def $(CARRIER_FINAL_DEF) $(addprefix --lef ,$(CARRIER_LEFS)))

hold-share-top:
	$(call own_run,hold-share-top,python3 $(SIGNOFF_SCRIPTS)/cell_area.py --check hold --level $(TOP_LEVEL) \
	  --def $(TOP_FINAL_DEF) $(addprefix --lef ,$(TOP_LEFS)))

utilization-carrier:
	$(call own_run,utilization-carrier,python3 $(SIGNOFF_SCRIPTS)/cell_area.py --check utilization \
	  --level rxa_carrier --def $(CARRIER_FINAL_DEF) $(addprefix --lef ,$(CARRIER_LEFS)))

utilization-top:
	$(call own_run,utilization-top,python3 $(SIGNOFF_SCRIPTS)/cell_area.py --check utilization --level $(TOP_LEVEL) \
	  --def $(TOP_FINAL_DEF) $(addprefix --lef ,$(TOP_LEFS)) --partition rxa_carrier \
	  --carrier-lef $(CARRIER_ABSTRACT))

# Floorplan, scan chains and spare cells of each final layout
floorplan-carrier:
	$(call own_run,floorplan-carrier,python3 scripts/check_floorplan.py --level rxa_carrier \
	  --floorplan-def $(CARRIER_FLOORPLAN_DEF) --placed-def $(CARRIER_FINAL_DEF))

floorplan-top:
	$(call own_run,floorplan-top,python3 scripts/check_floorplan.py --level $(TOP_LEVEL) \
	  --floorplan-def $(TOP_FLOORPLAN_DEF) --placed-def $(TOP_FINAL_DEF) --lef $(CARRIER_ABSTRACT))

# TopMetal2 spacing on the top's GDS
topmetal2-spacing:
	$(call own_run,topmetal2-spacing,$(PYTHON_EXE) $(SIGNOFF_SCRIPTS)/topmetal2_spacing.py --gds $(TOP_FINAL_GDS) \
	  --top $(TOP_GDS_CELL))

# IR drop of both levels added, from their sign-off runs
ir-drop-sum:
	$(call own_run,ir-drop-sum,python3 $(SIGNOFF_SCRIPTS)/ir_sum.py \
	  --run rxa_carrier=$(CARRIER_SIGNOFF_RUN):$(CARRIER_FINAL_DEF) --run $(TOP_LEVEL)=$(TOP_SIGNOFF_RUN):$(TOP_FINAL_DEF))

# No SDC limits the slew on clock paths, so no clock-pin slew is measured. Fail once one does,
# until the measurement stands beside it.
clock-slew-limit:
	$(call own_run,clock-slew-limit,sh $(SIGNOFF_SCRIPTS)/clock_slew_limit.sh $(CLOCK_SLEW_SDC))

# The top's synthesized netlist against release 1.5's RTL, which is rtl/ of its release commit
# with the ECO's patch and the frame-bank launch gates of release 1.8, and the same proof against
# that RTL with ID's old revision, which must fail. The bank gate proof shows the gates leave the
# macro pins as they were.
RELEASE15_COMMIT := dac9d4d
RELEASE15_NETLIST ?= build/synth/rxa_top/rxa_top.v
RELEASE15_STAGES ?= $(dir $(RELEASE15_NETLIST))stages
RELEASE15_CHANGES := scripts/signoff/launch_gate.patch

equiv-release15: $(RELEASE15_NETLIST)
	$(call own_run,equiv-release15,RELEASE_CHANGES=$(RELEASE15_CHANGES) sh $(SIGNOFF_SCRIPTS)/release_equiv.sh \
	  equiv-release15 $(RELEASE15_COMMIT) $(RELEASE15_NETLIST) $(RELEASE15_STAGES) $(SIGNOFF_OWN_DIR)/equiv-release15)

# The launch gates' RTL change, release 1.7's commit against the one that made it
LAUNCH_GATE_FILES := rtl/lib/rxa_sram_1p_256x64.sv rtl/top/frame_bank.sv rtl/top/bank_writer.sv \
  rtl/top/bank_reader.sv rtl/top/rxa_top.sv
.PHONY: launch-gate-patch
launch-gate-patch:
	@{ echo "Frame-bank launch gates of release 1.8 (make launch-gate-patch: git diff 471a9b8 f854f9f)"; \
	  git diff 471a9b8 f854f9f -- $(LAUNCH_GATE_FILES); } > $(RELEASE15_CHANGES)

equiv-release15-fault: $(RELEASE15_NETLIST)
	$(call own_run,equiv-release15-fault,RELEASE_CHANGES=$(RELEASE15_CHANGES) sh $(SIGNOFF_SCRIPTS)/release_equiv.sh equiv-release15-fault \
	  $(RELEASE15_COMMIT) $(RELEASE15_NETLIST) $(RELEASE15_STAGES) $(SIGNOFF_OWN_DIR)/equiv-release15-fault \
	  tests/cases/equiv_release15_id.patch)

# Each check on its broken input. A derivative top leaves out the partition's cases and adds one
# of flat timing with a frame bank that its netlist does not hold.
FAULT_PARTITION ?= yes
FAULT_BANK_MASTER ?=

signoff-own-faults: own-parasitics
	@SIGNOFF_OWN_MK=$(SIGNOFF_OWN_MK) SIGNOFF_OWN_DIR=$(SIGNOFF_OWN_DIR)/faults MAKE="$(MAKE)" \
	  CARRIER_PARASITICS=$(CARRIER_PARASITICS) TOP_PARASITICS=$(TOP_PARASITICS) \
	  CARRIER_FINAL_DEF=$(CARRIER_FINAL_DEF) TOP_FINAL_DEF=$(TOP_FINAL_DEF) CARRIER_ABSTRACT=$(CARRIER_ABSTRACT) \
	  CARRIER_FLOORPLAN_DEF=$(CARRIER_FLOORPLAN_DEF) TOP_FLOORPLAN_DEF=$(TOP_FLOORPLAN_DEF) \
	  TOP_LEVEL=$(TOP_LEVEL) TOP_GDS_CELL=$(TOP_GDS_CELL) TOP_CONSTRAINTS=$(TOP_CONSTRAINTS) \
	  FAULT_PARTITION=$(FAULT_PARTITION) FAULT_BANK_MASTER=$(FAULT_BANK_MASTER) \
	  PYTHON_EXE=$(PYTHON_EXE) sh tests/cases/signoff_faults.sh
