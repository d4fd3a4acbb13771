# Equivalence of the partition's last netlist with its RTL

EQCHECK ?= eqcheck
EQCHECK_WALL ?= 900
EQ_DIR = $(BUILD)/$(PARTITION)/eqcheck

# The checker refuses inputs in its working folder and paths through links, so every input lies one folder
# below the real path of EQ_DIR. The reference and the netlist lose their scan outputs, which the RTL ties low.
.PHONY: equivalence-$(PARTITION)
equivalence-$(PARTITION): $(BUILD)/$(PARTITION)/7_stitch.odb tools/eqcheck_job.yaml
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net $(EQ_DIR)/lib
	cp $(SLOW_LIB) $(SRAM_SLOW_LIB) $(EQ_DIR)/lib/
	cp -r $(BUILD)/$(PARTITION)/hints $(EQ_DIR)/hints
	$(GATESYN) ref --top $(PARTITION) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) --remove-port scan_out \
		--findings $(EQ_DIR)/ref/findings.txt -o $(EQ_DIR)/ref/ref.v $(RTL_FILES_$(PARTITION))
	sed -e '/^module $(PARTITION)/,/);/s/\bscan_out\b,\?//' -e 's/^\( *\)output \(\[1:0\] \)\?scan_out;/\1wire \2scan_out;/' \
		$(BUILD)/$(PARTITION)/7_stitch.v > $(EQ_DIR)/net/net.v
	sed -e 's|@TOP@|$(PARTITION)|g' -e 's|@SLOW_LIB@|lib/$(notdir $(SLOW_LIB))|' \
		-e 's|@SRAM_LIB@|lib/$(notdir $(SRAM_SLOW_LIB))|' -e 's|@WALL@|$(EQCHECK_WALL)|' \
		-e 's|@THREADS@|$(THREADS)|' tools/eqcheck_job.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && status=0 && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; } && \
		tail -5 eqcheck.log && echo "eqcheck: exit $$status" && exit $$status
