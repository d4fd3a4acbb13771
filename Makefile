# frymburk-rtr

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
BUILD ?= build
THREADS ?= 4
export BUILD THREADS

# Give unchanged sources their recorded dates back, so that a new checkout rebuilds only what changed
$(shell mkdir -p $(BUILD) && python3 scripts/source_dates.py $(BUILD)/.source_dates >&2)

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include tools/checks.mk
include tools/flat.mk
include tools/power.mk
include model/model.mk

LEVELS := rtr_port_pair frymburk_rtr
SIGNOFF := signoff run

.PHONY: help bench function early ci signoff

help:
	@echo "make bench      testbench on the RTL, through the sign-off command"
	@echo "make function   bench, coverage and mutants at the top"
	@echo "make early      constraints of every level before routing"
	@echo "make ci         what continuous integration runs"
	@echo "make model      the protocol models (outside CI)"
	@echo "make signoff    every level from a clean checkout to GDS, and every check"
	@echo "make release    the same, with the sign-off command's release bars"

# Testbench on the RTL
bench:
	$(SIGNOFF) signoff/frymburk_rtr.toml --only lock,design,bench --out $(BUILD)/signoff-bench/frymburk_rtr

function:
	$(SIGNOFF) signoff/frymburk_rtr.toml --only lock,design,bench,mutants --out $(BUILD)/signoff-function/frymburk_rtr

# Continuous integration: function at both levels, the partition through stitched placement with its
# floorplan, scan and equivalence checks, the constraints of both levels before routing, and the own
# checks with the bad case of each
ci:
	$(SIGNOFF) signoff/frymburk_rtr.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function-frymburk_rtr
	$(SIGNOFF) signoff/rtr_port_pair.toml --only lock,design,bench --out $(BUILD)/ci/function-rtr_port_pair
	$(MAKE) ci-rtr_port_pair
	$(MAKE) equivalence-rtr_port_pair-bad-case
	$(MAKE) early-rtr_port_pair
	$(MAKE) synth-frymburk_rtr
	$(SIGNOFF) signoff/frymburk_rtr.toml --early $(BUILD)/frymburk_rtr/synth.v --out $(BUILD)/signoff-early/frymburk_rtr-synth
	$(MAKE) check-scan-rtr_port_pair check-gating-rtr_port_pair check-gating-chip check-sram-enables check-sram-bist-enable
	$(MAKE) check-dead-cells-placed
	$(MAKE) check-bad-cases
	@echo "ci: every step passed"

# Every level from a clean checkout to GDS, the sign-off command at each level, then the own checks; every
# step runs even when one before it fails, and the target fails if any did
SIGNOFF_FLAGS ?=
signoff:
	status=0; \
	$(MAKE) gds-rtr_port_pair views-rtr_port_pair || status=1; \
	$(SIGNOFF) signoff/rtr_port_pair.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rtr_port_pair || status=1; \
	$(MAKE) top-gds handoff || status=1; \
	$(SIGNOFF) signoff/frymburk_rtr.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/frymburk_rtr || status=1; \
	$(MAKE) -k check-routed || status=1; \
	$(MAKE) -k check-routed-bad-cases || status=1; \
	exit $$status

# The same with the sign-off command's release bars, under which nothing may stand open
.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# The own checks of the routed router, and their bad cases
.PHONY: check-routed check-routed-bad-cases
check-routed: check-netlists check-flat-timing check-power-workloads check-current-density check-handoff-sdc \
	check-dead-cells equivalence-$(TOP) check-antenna-gds
check-routed-bad-cases: check-flat-timing-bad-case check-flat-skew-bad-case check-power-workloads-bad-case \
	check-current-density-bad-case check-handoff-sdc-bad-case handoff-pin-order-bad-case check-dead-cells-bad-case \
	equivalence-$(TOP)-bad-case

# Cells whose outputs reach nothing, in each level's final layout
DEAD_CELLS_LEFS_$(PARTITION) := $(SC_LEF) $(MACRO_LEFS_$(PARTITION))
DEAD_CELLS_LEFS_$(TOP) := $(SC_LEF) $(MACRO_LEFS_$(TOP))
dead_cells = python3 checks/dead_cells.py --name $(1) --def $(2) $(addprefix --lef ,$(DEAD_CELLS_LEFS_$(1)))

.PHONY: check-dead-cells check-dead-cells-bad-case
check-dead-cells:
	@status=0; \
	$(foreach level,$(LEVELS),$(call dead_cells,$(level),$(BUILD)/$(level)/final.def) || status=1; ) \
	exit $$status

# The same on the partition's stitched placement, which continuous integration builds
.PHONY: check-dead-cells-placed
check-dead-cells-placed: $(BUILD)/$(PARTITION)/7_stitch.odb
	$(call dead_cells,$(PARTITION),$(BUILD)/$(PARTITION)/7_stitch.def)

# The partition's final layout with one tie cell added that drives nothing
DEAD_CELLS_BAD_DIR := $(CHECK_DIR)/dead-cells-bad-case

check-dead-cells-bad-case:
	rm -rf $(DEAD_CELLS_BAD_DIR)
	mkdir -p $(DEAD_CELLS_BAD_DIR)
	sed -f tests/cases/dead_cell.sed $(BUILD)/$(PARTITION)/final.def > $(DEAD_CELLS_BAD_DIR)/final.def
	status=0; \
	$(call dead_cells,$(PARTITION),$(DEAD_CELLS_BAD_DIR)/final.def) > $(DEAD_CELLS_BAD_DIR)/run.log 2>&1 || status=1; \
	cat $(DEAD_CELLS_BAD_DIR)/run.log; \
	$(call caught,check-dead-cells-bad-case,$(DEAD_CELLS_BAD_DIR)/run.log,\
		--require '^dead cells $(PARTITION): dead_tie \(sg13g2_tielo\) drives nothing$$' \
		--require '^dead cells $(PARTITION): FAIL. 1 cells drive nothing \(1 sg13g2_tielo\)$$')

# Current density of each level's supply grid in its sign-off IR run, on the level's final layout: the top's
# TopMetal2 with the vias beneath it, the partition's TopMetal1 straps with theirs
CURRENT_DENSITY := python3 checks/current_density.py
CURRENT_DENSITY_LAYERS_$(PARTITION) := --layer TopMetal1 --via TopVia1
CURRENT_DENSITY_LAYERS_$(TOP) := --layer TopMetal2 --via TopVia2
current_density = $(CURRENT_DENSITY) --name $(1) --def $(BUILD)/$(1)/final.def --ir $(2) $(CURRENT_DENSITY_LAYERS_$(1))

.PHONY: check-current-density check-current-density-bad-case
check-current-density:
	@status=0; \
	$(foreach level,$(LEVELS),$(call current_density,$(level),$(BUILD)/signoff/$(level)/ir) || status=1; ) \
	if [ $$status -eq 0 ]; then echo "CURRENT DENSITY PASS"; else echo "CURRENT DENSITY FAIL"; fi; \
	exit $$status

# Every current of both runs twenty times its value, which must put the top's taps and the partition's busiest
# vias over their limits
CURRENT_DENSITY_BAD_DIR := $(BUILD)/checks/current-density-bad-case
CURRENT_DENSITY_BAD_SCALE := 20

check-current-density-bad-case:
	rm -rf $(CURRENT_DENSITY_BAD_DIR)
	$(foreach level,$(LEVELS),mkdir -p $(CURRENT_DENSITY_BAD_DIR)/$(level); \
	$(foreach net,VDD VSS,awk -F, -v OFS=, 'NR > 1 { $$7 = $$7 * $(CURRENT_DENSITY_BAD_SCALE) } { print }' \
		$(BUILD)/signoff/$(level)/ir/$(net).current.csv > $(CURRENT_DENSITY_BAD_DIR)/$(level)/$(net).current.csv; ))
	@set +e; \
	{ $(foreach level,$(LEVELS),$(call current_density,$(level),$(CURRENT_DENSITY_BAD_DIR)/$(level)); \
		echo "check-current-density-bad-case: $(level) exit $$?"; ) } 2>&1 | tee $(CURRENT_DENSITY_BAD_DIR)/run.log; \
	python3 checks/log_verdict.py $(CURRENT_DENSITY_BAD_DIR)/run.log --name "check-current-density-bad-case, the fault seen" \
		--require '^current density $(TOP): TopMetal2: [1-9][0-9]* of [0-9]+ over the limit' \
		--require '^current density $(PARTITION): TopVia1: [1-9][0-9]* of [0-9]+ over the limit' \
		--require '^current density $(TOP): FAIL, ' --require '^current density $(PARTITION): FAIL, ' \
		--forbid 'exit 0$$' && echo "check-current-density-bad-case: caught"

# BIST_EN rule of the SRAM model, on a directed bench that drives the model alone: every access two cycles
# from each BIST_EN change must pass, and port A's first BIST write in the cycle after BIST_EN rises must fail
SRAM_BIST_ENABLE_FILES := rtl/rtr_pkg.sv model/rtr_ref_model.sv tb/rtr_tb_pkg.sv tb/sram_2p_256x32_model.sv \
	tests/cases/sram_bist_enable_tb.sv

.PHONY: check-sram-bist-enable check-sram-bist-enable-bad-case
check-sram-bist-enable:
	rm -rf $(CHECK_DIR)/sram-bist-enable
	mkdir -p $(CHECK_DIR)/sram-bist-enable
	$(CHECK_SIM) $(SRAM_BIST_ENABLE_FILES) +gap=2 2>&1 | tee $(CHECK_DIR)/sram-bist-enable/sim.log
	python3 checks/log_verdict.py $(CHECK_DIR)/sram-bist-enable/sim.log --name check-sram-bist-enable \
		--require '^BENCH PASS$$' --forbid 'BENCH FAIL' --forbid '^ERROR'

check-bad-cases: check-sram-bist-enable-bad-case

check-sram-bist-enable-bad-case:
	rm -rf $(CHECK_DIR)/sram-bist-enable-bad-case
	mkdir -p $(CHECK_DIR)/sram-bist-enable-bad-case
	status=0; \
	$(CHECK_SIM) $(SRAM_BIST_ENABLE_FILES) +gap=1 2>&1 | tee $(CHECK_DIR)/sram-bist-enable-bad-case/sim.log || status=1; \
	$(call caught,check-sram-bist-enable-bad-case,$(CHECK_DIR)/sram-bist-enable-bad-case/sim.log,\
		--require '^ERROR \[edge 20\] \S*u_macro port A: access within one cycle of A_BIST_EN changing to 1' \
		--require '^1 errors$$' --require '^BENCH FAIL$$')
