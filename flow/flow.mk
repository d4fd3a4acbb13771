# Layout stages of the partition and the top

FLOW_DIR := flow
export FLOW_DIR
export PLATFORM_DIR
export PLACE_SITE := CoreSite
export MIN_ROUTING_LAYER := Metal2
export MACRO_LEFS_rtr_port_pair := $(SRAM_LEF)
export MACRO_LIBS_rtr_port_pair := $(SRAM_SLOW_LIB)
export MACRO_LEFS_frymburk_rtr := $(PARTITION_LEF)
export MACRO_LIBS_frymburk_rtr := $(PARTITION_LIB)
export PARTITION TOP

# Floorplan
export CORE_UTILIZATION := 52
export CORE_ASPECT_RATIO := 1.6
export CORE_MARGIN := 10.08
export SCAN_MAP := sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2

# Macros
export MACRO_GAP := 5.0
export MACRO_MARGIN_Y := 40.0
export MACRO_HALO := 10.0

# Pins
export PIN_LAYER := Metal4
export PIN_EDGE_SPACE := 20.0

# Power grid
export PDN_M5_WIDTH := 1.8
export PDN_M5_SPACING := 1.98
export PDN_M5_PITCH := 60.48
export PDN_M5_OFFSET := 6.66
export PDN_TM1_WIDTH := 5.0
export PDN_TM1_SPACING := 5.0
export PDN_TM1_PITCH := 34.0
export PDN_TM1_OFFSET := 10.0

# Placement
export PLACE_DENSITY := 0.60

PARTITION_DIR := $(BUILD)/$(PARTITION)
TOP_DIR := $(BUILD)/$(TOP)

# Run one stage script on the previous stage's database, with a log of its own
define run_stage
	mkdir -p $(@D)/logs
	LEVEL=$(1) LEVEL_DIR=$(@D) STAGE=$(notdir $(basename $@)) IN_DB=$(2) NETLIST=$(@D)/synth.v SDC=constraints/$(1).sdc \
	MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER_$(1)) \
	$(PNR) -log $(@D)/logs/$(notdir $(basename $@)).log $(3)
endef

MAX_ROUTING_LAYER_rtr_port_pair := Metal5
MAX_ROUTING_LAYER_frymburk_rtr := TopMetal1

# Partition stages
$(PARTITION_DIR)/1_floorplan.odb: $(PARTITION_DIR)/synth.v flow/load.tcl flow/floorplan.tcl flow/tracks.tcl
	$(call run_stage,$(PARTITION),,flow/floorplan.tcl)
$(PARTITION_DIR)/2_macros.odb: $(PARTITION_DIR)/1_floorplan.odb flow/macros.tcl
	$(call run_stage,$(PARTITION),$<,flow/macros.tcl)
$(PARTITION_DIR)/3_pins.odb: $(PARTITION_DIR)/2_macros.odb flow/pins.tcl flow/pins/$(PARTITION).south
	$(call run_stage,$(PARTITION),$<,flow/pins.tcl)
$(PARTITION_DIR)/4_pdn.odb: $(PARTITION_DIR)/3_pins.odb flow/pdn.tcl
	$(call run_stage,$(PARTITION),$<,flow/pdn.tcl)
$(PARTITION_DIR)/5_scan.odb: $(PARTITION_DIR)/4_pdn.odb flow/scan_swap.tcl
	$(call run_stage,$(PARTITION),$<,flow/scan_swap.tcl)
$(PARTITION_DIR)/6_place.odb: $(PARTITION_DIR)/5_scan.odb flow/place.tcl constraints/$(PARTITION).sdc
	$(call run_stage,$(PARTITION),$<,flow/place.tcl)

$(PARTITION_DIR)/3_pins.odb: export PIN_ORDER := flow/pins/$(PARTITION).south

.PHONY: floorplan-$(PARTITION) macros-$(PARTITION) pins-$(PARTITION) pdn-$(PARTITION) scan-$(PARTITION) place-$(PARTITION)
floorplan-$(PARTITION): $(PARTITION_DIR)/1_floorplan.odb
macros-$(PARTITION): $(PARTITION_DIR)/2_macros.odb
pins-$(PARTITION): $(PARTITION_DIR)/3_pins.odb
pdn-$(PARTITION): $(PARTITION_DIR)/4_pdn.odb
scan-$(PARTITION): $(PARTITION_DIR)/5_scan.odb
place-$(PARTITION): $(PARTITION_DIR)/6_place.odb

# Partition views for the top, from the placed partition until it is routed
$(PARTITION_LIB) $(PARTITION_LEF) &: $(PARTITION_DIR)/6_place.odb flow/views.tcl
	mkdir -p $(PARTITION_DIR)/views
	LEVEL=$(PARTITION) LEVEL_DIR=$(PARTITION_DIR) IN_DB=$< SDC=constraints/$(PARTITION).sdc \
	MACRO_LEFS="$(MACRO_LEFS_$(PARTITION))" MACRO_LIBS="$(MACRO_LIBS_$(PARTITION))" MAX_ROUTING_LAYER=Metal5 \
	$(PNR) -log $(PARTITION_DIR)/logs/views.log flow/views.tcl

.PHONY: views-$(PARTITION)
views-$(PARTITION): $(PARTITION_LIB) $(PARTITION_LEF)

# Top
export TOP_CHANNEL := 20.0
export TOP_SIDE_MARGIN := 10.08
export TOP_PIN_STRIP := 30.0
export TOP_ROUTING_BAND := 170.0
export TOP_UTILIZATION := 54

# Top stages
$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/synth.v $(PARTITION_LIB) $(PARTITION_LEF) flow/load.tcl flow/top_floorplan.tcl flow/tracks.tcl
	$(call run_stage,$(TOP),,flow/top_floorplan.tcl)
$(TOP_DIR)/2_pins.odb: $(TOP_DIR)/1_floorplan.odb flow/top_pins.tcl
	$(call run_stage,$(TOP),$<,flow/top_pins.tcl)
$(TOP_DIR)/3_scan.odb: $(TOP_DIR)/2_pins.odb flow/scan_swap.tcl
	$(call run_stage,$(TOP),$<,flow/scan_swap.tcl)
$(TOP_DIR)/4_place.odb: $(TOP_DIR)/3_scan.odb flow/place.tcl constraints/$(TOP).sdc
	$(call run_stage,$(TOP),$<,flow/place.tcl)

.PHONY: floorplan-$(TOP) pins-$(TOP) scan-$(TOP) place-$(TOP)
floorplan-$(TOP): $(TOP_DIR)/1_floorplan.odb
pins-$(TOP): $(TOP_DIR)/2_pins.odb
scan-$(TOP): $(TOP_DIR)/3_scan.odb
place-$(TOP): $(TOP_DIR)/4_place.odb

# Floorplan and scan targets of each placed level
.PHONY: check-floorplan-$(PARTITION) check-floorplan-$(TOP)
check-floorplan-$(PARTITION): $(PARTITION_DIR)/6_place.odb flow/check_floorplan.tcl
	LEVEL=$(PARTITION) LEVEL_DIR=$(PARTITION_DIR) IN_DB=$< SDC=constraints/$(PARTITION).sdc \
	MACRO_LEFS="$(MACRO_LEFS_$(PARTITION))" MACRO_LIBS="$(MACRO_LIBS_$(PARTITION))" MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER_$(PARTITION)) \
	$(PNR) -log $(PARTITION_DIR)/logs/check_floorplan.log flow/check_floorplan.tcl
check-floorplan-$(TOP): $(TOP_DIR)/4_place.odb flow/check_floorplan.tcl
	LEVEL=$(TOP) LEVEL_DIR=$(TOP_DIR) IN_DB=$< SDC=constraints/$(TOP).sdc \
	MACRO_LEFS="$(MACRO_LEFS_$(TOP))" MACRO_LIBS="$(MACRO_LIBS_$(TOP))" MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER_$(TOP)) \
	$(PNR) -log $(TOP_DIR)/logs/check_floorplan.log flow/check_floorplan.tcl

# Pictures of the placed levels, drawn by OpenROAD from the DEF
.PHONY: picture-$(PARTITION) picture-$(TOP)
picture-$(PARTITION): $(PARTITION_DIR)/6_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(MACRO_LEFS_$(PARTITION))" PICTURE_DEF=$(PARTITION_DIR)/6_place.def \
	PICTURE_PNG=$(PARTITION_DIR)/place.png PICTURE_RESOLUTION=1.0 openroad -no_splash -exit flow/picture.tcl
picture-$(TOP): $(TOP_DIR)/4_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(MACRO_LEFS_$(TOP))" PICTURE_DEF=$(TOP_DIR)/4_place.def \
	PICTURE_PNG=$(TOP_DIR)/place.png PICTURE_RESOLUTION=2.5 openroad -no_splash -exit flow/picture.tcl
