# Equivalence of the partition's last netlist with its RTL

EQCHECK ?= eqcheck
EQCHECK_WALL ?= 900
EQ_DIR = $(BUILD)/$(PARTITION)/eqcheck

# The checker refuses inputs in its working folder and paths through links, so every input lies one folder
# below the real path of EQ_DIR. The reference and the netlist lose their scan outputs, which the RTL ties low.
# Both designs start from the core reset (rst_n low for two edges), so the registers are paired from a state the RTL
# can reach; with no reset named, the checker found no relation between the registers and gave no answer on the bad case.
# The bad case turns into a NOR the first two-input NAND that reads two bits of the register stage of the read-back
# address (tests/cases/eq_gate_swap_reads.py), a fault that the ports reach within a few edges of the reset, and the
# check must find it. The first NAND of the netlist lies in a queue's pointer compare, which differs only with 16 or
# more flits queued: the search took 540 s to find it on this machine, and a CI run on another gave no answer (exit 2).
EQ_BAD_DIR = $(BUILD)/$(PARTITION)/eqcheck-bad-case
EQ_BAD_READS = u_pair_regs.request_address
define eq_partition
	rm -rf $(1)
	mkdir -p $(1)/ref $(1)/net $(1)/lib
	cp $(SLOW_LIB) $(SRAM_SLOW_LIB) $(1)/lib/
	cp -r $(BUILD)/$(PARTITION)/hints $(1)/hints
	$(GATESYN) ref --top $(PARTITION) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) --remove-port scan_out \
		--findings $(1)/ref/findings.txt -o $(1)/ref/ref.v $(RTL_FILES_$(PARTITION))
	sed -e '/^module $(PARTITION)/,/);/s/\bscan_out\b,\?//' -e 's/^\( *\)output \(\[1:0\] \)\?scan_out;/\1wire \2scan_out;/' \
		$(BUILD)/$(PARTITION)/7_stitch.v > $(1)/net/net.v
	$(if $(2),python3 tests/cases/eq_gate_swap_reads.py --reads '$(2)' $(1)/net/net.v > $(1)/net/changed.v && \
		mv $(1)/net/changed.v $(1)/net/net.v)
	sed -e 's|@TOP@|$(PARTITION)|g' -e 's|@SLOW_LIB@|lib/$(notdir $(SLOW_LIB))|' \
		-e 's|@SRAM_LIB@|lib/$(notdir $(SRAM_SLOW_LIB))|' -e 's|@WALL@|$(EQCHECK_WALL)|' \
		-e 's|@THREADS@|$(THREADS)|' tools/eqcheck_job.yaml > $(1)/job.yaml
	printf 'reset: {rst_n: 0}\nreset_cycles: 2\n' >> $(1)/job.yaml
endef

.PHONY: equivalence-$(PARTITION) equivalence-$(PARTITION)-bad-case
equivalence-$(PARTITION): $(BUILD)/$(PARTITION)/7_stitch.odb tools/eqcheck_job.yaml
	$(call eq_partition,$(EQ_DIR),)
	cd $$(realpath $(EQ_DIR)) && status=0 && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; } && \
		tail -5 eqcheck.log && echo "eqcheck: exit $$status" && exit $$status

equivalence-$(PARTITION)-bad-case: $(BUILD)/$(PARTITION)/7_stitch.odb tools/eqcheck_job.yaml tests/cases/eq_gate_swap_reads.py
	$(call eq_partition,$(EQ_BAD_DIR),$(EQ_BAD_READS))
	test $$(grep -c '^ *sg13g2_nor2_1 ' $(EQ_BAD_DIR)/net/net.v) -eq \
		$$(( $$(grep -c '^ *sg13g2_nor2_1 ' $(BUILD)/$(PARTITION)/7_stitch.v) + 1 ))
	@cd $$(realpath $(EQ_BAD_DIR)) && status=0 && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; }; \
	grep -v 'search is at work' eqcheck.log | tail -3; echo "eqcheck: exit $$status"; \
	cd $(CURDIR) && $(call caught,equivalence-$(PARTITION)-bad-case,$(EQ_BAD_DIR)/eqcheck.log,\
		--require 'Verdict: NOT-EQUIVALENT \(exit 1\)$$')

# Equivalence of the top's routed netlist with its RTL, each partition a box compared at its pins. The top has two
# clocks, so glitches on clocks and resets are not looked for. The bad case swaps the first two-input NAND of the
# netlist for a NOR (tests/cases/eq_gate_swap.sed), which the check must find.
EQ_TOP_DIR = $(BUILD)/$(TOP)/eqcheck
EQ_TOP_BAD_DIR = $(BUILD)/$(TOP)/eqcheck-bad-case
EQ_TOP_CLOCKS := clk axi_clk
define eq_top
	rm -rf $(1)
	mkdir -p $(1)/ref $(1)/net $(1)/lib
	cp $(SLOW_LIB) $(SRAM_SLOW_LIB) $(1)/lib/
	cp -r $(TOP_DIR)/hints $(1)/hints
	$(GATESYN) ref --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) --blackbox $(PARTITION) --remove-port scan_out \
		--findings $(1)/ref/findings.txt -o $(1)/ref/ref.v $(RTL_FILES_$(TOP))
	sed -e '/^module $(TOP)/,/);/s/\bscan_out\b,\?//' -e 's/^\( *\)output \(\[[0-9]*:0\] \)\?scan_out;/\1wire \2scan_out;/' \
		$(if $(2),-f $(2)) $(TOP_DIR)/final.v > $(1)/net/net.v
	! grep -q '^ *output .*scan_out' $(1)/net/net.v
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@SLOW_LIB@|lib/$(notdir $(SLOW_LIB))|' \
		-e 's|@SRAM_LIB@|lib/$(notdir $(SRAM_SLOW_LIB))|' -e 's|@WALL@|$(EQCHECK_WALL)|' \
		-e 's|@THREADS@|$(THREADS)|' -e "s|^clock: .*|clock: [$(foreach c,$(EQ_TOP_CLOCKS),'$(c)',)]|" \
		-e 's|,\]|]|' tools/eqcheck_job.yaml > $(1)/job.yaml
	echo 'control_rule: off' >> $(1)/job.yaml
endef

.PHONY: equivalence-$(TOP) equivalence-$(TOP)-bad-case
equivalence-$(TOP): $(BUILD)/$(TOP)/final.odb tools/eqcheck_job.yaml
	$(call eq_top,$(EQ_TOP_DIR),)
	cd $$(realpath $(EQ_TOP_DIR)) && status=0 && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; } && \
		tail -3 eqcheck.log && echo "eqcheck: exit $$status" && exit $$status

equivalence-$(TOP)-bad-case: $(BUILD)/$(TOP)/final.odb tools/eqcheck_job.yaml tests/cases/eq_gate_swap.sed
	$(call eq_top,$(EQ_TOP_BAD_DIR),tests/cases/eq_gate_swap.sed)
	test $$(grep -c '^ *sg13g2_nor2_1 ' $(EQ_TOP_BAD_DIR)/net/net.v) -eq $$(( $$(grep -c '^ *sg13g2_nor2_1 ' $(TOP_DIR)/final.v) + 1 ))
	@cd $$(realpath $(EQ_TOP_BAD_DIR)) && status=0 && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; }; \
	grep -v 'search is at work' eqcheck.log | tail -3; echo "eqcheck: exit $$status"; \
	cd $(CURDIR) && $(call caught,equivalence-$(TOP)-bad-case,$(EQ_TOP_BAD_DIR)/eqcheck.log,\
		--require 'Verdict: NOT-EQUIVALENT \(exit 1\)$$')
