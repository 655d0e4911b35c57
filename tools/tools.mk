# Tool commands and rules

# Commands that the rest of the Makefile runs
SYNTH := gatesyn
PNR := laypnr
SIM := poppy sim
EQUIV := eqcheck

# Procedures that the layout scripts take from the place and route program
PNR_HOOKS := $(abspath tools/pnr_hooks.tcl)

# Synthesis inputs and outputs, paths from the checkout's root
SYNTH_DIR := build/synth
# The frame-bank wrapper in rtl/lib belongs to the tops and stays out of the partition's build
BANK_WRAPPER := rtl/lib/rxa_sram_1p_256x64.sv
CARRIER_SOURCES := $(filter-out $(BANK_WRAPPER),$(wildcard rtl/lib/*.sv rtl/carrier/*.sv))
TOP_SOURCES := $(CARRIER_SOURCES) $(BANK_WRAPPER) $(wildcard rtl/top/*.sv)
CARRIER_NETLIST := $(SYNTH_DIR)/rxa_carrier/rxa_carrier.v
TOP_NETLIST := $(SYNTH_DIR)/rxa_top/rxa_top.v
CARRIER_SYNTH_INPUTS := tools/synth.tcl constraints/rxa_carrier.func.sdc $(CARRIER_SOURCES)
TOP_SYNTH_INPUTS := tools/synth.tcl constraints/rxa_top.func.sdc $(TOP_SOURCES)

# The derivative with one 1024x64 frame bank per carrier, whose design module is rxa_top
B1K_DESIGN := designs/rxa_top_b1k.json
B1K_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(B1K_DESIGN))
B1K_NETLIST := $(SYNTH_DIR)/rxa_top_b1k/rxa_top.v
B1K_SYNTH_INPUTS := tools/synth.tcl constraints/rxa_top_b1k.func.sdc $(B1K_DESIGN) $(B1K_SOURCES)

# Tap counts that the sizing sweep builds
TAPS_SWEEP := 3 4 5 6

# Synthesize one level: $(1) level, $(2) output folder, $(3) TAPS or empty
define synthesize
	@mkdir -p $(2)
	@echo "synth: $(1) into $(2)"
	@$(SYNTH) tools/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; echo "synth: $(1) failed, see $(2)/synth.log"; exit 1; }
	@grep -h "FLOW-040" $(2)/synth.log
endef

$(CARRIER_NETLIST): $(CARRIER_SYNTH_INPUTS)
	$(call synthesize,rxa_carrier,$(SYNTH_DIR)/rxa_carrier,)

$(TOP_NETLIST): $(TOP_SYNTH_INPUTS)
	$(call synthesize,rxa_top,$(SYNTH_DIR)/rxa_top,)

$(B1K_NETLIST): $(B1K_SYNTH_INPUTS)
	$(call synthesize,rxa_top_b1k,$(SYNTH_DIR)/rxa_top_b1k,)

$(SYNTH_DIR)/taps-%/rxa_carrier.v: $(CARRIER_SYNTH_INPUTS)
	$(call synthesize,rxa_carrier,$(SYNTH_DIR)/taps-$*,$*)

# Cells and area of the partition at each tap count
.PHONY: synth-taps
synth-taps: $(foreach taps,$(TAPS_SWEEP),$(SYNTH_DIR)/taps-$(taps)/rxa_carrier.v)
	@for taps in $(TAPS_SWEEP); do \
	  printf 'TAPS %s: ' $$taps; \
	  grep -E '^(cells|registers|area) ' $(SYNTH_DIR)/taps-$$taps/results.rpt | tr '\n' ' '; echo; \
	done

# Prove a synthesized level equal to its RTL: $(1) level, $(2) netlist
define equiv_rules
$(SYNTH_DIR)/$(1)/equiv/pass: $(2) tools/equiv.sh
	@rm -f $$@
	@bash tools/equiv.sh $(1) $(2) $(SYNTH_DIR)/$(1)/stages $(SYNTH_DIR)/$(1)/equiv > $(SYNTH_DIR)/$(1)/equiv.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/$(1)/equiv.log; exit 1; }
	@tail -1 $(SYNTH_DIR)/$(1)/equiv.log
	@touch $$@
endef

$(eval $(call equiv_rules,rxa_carrier,$(CARRIER_NETLIST)))
$(eval $(call equiv_rules,rxa_top,$(TOP_NETLIST)))
$(eval $(call equiv_rules,rxa_top_b1k,$(B1K_NETLIST)))

.PHONY: equiv-carrier equiv-top equiv-b1k
equiv-carrier: $(SYNTH_DIR)/rxa_carrier/equiv/pass
equiv-top: $(SYNTH_DIR)/rxa_top/equiv/pass
equiv-b1k: $(SYNTH_DIR)/rxa_top_b1k/equiv/pass

# Let rules that name the netlists by absolute path reach the rules above
$(abspath $(CARRIER_NETLIST)): $(CARRIER_NETLIST) ;
$(abspath $(TOP_NETLIST)): $(TOP_NETLIST) ;
$(abspath $(B1K_NETLIST)): $(B1K_NETLIST) ;

# Prove a placed partition equal to its RTL, with scan flops swapped in and scan_en held at 0:
# $(1) netlist, $(2) working folder
define placed_equiv_rules
$(2)/pass: $(1) $(CARRIER_NETLIST) tools/equiv.sh tools/scan_netlist.tcl
	@rm -f $$@
	@mkdir -p $(2)
	@echo "equiv: placed rxa_carrier against its RTL"
	@bash tools/equiv.sh rxa_carrier $(1) $(SYNTH_DIR)/rxa_carrier/stages $(2) scan > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
	@tail -1 $(2).log
	@touch $$@
endef
