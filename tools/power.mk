# Standard-cell power of the routed router in three workloads

POWER_DIR := $(CHECK_DIR)/power-workloads
POWER_BAD_DIR := $(CHECK_DIR)/power-workloads-bad-case
POWER_PARTITIONS := u_pair0 u_pair1 u_pair2 u_pair3
POWER_SRAMS := 16

# Workloads by name and plusargs, full load first, and the limits against it in percent
POWER_WORKLOADS := workload:+test=workload:+seed=1 two_ports:+test=two_ports:+seed=2 idle:+test=idle:+seed=3
POWER_LIMITS := two_ports:40 idle:15

# Inputs of the power session, read at the typical corner
POWER_INPUTS = $(BUILD)/$(PARTITION)/final.v $(BUILD)/$(TOP)/final.v $(BUILD)/$(PARTITION)/final.spef \
	$(BUILD)/$(TOP)/final.spef
POWER_ENVIRONMENT = SIGNOFF_MODE=func POWER_LIBS="$(LIB_typ) $(SRAM_LIB_typ)" POWER_TOP=$(TOP) \
	POWER_SDC=constraints/$(TOP).sdc POWER_PARTITIONS="$(POWER_PARTITIONS)" POWER_SRAM_CELL=$(SRAM_NAME) \
	POWER_READ_ACTIVITY='$(POWER_READ_ACTIVITY)'

# The layout tool's read of the dump, over the window that the power session holds in begin_ps and end_ps. With
# -nets a net's value goes to every pin on it, so a dump of the top's and partitions' nets covers the cells;
# OpenROAD's read_vcd matches pins alone and would need every cell's scope dumped.
POWER_READ_ACTIVITY := read_vcd -nets -scope frymburk_rtr_tb/dut -begin_time $$begin_ps -end_time $$end_ps $$vcd

# The bench with the dump module beside it, and the power session
POWER_SIM = $(BENCH_SIM) --build-threads $(THREADS) --top power_workloads_dump $(CELL_MODELS) $(SRAM_MODEL) \
	$(SRAM_CORE_MODEL) rtl/rtr_pkg.sv
POWER_SESSION = timeout $(CHECK_TIMEOUT) $(PNR) checks/power_workloads.tcl

# Warnings of the power session that are expected: no LEF is read (LPN-0068), and some builds of the top's
# parasitics give a few nets twice, which are summed (STA-3280). Any other fails the check, such as a parasitic
# net that misses its pin.
POWER_WARNINGS := LPN-0068 STA-3280

# Copy the routed netlists and parasitics into a folder: folder
define power_inputs
rm -rf $(1)
for file in $(LIB_typ) $(SRAM_LIB_typ) constraints/$(TOP).sdc; do \
	test -f $$file || { echo "check: $$file is missing"; exit 1; }; done
$(call fetch,$(BUILD)/$(TOP)/final.v,$(1)/$(TOP).v)
$(call fetch,$(BUILD)/$(PARTITION)/final.v,$(1)/$(PARTITION).v)
$(call fetch,$(BUILD)/$(TOP)/final.spef,$(1)/$(TOP).spef)
$(call fetch,$(BUILD)/$(PARTITION)/final.spef,$(1)/$(PARTITION).spef)
stat -c 'power: input %n, %s bytes, written %y' $(POWER_INPUTS)
endef

# Simulate, dump and time each workload: folder, workloads, limits, more expected warnings
define power_run
$(POWER_ENVIRONMENT) POWER_NETLISTS="$(1)/$(TOP).v $(1)/$(PARTITION).v" POWER_TOP_SPEF=$(1)/$(TOP).spef \
	POWER_PARTITION_SPEF=$(1)/$(PARTITION).spef python3 checks/power_workloads.py --folder $(1) \
	--simulator '$(POWER_SIM) $(1)/$(TOP).v $(1)/$(PARTITION).v $(BENCH_FILES) checks/power_workloads.sv' \
	--power '$(POWER_SESSION)' --srams $(POWER_SRAMS) $(foreach limit,$(3),--limit $(subst :, ,$(limit))) \
	$(foreach code,$(POWER_WARNINGS) $(4),--allow-warning $(code)) \
	$(foreach run,$(2),--workload $(word 1,$(subst :, ,$(run))) '$(wordlist 2,3,$(subst :, ,$(run)))')
endef

.PHONY: check-power-workloads check-power-workloads-bad-case

check-power-workloads:
	$(call power_inputs,$(POWER_DIR))
	$(call power_run,$(POWER_DIR),$(POWER_WORKLOADS),$(POWER_LIMITS))

# Root clock gates of every port forced open, in the top and in the partition: idle must fail its limit. The
# partition's gates are opened too, because the top's alone leave idle under it, with most flops in the partitions.
# The parasitics still name the gates' enable pins on their old nets (STA-1647, STA-1654).
check-power-workloads-bad-case:
	$(call power_inputs,$(POWER_BAD_DIR))
	for level in $(TOP) $(PARTITION); do \
		mv $(POWER_BAD_DIR)/$$level.v $(POWER_BAD_DIR)/$$level.original.v; \
		sed -f tests/cases/power_gates_open.sed $(POWER_BAD_DIR)/$$level.original.v > $(POWER_BAD_DIR)/$$level.v; \
		if cmp -s $(POWER_BAD_DIR)/$$level.original.v $(POWER_BAD_DIR)/$$level.v; then \
			echo "check: the bad case leaves $$level.v as it was"; exit 1; fi; \
	done
	status=0; \
	$(call power_run,$(POWER_BAD_DIR),$(filter-out two_ports:%,$(POWER_WORKLOADS)),$(filter idle:%,$(POWER_LIMITS)),\
		STA-1647 STA-1654) | tee $(POWER_BAD_DIR)/check.log || status=1; \
	$(call caught,check-power-workloads-bad-case,$(POWER_BAD_DIR)/check.log,--require '^idle: .* FAIL$$' \
		--require '^POWER FAIL$$')
