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
# Cell area grows by this factor from the scan netlist to the stitched placement (a tie cell for each tied pin,
# port buffers, buffers of high-fanout nets)
export CORE_REPAIR_GROWTH := 1.20
export CORE_ASPECT_RATIO := 1.6
export CORE_MARGIN := 10.08
export TIE_LOW_PORT := sg13g2_tielo/L_LO
export TIE_HIGH_PORT := sg13g2_tiehi/L_HI
export TIE_SEPARATION := 2.0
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

# Extraction: capacitance at each corner against the kit's nominal rules; a corner not named keeps them
export RC_SCALES := slow 1.12 fast 0.88

# Power grid
export PDN_M5_WIDTH := 1.8
export PDN_M5_SPACING := 1.98
export PDN_M5_PITCH := 60.48
# Metal5 straps sit between two rails (row height 3.78, strap 1.8), so that the rails' via stacks up to TopMetal1 pass beside them
export PDN_M5_OFFSET := 5.67
export PDN_TM1_WIDTH := 5.0
export PDN_TM1_SPACING := 5.0
# TopMetal1 pitch is a whole number of sites, so that the top's straps can continue the partition's below it
export PDN_TM1_PITCH := 33.6
export PDN_TM1_OFFSET := 10.0
export PDN_RAIL_VIA_COLUMNS := 2

# Placement
export PLACE_DENSITY := 0.60

# Timing corners after the clock tree: the slow corner for setup, the fast one for hold, both timed in one session
export LIB_slow := $(SLOW_LIB)
export LIB_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export LIB_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_slow := $(SRAM_SLOW_LIB)
SRAM_LIB_typ := $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
SRAM_LIB_fast := $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# Clock tree: clusters within the kit's fanout limit of 8
export CTS_CLUSTER_SIZE := 8
export HOLD_SLACK_MARGIN := 0.1
# Routed ECO: hold pads on paths with less setup slack than this, read on the nominal wires of the ECO's own
# extraction, are shortened, trying the delay cells fastest first
export HOLD_PAD_SETUP_MARGIN := 0.3
export HOLD_PAD_CELLS := sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# Routing: every port that switches gets a buffer, the clock and the test controls excepted. Inverters,
# hold delay cells, diodes and tie cells count as such a buffer.
export PORT_BUFFER_CELL := sg13g2_buf_4
export PORT_BUFFER_PATTERN := sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_antennanp sg13g2_tie*
export UNBUFFERED_PORTS = clk $(TEST_CONTROL_PORTS)
export ANTENNA_CELL := sg13g2_antennanp
export ANTENNA_MARGIN := 30
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM_NAME).gds
export GDS_LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map

# Scan: chains by clock port, the first chain's index, and synchronizer first stages by name
export SCAN_CHAINS := clk 2
export SCAN_FIRST_CHAIN := 0
export SCAN_SYNC_FIRST :=
export SCAN_MAX_LENGTH := 2500
export TEST_CONTROL_PORTS := scan_en scan_mode

PARTITION_DIR := $(BUILD)/$(PARTITION)
TOP_DIR := $(BUILD)/$(TOP)

# Run one stage script on the previous stage's database, with a log of its own
define run_stage
	mkdir -p $(@D)/logs
	LEVEL=$(1) LEVEL_DIR=$(@D) STAGE=$(notdir $(basename $@)) IN_DB=$(2) NETLIST=$(@D)/synth.v SDC=constraints/$(1).sdc \
	MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER_$(1)) \
	$(4) $(PNR) -log $(@D)/logs/$(notdir $(basename $@)).log $(3)
endef

MAX_ROUTING_LAYER_rtr_port_pair := Metal5
MAX_ROUTING_LAYER_frymburk_rtr := TopMetal1

# Partition stages
$(PARTITION_DIR)/1_floorplan.odb: $(PARTITION_DIR)/synth.v flow/flow.mk flow/load.tcl flow/floorplan.tcl flow/tracks.tcl
	$(call run_stage,$(PARTITION),,flow/floorplan.tcl)
$(PARTITION_DIR)/2_macros.odb: $(PARTITION_DIR)/1_floorplan.odb flow/macros.tcl
	$(call run_stage,$(PARTITION),$<,flow/macros.tcl)
$(PARTITION_DIR)/3_pins.odb: $(PARTITION_DIR)/2_macros.odb flow/pins.tcl flow/pins/$(PARTITION).south
	$(call run_stage,$(PARTITION),$<,flow/pins.tcl)
$(PARTITION_DIR)/4_pdn.odb: $(PARTITION_DIR)/3_pins.odb flow/pdn.tcl
	$(call run_stage,$(PARTITION),$<,flow/pdn.tcl)
$(PARTITION_DIR)/5_scan.odb: $(PARTITION_DIR)/4_pdn.odb flow/scan_swap.tcl flow/dead_cells.tcl
	$(call run_stage,$(PARTITION),$<,flow/scan_swap.tcl)
$(PARTITION_DIR)/6_place.odb: $(PARTITION_DIR)/5_scan.odb flow/place.tcl flow/placed_checks.tcl constraints/$(PARTITION).sdc
	$(call run_stage,$(PARTITION),$<,flow/place.tcl)
$(PARTITION_DIR)/7_stitch.odb: $(PARTITION_DIR)/6_place.odb flow/scan_stitch.tcl flow/scan_trace.tcl flow/placed_checks.tcl flow/dead_cells.tcl
	$(call run_stage,$(PARTITION),$<,flow/scan_stitch.tcl)
# Every stage after the stitch is timed at both corners, and every stage after the tree with propagated clocks.
# The settings go on the command line, because target variables would pass to the earlier stages too.
PARTITION_CORNERS = TIMING_CORNERS="slow fast" MACRO_LIBS_slow=$(SRAM_LIB_slow) MACRO_LIBS_fast=$(SRAM_LIB_fast)
PARTITION_TREE = $(PARTITION_CORNERS) CLOCK_TREE_BUILT=1

$(PARTITION_DIR)/8_cts.odb: $(PARTITION_DIR)/7_stitch.odb flow/cts.tcl flow/placed_checks.tcl
	$(call run_stage,$(PARTITION),$<,flow/cts.tcl,$(PARTITION_CORNERS))
$(PARTITION_DIR)/9_groute.odb: $(PARTITION_DIR)/8_cts.odb flow/global_route.tcl
	$(call run_stage,$(PARTITION),$<,flow/global_route.tcl,$(PARTITION_TREE))
$(PARTITION_DIR)/10_route.odb: $(PARTITION_DIR)/9_groute.odb flow/route.tcl
	$(call run_stage,$(PARTITION),$<,flow/route.tcl,$(PARTITION_TREE))
$(PARTITION_DIR)/11_fill.odb: $(PARTITION_DIR)/10_route.odb flow/fill.tcl
	$(call run_stage,$(PARTITION),$<,flow/fill.tcl,$(PARTITION_TREE))
$(PARTITION_DIR)/12_eco.odb: $(PARTITION_DIR)/11_fill.odb flow/eco.tcl flow/dead_cells.tcl
	$(call run_stage,$(PARTITION),$<,flow/eco.tcl,$(PARTITION_TREE))
$(PARTITION_DIR)/final.odb: $(PARTITION_DIR)/12_eco.odb flow/final.tcl
	$(call run_stage,$(PARTITION),$<,flow/final.tcl,$(PARTITION_TREE))

# The top's TopMetal2 pairs cross each partition within this band of its north and south edges, so the partition's
# own TopMetal2 fill stays out of it
PARTITION_TM2_BAND = $(shell python3 -c 'print($(TOP_PDN_INSET) + 2 * $(TOP_PDN_TM2_WIDTH) + $(TOP_PDN_TM2_SPACING))')

# Stream the final layout with the kit's cells and the SRAM's own GDS, then add active and metal fill
$(PARTITION_DIR)/final.gds: $(PARTITION_DIR)/final.odb flow/gds.py flow/fill.py
	cd $(PARTITION_DIR) && $(GDS_RUN) $(CURDIR)/flow/gds.py -rd design=final.def -rd gds=unfilled.gds \
		-rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS_$(PARTITION))" -rd cells="$(GDS_CELLS)" -rd layer_map=$(GDS_LAYER_MAP) \
		> logs/gds.log 2>&1 || { tail -20 logs/gds.log; exit 1; }
	tail -3 $(PARTITION_DIR)/logs/gds.log
	$(GDS_RUN) flow/fill.py -rd input=$(PARTITION_DIR)/unfilled.gds -rd gds=$@ -rd blocks=$(SRAM_NAME) \
		-rd tm2_band=$(PARTITION_TM2_BAND) -rd threads=$(THREADS) \
		> $(PARTITION_DIR)/logs/fill.log 2>&1 || { tail -20 $(PARTITION_DIR)/logs/fill.log; exit 1; }
	tail -10 $(PARTITION_DIR)/logs/fill.log

# Timing with the fill's capacitance: the routed layout is extracted and timed as it is, then again with the fill
# squares of the GDS added as a grounded net
.PHONY: fill-timing-$(PARTITION)
fill-timing-$(PARTITION): $(PARTITION_DIR)/final.gds flow/fill_shapes.py flow/fill_timing.tcl flow/top_extract.tcl
	$(GDS_RUN) flow/fill_shapes.py -rd gds=$(PARTITION_DIR)/final.gds -rd shapes=$(PARTITION_DIR)/fill_shapes.txt
	LEVEL=$(PARTITION) LEVEL_DIR=$(PARTITION_DIR) IN_DB=$(PARTITION_DIR)/final.odb SDC=constraints/$(PARTITION).sdc \
	MACRO_LEFS="$(MACRO_LEFS_$(PARTITION))" MACRO_LIBS= MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER_$(PARTITION)) \
	FILL_SHAPES=$(PARTITION_DIR)/fill_shapes.txt $(PARTITION_TREE) $(PNR) -log $(PARTITION_DIR)/logs/fill_timing.log \
	flow/fill_timing.tcl

$(PARTITION_DIR)/3_pins.odb: export PIN_ORDER := flow/pins/$(PARTITION).south

.PHONY: floorplan-$(PARTITION) macros-$(PARTITION) pins-$(PARTITION) pdn-$(PARTITION) scan-$(PARTITION) place-$(PARTITION) \
	stitch-$(PARTITION) cts-$(PARTITION) groute-$(PARTITION) route-$(PARTITION) fill-$(PARTITION) eco-$(PARTITION) \
	final-$(PARTITION) gds-$(PARTITION)
floorplan-$(PARTITION): $(PARTITION_DIR)/1_floorplan.odb
macros-$(PARTITION): $(PARTITION_DIR)/2_macros.odb
pins-$(PARTITION): $(PARTITION_DIR)/3_pins.odb
pdn-$(PARTITION): $(PARTITION_DIR)/4_pdn.odb
scan-$(PARTITION): $(PARTITION_DIR)/5_scan.odb
place-$(PARTITION): $(PARTITION_DIR)/6_place.odb
stitch-$(PARTITION): $(PARTITION_DIR)/7_stitch.odb
cts-$(PARTITION): $(PARTITION_DIR)/8_cts.odb
groute-$(PARTITION): $(PARTITION_DIR)/9_groute.odb
route-$(PARTITION): $(PARTITION_DIR)/10_route.odb
fill-$(PARTITION): $(PARTITION_DIR)/11_fill.odb
eco-$(PARTITION): $(PARTITION_DIR)/12_eco.odb
final-$(PARTITION): $(PARTITION_DIR)/final.odb
gds-$(PARTITION): $(PARTITION_DIR)/final.gds

# Partition views for the top, from the routed partition, one corner a session. The constraints lose their
# driving cells, which the timing model would otherwise count into every arc.
$(PARTITION_DIR)/views/view.sdc: constraints/$(PARTITION).sdc
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

view_session = LEVEL=$(PARTITION) LEVEL_DIR=$(PARTITION_DIR) IN_DB=$(PARTITION_DIR)/final.odb SDC=$(PARTITION_DIR)/views/view.sdc \
	SPEF=$(PARTITION_DIR)/final.spef MACRO_LEFS="$(MACRO_LEFS_$(PARTITION))" MACRO_LIBS= TIMING_CORNERS=$(1) \
	MACRO_LIBS_$(1)=$(SRAM_LIB_$(1)) CLOCK_TREE_BUILT=1 VIEW_LEF=$(2) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER_$(PARTITION)) \
	$(PNR) -log $(PARTITION_DIR)/logs/views_$(1).log flow/views.tcl

$(PARTITION_LIB) $(PARTITION_LEF) &: $(PARTITION_DIR)/final.odb $(PARTITION_DIR)/views/view.sdc flow/views.tcl
	$(call view_session,slow,$(PARTITION_LEF))
$(PARTITION_DIR)/views/$(PARTITION)_typ.lib: $(PARTITION_DIR)/final.odb $(PARTITION_DIR)/views/view.sdc flow/views.tcl
	$(call view_session,typ,)
$(PARTITION_DIR)/views/$(PARTITION)_fast.lib: $(PARTITION_DIR)/final.odb $(PARTITION_DIR)/views/view.sdc flow/views.tcl
	$(call view_session,fast,)

.PHONY: views-$(PARTITION)
views-$(PARTITION): $(PARTITION_LIB) $(PARTITION_LEF) $(PARTITION_DIR)/views/$(PARTITION)_typ.lib \
	$(PARTITION_DIR)/views/$(PARTITION)_fast.lib

# Floorplan and scan targets of each placed level
.PHONY: check-floorplan-$(PARTITION)
check-floorplan-$(PARTITION): $(PARTITION_DIR)/7_stitch.odb flow/check_floorplan.tcl flow/scan_trace.tcl
	LEVEL=$(PARTITION) LEVEL_DIR=$(PARTITION_DIR) IN_DB=$< SDC=constraints/$(PARTITION).sdc \
	MACRO_LEFS="$(MACRO_LEFS_$(PARTITION))" MACRO_LIBS="$(MACRO_LIBS_$(PARTITION))" MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER_$(PARTITION)) \
	$(PNR) -log $(PARTITION_DIR)/logs/check_floorplan.log flow/check_floorplan.tcl

# Pictures of the placed levels, drawn from the DEF
.PHONY: picture-$(PARTITION)
picture-$(PARTITION): $(PARTITION_DIR)/7_stitch.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(MACRO_LEFS_$(PARTITION))" PICTURE_DEF=$(PARTITION_DIR)/7_stitch.def \
	PICTURE_PNG=$(PARTITION_DIR)/place.png PICTURE_RESOLUTION=3.0 $(DEF_RUN) flow/picture.tcl

.PHONY: picture-route-$(PARTITION)
picture-route-$(PARTITION): $(PARTITION_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(MACRO_LEFS_$(PARTITION))" PICTURE_DEF=$(PARTITION_DIR)/final.def \
	PICTURE_PNG=$(PARTITION_DIR)/route.png PICTURE_RESOLUTION=3.0 $(DEF_RUN) flow/picture.tcl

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
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) BUILD=$(BUILD) equivalence-$(PARTITION)
