# Layout stages of the top

# Floorplan: the channels follow from the partition's width and the TopMetal1 pitch, and must stay within this
export TOP_CHANNEL_MAX := 25.0
export TOP_SIDE_MARGIN := 10.08
# Pin strip: a margin below the rows, and rows for the link ports' buffers
export TOP_PORT_MARGIN := 3.78
export TOP_PORT_ROWS := 3
export TOP_PORT_BUFFER := sg13g2_buf_2
export TOP_ROUTING_BAND := 170.0
export TOP_NORTH_MARGIN := 7.56
export TOP_UTILIZATION := 54
# Cell area of the logic outside the loop fence grows by this factor from the scan netlist to the routed layout
# after its ECO (1.70 measured for the logic of no single group and 2.0 to 2.3 for the crossbar strips, whose outputs
# cross the band; the whole top 1.49): repair buffers, diodes, trees, hold buffers and the routed repair's aim
export TOP_REPAIR_GROWTH := 1.75

# Allocation loop fence: density of its synthesized cells and width over height. The loop grows 1.53 times to the
# routed layout, so above 0.40 the fence ends over the 54% that the top's logic may fill; at 3 to 1 the placed loop
# missed by 0.83 ns, against +0.18 ns at 2.5 to 1.
export TOP_LOOP_DENSITY := 0.40
export TOP_LOOP_ASPECT := 2.5
export TOP_SLICE_DENSITY := 0.45

# Pins
export TOP_NORTH_PIN_PITCH := 3.84

# Power grid: TopMetal1 down, TopMetal2 across, a TopMetal2 supply bus and its taps on the north edge
# TopMetal1 straps continue the partitions' own, so they share their width, spacing and pitch
export TOP_PDN_TM1_WIDTH := $(PDN_TM1_WIDTH)
export TOP_PDN_TM1_SPACING := $(PDN_TM1_SPACING)
export TOP_PDN_TM1_PITCH := $(PDN_TM1_PITCH)
export TOP_PDN_TM2_WIDTH := 10.0
export TOP_PDN_TM2_SPACING := 5.0
export TOP_PDN_TM2_PITCH := 60.0
export TOP_PDN_INSET := 5.0
# A narrower pair over the pin strip's three rows
export TOP_PDN_STRIP_WIDTH := 4.0
export TOP_PDN_STRIP_SPACING := 3.0
export TOP_PDN_FEEDS := 8
export TOP_PDN_FEED_WIDTH := 10.0
export TOP_PDN_BUS_WIDTH := 20.0
export TOP_PDN_TAPS := 5
export TOP_PDN_TAP_WIDTH := 15.0
export TOP_PDN_TAP_HEIGHT := 10.0

# Placement
export TOP_PLACE_DENSITY := 0.62
export TOP_SCAN_FANOUT := 8
export TOP_SCAN_BUFFER := sg13g2_buf_4
export TOP_SCAN_ROOT_BUFFER := sg13g2_buf_16
export TOP_RESET_FANOUT := 8
export TOP_RESET_BUFFER := sg13g2_buf_8

# Slew and capacitance margins of the placement repair in percent, because the routes are not repaired for them
# again and came out up to 3% over the limits on some layouts
export TOP_SLEW_MARGIN := 20
export TOP_CAP_MARGIN := 20

# Setup margin of the repairs ahead of detailed routing, for what the extracted wires at the slow corner cost over
# the estimates
TOP_SETUP_MARGIN ?= 0.5
export TOP_SETUP_MARGIN

# Clock tree: the partitions' own chains from the port, a buffer every so many um, and the chains that delay the
# top's registers to the partitions' registers and axi_clk to clk at the crossing registers
export TOP_CLOCK_TRUNK_BUFFER := sg13g2_buf_8
export TOP_CLOCK_TRUNK_SPACING := 300
export TOP_CLOCK_DELAY_BUFFER := sg13g2_buf_2
# On the routed layout the top's registers are clocked this much after the latest partition's registers
export TOP_CLOCK_LINK_MARGIN := 0.15

# Global route: options of the setup repair that are the router's own come from tools/
TOP_ROUTE_REPAIR_OPTIONS ?=
export TOP_ROUTE_REPAIR_OPTIONS


# Repair on the routed layout: the command comes from tools/, and the stage stops without one
TOP_ECO_REPAIR ?=
export TOP_ECO_REPAIR
export TOP_ROUTED_SLEW_MARGIN := 10
export TOP_ROUTED_CAP_MARGIN := 10
# Setup margin of the ECO's sizing and buffering on wires scaled as sign-off reads them: the fill, timed as grounded
# wires, cost up to 0.19 ns on the crossbar's nets into the partitions' xout pins (-0.141 ns filled at 0.05)
export TOP_ECO_SIZE_MARGIN := 0.25

TOP_STAGE_SDC := constraints/$(TOP).sdc

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v $(PARTITION_LIB) $(PARTITION_LEF) flow/top.mk flow/load.tcl flow/top_floorplan.tcl flow/top_groups.tcl flow/tracks.tcl
	$(call run_stage,$(TOP),,flow/top_floorplan.tcl)
$(TOP_DIR)/pins.odb: $(TOP_DIR)/floorplan.odb flow/top_pins.tcl
	$(call run_stage,$(TOP),$<,flow/top_pins.tcl)
$(TOP_DIR)/scan.odb: $(TOP_DIR)/pins.odb flow/scan_swap.tcl flow/dead_cells.tcl
	$(call run_stage,$(TOP),$<,flow/scan_swap.tcl)
$(TOP_DIR)/regions.odb: $(TOP_DIR)/scan.odb flow/top_regions.tcl flow/top_groups.tcl
	$(call run_stage,$(TOP),$<,flow/top_regions.tcl)
$(TOP_DIR)/pdn.odb: $(TOP_DIR)/regions.odb flow/top_pdn.tcl
	$(call run_stage,$(TOP),$<,flow/top_pdn.tcl)
$(TOP_DIR)/global_place.odb: $(TOP_DIR)/pdn.odb flow/top_place.tcl flow/top_fences.tcl $(TOP_STAGE_SDC)
	$(call run_stage,$(TOP),$<,flow/top_place.tcl)
$(TOP_DIR)/stitch.odb: $(TOP_DIR)/global_place.odb flow/top_scan_stitch.tcl flow/top_trees.tcl
	$(call run_stage,$(TOP),$<,flow/top_scan_stitch.tcl)
$(TOP_DIR)/placed.odb: $(TOP_DIR)/stitch.odb flow/top_repair.tcl flow/top_fences.tcl $(TOP_STAGE_SDC)
	$(call run_stage,$(TOP),$<,flow/top_repair.tcl)
$(TOP_DIR)/global_route.odb: $(TOP_DIR)/placed.odb flow/top_route.tcl flow/top_fences.tcl
	$(call run_stage,$(TOP),$<,flow/top_route.tcl)

# Every stage from the clock tree on is timed at the slow and fast corners, each with the partition's own view,
# and every stage after it with propagated clocks
TOP_PARTITION_FAST_LIB = $(patsubst %_slow.lib,%_fast.lib,$(PARTITION_LIB))
TOP_CORNERS = TIMING_CORNERS="slow fast" MACRO_LIBS_slow=$(PARTITION_LIB) MACRO_LIBS_fast=$(TOP_PARTITION_FAST_LIB)
TOP_TREE = $(TOP_CORNERS) CLOCK_TREE_BUILT=1

$(TOP_DIR)/cts.odb: $(TOP_DIR)/global_route.odb $(TOP_PARTITION_FAST_LIB) flow/top_cts.tcl flow/top_balance.tcl flow/top_latency.tcl flow/top_fences.tcl $(TOP_STAGE_SDC)
	$(call run_stage,$(TOP),$<,flow/top_cts.tcl,$(TOP_CORNERS))
$(TOP_DIR)/groute.odb: $(TOP_DIR)/cts.odb flow/top_groute.tcl flow/top_fences.tcl
	$(call run_stage,$(TOP),$<,flow/top_groute.tcl,$(TOP_TREE))
$(TOP_DIR)/droute.odb: $(TOP_DIR)/groute.odb flow/top_droute.tcl flow/top_extract.tcl
	$(call run_stage,$(TOP),$<,flow/top_droute.tcl,$(TOP_TREE))
$(TOP_DIR)/fill.odb: $(TOP_DIR)/droute.odb flow/top_fill.tcl
	$(call run_stage,$(TOP),$<,flow/top_fill.tcl,$(TOP_TREE))
$(TOP_DIR)/eco.odb: $(TOP_DIR)/fill.odb flow/top_eco.tcl flow/top_balance.tcl flow/top_extract.tcl flow/dead_cells.tcl
	$(call run_stage,$(TOP),$<,flow/top_eco.tcl,$(TOP_TREE))
$(TOP_DIR)/antenna_nets.txt: $(TOP_DIR)/eco.odb flow/antenna_nets.tcl
	IN_DEF=$(TOP_DIR)/eco.def OUT_NETS=$@ MACRO_LEFS="$(MACRO_LEFS_$(TOP))" \
		$(DEF_RUN) flow/antenna_nets.tcl > $(TOP_DIR)/logs/antenna_nets.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/logs/antenna_nets.log; exit 1; }
	tail -1 $(TOP_DIR)/logs/antenna_nets.log
$(TOP_DIR)/antenna.odb: $(TOP_DIR)/eco.odb $(TOP_DIR)/antenna_nets.txt flow/top_antenna.tcl flow/top_fences.tcl
	$(call run_stage,$(TOP),$<,flow/top_antenna.tcl,$(TOP_TREE) ANTENNA_NETS=$(TOP_DIR)/antenna_nets.txt)
$(TOP_DIR)/final.odb: $(TOP_DIR)/antenna.odb flow/top_final.tcl flow/top_extract.tcl
	$(call run_stage,$(TOP),$<,flow/top_final.tcl,$(TOP_TREE))

.PHONY: top-floorplan top-pins top-scan top-regions top-pdn top-global-place top-stitch top-place top-route top-cts \
	top-groute top-droute top-fill top-eco top-antenna top-final
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pins: $(TOP_DIR)/pins.odb
top-scan: $(TOP_DIR)/scan.odb
top-regions: $(TOP_DIR)/regions.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-global-place: $(TOP_DIR)/global_place.odb
top-stitch: $(TOP_DIR)/stitch.odb
top-place: $(TOP_DIR)/placed.odb
top-route: $(TOP_DIR)/global_route.odb
top-cts: $(TOP_DIR)/cts.odb
top-groute: $(TOP_DIR)/groute.odb
top-droute: $(TOP_DIR)/droute.odb
top-fill: $(TOP_DIR)/fill.odb
top-eco: $(TOP_DIR)/eco.odb
top-antenna: $(TOP_DIR)/antenna.odb
top-final: $(TOP_DIR)/final.odb

# Stream the final layout with the kit's cells, the SRAM and the partition's own GDS, whose fill comes along, then
# fill the top's own area around the partitions
TOP_PARTITION_GDS ?= $(PARTITION_DIR)/final.gds
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(TOP_PARTITION_GDS) flow/top_gds.py flow/fill.py
	$(GDS_RUN) flow/top_gds.py -rd design=$(TOP_DIR)/final.def -rd gds=$(TOP_DIR)/unfilled.gds -rd partition=$(PARTITION) \
		-rd lefs="$(abspath $(TECH_LEF) $(SC_LEF) $(PARTITION_LEF))" -rd cells="$(GDS_CELLS)" \
		-rd blocks=$(abspath $(TOP_PARTITION_GDS)) -rd layer_map=$(GDS_LAYER_MAP) \
		> $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }
	tail -3 $(TOP_DIR)/logs/gds.log
	$(GDS_RUN) flow/fill.py -rd input=$(TOP_DIR)/unfilled.gds -rd gds=$@ -rd blocks=$(PARTITION) -rd threads=$(THREADS) \
		> $(TOP_DIR)/logs/fill.log 2>&1 || { tail -20 $(TOP_DIR)/logs/fill.log; exit 1; }
	tail -10 $(TOP_DIR)/logs/fill.log

.PHONY: top-gds
top-gds: $(TOP_DIR)/final.gds

# Utilization of the top's own cells over its placeable area
TOP_UTILIZATION_DB ?= $(TOP_DIR)/placed.odb
.PHONY: top-utilization
top-utilization: $(TOP_UTILIZATION_DB) flow/top_utilization.tcl
	LEVEL=$(TOP) LEVEL_DIR=$(TOP_DIR) IN_DB=$(TOP_UTILIZATION_DB) SDC=$(TOP_STAGE_SDC) \
	MACRO_LEFS="$(MACRO_LEFS_$(TOP))" MACRO_LIBS="$(MACRO_LIBS_$(TOP))" MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER_$(TOP)) \
	$(PNR) -log $(TOP_DIR)/logs/utilization.log flow/top_utilization.tcl

# Timing of the routed top with its own fill squares as grounded wires, against the same layout without them
.PHONY: fill-timing-$(TOP)
fill-timing-$(TOP): $(TOP_DIR)/final.gds flow/fill_shapes.py flow/fill_timing.tcl flow/top_extract.tcl
	$(GDS_RUN) flow/fill_shapes.py -rd gds=$(TOP_DIR)/final.gds -rd shapes=$(TOP_DIR)/fill_shapes.txt
	LEVEL=$(TOP) LEVEL_DIR=$(TOP_DIR) IN_DB=$(TOP_DIR)/final.odb SDC=$(TOP_STAGE_SDC) \
	MACRO_LEFS="$(MACRO_LEFS_$(TOP))" MACRO_LIBS= MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER_$(TOP)) \
	FILL_SHAPES=$(TOP_DIR)/fill_shapes.txt $(TOP_TREE) $(PNR) -log $(TOP_DIR)/logs/fill_timing.log \
	flow/fill_timing.tcl

# Pictures, drawn from the DEF
.PHONY: top-picture
top-picture: $(TOP_DIR)/placed.odb flow/top_picture.tcl
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(MACRO_LEFS_$(TOP))" PICTURE_DEF=$(TOP_DIR)/placed.def \
	PICTURE_PNG=$(TOP_DIR)/top_place.png PICTURE_RESOLUTION=3.2 $(DEF_RUN) flow/top_picture.tcl

# Picture of the routed top, coarse enough to stay a small file
$(TOP_DIR)/final.png: $(TOP_DIR)/final.odb flow/top_picture.tcl
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(MACRO_LEFS_$(TOP))" PICTURE_DEF=$(TOP_DIR)/final.def \
	PICTURE_PNG=$@ PICTURE_RESOLUTION=4.5 $(DEF_RUN) flow/top_picture.tcl
.PHONY: top-picture-route
top-picture-route: $(TOP_DIR)/final.png

# Early sign-off on the placed top
.PHONY: top-early
top-early: $(TOP_DIR)/placed.odb
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/placed.def --out $(BUILD)/signoff-early/$(TOP)

# Floorplan and scan targets of the placed top, whose own chains are 8 on clk and 9 on axi_clk
.PHONY: check-floorplan-$(TOP)
check-floorplan-$(TOP): export SCAN_CHAINS := clk 1 axi_clk 1
check-floorplan-$(TOP): export SCAN_FIRST_CHAIN := 8
check-floorplan-$(TOP): $(TOP_DIR)/placed.odb flow/check_floorplan.tcl flow/scan_trace.tcl
	LEVEL=$(TOP) LEVEL_DIR=$(TOP_DIR) IN_DB=$< SDC=$(TOP_STAGE_SDC) \
	MACRO_LEFS="$(MACRO_LEFS_$(TOP))" MACRO_LIBS="$(MACRO_LIBS_$(TOP))" MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER_$(TOP)) \
	$(PNR) -log $(TOP_DIR)/logs/check_floorplan.log flow/check_floorplan.tcl

# Hand-off views of the top, one corner a session, in func mode, with the partitions timed by their own views
$(TOP_DIR)/views/view.sdc: constraints/$(TOP).sdc
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

top_view_session = LEVEL=$(TOP) LEVEL_DIR=$(TOP_DIR) IN_DB=$(TOP_DIR)/final.odb SDC=$(TOP_DIR)/views/view.sdc \
	SPEF=$(TOP_DIR)/final.spef MACRO_LEFS="$(MACRO_LEFS_$(TOP))" MACRO_LIBS= TIMING_CORNERS=$(1) \
	MACRO_LIBS_$(1)=$(PARTITION_DIR)/views/$(PARTITION)_$(1).lib CLOCK_TREE_BUILT=1 VIEW_LEF=$(2) \
	MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER_$(TOP)) SIGNOFF_MODE=func \
	$(PNR) -log $(TOP_DIR)/logs/views_$(1).log flow/views.tcl

TOP_VIEW_INPUTS = $(TOP_DIR)/final.odb $(TOP_DIR)/views/view.sdc flow/views.tcl
$(TOP_DIR)/views/$(TOP)_slow.lib $(TOP_DIR)/views/$(TOP).lef &: $(TOP_VIEW_INPUTS) $(PARTITION_LIB)
	$(call top_view_session,slow,$(TOP_DIR)/views/$(TOP).lef)
$(TOP_DIR)/views/$(TOP)_typ.lib: $(TOP_VIEW_INPUTS) $(PARTITION_DIR)/views/$(PARTITION)_typ.lib
	$(call top_view_session,typ,)
$(TOP_DIR)/views/$(TOP)_fast.lib: $(TOP_VIEW_INPUTS) $(TOP_PARTITION_FAST_LIB)
	$(call top_view_session,fast,)

.PHONY: views-$(TOP)
views-$(TOP): $(TOP_DIR)/views/$(TOP)_slow.lib $(TOP_DIR)/views/$(TOP)_typ.lib $(TOP_DIR)/views/$(TOP)_fast.lib

# Timing sessions on a level's final netlist and its extracted wires at both corners, for the hand-off constraints.
# They run outside the layout tool (DEF_RUN), in which the helper that the constraints source measures the tree
# by another path.
TIMING_SESSION_SCRIPTS := flow/timing_session.tcl
SESSION_VIEWS_$(PARTITION) = $(PARTITION_CORNERS) MACRO_LEFS="$(MACRO_LEFS_$(PARTITION))"
SESSION_VIEWS_$(TOP) = $(TOP_CORNERS) MACRO_LEFS="$(MACRO_LEFS_$(TOP))"
# In func mode axi_clk is generated at its own input port, which clk does not reach inside the block (STA-1062)
TIMING_SESSION_EXPECTED := STA-1062

# Run one session in a folder of its own, and fail on any message not expected: level, mode, constraints, script,
# folder, settings
define timing_session
mkdir -p $(5); \
echo "timing session: $(1) $(2) with $(3), log $(5)/session.log"; \
LEVEL=$(1) SIGNOFF_MODE=$(2) SDC=$(3) NETLIST=$(BUILD)/$(1)/final.v SPEF=$(BUILD)/$(1)/final.spef SESSION_DIR=$(5) \
	$(SESSION_VIEWS_$(1)) $(6) $(DEF_RUN) -threads $(THREADS) $(4) > $(5)/session.log 2>&1 \
	|| { tail -20 $(5)/session.log; echo "timing session: $(1) $(2) failed"; exit 1; }; \
unexpected=$$(grep -E '^\[(WARNING|ERROR)|^Error' $(5)/session.log | grep -v -E '$(TIMING_SESSION_EXPECTED)' || true); \
if [ -n "$$unexpected" ]; then \
	echo "$$unexpected" | head -5; \
	echo "timing session: $(1) $(2), $$(echo "$$unexpected" | wc -l) unexpected messages"; \
	exit 1; \
fi
endef

# Hand-off constraints, one file a mode for each level, written after the tree with every port delay as a number
# against the register that the project's constraints chose
HANDOFF_MODES := func shift
HANDOFF_SDCS := $(foreach level,$(PARTITION) $(TOP),$(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(level)/handoff/$(level)_$(mode).sdc))

$(PARTITION_DIR)/handoff/$(PARTITION)_%.sdc: $(PARTITION_DIR)/final.odb constraints/$(PARTITION).sdc flow/handoff_sdc.tcl \
		$(TIMING_SESSION_SCRIPTS)
	@$(call timing_session,$(PARTITION),$*,constraints/$(PARTITION).sdc,flow/handoff_sdc.tcl,$(@D)/sdc-$*,OUT_SDC=$@)
	@grep '^handoff sdc: ' $(@D)/sdc-$*/session.log
$(TOP_DIR)/handoff/$(TOP)_%.sdc: $(TOP_DIR)/final.odb $(PARTITION_LIB) $(TOP_PARTITION_FAST_LIB) constraints/$(TOP).sdc \
		flow/handoff_sdc.tcl $(TIMING_SESSION_SCRIPTS)
	@$(call timing_session,$(TOP),$*,constraints/$(TOP).sdc,flow/handoff_sdc.tcl,$(@D)/sdc-$*,OUT_SDC=$@)
	@grep '^handoff sdc: ' $(@D)/sdc-$*/session.log

.PHONY: handoff-sdc
handoff-sdc: $(HANDOFF_SDCS)

# Link pin order for the link-layer blocks, from each level's final DEF and held to the flow's order. The top
# holds the four partitions side by side.
HANDOFF_PIN_ORDERS := $(PARTITION_DIR)/handoff/$(PARTITION)_link_pins.csv $(TOP_DIR)/handoff/$(TOP)_link_pins.csv
$(PARTITION_DIR)/handoff/$(PARTITION)_link_pins.csv: $(PARTITION_DIR)/final.odb flow/pins/$(PARTITION).south flow/pin_order.py
	mkdir -p $(@D)
	python3 flow/pin_order.py --name $(PARTITION) --def $(PARTITION_DIR)/final.def --order flow/pins/$(PARTITION).south -o $@
$(TOP_DIR)/handoff/$(TOP)_link_pins.csv: $(TOP_DIR)/final.odb flow/pins/$(PARTITION).south flow/pin_order.py
	mkdir -p $(@D)
	python3 flow/pin_order.py --name $(TOP) --def $(TOP_DIR)/final.def --order flow/pins/$(PARTITION).south --pairs 4 -o $@

.PHONY: handoff-pin-order handoff-pin-order-bad-case
handoff-pin-order: $(HANDOFF_PIN_ORDERS)

# The partition's order with its first two link pins swapped, which the final DEF must contradict
PIN_ORDER_BAD_DIR := $(BUILD)/checks/pin-order-bad-case
handoff-pin-order-bad-case: $(PARTITION_DIR)/final.odb flow/pin_order.py
	rm -rf $(PIN_ORDER_BAD_DIR)
	mkdir -p $(PIN_ORDER_BAD_DIR)
	sed -f tests/cases/pin_order_swap.sed flow/pins/$(PARTITION).south > $(PIN_ORDER_BAD_DIR)/$(PARTITION).south
	! cmp -s flow/pins/$(PARTITION).south $(PIN_ORDER_BAD_DIR)/$(PARTITION).south
	@set +e; \
	python3 flow/pin_order.py --name $(PARTITION) --def $(PARTITION_DIR)/final.def --order $(PIN_ORDER_BAD_DIR)/$(PARTITION).south \
		-o $(PIN_ORDER_BAD_DIR)/$(PARTITION)_link_pins.csv 2>&1 | tee $(PIN_ORDER_BAD_DIR)/run.log; \
	if [ $${PIPESTATUS[0]} -eq 0 ]; then echo "handoff-pin-order-bad-case: the order passed on a bad input"; exit 1; fi; \
	python3 checks/log_verdict.py $(PIN_ORDER_BAD_DIR)/run.log --name "handoff-pin-order-bad-case, the fault seen" \
		--require "departs from the flow's at position 1: rx0_valid where the flow has rx0_vc" \
		--require '^pin order $(PARTITION): FAIL$$' && echo "handoff-pin-order-bad-case: caught"

# Collect the hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF, SDC and link pin order
HANDOFF_DIR := $(BUILD)/handoff
.PHONY: handoff
handoff: views-$(TOP) views-$(PARTITION) $(TOP_DIR)/final.gds $(PARTITION_DIR)/final.gds $(HANDOFF_SDCS) $(HANDOFF_PIN_ORDERS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/$(TOP) $(HANDOFF_DIR)/$(PARTITION)
	cp $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(TOP_DIR)/views/*.lef $(TOP_DIR)/views/*.lib \
		$(filter $(TOP_DIR)/%,$(HANDOFF_SDCS) $(HANDOFF_PIN_ORDERS)) $(HANDOFF_DIR)/$(TOP)/
	cp $(PARTITION_DIR)/final.gds $(PARTITION_DIR)/final.v $(PARTITION_DIR)/final.spef $(PARTITION_DIR)/views/*.lef \
		$(PARTITION_DIR)/views/*.lib $(filter $(PARTITION_DIR)/%,$(HANDOFF_SDCS) $(HANDOFF_PIN_ORDERS)) $(HANDOFF_DIR)/$(PARTITION)/
	ls -l $(HANDOFF_DIR)/*

# Each level and mode timed with the project's constraints and with the hand-off ones, each in a fresh session, must
# agree on every figure. The delays are written to 1e-6 ns, so the slacks can move by a few 1e-6 ns at most, and
# 1e-4 ns stays far below the 1 ps that the timing reports resolve.
HANDOFF_SDC_CHECK_DIR := $(BUILD)/checks/handoff-sdc
HANDOFF_SDC_TOLERANCE := 0.0001

# Time one level and mode with both sets of constraints and compare: folder, level, mode, hand-off constraints
define handoff_sdc_compare
$(call timing_session,$(2),$(3),constraints/$(2).sdc,flow/sdc_figures.tcl,$(1)/$(2)-$(3)-project,\
	OUT_FIGURES=$(1)/$(2)-$(3)-project/figures.tsv); \
$(call timing_session,$(2),$(3),$(4),flow/sdc_figures.tcl,$(1)/$(2)-$(3)-handoff,OUT_FIGURES=$(1)/$(2)-$(3)-handoff/figures.tsv); \
python3 checks/compare_timing.py $(1)/$(2)-$(3)-project/figures.tsv $(1)/$(2)-$(3)-handoff/figures.tsv \
	--name "handoff sdc $(2) $(3)" --tolerance $(HANDOFF_SDC_TOLERANCE)
endef

.PHONY: check-handoff-sdc check-handoff-sdc-bad-case
check-handoff-sdc: $(HANDOFF_SDCS) flow/sdc_figures.tcl checks/compare_timing.py
	@rm -rf $(HANDOFF_SDC_CHECK_DIR)
	@status=0; \
	$(foreach level,$(PARTITION) $(TOP),$(foreach mode,$(HANDOFF_MODES),\
	( $(call handoff_sdc_compare,$(HANDOFF_SDC_CHECK_DIR),$(level),$(mode),$(BUILD)/$(level)/handoff/$(level)_$(mode).sdc) ) \
		|| status=1; )) \
	if [ $$status -eq 0 ]; then echo "HANDOFF SDC PASS"; else echo "HANDOFF SDC FAIL"; fi; \
	exit $$status

# The partition's func constraints with the setup budget of one grant input moved to 4.0 ns, which only the paths
# from that port see
HANDOFF_SDC_BAD_DIR := $(BUILD)/checks/handoff-sdc-bad-case
HANDOFF_SDC_BAD_CASE := tests/cases/sdc_port_delay.sed
HANDOFF_SDC_BAD_INPUT := $(PARTITION_DIR)/handoff/$(PARTITION)_func.sdc

check-handoff-sdc-bad-case: $(HANDOFF_SDC_BAD_INPUT) flow/sdc_figures.tcl checks/compare_timing.py
	rm -rf $(HANDOFF_SDC_BAD_DIR)
	mkdir -p $(HANDOFF_SDC_BAD_DIR)
	sed -f $(HANDOFF_SDC_BAD_CASE) $< > $(HANDOFF_SDC_BAD_DIR)/$(PARTITION)_func.sdc
	test $$(diff $< $(HANDOFF_SDC_BAD_DIR)/$(PARTITION)_func.sdc | grep -c '^>') -eq 1
	@set +e; \
	( $(call handoff_sdc_compare,$(HANDOFF_SDC_BAD_DIR),$(PARTITION),func,$(HANDOFF_SDC_BAD_DIR)/$(PARTITION)_func.sdc) ) 2>&1 \
		| tee $(HANDOFF_SDC_BAD_DIR)/run.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "check-handoff-sdc-bad-case: the check passed on a bad input"; exit 1; fi; \
	python3 checks/log_verdict.py $(HANDOFF_SDC_BAD_DIR)/run.log --name "check-handoff-sdc-bad-case, the fault seen" \
		--require '^    mismatch port_setup grant0_valid: ' --require '^handoff sdc $(PARTITION) func: FAIL$$' \
		&& echo "check-handoff-sdc-bad-case: caught"

# Growth of the top's own cells from synthesis to the routed layout, by stage, kind and place
TOP_GROWTH_STAGES := floorplan pins scan global_place stitch placed global_route cts groute eco final
TOP_GROWTH_DIR := $(TOP_DIR)/growth
$(TOP_GROWTH_DIR)/%.txt: $(TOP_DIR)/%.odb flow/cell_list.tcl
	mkdir -p $(@D)
	IN_DB=$< OUT_LIST=$@ $(PNR) -log $(@D)/$*.log flow/cell_list.tcl > /dev/null
.PHONY: top-growth
top-growth: $(foreach stage,$(TOP_GROWTH_STAGES) regions,$(TOP_GROWTH_DIR)/$(stage).txt) scripts/top_growth.py
	python3 scripts/top_growth.py --regions $(TOP_GROWTH_DIR)/regions.txt \
		$(foreach stage,$(TOP_GROWTH_STAGES),$(stage)=$(TOP_GROWTH_DIR)/$(stage).txt) | tee $(TOP_GROWTH_DIR)/growth.txt
