# Functional ECO on the routed top of release 1.2

ECO := eco1
ECO_DIR := build/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/bench.patch)
ECO_NETLIST := $(ECO_DIR)/synth/rxa_top.v
ECO_TB := $(wildcard tb/*.sv)
ECO_RUNS := $(wildcard eco/bench_runs)

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO_NETLIST)

# Copy the RTL, bench and constraints and apply the patches to the copy
$(ECO_SRC)/applied: $(ECO_PATCHES) $(TOP_SOURCES) $(ECO_TB) $(wildcard constraints/*.sdc) design.json \
    scripts/eco_design.py $(ECO_RUNS)
	@echo "eco: patched copy in $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb constraints $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py design.json $(ECO_SRC) $(ECO_RUNS) > $(ECO_SRC)/design.json
	@touch $@

$(ECO_NETLIST): $(ECO_SRC)/applied tools/synth.tcl
	$(call synthesize_copy,rxa_top,$(ECO_SRC),$(ECO_DIR)/synth)

# The ECO on the routed top of release 1.2: the resynthesized top flattened, the frozen top's cells
# and pins, the edit script of the cone copy, and the patched top
ECO_START := $(FLOW_BUILD)/rxa_top/final.odb
ECO_LAYOUT := $(abspath $(ECO_DIR))/rxa_top
ECO_SETTINGS := flow/eco1/cones.json
ECO_FLOW := flow/eco1/setup.tcl flow/eco1/apply.tcl flow/eco1/report.tcl $(FLOW_LIB) flow/rxa_top/setup.tcl
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: eco-layout eco-gds eco-handoff

eco-layout: $(ECO_LAYOUT)/final.odb
eco-gds: $(ECO_LAYOUT)/final.gds

$(ECO_DIR)/flat.json: $(ECO_NETLIST) $(CARRIER_LIBS)
	@echo "eco: flattened netlist"
	@yosys -q -p "read_liberty -lib $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	  read_liberty -lib $(KIT_LIBS)/sg13g2_sram/lib/$(rxa_top_SRAM)_slow_1p08V_125C.lib; \
	  read_liberty -lib $(CARRIER_VIEWS)/rxa_carrier_slow.lib; read_verilog $(ECO_NETLIST); \
	  hierarchy -top rxa_top; write_json $(ECO_DIR)/hierarchy.json; flatten -separator /; write_json $@" > $(ECO_DIR)/flat.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/flat.log; exit 1; }

$(ECO_DIR)/dump/cells.tsv: $(ECO_START) flow/eco1/dump.tcl $(FLOW_LIB)
	@mkdir -p $(ECO_DIR)/dump
	@echo "eco: cells and pins of the frozen top"
	@env FLOW_DIR=$(FLOW_DIR) LEVEL=rxa_top CARRIER_LEF=$(CARRIER_LEF) CARRIER_VIEWS=$(CARRIER_VIEWS) \
	  ECO_DUMP_DIR=$(abspath $(ECO_DIR))/dump ECO_START_DB=$(ECO_START) \
	  $(PNR) -exit -no_init $(FLOW_DIR)/eco1/dump.tcl > $(ECO_DIR)/dump/dump.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/dump/dump.log; exit 1; }

$(ECO_DIR)/edits.tcl: $(ECO_DIR)/flat.json $(ECO_DIR)/dump/cells.tsv scripts/eco_cones.py $(ECO_SETTINGS)
	@python3 scripts/eco_cones.py --netlist $(ECO_DIR)/flat.json --hierarchy $(ECO_DIR)/hierarchy.json --dump $(ECO_DIR)/dump --settings $(ECO_SETTINGS) \
	  --tcl $@ --report $(ECO_DIR)/cones.json

$(ECO_LAYOUT)/final.odb: $(ECO_DIR)/edits.tcl $(ECO_START) $(ECO_FLOW) $(CARRIER_LEF) $(CARRIER_LIBS)
	@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	@echo "eco: patched top"
	@cd $(ECO_LAYOUT) && start=$$(date +%s) && env FLOW_DIR=$(FLOW_DIR) LEVEL=rxa_top RESULTS_DIR=$(ECO_LAYOUT) \
	  REPORTS_DIR=$(ECO_LAYOUT)/reports SDC_FILE=$(FLOW_ROOT)/constraints/rxa_top.func.sdc \
	  CARRIER_LEF=$(CARRIER_LEF) CARRIER_VIEWS=$(CARRIER_VIEWS) FLOW_THREADS=$(FLOW_THREADS) \
	  ECO_START_DB=$(ECO_START) ECO_EDITS=$(abspath $(ECO_DIR))/edits.tcl \
	  $(PNR) -exit -no_init $(FLOW_DIR)/eco1/apply.tcl > logs/eco.log 2>&1 \
	  || { tail -20 logs/eco.log; echo "eco: failed, see $(ECO_LAYOUT)/logs/eco.log"; exit 1; }; \
	  echo "eco $$(( $$(date +%s) - start )) s" >> logs/times.log
	@for mode in func shift; do \
	  cd $(ECO_LAYOUT) && env FLOW_DIR=$(FLOW_DIR) LEVEL=rxa_top RESULTS_DIR=$(ECO_LAYOUT) REPORTS_DIR=$(ECO_LAYOUT)/reports \
	    SDC_FILE=$(FLOW_ROOT)/constraints/rxa_top.func.sdc CARRIER_LEF=$(CARRIER_LEF) CARRIER_VIEWS=$(CARRIER_VIEWS) \
	    ECO_MODE=$$mode $(PNR) -exit -no_init $(FLOW_DIR)/eco1/report.tcl > logs/report_$$mode.log 2>&1 \
	    || { tail -20 logs/report_$$mode.log; exit 1; }; \
	done
	@grep -hE "^clk_ref|^clk_div|^scan_clk" $(ECO_LAYOUT)/reports/final_func_slack.rpt $(ECO_LAYOUT)/reports/final_shift_slack.rpt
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

# Hand-off of the patched top: GDS, netlist, SPEF at each corner and SDC of each mode. The
# partition's views and GDS are those of release 1.2.
ECO_HANDOFF := $(ECO_DIR)/handoff
eco-handoff: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.v $(foreach corner,$(VIEW_CORNERS),$(ECO_LAYOUT)/parasitics/$(corner).spef)
	@rm -rf $(ECO_HANDOFF)
	@mkdir -p $(ECO_HANDOFF)
	@cp $(ECO_LAYOUT)/final.gds $(ECO_HANDOFF)/rxa_top.gds
	@cp $(ECO_LAYOUT)/final.v $(ECO_HANDOFF)/rxa_top.v
	@for corner in $(VIEW_CORNERS); do cp $(ECO_LAYOUT)/parasitics/$$corner.spef $(ECO_HANDOFF)/rxa_top_$$corner.spef; done
	@for mode in func shift; do cp constraints/rxa_top.$$mode.sdc $(ECO_HANDOFF)/; done
	@echo "eco: hand-off in $(ECO_HANDOFF)"; ls $(ECO_HANDOFF)
