# Layout targets

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD := $(FLOW_ROOT)/build

# The place and route executable comes from the tools include. Pictures use OpenROAD's viewer,
# and the GDS merge KLayout's Python module.
PNR ?=
OPENROAD ?= openroad
PYTHON_EXE ?= python3
FLOW_THREADS := 8

FLOW_LIB := $(wildcard $(FLOW_DIR)/lib/*.tcl)
CARRIER_VIEWS := $(FLOW_BUILD)/rxa_carrier/views
CARRIER_LEF := $(CARRIER_VIEWS)/rxa_carrier.lef
CARRIER_LIBS := $(foreach corner,slow typ fast,$(CARRIER_VIEWS)/rxa_carrier_$(corner).lib)
CARRIER_GDS := $(FLOW_BUILD)/rxa_carrier/final.gds

# Kit views for the GDS merge
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_LEFS := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
KIT_MAP := $(KIT_PLATFORM)/sg13g2.map
rxa_carrier_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
rxa_top_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
rxa_top_b1k_SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist

# Design module of each level, where it is not the level's name
rxa_top_b1k_DESIGN := rxa_top

.PHONY: floorplan-carrier place-carrier route-carrier views-carrier gds-carrier \
  floorplan-top place-top route-top gds-top floorplan-b1k place-b1k route-b1k gds-b1k \
  layout pictures routed-pictures check-floorplan

floorplan-carrier: $(FLOW_BUILD)/rxa_carrier/1_floorplan.odb
place-carrier: $(FLOW_BUILD)/rxa_carrier/5_detail_place.odb
route-carrier: $(FLOW_BUILD)/rxa_carrier/final.odb
views-carrier: $(CARRIER_LEF) $(CARRIER_LIBS)
gds-carrier: $(CARRIER_GDS)
floorplan-top: $(FLOW_BUILD)/rxa_top/1_floorplan.odb
place-top: $(FLOW_BUILD)/rxa_top/5_detail_place.odb
route-top: $(FLOW_BUILD)/rxa_top/final.odb
gds-top: $(FLOW_BUILD)/rxa_top/final.gds
floorplan-b1k: $(FLOW_BUILD)/rxa_top_b1k/1_floorplan.odb
place-b1k: $(FLOW_BUILD)/rxa_top_b1k/5_detail_place.odb
route-b1k: $(FLOW_BUILD)/rxa_top_b1k/final.odb
gds-b1k: $(FLOW_BUILD)/rxa_top_b1k/final.gds
layout: views-carrier gds-carrier gds-top gds-b1k
pictures: $(FLOW_BUILD)/rxa_carrier/rxa_carrier.png $(FLOW_BUILD)/rxa_top/rxa_top.png \
  $(FLOW_BUILD)/rxa_top_b1k/rxa_top_b1k.png
routed-pictures: $(FLOW_BUILD)/rxa_carrier/rxa_carrier_routed.png $(FLOW_BUILD)/rxa_top/rxa_top_routed.png \
  $(FLOW_BUILD)/rxa_top_b1k/rxa_top_b1k_routed.png

# Run one stage of one level: $(1) level, $(2) stage script, $(3) log name, $(4) more variables
define run_stage
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools make file"; exit 1; }
	@mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports
	@echo "$(1): $(3)"
	@cd $(FLOW_BUILD)/$(1) && start=$$(date +%s) && env FLOW_DIR=$(FLOW_DIR) LEVEL=$(1) \
	  RESULTS_DIR=$(FLOW_BUILD)/$(1) REPORTS_DIR=$(FLOW_BUILD)/$(1)/reports \
	  NETLIST=$(abspath $($(1)_NETLIST)) SDC_FILE=$(abspath $($(1)_SDC)) \
	  CARRIER_LEF=$(CARRIER_LEF) CARRIER_VIEWS=$(CARRIER_VIEWS) FLOW_THREADS=$(FLOW_THREADS) PNR_HOOKS=$(PNR_HOOKS) $(4) \
	  $(PNR) -exit -no_init $(FLOW_DIR)/stages/$(2).tcl > logs/$(3).log 2>&1 \
	  || { tail -20 logs/$(3).log; echo "$(1): $(3) failed, see $(FLOW_BUILD)/$(1)/logs/$(3).log"; exit 1; } ; \
	  echo "$(3) $$(( $$(date +%s) - start )) s" >> logs/times.log
endef

# Draw a DEF: $(1) level, $(2) DEF, $(3) picture, $(4) width in pixels
define draw
	@echo "$(1): picture $(notdir $(3))"
	@cd $(FLOW_BUILD)/$(1) && env FLOW_DIR=$(FLOW_DIR) LEVEL=$(1) CARRIER_LEF=$(CARRIER_LEF) \
	  CARRIER_VIEWS=$(CARRIER_VIEWS) PICTURE_DEF=$(2) PICTURE_FILE=$(3) PICTURE_WIDTH=$(4) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/stages/picture.tcl > logs/$(notdir $(basename $(3))).log 2>&1 \
	  && test -s $(3) || { tail -20 logs/$(notdir $(basename $(3))).log; exit 1; }
endef

# Stages of one level, each from the last one's database: $(1) level, $(2) partition views, $(3) netlist,
# $(4) partition GDS, $(5) scripts of other folders that the level's scripts source
define level_rules
$(1)_NETLIST ?= $(or $(3),$(FLOW_BUILD)/synth/$(1)/$(1).v)
$(1)_SDC ?= $(FLOW_ROOT)/constraints/$(1).func.sdc
$(1)_SETUP := $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_LIB) $(PNR_HOOKS) $(5)
$(1)_DESIGN ?= $(1)

$(FLOW_BUILD)/$(1)/1_floorplan.odb: $$($(1)_NETLIST) $(wildcard $$($(1)_SDC)) $$($(1)_SETUP) \
    $(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/stages/floorplan.tcl $(2)
	$$(call run_stage,$(1),floorplan,floorplan)

$(FLOW_BUILD)/$(1)/2_scan_swap.odb: $(FLOW_BUILD)/$(1)/1_floorplan.odb $$($(1)_SETUP) \
    $(FLOW_DIR)/stages/scan_swap.tcl
	$$(call run_stage,$(1),scan_swap,scan_swap)

$(FLOW_BUILD)/$(1)/3_global_place.odb: $(FLOW_BUILD)/$(1)/2_scan_swap.odb $$($(1)_SETUP) \
    $(FLOW_DIR)/stages/global_place.tcl
	$$(call run_stage,$(1),global_place,global_place)

$(FLOW_BUILD)/$(1)/4_scan_stitch.odb: $(FLOW_BUILD)/$(1)/3_global_place.odb $$($(1)_SETUP) \
    $(FLOW_DIR)/stages/scan_stitch.tcl
	$$(call run_stage,$(1),scan_stitch,scan_stitch)

$(FLOW_BUILD)/$(1)/5_detail_place.odb: $(FLOW_BUILD)/$(1)/4_scan_stitch.odb $$($(1)_SETUP) \
    $(FLOW_DIR)/stages/detail_place.tcl
	$$(call run_stage,$(1),detail_place,detail_place)

$(FLOW_BUILD)/$(1)/6_clock_tree.odb: $(FLOW_BUILD)/$(1)/5_detail_place.odb $$($(1)_SETUP) \
    $(FLOW_DIR)/$(1)/clock.tcl $(FLOW_DIR)/stages/clock_tree.tcl
	$$(call run_stage,$(1),clock_tree,clock_tree)

$(FLOW_BUILD)/$(1)/7_global_route.odb: $(FLOW_BUILD)/$(1)/6_clock_tree.odb $$($(1)_SETUP) \
    $(FLOW_DIR)/stages/global_route.tcl
	$$(call run_stage,$(1),global_route,global_route)

$(FLOW_BUILD)/$(1)/8_detail_route.odb: $(FLOW_BUILD)/$(1)/7_global_route.odb $$($(1)_SETUP) \
    $(FLOW_DIR)/stages/detail_route.tcl
	$$(call run_stage,$(1),detail_route,detail_route)

# The ECO stage writes the final database, DEF and netlist
$(FLOW_BUILD)/$(1)/final.odb: $(FLOW_BUILD)/$(1)/8_detail_route.odb $$($(1)_SETUP) \
    $(FLOW_DIR)/$(1)/eco.tcl $(FLOW_DIR)/stages/eco.tcl
	$$(call run_stage,$(1),eco,eco)
$(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/final.v: $(FLOW_BUILD)/$(1)/final.odb ;

$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/final.def $(FLOW_ROOT)/scripts/write_gds.py $(4)
	@echo "$(1): gds"
	@cd $(FLOW_BUILD)/$(1) && $(PYTHON_EXE) $(FLOW_ROOT)/scripts/write_gds.py --def final.def --top $$($(1)_DESIGN) \
	  --map $(KIT_MAP) $(foreach lef,$(KIT_LEFS) $(KIT_SRAM)/lef/$($(1)_SRAM).lef $(filter %.lef,$(2)),--lef $(lef)) \
	  $(foreach gds,$(KIT_GDS) $(KIT_SRAM)/gds/$($(1)_SRAM).gds $(4),--gds $(gds)) \
	  --out final.gds > logs/gds.log 2>&1 || { tail -20 logs/gds.log; exit 1; }

$(FLOW_BUILD)/$(1)/$(1).png: $(FLOW_BUILD)/$(1)/5_detail_place.odb $(FLOW_DIR)/stages/picture.tcl
	$$(call draw,$(1),$(FLOW_BUILD)/$(1)/5_detail_place.def,$$@,1600)

$(FLOW_BUILD)/$(1)/$(1)_routed.png: $(FLOW_BUILD)/$(1)/final.odb $(FLOW_DIR)/stages/picture.tcl
	$$(call draw,$(1),$(FLOW_BUILD)/$(1)/final.def,$$@,800)
endef

# The top's pins and grid serve the derivative's floorplan too, and the derivative's settings, clock
# trees and ECO start from the top's
TOP_SHARED := $(FLOW_DIR)/rxa_top/pins.tcl $(FLOW_DIR)/rxa_top/power.tcl
B1K_SHARED := $(TOP_SHARED) $(foreach script,setup clock eco,$(FLOW_DIR)/rxa_top/$(script).tcl)
$(eval $(call level_rules,rxa_carrier,,$(CARRIER_NETLIST),))
$(eval $(call level_rules,rxa_top,$(CARRIER_LEF) $(CARRIER_LIBS),$(TOP_NETLIST),$(CARRIER_GDS),$(TOP_SHARED)))
$(eval $(call level_rules,rxa_top_b1k,$(CARRIER_LEF) $(CARRIER_LIBS),$(B1K_NETLIST),$(CARRIER_GDS),$(B1K_SHARED)))

# Parasitics of each level at each corner, from the sign-off scripts' extraction, so that the
# hand-off carries the parasitics that the flat timing reads: $(1) level, $(2) partition abstract
define parasitics_rules
$(FLOW_BUILD)/$(1)/parasitics/slow.spef: $(FLOW_BUILD)/$(1)/final.def $(FLOW_ROOT)/scripts/signoff/extract.tcl $(2)
	@mkdir -p $(FLOW_BUILD)/$(1)/parasitics
	@echo "$(1): parasitics"
	@EXTRACT_LEVEL=$(1) EXTRACT_DEF=$(FLOW_BUILD)/$(1)/final.def EXTRACT_DIR=$(FLOW_BUILD)/$(1)/parasitics \
	  CARRIER_LEF=$(CARRIER_LEF) $(OPENROAD) -threads $(FLOW_THREADS) -no_init -no_splash -exit \
	  $(FLOW_ROOT)/scripts/signoff/extract.tcl > $(FLOW_BUILD)/$(1)/parasitics/extract.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/parasitics/extract.log; exit 1; }
$(FLOW_BUILD)/$(1)/parasitics/typ.spef $(FLOW_BUILD)/$(1)/parasitics/fast.spef: $(FLOW_BUILD)/$(1)/parasitics/slow.spef ;
endef

$(eval $(call parasitics_rules,rxa_carrier,))
$(eval $(call parasitics_rules,rxa_top,$(CARRIER_LEF)))
$(eval $(call parasitics_rules,rxa_top_b1k,$(CARRIER_LEF)))

# Views of each level from its final database, each timing view in a session of its own with one
# corner loaded: $(1) level, $(2) partition views that the shift views time with
VIEW_CORNERS := slow typ fast
define view_rules
$(1)_VIEWS := $(FLOW_BUILD)/$(1)/views
$(1)_FUNC_LIBS := $$(foreach corner,$(VIEW_CORNERS),$(FLOW_BUILD)/$(1)/views/$(1)_$$(corner).lib)
$(1)_SHIFT_LIBS := $$(foreach corner,$(VIEW_CORNERS),$(FLOW_BUILD)/$(1)/views/$(1)_shift_$$(corner).lib)

$(FLOW_BUILD)/$(1)/views/$(1).lef: $(FLOW_BUILD)/$(1)/final.odb $(FLOW_DIR)/stages/views.tcl
	$$(call run_stage,$(1),views,views_abstract,VIEWS_DIR=$(FLOW_BUILD)/$(1)/views VIEW=abstract)
$(FLOW_BUILD)/$(1)/views/$(1).pins: $(FLOW_BUILD)/$(1)/views/$(1).lef ;

$$($(1)_FUNC_LIBS): $(FLOW_BUILD)/$(1)/views/$(1)_%.lib: $(FLOW_BUILD)/$(1)/final.odb \
    $(FLOW_ROOT)/constraints/$(1).func.sdc $(FLOW_DIR)/stages/views.tcl
	$$(call run_stage,$(1),views,views_$$*,VIEWS_DIR=$(FLOW_BUILD)/$(1)/views VIEW=timing MODE=func CORNER=$$* \
	  VIEW_SDC=$(FLOW_ROOT)/constraints/$(1).func.sdc)

$$($(1)_SHIFT_LIBS): $(FLOW_BUILD)/$(1)/views/$(1)_shift_%.lib: $(FLOW_BUILD)/$(1)/final.odb \
    $(FLOW_ROOT)/constraints/$(1).shift.sdc $(FLOW_DIR)/stages/views.tcl $(2)
	$$(call run_stage,$(1),views,views_shift_$$*,VIEWS_DIR=$(FLOW_BUILD)/$(1)/views VIEW=timing MODE=shift \
	  CORNER=$$* VIEW_SDC=$(FLOW_ROOT)/constraints/$(1).shift.sdc)
endef

$(eval $(call view_rules,rxa_carrier,))
$(eval $(call view_rules,rxa_top,$(CARRIER_VIEWS)/rxa_carrier_shift_%.lib))
$(eval $(call view_rules,rxa_top_b1k,$(CARRIER_VIEWS)/rxa_carrier_shift_%.lib))

.PHONY: views-top views-b1k
views-top: $(rxa_top_VIEWS)/rxa_top.lef $(rxa_top_FUNC_LIBS) $(rxa_top_SHIFT_LIBS)
views-b1k: $(rxa_top_b1k_VIEWS)/rxa_top_b1k.lef $(rxa_top_b1k_FUNC_LIBS) $(rxa_top_b1k_SHIFT_LIBS)

check-floorplan: $(FLOW_BUILD)/rxa_carrier/5_detail_place.odb $(FLOW_BUILD)/rxa_top/5_detail_place.odb \
    $(FLOW_BUILD)/rxa_top_b1k/5_detail_place.odb
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --level rxa_carrier --build $(FLOW_BUILD)/rxa_carrier
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --level rxa_top --build $(FLOW_BUILD)/rxa_top \
	  --lef $(CARRIER_LEF)
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --level rxa_top_b1k --build $(FLOW_BUILD)/rxa_top_b1k \
	  --lef $(CARRIER_LEF)
	python3 $(FLOW_ROOT)/tests/cases/turned_frame_store_bank.py --build $(FLOW_BUILD)/rxa_top_b1k --lef $(CARRIER_LEF)
	python3 $(FLOW_ROOT)/tests/cases/turned_capture_buffer.py
	python3 $(FLOW_ROOT)/tests/cases/raised_partition.py --build $(FLOW_BUILD)/rxa_top --lef $(CARRIER_LEF)
	python3 $(FLOW_ROOT)/tests/cases/sparse_floorplan.py --build $(FLOW_BUILD)/rxa_carrier
	python3 $(FLOW_ROOT)/tests/cases/dense_floorplan.py --build $(FLOW_BUILD)/rxa_carrier

# Small pictures of the routed levels for the README, committed with this rule as their generator
.PHONY: readme-pictures
readme-pictures: $(FLOW_ROOT)/doc/images/rxa_carrier.png $(FLOW_ROOT)/doc/images/rxa_top.png \
    $(FLOW_ROOT)/doc/images/rxa_top_b1k.png

$(FLOW_ROOT)/doc/images/%.png: $(FLOW_BUILD)/%/final.odb $(FLOW_DIR)/stages/picture.tcl
	@mkdir -p $(dir $@)
	$(call draw,$*,$(FLOW_BUILD)/$*/final.def,$@,480)

# Hand-off views of every level: GDS, netlist, abstract and pin order, Liberty of each mode at each
# corner, SPEF at each corner and SDC of each mode
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_LEVELS := rxa_carrier rxa_top rxa_top_b1k
.PHONY: handoff

handoff: $(foreach level,$(HANDOFF_LEVELS),$(FLOW_BUILD)/$(level)/final.gds $(FLOW_BUILD)/$(level)/final.v \
    $(FLOW_BUILD)/$(level)/views/$(level).pins $($(level)_FUNC_LIBS) $($(level)_SHIFT_LIBS) \
    $(foreach corner,$(VIEW_CORNERS),$(FLOW_BUILD)/$(level)/parasitics/$(corner).spef))
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@for level in $(HANDOFF_LEVELS); do \
	  cp $(FLOW_BUILD)/$$level/final.gds $(HANDOFF)/$$level.gds; \
	  cp $(FLOW_BUILD)/$$level/final.v $(HANDOFF)/$$level.v; \
	  cp $(FLOW_BUILD)/$$level/views/$$level.lef $(FLOW_BUILD)/$$level/views/$$level.pins $(HANDOFF)/; \
	  for corner in $(VIEW_CORNERS); do \
	    cp $(FLOW_BUILD)/$$level/views/$${level}_$$corner.lib $(FLOW_BUILD)/$$level/views/$${level}_shift_$$corner.lib $(HANDOFF)/; \
	    cp $(FLOW_BUILD)/$$level/parasitics/$$corner.spef $(HANDOFF)/$${level}_$$corner.spef; \
	  done; \
	  for mode in func shift; do cp $(FLOW_ROOT)/constraints/$$level.$$mode.sdc $(HANDOFF)/; done; \
	done
	@echo "handoff: views in $(HANDOFF)"; ls $(HANDOFF)
