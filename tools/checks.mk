# Project checks on netlists, run in the simulator

POPPY ?= poppy
CHECK_DIR := $(BUILD)/checks
CHECK_TIMEOUT ?= 1800
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODEL := $(SRAM_DIR)/verilog/$(SRAM_NAME).v
SRAM_CORE_MODEL := $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Four-state simulation of the kit's cell models without their timing
CHECK_SIM = timeout $(CHECK_TIMEOUT) $(POPPY) sim -DFUNCTIONAL -nospecify --threads $(THREADS)

# Netlists under check: the final one of each level where it exists, else the stitched and placed one
PARTITION_CHECK_NETLIST ?= $(firstword $(wildcard $(BUILD)/$(PARTITION)/final.v) $(BUILD)/$(PARTITION)/7_stitch.v)
TOP_CHECK_DB ?= $(firstword $(wildcard $(BUILD)/$(TOP)/final.odb) $(BUILD)/$(TOP)/placed.odb)
PARTITION_SYNTH_NETLIST ?= $(BUILD)/$(PARTITION)/synth.v
TOP_SYNTH_NETLIST ?= $(BUILD)/$(TOP)/synth.v

# RTL of the top without the partition, and the bench
TOP_ONLY_RTL = rtl/rtr_pkg.sv rtl/rtr_clock_gate.sv $(filter-out $(RTL_FILES_$(PARTITION)),$(RTL_FILES_$(TOP)))
BENCH_FILES := model/rtr_ref_model.sv tb/rtr_tb_pkg.sv tb/frymburk_rtr_tb.sv
BENCH_SIM = $(CHECK_SIM) --top frymburk_rtr_tb -Irtl -Itb -Imodel

# Copy a flow output into a check's folder, and fail if the flow has not made it
define fetch
test -f $(1) || { echo "check: $(1) is missing, run its flow first"; exit 1; }; mkdir -p $(dir $(2)); cp $(1) $(2)
endef

# Write the top's netlist from a copy of its database
define top_netlist
$(call fetch,$(TOP_CHECK_DB),$(1)/$(TOP).odb); \
IN_DB=$(1)/$(TOP).odb OUT_NETLIST=$(1)/$(TOP).v $(PNR) -log $(1)/write_netlist.log checks/write_netlist.tcl
endef

.PHONY: check-netlists check-scan-$(PARTITION) check-scan-$(TOP) check-xprop check-gating-$(PARTITION) check-gating-$(TOP) \
	check-gating-chip check-bist-netlist-$(PARTITION) check-bist-netlist-$(TOP) check-sram-enables check-bad-cases \
	check-scan-bad-case check-xprop-bad-case check-gating-bad-case check-bist-bad-case check-sram-enables-bad-case

check-netlists: check-scan-$(PARTITION) check-scan-$(TOP) check-xprop check-gating-$(PARTITION) check-gating-$(TOP) \
	check-gating-chip check-bist-netlist-$(PARTITION) check-bist-netlist-$(TOP) check-sram-enables

# Scan shift through every chain, with the resets held off and every other input low
SCAN_CLOCKS_$(PARTITION) := clk
SCAN_CLOCKS_$(TOP) := clk axi_clk
SCAN_HOLD_$(PARTITION) := rst_n=1 scan_mode=1 scan_en=1
SCAN_HOLD_$(TOP) := rst_n=1 axi_rst_n=1 scan_mode=1 scan_en=1

# Trace the chains, write the bench and shift through it: level, folder, netlists
define scan_check
status=0; \
python3 checks/scan_bench.py --top $(1) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) $(foreach clock,$(SCAN_CLOCKS_$(1)),--clock $(clock)) \
	$(foreach hold,$(SCAN_HOLD_$(1)),--hold $(hold)) --bench $(2)/scan_tb.sv $(3) || status=1; \
$(CHECK_SIM) --top scan_tb $(CELL_MODELS) $(SRAM_MODEL) $(SRAM_CORE_MODEL) $(3) $(2)/scan_tb.sv 2>&1 \
	| tee $(2)/sim.log | grep --line-buffered -v 'names an instance and a net' || status=1; \
python3 checks/log_verdict.py $(2)/sim.log --name check-scan-$(1) --require '^SCAN PASS' --forbid 'FAIL' || status=1; \
exit $$status
endef

check-scan-$(PARTITION):
	rm -rf $(CHECK_DIR)/scan-$(PARTITION)
	$(call fetch,$(PARTITION_CHECK_NETLIST),$(CHECK_DIR)/scan-$(PARTITION)/$(PARTITION).v)
	$(call scan_check,$(PARTITION),$(CHECK_DIR)/scan-$(PARTITION),$(CHECK_DIR)/scan-$(PARTITION)/$(PARTITION).v)

check-scan-$(TOP):
	rm -rf $(CHECK_DIR)/scan-$(TOP)
	$(call fetch,$(PARTITION_CHECK_NETLIST),$(CHECK_DIR)/scan-$(TOP)/$(PARTITION).v)
	$(call top_netlist,$(CHECK_DIR)/scan-$(TOP))
	$(call scan_check,$(TOP),$(CHECK_DIR)/scan-$(TOP),$(CHECK_DIR)/scan-$(TOP)/$(TOP).v $(CHECK_DIR)/scan-$(TOP)/$(PARTITION).v)

# Reset unknowns on the control outputs, in the top's RTL and in its netlist with the partition netlists
XPROP_BENCH_OPTIONS := --top $(TOP) --rtl rtl/$(TOP).sv --period 7.518 --exclude 'tx?_code' --exclude s_axi_rdata \
	--hold "rx?_alive=1'b1" --hold "tx?_ready=1'b1" --hold "s_axi_bready=1'b1" --hold "s_axi_rready=1'b1"

# Simulate the reset bench: folder, name, design files. The wrapper's assertions are left out, because
# they fire on the unknown core reset before its synchronizer has filled, and check-sram-enables runs them.
define xprop_check
$(CHECK_SIM) --no-assert --top xprop_tb -Irtl $(CELL_MODELS) $(SRAM_MODEL) $(SRAM_CORE_MODEL) $(3) $(1)/xprop_tb.sv 2>&1 \
	| tee $(1)/$(2).log | grep --line-buffered -v 'names an instance and a net' || status=1; \
python3 checks/log_verdict.py $(1)/$(2).log --name check-xprop-$(2) --require '^XPROP PASS' --forbid 'FAIL' || status=1
endef

check-xprop:
	rm -rf $(CHECK_DIR)/xprop
	mkdir -p $(CHECK_DIR)/xprop
	python3 checks/xprop_bench.py $(XPROP_BENCH_OPTIONS) --bench $(CHECK_DIR)/xprop/xprop_tb.sv
	$(call fetch,$(PARTITION_CHECK_NETLIST),$(CHECK_DIR)/xprop/$(PARTITION).v)
	$(call top_netlist,$(CHECK_DIR)/xprop)
	status=0; \
	$(call xprop_check,$(CHECK_DIR)/xprop,rtl,$(RTL_FILES_$(TOP))); \
	$(call xprop_check,$(CHECK_DIR)/xprop,netlist,$(CHECK_DIR)/xprop/$(TOP).v $(CHECK_DIR)/xprop/$(PARTITION).v); \
	exit $$status

# Share of flops behind clock gates in each level's synthesized netlist, and over the whole router
GATING_MINIMUM := 95
GATING = python3 checks/clock_gating.py --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) --gate $(CLOCK_GATE_CELL) --minimum $(GATING_MINIMUM)

check-gating-$(PARTITION):
	$(call fetch,$(PARTITION_SYNTH_NETLIST),$(CHECK_DIR)/gating/$(PARTITION).v)
	$(GATING) --top $(PARTITION) $(CHECK_DIR)/gating/$(PARTITION).v

check-gating-$(TOP):
	$(call fetch,$(TOP_SYNTH_NETLIST),$(CHECK_DIR)/gating/$(TOP).v)
	$(GATING) --top $(TOP) --black-box $(PARTITION) $(CHECK_DIR)/gating/$(TOP).v

check-gating-chip:
	$(call fetch,$(PARTITION_SYNTH_NETLIST),$(CHECK_DIR)/gating-chip/$(PARTITION).v)
	$(call fetch,$(TOP_SYNTH_NETLIST),$(CHECK_DIR)/gating-chip/$(TOP).v)
	$(GATING) --top $(TOP) --list 0 $(CHECK_DIR)/gating-chip/$(TOP).v $(CHECK_DIR)/gating-chip/$(PARTITION).v

# Memory BIST on the netlists: the bench's BIST run must pass and every BIST_RESULT read must be 0
BIST_PASS := --require '^BENCH PASS$$' --forbid 'BENCH FAIL' --forbid '^ERROR' --at-least 2 'BIST done' \
	--at-least 3 '^BIST_RESULT reads 00000000$$' --forbid '^BIST_RESULT reads (?!00000000$$)'

# Run the BIST test: folder, SRAM core model, design files
define bist_run
$(BENCH_SIM) $(CELL_MODELS) $(SRAM_MODEL) $(2) $(3) $(BENCH_FILES) tests/bist_result_monitor.sv +test=bist +seed=8 2>&1 \
	| tee $(1)/sim.log | grep --line-buffered 'BIST\|ERROR\|BENCH\|draining' || status=1
endef

check-bist-netlist-$(PARTITION):
	rm -rf $(CHECK_DIR)/bist-$(PARTITION)
	$(call fetch,$(PARTITION_CHECK_NETLIST),$(CHECK_DIR)/bist-$(PARTITION)/$(PARTITION).v)
	status=0; \
	$(call bist_run,$(CHECK_DIR)/bist-$(PARTITION),$(SRAM_CORE_MODEL),$(TOP_ONLY_RTL) $(CHECK_DIR)/bist-$(PARTITION)/$(PARTITION).v); \
	python3 checks/log_verdict.py $(CHECK_DIR)/bist-$(PARTITION)/sim.log --name check-bist-netlist-$(PARTITION) $(BIST_PASS) \
		|| status=1; \
	exit $$status

check-bist-netlist-$(TOP):
	rm -rf $(CHECK_DIR)/bist-$(TOP)
	$(call fetch,$(PARTITION_CHECK_NETLIST),$(CHECK_DIR)/bist-$(TOP)/$(PARTITION).v)
	$(call top_netlist,$(CHECK_DIR)/bist-$(TOP))
	status=0; \
	$(call bist_run,$(CHECK_DIR)/bist-$(TOP),$(SRAM_CORE_MODEL),rtl/rtr_pkg.sv $(CHECK_DIR)/bist-$(TOP)/$(TOP).v \
		$(CHECK_DIR)/bist-$(TOP)/$(PARTITION).v); \
	python3 checks/log_verdict.py $(CHECK_DIR)/bist-$(TOP)/sim.log --name check-bist-netlist-$(TOP) $(BIST_PASS) || status=1; \
	exit $$status

# SRAM enables only on access cycles, in the three power workloads on the RTL
SRAM_RUNS := workload:+test=workload:+seed=1 two_ports:+test=two_ports:+seed=2 idle:+test=idle

# Run one workload with the access check bound to every SRAM wrapper: folder, run, RTL files. Registers start
# at 0, because the wrapper's assertions are disabled only by a known reset.
define sram_run
$(BENCH_SIM) --x-initial 0 $(CELL_MODELS) $(SRAM_MODEL) $(SRAM_CORE_MODEL) $(3) $(BENCH_FILES) tests/sram_access_check.sv \
	$(wordlist 2,3,$(subst :, ,$(2))) 2>&1 | tee $(1)/$(word 1,$(subst :, ,$(2))).log \
	| grep --line-buffered 'ERROR\|BENCH\|FIGURE\|sram access' || status=1; \
python3 checks/log_verdict.py $(1)/$(word 1,$(subst :, ,$(2))).log --name "sram enables, $(word 1,$(subst :, ,$(2)))" \
	--require '^BENCH PASS$$' --forbid 'BENCH FAIL' --forbid 'ERROR' --forbid 'ProcAssertFail' \
	--at-least 16 '^sram access .* 0 faults$$' --forbid '^sram access .*, [1-9][0-9]* words unread' || status=1
endef

check-sram-enables:
	rm -rf $(CHECK_DIR)/sram-enables
	mkdir -p $(CHECK_DIR)/sram-enables
	status=0; \
	$(foreach run,$(SRAM_RUNS),$(call sram_run,$(CHECK_DIR)/sram-enables,$(run),$(RTL_FILES_$(TOP))); ) \
	exit $$status

# Bad inputs, each of which its check must catch
check-bad-cases: check-scan-bad-case check-xprop-bad-case check-gating-bad-case check-bist-bad-case check-sram-enables-bad-case

# Report a bad case as caught when its check fails with the expected lines: name, log, patterns
define caught
if [ $$status -eq 0 ]; then echo "$(1): the check passed on a bad input"; exit 1; fi; \
python3 checks/log_verdict.py $(2) --name "$(1), the fault seen" $(3) && echo "$(1): caught"
endef

check-scan-bad-case:
	rm -rf $(CHECK_DIR)/scan-bad-case
	$(call fetch,$(PARTITION_CHECK_NETLIST),$(CHECK_DIR)/scan-bad-case/original.v)
	sed -f tests/cases/scan_open.sed $(CHECK_DIR)/scan-bad-case/original.v > $(CHECK_DIR)/scan-bad-case/$(PARTITION).v
	! cmp -s $(CHECK_DIR)/scan-bad-case/original.v $(CHECK_DIR)/scan-bad-case/$(PARTITION).v
	status=0; \
	( $(call scan_check,$(PARTITION),$(CHECK_DIR)/scan-bad-case,$(CHECK_DIR)/scan-bad-case/$(PARTITION).v) ) || status=1; \
	$(call caught,check-scan-bad-case,$(CHECK_DIR)/scan-bad-case/sim.log,--require '^chain .* FAIL$$' --require '^SCAN FAIL')

check-xprop-bad-case:
	rm -rf $(CHECK_DIR)/xprop-bad-case
	mkdir -p $(CHECK_DIR)/xprop-bad-case
	sed -f tests/cases/xprop_unknown_output.sed rtl/$(TOP).sv > $(CHECK_DIR)/xprop-bad-case/$(TOP).sv
	! cmp -s rtl/$(TOP).sv $(CHECK_DIR)/xprop-bad-case/$(TOP).sv
	python3 checks/xprop_bench.py $(XPROP_BENCH_OPTIONS) --bench $(CHECK_DIR)/xprop-bad-case/xprop_tb.sv
	status=0; \
	$(call xprop_check,$(CHECK_DIR)/xprop-bad-case,rtl,$(filter-out rtl/$(TOP).sv,$(RTL_FILES_$(TOP))) \
		$(CHECK_DIR)/xprop-bad-case/$(TOP).sv); \
	$(call caught,check-xprop-bad-case,$(CHECK_DIR)/xprop-bad-case/rtl.log,--require '^unknown output scan_out\[0\]' \
		--require '^XPROP FAIL')

check-gating-bad-case:
	mkdir -p $(CHECK_DIR)/gating-bad-case
	status=0; \
	$(GATING) --top gating_case tests/cases/gating_ungated.v | tee $(CHECK_DIR)/gating-bad-case/gating.log || status=1; \
	$(call caught,check-gating-bad-case,$(CHECK_DIR)/gating-bad-case/gating.log,--require '^gating: 4 flops.*2 behind' \
		--require '^GATING FAIL')

check-bist-bad-case:
	rm -rf $(CHECK_DIR)/bist-bad-case
	$(call fetch,$(PARTITION_CHECK_NETLIST),$(CHECK_DIR)/bist-bad-case/$(PARTITION).v)
	sed -f tests/cases/sram_stuck_bit.sed $(SRAM_CORE_MODEL) > $(CHECK_DIR)/bist-bad-case/sram_core_stuck.v
	! cmp -s $(SRAM_CORE_MODEL) $(CHECK_DIR)/bist-bad-case/sram_core_stuck.v
	status=0; \
	$(call bist_run,$(CHECK_DIR)/bist-bad-case,$(CHECK_DIR)/bist-bad-case/sram_core_stuck.v,$(TOP_ONLY_RTL) \
		$(CHECK_DIR)/bist-bad-case/$(PARTITION).v); \
	python3 checks/log_verdict.py $(CHECK_DIR)/bist-bad-case/sim.log --name check-bist-bad-case $(BIST_PASS) || status=1; \
	$(call caught,check-bist-bad-case,$(CHECK_DIR)/bist-bad-case/sim.log,--require '^BIST_RESULT reads 0000ffff' \
		--require '^ERROR .*BIST_RESULT')

check-sram-enables-bad-case:
	rm -rf $(CHECK_DIR)/sram-enables-bad-case
	mkdir -p $(CHECK_DIR)/sram-enables-bad-case
	sed -f tests/cases/sram_enable_tied.sed rtl/rtr_sram_2p_256x32.sv > $(CHECK_DIR)/sram-enables-bad-case/rtr_sram_2p_256x32.sv
	! cmp -s rtl/rtr_sram_2p_256x32.sv $(CHECK_DIR)/sram-enables-bad-case/rtr_sram_2p_256x32.sv
	status=0; \
	$(call sram_run,$(CHECK_DIR)/sram-enables-bad-case,idle:+test=idle,$(filter-out rtl/rtr_sram_2p_256x32.sv,$(RTL_FILES_$(TOP))) \
		$(CHECK_DIR)/sram-enables-bad-case/rtr_sram_2p_256x32.sv); \
	$(call caught,check-sram-enables-bad-case,$(CHECK_DIR)/sram-enables-bad-case/idle.log,\
		--require 'port A enabled without a write')

# Antennas in each level's final GDS, the levels side by side, by a copy of the kit's antenna deck in which a
# diffusion protects a gate only on the layers where the wiring already joins the two. The kit's deck counts a
# driver that only a higher metal joins, so it passes gates that etching of the lower metals has already charged.
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DIR := $(CHECK_DIR)/antenna
ANTENNA_TIMEOUT ?= 5400

# Write the stricter deck, and fail if the kit's deck no longer has the four lines that it changes
define antenna_deck
mkdir -p $(ANTENNA_DIR); \
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	-e "s|^ *script_dir = .*|script_dir = '$(dir $(ANTENNA_DECK))'|" $(ANTENNA_DECK) > $(ANTENNA_DIR)/strict.drc; \
test $$(diff $(ANTENNA_DECK) $(ANTENNA_DIR)/strict.drc | grep -c '^>') -eq 4 \
	|| { echo "antenna: the kit's deck does not take the stricter reading"; exit 1; }
endef

# Run the stricter deck on one GDS and read its report: cell, GDS, folder. The deck places a relative report path
# beside the GDS, and exits 0 when it cannot write the report, so the paths are absolute and the report is read.
define antenna_run
rm -f $(3)/$(1).lyrdb; \
echo "antenna $(1): $(2)"; \
timeout $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(2)) -rd topcell=$(1) \
	-rd report=$(abspath $(3)/$(1).lyrdb) -rd threads=$(THREADS) > $(3)/$(1).log 2>&1 \
	|| echo "antenna $(1): the deck stopped with exit $$?, see $(3)/$(1).log"; \
python3 checks/antenna_report.py --name $(1) --report $(3)/$(1).lyrdb
endef

.PHONY: check-antenna-gds check-antenna-gds-bad-case
check-antenna-gds:
	rm -rf $(ANTENNA_DIR)/final
	mkdir -p $(ANTENNA_DIR)/final
	$(call antenna_deck)
	@status=0; pids=""; \
	$(foreach level,$(LEVELS),{ test -f $(BUILD)/$(level)/final.gds || echo "antenna $(level): no final GDS"; \
		$(call antenna_run,$(level),$(BUILD)/$(level)/final.gds,$(ANTENNA_DIR)/final); } \
		> $(ANTENNA_DIR)/final/$(level).txt 2>&1 & pids="$$pids $$!"; ) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(foreach level,$(LEVELS),$(ANTENNA_DIR)/final/$(level).txt); \
	if [ $$status -eq 0 ]; then echo "ANTENNA PASS"; else echo "ANTENNA FAIL"; fi; \
	exit $$status

# A gate on 150 um2 of Metal2 whose only diffusion joins it on Metal3, which the kit's deck passes
check-bad-cases: check-antenna-gds-bad-case

check-antenna-gds-bad-case:
	rm -rf $(ANTENNA_DIR)/bad-case
	mkdir -p $(ANTENNA_DIR)/bad-case
	$(call antenna_deck)
	klayout -zz -r tests/cases/antenna_late_diode.py -rd gds=$(ANTENNA_DIR)/bad-case/antenna_late_diode.gds \
		-rd topcell=antenna_late_diode
	status=0; \
	{ $(call antenna_run,antenna_late_diode,$(ANTENNA_DIR)/bad-case/antenna_late_diode.gds,$(ANTENNA_DIR)/bad-case); } \
		> $(ANTENNA_DIR)/bad-case/run.log 2>&1 || status=1; \
	cat $(ANTENNA_DIR)/bad-case/run.log; \
	$(call caught,check-antenna-gds-bad-case,$(ANTENNA_DIR)/bad-case/run.log,\
		--require '^antenna antenna_late_diode: Ant.b_Metal2: 1 markers. largest ratio 19[0-9][0-9]\.[0-9]$$' \
		--require '^antenna antenna_late_diode: FAIL. 6 markers in 6 rules$$')

# Outputs that a reset reaches through a set or clear: the flat timing check looks at the routed router in func
# mode, and its bad case is a netlist with one output register cleared by its reset pin
.PHONY: check-reset-outputs-bad-case
check-bad-cases: check-reset-outputs-bad-case

check-reset-outputs-bad-case:
	@mkdir -p $(CHECK_DIR)/reset-outputs-bad-case
	@status=0; \
	RESET_CASE_LIB=$(LIB_slow) RESET_CASE_NETLIST=tests/cases/reset_output.v RESET_CASE_TOP=reset_output_case \
		RESET_CASE_SDC=tests/cases/reset_output.sdc laypnr -threads 1 -no_splash -exit checks/reset_outputs_case.tcl \
		> $(CHECK_DIR)/reset-outputs-bad-case/session.log 2>&1 || status=1; \
	grep '^reset outputs\|^RESET OUTPUTS' $(CHECK_DIR)/reset-outputs-bad-case/session.log; \
	$(call caught,check-reset-outputs-bad-case,$(CHECK_DIR)/reset-outputs-bad-case/session.log,\
		--require '^reset outputs: q_cleared reached through a set or clear' --require '^RESET OUTPUTS FAIL$$' \
		--forbid '^reset outputs: q_data ')
