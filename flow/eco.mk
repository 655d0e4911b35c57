# Metal-only ECO 2 on the routed top of release 1.5's base

ECO := eco2
ECO_DIR := build/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_NETLIST := $(ECO_DIR)/synth/rxa_top.v
ECO_TB := $(wildcard tb/*.sv tb/README.rst)

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO_NETLIST)

# Copy the RTL, bench and constraints and apply the patches to the copy
$(ECO_SRC)/applied: $(ECO_PATCHES) $(TOP_SOURCES) $(ECO_TB) $(wildcard constraints/*.sdc) design.json \
    scripts/eco_design.py
	@echo "eco: patched copy in $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb constraints $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py design.json $(ECO_SRC) > $(ECO_SRC)/design.json
	@touch $@

$(ECO_NETLIST): $(ECO_SRC)/applied tools/synth.tcl
	$(call synthesize_copy,rxa_top,$(ECO_SRC),$(ECO_DIR)/synth)

# The ECO on the routed top of the base: spares rewired to the patched logic and the touched
# nets rerouted, no cell added, removed, moved or resized
ECO_START := $(FLOW_BUILD)/rxa_top/final.odb
ECO_LAYOUT := $(abspath $(ECO_DIR))/rxa_top
ECO_FLOW := flow/eco2/setup.tcl flow/eco2/apply.tcl flow/eco2/report.tcl $(FLOW_LIB) flow/rxa_top/setup.tcl
ECO_ENV = env FLOW_DIR=$(FLOW_DIR) LEVEL=rxa_top RESULTS_DIR=$(ECO_LAYOUT) REPORTS_DIR=$(ECO_LAYOUT)/reports \
  SDC_FILE=$(FLOW_ROOT)/constraints/rxa_top.func.sdc CARRIER_LEF=$(CARRIER_LEF) CARRIER_VIEWS=$(CARRIER_VIEWS) \
  FLOW_THREADS=$(FLOW_THREADS) PNR_HOOKS=$(PNR_HOOKS)

.PHONY: eco-layout eco-gds eco-views eco-handoff

eco-layout: $(ECO_LAYOUT)/final.odb
eco-gds: $(ECO_LAYOUT)/final.gds

$(ECO_LAYOUT)/final.odb: $(ECO_START) $(ECO_FLOW) $(CARRIER_LEF) $(CARRIER_LIBS)
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools make file"; exit 1; }
	@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	@echo "eco: patched top"
	@cd $(ECO_LAYOUT) && start=$$(date +%s) && $(ECO_ENV) ECO_START_DB=$(ECO_START) \
	  $(PNR) -exit -no_init $(FLOW_DIR)/eco2/apply.tcl > logs/eco.log 2>&1 \
	  || { tail -20 logs/eco.log; echo "eco: failed, see $(ECO_LAYOUT)/logs/eco.log"; exit 1; }; \
	  echo "eco $$(( $$(date +%s) - start )) s" >> logs/times.log
	@grep -E "^\[flow\] ECO: " $(ECO_LAYOUT)/logs/eco.log
	@for mode in func shift; do \
	  cd $(ECO_LAYOUT) && $(ECO_ENV) ECO_MODE=$$mode ECO_NETS=$(ECO_LAYOUT)/reports/eco_nets.txt \
	    $(PNR) -exit -no_init $(FLOW_DIR)/eco2/report.tcl \
	    > logs/report_$$mode.log 2>&1 || { tail -20 logs/report_$$mode.log; exit 1; }; \
	done
	@grep -hE "^(clk_ref|clk_div|scan_clk)" $(ECO_LAYOUT)/reports/final_func_slack.rpt $(ECO_LAYOUT)/reports/final_shift_slack.rpt
$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/final.odb ;

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def $(FLOW_ROOT)/scripts/write_gds.py $(CARRIER_LEF) $(CARRIER_GDS)
	@echo "eco: gds"
	@cd $(ECO_LAYOUT) && $(PYTHON_EXE) $(FLOW_ROOT)/scripts/write_gds.py --def final.def --top rxa_top \
	  --map $(KIT_MAP) $(foreach lef,$(KIT_LEFS) $(KIT_SRAM)/lef/$(rxa_top_SRAM).lef $(CARRIER_LEF),--lef $(lef)) \
	  $(foreach gds,$(KIT_GDS) $(KIT_SRAM)/gds/$(rxa_top_SRAM).gds $(CARRIER_GDS),--gds $(gds)) \
	  --out final.gds > logs/gds.log 2>&1 || { tail -20 logs/gds.log; exit 1; }

# Parasitics of the patched top at each corner
$(ECO_LAYOUT)/parasitics/slow.spef: $(ECO_LAYOUT)/final.def $(FLOW_ROOT)/scripts/signoff/extract.tcl $(CARRIER_LEF)
	@mkdir -p $(ECO_LAYOUT)/parasitics
	@echo "eco: parasitics"
	@EXTRACT_LEVEL=rxa_top EXTRACT_DEF=$(ECO_LAYOUT)/final.def EXTRACT_DIR=$(ECO_LAYOUT)/parasitics \
	  CARRIER_LEF=$(CARRIER_LEF) $(OPENROAD) -threads $(FLOW_THREADS) -no_init -no_splash -exit \
	  $(FLOW_ROOT)/scripts/signoff/extract.tcl > $(ECO_LAYOUT)/parasitics/extract.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/parasitics/extract.log; exit 1; }
$(ECO_LAYOUT)/parasitics/typ.spef $(ECO_LAYOUT)/parasitics/fast.spef: $(ECO_LAYOUT)/parasitics/slow.spef ;

# Views of the patched top, each timing view in a session of its own with one corner loaded
ECO_VIEWS := $(ECO_LAYOUT)/views
ECO_FUNC_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/rxa_top_$(corner).lib)
ECO_SHIFT_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/rxa_top_shift_$(corner).lib)
eco-views: $(ECO_VIEWS)/rxa_top.lef $(ECO_FUNC_LIBS) $(ECO_SHIFT_LIBS)

$(ECO_VIEWS)/rxa_top.lef: $(ECO_LAYOUT)/final.odb $(FLOW_DIR)/stages/views.tcl
	@echo "eco: abstract"
	@cd $(ECO_LAYOUT) && $(ECO_ENV) VIEWS_DIR=$(ECO_VIEWS) VIEW=abstract \
	  $(PNR) -exit -no_init $(FLOW_DIR)/stages/views.tcl > logs/views_abstract.log 2>&1 \
	  || { tail -20 logs/views_abstract.log; exit 1; }
$(ECO_VIEWS)/rxa_top.pins: $(ECO_VIEWS)/rxa_top.lef ;

$(ECO_FUNC_LIBS): $(ECO_VIEWS)/rxa_top_%.lib: $(ECO_LAYOUT)/final.odb $(FLOW_ROOT)/constraints/rxa_top.func.sdc \
    $(FLOW_DIR)/stages/views.tcl
	@echo "eco: views, function mode, $*"
	@cd $(ECO_LAYOUT) && $(ECO_ENV) VIEWS_DIR=$(ECO_VIEWS) VIEW=timing MODE=func CORNER=$* \
	  VIEW_SDC=$(FLOW_ROOT)/constraints/rxa_top.func.sdc \
	  $(PNR) -exit -no_init $(FLOW_DIR)/stages/views.tcl > logs/views_$*.log 2>&1 \
	  || { tail -20 logs/views_$*.log; exit 1; }

$(ECO_SHIFT_LIBS): $(ECO_VIEWS)/rxa_top_shift_%.lib: $(ECO_LAYOUT)/final.odb $(FLOW_ROOT)/constraints/rxa_top.shift.sdc \
    $(FLOW_DIR)/stages/views.tcl $(CARRIER_VIEWS)/rxa_carrier_shift_%.lib
	@echo "eco: views, shift mode, $*"
	@cd $(ECO_LAYOUT) && $(ECO_ENV) VIEWS_DIR=$(ECO_VIEWS) VIEW=timing MODE=shift CORNER=$* \
	  VIEW_SDC=$(FLOW_ROOT)/constraints/rxa_top.shift.sdc \
	  $(PNR) -exit -no_init $(FLOW_DIR)/stages/views.tcl > logs/views_shift_$*.log 2>&1 \
	  || { tail -20 logs/views_shift_$*.log; exit 1; }

# Hand-off of the patched top: GDS, netlist, abstract and pin order, Liberty of each mode at each
# corner, SPEF at each corner, SDC of each mode and its spare table. The partition's views are the
# base's.
ECO_HANDOFF := $(ECO_DIR)/handoff
eco-handoff: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.v $(ECO_VIEWS)/rxa_top.pins $(ECO_FUNC_LIBS) $(ECO_SHIFT_LIBS) \
    $(foreach corner,$(VIEW_CORNERS),$(ECO_LAYOUT)/parasitics/$(corner).spef) scripts/spare_table.py
	@rm -rf $(ECO_HANDOFF)
	@mkdir -p $(ECO_HANDOFF)
	@cp $(ECO_LAYOUT)/final.gds $(ECO_HANDOFF)/rxa_top.gds
	@cp $(ECO_LAYOUT)/final.v $(ECO_HANDOFF)/rxa_top.v
	@cp $(ECO_VIEWS)/rxa_top.lef $(ECO_VIEWS)/rxa_top.pins $(ECO_HANDOFF)/
	@for corner in $(VIEW_CORNERS); do \
	  cp $(ECO_VIEWS)/rxa_top_$$corner.lib $(ECO_VIEWS)/rxa_top_shift_$$corner.lib $(ECO_HANDOFF)/; \
	  cp $(ECO_LAYOUT)/parasitics/$$corner.spef $(ECO_HANDOFF)/rxa_top_$$corner.spef; \
	done
	@for mode in func shift; do cp constraints/rxa_top.$$mode.sdc $(ECO_HANDOFF)/; done
	@python3 scripts/spare_table.py --def $(ECO_LAYOUT)/final.def $(addprefix --lef ,$(TOP_LEFS)) --out $(ECO_HANDOFF)/rxa_top_spares.csv
	@echo "eco: hand-off in $(ECO_HANDOFF)"; ls $(ECO_HANDOFF)
