# Functional ECO 2 on the routed top of release 1.4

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
