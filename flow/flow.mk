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
# Cell area grows by this factor from the scan netlist to the stitched placement (buffers of high-fanout nets, tie cells)
export CORE_REPAIR_GROWTH := 1.10
export CORE_ASPECT_RATIO := 1.6
export CORE_MARGIN := 10.08
export SCAN_MAP := sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2

# Macros: turned columns on the west and east edges, or an unturned stack four high
export MACRO_LAYOUT ?= columns
export MACRO_CHANNEL := 60.0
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

# Scan: chains by clock port, the first chain's index, and synchronizer first stages by name
export SCAN_CHAINS := clk 2
export SCAN_FIRST_CHAIN := 0
export SCAN_SYNC_FIRST :=
export SCAN_MAX_LENGTH := 2500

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
$(PARTITION_DIR)/6_place.odb: $(PARTITION_DIR)/5_scan.odb flow/place.tcl flow/placed_checks.tcl constraints/$(PARTITION).sdc
	$(call run_stage,$(PARTITION),$<,flow/place.tcl)
$(PARTITION_DIR)/7_stitch.odb: $(PARTITION_DIR)/6_place.odb flow/scan_stitch.tcl flow/scan_trace.tcl flow/placed_checks.tcl
	$(call run_stage,$(PARTITION),$<,flow/scan_stitch.tcl)
$(PARTITION_DIR)/8_groute.odb: $(PARTITION_DIR)/7_stitch.odb flow/global_route.tcl
	$(call run_stage,$(PARTITION),$<,flow/global_route.tcl)

$(PARTITION_DIR)/3_pins.odb: export PIN_ORDER := flow/pins/$(PARTITION).south

.PHONY: floorplan-$(PARTITION) macros-$(PARTITION) pins-$(PARTITION) pdn-$(PARTITION) scan-$(PARTITION) place-$(PARTITION) \
	stitch-$(PARTITION) groute-$(PARTITION)
floorplan-$(PARTITION): $(PARTITION_DIR)/1_floorplan.odb
macros-$(PARTITION): $(PARTITION_DIR)/2_macros.odb
pins-$(PARTITION): $(PARTITION_DIR)/3_pins.odb
pdn-$(PARTITION): $(PARTITION_DIR)/4_pdn.odb
scan-$(PARTITION): $(PARTITION_DIR)/5_scan.odb
place-$(PARTITION): $(PARTITION_DIR)/6_place.odb
stitch-$(PARTITION): $(PARTITION_DIR)/7_stitch.odb
groute-$(PARTITION): $(PARTITION_DIR)/8_groute.odb

# Partition views for the top, from the placed partition until it is routed
$(PARTITION_LIB) $(PARTITION_LEF) &: $(PARTITION_DIR)/7_stitch.odb flow/views.tcl
	mkdir -p $(PARTITION_DIR)/views
	LEVEL=$(PARTITION) LEVEL_DIR=$(PARTITION_DIR) IN_DB=$< SDC=constraints/$(PARTITION).sdc \
	MACRO_LEFS="$(MACRO_LEFS_$(PARTITION))" MACRO_LIBS="$(MACRO_LIBS_$(PARTITION))" MAX_ROUTING_LAYER=Metal5 \
	$(PNR) -log $(PARTITION_DIR)/logs/views.log flow/views.tcl

.PHONY: views-$(PARTITION)
views-$(PARTITION): $(PARTITION_LIB) $(PARTITION_LEF)

# Floorplan and scan targets of each placed level
.PHONY: check-floorplan-$(PARTITION)
check-floorplan-$(PARTITION): $(PARTITION_DIR)/7_stitch.odb flow/check_floorplan.tcl flow/scan_trace.tcl
	LEVEL=$(PARTITION) LEVEL_DIR=$(PARTITION_DIR) IN_DB=$< SDC=constraints/$(PARTITION).sdc \
	MACRO_LEFS="$(MACRO_LEFS_$(PARTITION))" MACRO_LIBS="$(MACRO_LIBS_$(PARTITION))" MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER_$(PARTITION)) \
	$(PNR) -log $(PARTITION_DIR)/logs/check_floorplan.log flow/check_floorplan.tcl

# Pictures of the placed levels, drawn by OpenROAD from the DEF
.PHONY: picture-$(PARTITION)
picture-$(PARTITION): $(PARTITION_DIR)/7_stitch.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(MACRO_LEFS_$(PARTITION))" PICTURE_DEF=$(PARTITION_DIR)/7_stitch.def \
	PICTURE_PNG=$(PARTITION_DIR)/place.png PICTURE_RESOLUTION=1.0 openroad -no_splash -exit flow/picture.tcl

# Early sign-off of the stitched partition
.PHONY: early-$(PARTITION)
early-$(PARTITION): $(PARTITION_DIR)/7_stitch.odb
	signoff run signoff/$(PARTITION).toml --early $(PARTITION_DIR)/7_stitch.def --out $(BUILD)/signoff-early/$(PARTITION)

# Continuous integration of the partition: synthesis through stitched placement from an empty folder,
# then the floorplan and scan check and the equivalence check
.PHONY: ci-$(PARTITION)
ci-$(PARTITION):
	rm -rf $(PARTITION_DIR)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) BUILD=$(BUILD) check-floorplan-$(PARTITION)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) BUILD=$(BUILD) eqcheck-$(PARTITION)
