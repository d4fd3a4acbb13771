# Synthesis and layout tools

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BUILD ?= build
THREADS ?= 4

export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_NAME := RM_IHPSG13_2P_256x32_c2_bm_bist
export SRAM_LEF := $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export SRAM_SLOW_LIB := $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export SIGNOFF_SDC_HELPER := /opt/signoff/sdc.tcl
export CLOCK_GATE_CELL := sg13g2_slgcp_1

# Cells that synthesis leaves alone: the kit's bars except the clock gate, and the scan flops, which the layout swaps in
export SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl*

SYNTH_EFFORT ?= 2

# RTL file lists come from each level's design description
rtl_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
RTL_FILES_rtr_port_pair ?= $(call rtl_files,rtr_port_pair)
RTL_FILES_frymburk_rtr ?= $(call rtl_files,frymburk_rtr)
RTL_INCLUDE ?= rtl

PARTITION := rtr_port_pair
TOP := frymburk_rtr
PARTITION_LIB := $(BUILD)/$(PARTITION)/views/$(PARTITION)_slow.lib
PARTITION_LEF := $(BUILD)/$(PARTITION)/views/$(PARTITION).lef

# Synthesis
GATESYN ?= gatesyn
SYNTH_RUN = { $(GATESYN) --run-record $(@D)/synth_record.json tools/synth.tcl 2>&1; echo $$? >$(@D)/synth.status; } \
	| tee $(@D)/synth.log; exit $$(cat $(@D)/synth.status)

$(BUILD)/$(PARTITION)/synth.v: export SYNTH_TOP := $(PARTITION)
$(BUILD)/$(PARTITION)/synth.v: export SYNTH_FILES := $(RTL_FILES_$(PARTITION))
$(BUILD)/$(PARTITION)/synth.v: export SYNTH_MACRO_LIBS := $(SRAM_SLOW_LIB)
$(BUILD)/$(PARTITION)/synth.v: export SYNTH_MACRO_LEFS := $(SRAM_LEF)
$(BUILD)/$(PARTITION)/synth.v: export SYNTH_BLACKBOX :=
$(BUILD)/$(PARTITION)/synth.v: export SYNTH_KEEP :=
$(BUILD)/$(PARTITION)/synth.v: export SYNTH_SDC := constraints/$(PARTITION).sdc
$(BUILD)/$(PARTITION)/synth.v: export SYNTH_SETUP_MARGIN := 0
$(BUILD)/$(PARTITION)/synth.v: export SYNTH_RESET_CLOCKS :=

# The top keeps the partition as a black box, with its timing view once the partition has been placed
$(BUILD)/$(TOP)/synth.v: export SYNTH_TOP := $(TOP)
$(BUILD)/$(TOP)/synth.v: export SYNTH_FILES := $(RTL_FILES_$(TOP))
$(BUILD)/$(TOP)/synth.v: export SYNTH_MACRO_LIBS := $(wildcard $(PARTITION_LIB))
$(BUILD)/$(TOP)/synth.v: export SYNTH_MACRO_LEFS := $(wildcard $(PARTITION_LEF))
$(BUILD)/$(TOP)/synth.v: export SYNTH_BLACKBOX := $(PARTITION)
$(BUILD)/$(TOP)/synth.v: export SYNTH_KEEP := rtr_sw_alloc
$(BUILD)/$(TOP)/synth.v: export SYNTH_SDC := constraints/$(TOP).sdc
$(BUILD)/$(TOP)/synth.v: export SYNTH_SETUP_MARGIN := 2.0
$(BUILD)/$(TOP)/synth.v: export SYNTH_RESET_CLOCKS := rst_n clk axi_rst_n axi_clk

$(BUILD)/%/synth.v: export SYNTH_OUT = $(@D)
$(BUILD)/%/synth.v: export SYNTH_THREADS := $(THREADS)
$(BUILD)/%/synth.v: export SYNTH_EFFORT := $(SYNTH_EFFORT)
$(BUILD)/%/synth.v: export SYNTH_INCLUDE := $(RTL_INCLUDE)

$(BUILD)/$(PARTITION)/synth.v: tools/synth.tcl constraints/$(PARTITION).sdc $(RTL_FILES_$(PARTITION))
	mkdir -p $(@D)
	$(SYNTH_RUN)

# The top's synthesis reads the partition's slow view and abstract where they exist, so a new view synthesizes
# the top again, as a clean build would
$(BUILD)/$(TOP)/synth.v: tools/synth.tcl constraints/$(TOP).sdc $(RTL_FILES_$(TOP)) $(wildcard $(PARTITION_LIB) $(PARTITION_LEF))
	mkdir -p $(@D)
	$(SYNTH_RUN)

.PHONY: synth-$(PARTITION) synth-$(TOP)
synth-$(PARTITION): $(BUILD)/$(PARTITION)/synth.v
synth-$(TOP): $(BUILD)/$(TOP)/synth.v

# Layout: every stage is a Tcl script of OpenROAD commands, run in its own session
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Tcl scripts on a DEF that the layout tool cannot run: pictures, the antenna listing of the routed top and the
# timing sessions of the hand-off constraints
DEF_RUN = openroad -no_splash -exit

# Python scripts on DEF and GDS: the GDS itself, fill and the fill's shape listing
GDS_RUN = klayout -zz -r

# Options of the layout tool's own tree builder: a bound on skew, without which it spends skew on timing, and a
# slew aim. Its default gave the partition about 3,000 buffers in 12 levels, 0.18 ns gave 700 in 8 but 0.09 ns
# more delay below the root clock gates, whose enables come from the north pins; 0.12 ns gave about 1,200 in 9.
export CTS_TOOL_ARGS := -max_skew 0.15 -max_slew 0.12
include tools/eqcheck.mk

# The layout tool's repair on route parasitics touches only the failing paths; OpenROAD's own repair
# has no such option and then rebuffers the whole top (5,512 buffers on one run)
export TOP_ROUTE_REPAIR_OPTIONS := -few_cells

# The top's last repair on extracted routes: setup aimed 0.2 ns past zero on wires at the rules' nominal capacitance,
# hold at the flow's margin, with the layout tool's own gain search. What the slow corner's 12% more capacitance and
# the fill cost is left to the ECO's repair on scaled wires (TOP_ECO_SIZE_MARGIN in flow/top.mk): aimed 0.7 ns past
# zero here, the repair inserted 3,829 buffers in two rounds for the whole top and took the top's own cells to 56.1%
# of their rows. It is set with = because both variables come later in the flow's include.
export TOP_ECO_REPAIR = repair_routed_timing -setup_margin 0.2 -hold_margin $(HOLD_SLACK_MARGIN) -all_gains -extract_args {-ext_model_file $(EXTRACTION_RULES) -exact}
