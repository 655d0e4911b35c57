# Layout targets

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD := $(FLOW_ROOT)/build

# The place and route executable comes from the tools include. Pictures use OpenROAD's viewer.
PNR ?=
OPENROAD ?= openroad
FLOW_THREADS := 4

FLOW_LIB := $(wildcard $(FLOW_DIR)/lib/*.tcl)
CARRIER_LEF := $(FLOW_BUILD)/rxa_carrier/rxa_carrier.lef

.PHONY: floorplan-carrier place-carrier floorplan-top place-top pictures check-floorplan

floorplan-carrier: $(FLOW_BUILD)/rxa_carrier/1_floorplan.odb $(CARRIER_LEF)
place-carrier: $(FLOW_BUILD)/rxa_carrier/5_detail_place.odb
floorplan-top: $(FLOW_BUILD)/rxa_top/1_floorplan.odb
place-top: $(FLOW_BUILD)/rxa_top/5_detail_place.odb
pictures: $(FLOW_BUILD)/rxa_carrier/rxa_carrier.png $(FLOW_BUILD)/rxa_top/rxa_top.png

# Run one stage of one level: $(1) level, $(2) stage script
define run_stage
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools make file"; exit 1; }
	@mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports
	@echo "$(1): $(2)"
	@cd $(FLOW_BUILD)/$(1) && env FLOW_DIR=$(FLOW_DIR) LEVEL=$(1) \
	  RESULTS_DIR=$(FLOW_BUILD)/$(1) REPORTS_DIR=$(FLOW_BUILD)/$(1)/reports \
	  NETLIST=$(abspath $($(1)_NETLIST)) SDC_FILE=$(abspath $($(1)_SDC)) CARRIER_LEF=$(CARRIER_LEF) \
	  FLOW_THREADS=$(FLOW_THREADS) \
	  $(PNR) -exit -no_init $(FLOW_DIR)/stages/$(2).tcl > logs/$(2).log 2>&1 \
	  || { tail -20 logs/$(2).log; echo "$(1): $(2) failed, see $(FLOW_BUILD)/$(1)/logs/$(2).log"; exit 1; }
endef

# Stages of one level, each from the last one's database
define level_rules
$(1)_NETLIST ?= $(or $(3),$(FLOW_BUILD)/synth/$(1)/$(1).v)
$(1)_SDC ?= $(FLOW_ROOT)/constraints/$(1).func.sdc
$(1)_SETUP := $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_LIB)

$(FLOW_BUILD)/$(1)/1_floorplan.odb: $$($(1)_NETLIST) $(wildcard $$($(1)_SDC)) $$($(1)_SETUP) \
    $(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/stages/floorplan.tcl $(2)
	$$(call run_stage,$(1),floorplan)

$(FLOW_BUILD)/$(1)/2_scan_swap.odb: $(FLOW_BUILD)/$(1)/1_floorplan.odb $$($(1)_SETUP) \
    $(FLOW_DIR)/stages/scan_swap.tcl
	$$(call run_stage,$(1),scan_swap)

$(FLOW_BUILD)/$(1)/3_global_place.odb: $(FLOW_BUILD)/$(1)/2_scan_swap.odb $$($(1)_SETUP) \
    $(FLOW_DIR)/stages/global_place.tcl
	$$(call run_stage,$(1),global_place)

$(FLOW_BUILD)/$(1)/4_scan_stitch.odb: $(FLOW_BUILD)/$(1)/3_global_place.odb $$($(1)_SETUP) \
    $(FLOW_DIR)/stages/scan_stitch.tcl
	$$(call run_stage,$(1),scan_stitch)

$(FLOW_BUILD)/$(1)/5_detail_place.odb: $(FLOW_BUILD)/$(1)/4_scan_stitch.odb $$($(1)_SETUP) \
    $(FLOW_DIR)/stages/detail_place.tcl
	$$(call run_stage,$(1),detail_place)

$(FLOW_BUILD)/$(1)/$(1).png: $(FLOW_BUILD)/$(1)/5_detail_place.odb $(FLOW_DIR)/stages/picture.tcl
	@echo "$(1): picture"
	@cd $(FLOW_BUILD)/$(1) && env FLOW_DIR=$(FLOW_DIR) LEVEL=$(1) CARRIER_LEF=$(CARRIER_LEF) \
	  PICTURE_DEF=$(FLOW_BUILD)/$(1)/5_detail_place.def PICTURE_FILE=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/stages/picture.tcl > logs/picture.log 2>&1 \
	  && test -s $$@ || { tail -20 logs/picture.log; exit 1; }
endef

$(eval $(call level_rules,rxa_carrier,,$(CARRIER_NETLIST)))
$(eval $(call level_rules,rxa_top,$(CARRIER_LEF),$(TOP_NETLIST)))

# Partition outline and pins for the top
$(CARRIER_LEF): $(FLOW_BUILD)/rxa_carrier/1_floorplan.odb $(FLOW_DIR)/stages/abstract.tcl
	$(call run_stage,rxa_carrier,abstract)

check-floorplan: $(FLOW_BUILD)/rxa_carrier/5_detail_place.odb $(FLOW_BUILD)/rxa_top/5_detail_place.odb
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --level rxa_carrier --build $(FLOW_BUILD)/rxa_carrier
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --level rxa_top --build $(FLOW_BUILD)/rxa_top \
	  --lef $(CARRIER_LEF)
	python3 $(FLOW_ROOT)/tests/cases/turned_capture_buffer.py
