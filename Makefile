# frascati-rxa build

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk

.PHONY: all ci synth synth-carrier synth-top equiv

all: synth equiv

ci: synth equiv

# Synthesis of both levels, the partition a black box at the top
synth: synth-carrier synth-top
synth-carrier: $(CARRIER_NETLIST)
synth-top: $(TOP_NETLIST)

# Synthesized netlists against the RTL
equiv: equiv-carrier equiv-top
