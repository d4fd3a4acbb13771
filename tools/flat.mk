# Flat timing of the router across its partitions

FLAT_DIR ?= $(BUILD)/checks/flat
FLAT_BAD_DIR ?= $(BUILD)/checks/flat-bad-case
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_SDC ?= constraints/$(TOP).sdc

# Value that follows a key in a list of pairs: key, list
flat_pair_value = $(shell printf '%s\n' $(2) | sed -n '/^$(1)$$/{n;p;}')

# Each level's final netlist and parasitics. The flow's partition SPEF is nominal and takes the capacitance scale
# of the top's corners. The sign-off command's own outputs (make FLAT_FROM=signoff, after a whole sign-off run)
# are extracted for each corner already, so they are read as written.
FLAT_SIGNOFF_CORNER_slow := slow_1p08V_125C
FLAT_SIGNOFF_CORNER_fast := fast_1p32V_m40C
ifeq ($(FLAT_FROM),signoff)
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/$(TOP)/layout/final.v
FLAT_PARTITION_NETLIST ?= $(BUILD)/signoff/$(PARTITION)/layout/final.v
FLAT_TOP_SPEF_slow ?= $(BUILD)/signoff/$(TOP)/parasitics/$(FLAT_SIGNOFF_CORNER_slow).spef
FLAT_TOP_SPEF_fast ?= $(BUILD)/signoff/$(TOP)/parasitics/$(FLAT_SIGNOFF_CORNER_fast).spef
FLAT_PARTITION_SPEF_slow ?= $(BUILD)/signoff/$(PARTITION)/parasitics/$(FLAT_SIGNOFF_CORNER_slow).spef
FLAT_PARTITION_SPEF_fast ?= $(BUILD)/signoff/$(PARTITION)/parasitics/$(FLAT_SIGNOFF_CORNER_fast).spef
FLAT_PARTITION_SCALE_slow ?= 1
FLAT_PARTITION_SCALE_fast ?= 1
else
FLAT_TOP_NETLIST ?= $(BUILD)/$(TOP)/final.v
FLAT_PARTITION_NETLIST ?= $(BUILD)/$(PARTITION)/final.v
FLAT_TOP_SPEF_slow ?= $(BUILD)/$(TOP)/final_slow.spef
FLAT_TOP_SPEF_fast ?= $(BUILD)/$(TOP)/final_fast.spef
FLAT_PARTITION_SPEF_slow ?= $(BUILD)/$(PARTITION)/final.spef
FLAT_PARTITION_SPEF_fast ?= $(BUILD)/$(PARTITION)/final.spef
FLAT_PARTITION_SCALE_slow ?= $(call flat_pair_value,slow,$(RC_SCALES))
FLAT_PARTITION_SCALE_fast ?= $(call flat_pair_value,fast,$(RC_SCALES))
endif
FLAT_PARTITION_VIEW_slow ?= $(BUILD)/$(PARTITION)/views/$(PARTITION)_slow.lib
FLAT_PARTITION_VIEW_fast ?= $(BUILD)/$(PARTITION)/views/$(PARTITION)_fast.lib

# Port registers held to the skew window: those one stage from the link and AXI4-Lite ports. The window around
# their mean arrival is 3% of the clock's period or 0.5 ns, whichever is larger, the sign-off limit for blocks with
# macros. An output with this many paths or more fails, because its last flops may not all be found.
FLAT_SKEW_PORTS ?= rx* tx* s_axi_*
FLAT_SKEW_SHARE ?= 0.03
FLAT_SKEW_FLOOR ?= 0.5
FLAT_FANIN_PATHS ?= 1000

# Messages that the sessions give for a known cause; any other warning or error fails the session:
#   LPN-0068  the design is linked from Liberty alone, as timing needs no LEF
#   STA-1062  (func mode) axi_clk is generated at its own input port, which clk does not reach inside the block
FLAT_EXPECTED_MESSAGES := LPN-0068 STA-1062
FLAT_EXPECTED_LINES :=
ifeq ($(FLAT_FROM),signoff)
# The sign-off command's top SPEF lists every port, also the AXI4-Lite inputs that the design leaves unread (the
# low address bits, protection and strobes), which have no pin in its netlist
FLAT_EXPECTED_LINES := |\[WARNING STA-0363\] pin .s_axi_(a[rw]addr\[[01]\]|a[rw]prot\[[0-2]\]|wstrb\[[0-3]\]). not found\.
endif

# Silenced while the partition pins are walked, since listing the leaf pins of a module's own port net notes the
# port on every query
FLAT_QUIET_MESSAGES := STA 7714
flat_empty :=
flat_space := $(flat_empty) $(flat_empty)
FLAT_EXPECTED_PATTERN = \[WARNING ($(subst $(flat_space),|,$(strip $(FLAT_EXPECTED_MESSAGES))))\]$(FLAT_EXPECTED_LINES)

# Copy one input into a run folder, and name the build it comes from: source, copy
define flat_fetch
test -s $(1) || { echo "check-flat-timing: $(1) is missing"; echo "FLAT FAIL"; exit 1; }; \
cp $(1) $(2); \
echo "check-flat-timing: input $(1), written $$(date -r $(1) '+%F %T'), $$(stat -c %s $(1)) bytes" \
	| tee -a $(dir $(2))sources.txt
endef

# Copy every input of some corners: folder, corners
define flat_fetch_all
rm -rf $(1); \
mkdir -p $(1)/inputs; \
$(call flat_fetch,$(FLAT_TOP_NETLIST),$(1)/inputs/$(TOP).v); \
$(call flat_fetch,$(FLAT_PARTITION_NETLIST),$(1)/inputs/$(PARTITION).v); \
$(foreach corner,$(2),\
$(call flat_fetch,$(FLAT_TOP_SPEF_$(corner)),$(1)/inputs/$(TOP)_$(corner).spef); \
$(call flat_fetch,$(FLAT_PARTITION_SPEF_$(corner)),$(1)/inputs/$(PARTITION)_$(corner).spef); \
$(call flat_fetch,$(FLAT_PARTITION_VIEW_$(corner)),$(1)/inputs/$(PARTITION)_$(corner).lib); \
test -n "$(FLAT_PARTITION_SCALE_$(corner))" \
	|| { echo "check-flat-timing: no capacitance scale for $(corner)"; echo "FLAT FAIL"; exit 1; }; ) \
if [ $(FLAT_PARTITION_NETLIST) -nt $(FLAT_TOP_NETLIST) ]; then \
	echo "check-flat-timing: note, the partition's netlist is newer than the top's, so the top was built on an earlier one"; \
fi
endef

# Settings of each model: folder, mode, corner
flat_settings_flat = FLAT_LIBS="$(LIB_$(3)) $(SRAM_LIB_$(3))" \
	FLAT_NETLISTS="$(1)/inputs/$(PARTITION).v $(1)/inputs/$(TOP).v" \
	FLAT_PARTITION_SPEF=$(1)/inputs/$(PARTITION)_$(3).spef FLAT_PARTITION_SCALE=$(FLAT_PARTITION_SCALE_$(3))
flat_settings_view = FLAT_LIBS="$(LIB_$(3)) $(SRAM_LIB_$(3)) $(1)/inputs/$(PARTITION)_$(3).lib" \
	FLAT_NETLISTS="$(1)/inputs/$(TOP).v" FLAT_COMPARE=$(1)/flat-$(2)-$(3)/partition_pins.tsv

# Run one session and screen its log: folder, mode, corner, model
define flat_session
session=$(1)/$(4)-$(2)-$(3); \
mkdir -p $$session; \
echo "check-flat-timing: $(4) session, mode $(2), corner $(3), log $$session/session.log"; \
SIGNOFF_MODE=$(2) FLAT_CORNER=$(3) FLAT_MODEL=$(4) FLAT_OUT=$$session PARTITION=$(PARTITION) TOP=$(TOP) \
	FLAT_SDC=$(FLAT_SDC) FLAT_TOP_SPEF=$(1)/inputs/$(TOP)_$(3).spef FLAT_SKEW_PORTS="$(FLAT_SKEW_PORTS)" \
	FLAT_SKEW_SHARE=$(FLAT_SKEW_SHARE) FLAT_SKEW_FLOOR=$(FLAT_SKEW_FLOOR) FLAT_FANIN_PATHS=$(FLAT_FANIN_PATHS) \
	FLAT_QUIET_MESSAGES="$(FLAT_QUIET_MESSAGES)" $(call flat_settings_$(4),$(1),$(2),$(3)) \
	$(PNR) checks/flat_timing.tcl 2>&1 | tee $$session/session.log \
	| grep --line-buffered -v -E '^(read|wrote) .* generated-by|$(FLAT_EXPECTED_PATTERN)|^generated-by'; \
result=$${PIPESTATUS[0]}; \
unexpected=$$(grep -E '^\[(WARNING|ERROR)|^(Error|Warning)' $$session/session.log | grep -v -E '$(FLAT_EXPECTED_PATTERN)'); \
if [ -n "$$unexpected" ]; then \
	echo "$$unexpected" | head -5; \
	echo "$(4) $(2) $(3): FAIL, $$(echo "$$unexpected" | wc -l) unexpected messages"; \
	result=1; \
fi; \
if ! grep -q -E '^$(4) $(2) $(3): (PASS|FAIL, )' $$session/session.log; then \
	echo "$(4) $(2) $(3): FAIL, the session gave no verdict"; \
	result=1; \
fi; \
echo "$(4) $(2) $(3): exit $$result" >> $(1)/verdicts.txt; \
[ $$result -eq 0 ] || status=1
endef

# Every session of some modes and corners, then the verdict: folder, modes, corners
define flat_run
set +e; \
status=0; \
$(foreach mode,$(2),$(foreach corner,$(3),$(call flat_session,$(1),$(mode),$(corner),flat); \
$(call flat_session,$(1),$(mode),$(corner),view); )) \
echo "check-flat-timing: summary of $(1)"; \
$(foreach mode,$(2),$(foreach corner,$(3),$(foreach model,flat view,\
grep -h -E '^$(model) $(mode) $(corner): ([a-z]+ +all +[0-9]|[a-z_]+ +[0-9]+ +[0-9.]+ )' $(1)/$(model)-$(mode)-$(corner)/session.log; ))) \
cat $(1)/verdicts.txt; \
if [ $$status -eq 0 ]; then echo "FLAT PASS"; else echo "FLAT FAIL"; fi; \
exit $$status
endef

.PHONY: check-flat-timing check-flat-timing-bad-case check-flat-skew-bad-case

check-flat-timing:
	@$(call flat_fetch_all,$(FLAT_DIR),$(FLAT_CORNERS))
	@$(call flat_run,$(FLAT_DIR),$(FLAT_MODES),$(FLAT_CORNERS))

# The partition's SPEF with one output net's capacitance a hundredfold, in func mode at the slow corner. The view
# was written from the good SPEF, so only the flat session can see the slower pin.
FLAT_BAD_CASE := tests/cases/flat_heavy_net.sed
FLAT_BAD_PIN := xin0_code[33]
FLAT_BAD_INPUT = $(FLAT_BAD_DIR)/inputs/$(PARTITION)_slow.spef

# The flat run must fail on setup, with negative slack at the heavy pin and the view's slack there at least 1 ns better
FLAT_BAD_SEEN := --require '^FLAT FAIL$$' --require '^flat func slow: FAIL setup '
FLAT_BAD_PIN_SEEN := --require '^[1-9][0-9.]*\tu_pair[0-3]/$(subst [,\[,$(subst ],\],$(FLAT_BAD_PIN)))\t-'

check-flat-timing-bad-case:
	@$(call flat_fetch_all,$(FLAT_BAD_DIR),slow)
	sed -f $(FLAT_BAD_CASE) $(FLAT_BAD_INPUT) > $(FLAT_BAD_DIR)/heavy.spef
	! cmp -s $(FLAT_BAD_INPUT) $(FLAT_BAD_DIR)/heavy.spef
	@lines=$$(diff $(FLAT_BAD_INPUT) $(FLAT_BAD_DIR)/heavy.spef | grep -c '^>' || true); \
	echo "check-flat-timing-bad-case: $$lines capacitance lines of $(FLAT_BAD_PIN) changed by $(FLAT_BAD_CASE)"
	mv $(FLAT_BAD_DIR)/heavy.spef $(FLAT_BAD_INPUT)
	@set +e; \
	( $(call flat_run,$(FLAT_BAD_DIR),func,slow) ) 2>&1 | tee $(FLAT_BAD_DIR)/run.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "check-flat-timing-bad-case: the check passed on a bad input"; exit 1; fi; \
	python3 checks/log_verdict.py $(FLAT_BAD_DIR)/run.log --name "check-flat-timing-bad-case, the run" $(FLAT_BAD_SEEN) \
		&& python3 checks/log_verdict.py $(FLAT_BAD_DIR)/view-func-slow/partition_pins_setup.tsv \
			--name "check-flat-timing-bad-case, the pin" $(FLAT_BAD_PIN_SEEN) \
		&& echo "check-flat-timing-bad-case: caught"

# The port-register window narrowed to 0.05 ns, which the routed top's spread must break
check-flat-skew-bad-case:
	@mkdir -p $(FLAT_BAD_DIR)-skew
	@status=0; \
	$(MAKE) --no-print-directory check-flat-timing FLAT_DIR=$(FLAT_BAD_DIR)-skew/run FLAT_SKEW_FLOOR=0.05 FLAT_SKEW_SHARE=0 \
		FLAT_MODES=func FLAT_CORNERS=slow > $(FLAT_BAD_DIR)-skew/run.log 2>&1 || status=1; \
	cat $(FLAT_BAD_DIR)-skew/run/flat-func-slow/session.log >> $(FLAT_BAD_DIR)-skew/run.log; \
	$(call caught,check-flat-skew-bad-case,$(FLAT_BAD_DIR)-skew/run.log,--require '^flat func slow: FAIL skew: ' \
		--require '^FLAT FAIL$$')
