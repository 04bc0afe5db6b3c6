# SCAN SHIFT SIMULATION
# Each level's netlist shifts a random pattern through every chain in the
# simulator, four-state from X, and is checked against its chain order file.
SCAN_SHIFT := build/scan_shift
SCAN_PARTITION_CHAINS := build/flow/echo_partition/scan_chains.tsv
SCAN_TOP_CHAINS := build/flow/cascavel/scan_chains.tsv
SCAN_PARTITION_NETLIST ?= build/flow/echo_partition/final.v
SCAN_TOP_NETLIST ?= build/flow/cascavel/final.v
SCAN_SEED ?= 1
BREAK ?= bypass extend swap invert open

$(SCAN_SHIFT)/partition/taps.svh: $(SCAN_PARTITION_CHAINS) scripts/scan_expect.py
	mkdir -p $(@D)
	python3 scripts/scan_expect.py expect $< $(@D)

$(SCAN_SHIFT)/top/taps.svh: $(SCAN_TOP_CHAINS) scripts/scan_expect.py
	mkdir -p $(@D)
	python3 scripts/scan_expect.py expect $< $(@D)

# scan_shift_run LEVEL, FILES, LOG leaves the simulator's exit code in status.
scan_shift_run = \
	{ printf '%s\n' +incdir+$(SCAN_SHIFT)/$(1) $(2); cat $(NETLIST_CELLS); echo $(CHECK_BENCHES)/scan_shift_tb.sv; } > $(3:.log=.f); \
	TIMEFORMAT="run time %R s"; \
	{ time poppy sim -f $(3:.log=.f) -nospecify --timescale 1ns/1ps --top scan_shift_tb --seed $(SCAN_SEED) --threads 4 \
	    +chain_table=$(SCAN_SHIFT)/$(1)/chains.memh +tap_table=$(SCAN_SHIFT)/$(1)/taps.memh > $(3) 2>&1; } 2>> $(3); \
	status=$$?; \
	grep -h "^chain .*elements\|^SCAN SHIFT\|^run time" $(3)

.PHONY: scan-shift-partition scan-shift-top scan-shift-broken-partition

scan-shift-partition: $(SCAN_SHIFT)/partition/taps.svh $(NETLIST_CELLS) $(SCAN_PARTITION_NETLIST)
	@echo "netlist $(SCAN_PARTITION_NETLIST)"
	$(call scan_shift_run,partition,+define+SCAN_PARTITION models/fakeram_256x64.v $(SCAN_PARTITION_NETLIST),$(SCAN_SHIFT)/partition/shift.log); \
	    [ $$status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $(SCAN_SHIFT)/partition/shift.log

scan-shift-top: $(SCAN_SHIFT)/top/taps.svh $(NETLIST_CELLS) $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST)
	@echo "netlists $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST)"
	$(call scan_shift_run,top,models/*.v $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST),$(SCAN_SHIFT)/top/shift.log); \
	    [ $$status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $(SCAN_SHIFT)/top/shift.log

# BROKEN CHAIN
# The same bench on copies of the partition netlist with chain 2 broken in
# each way of BREAK. This target passes only when the bench runs to its end
# and fails on every copy, naming chain 2.
scan-shift-broken-partition: $(SCAN_SHIFT)/partition/taps.svh $(NETLIST_CELLS) $(SCAN_PARTITION_NETLIST)
	mkdir -p $(SCAN_SHIFT)/broken
	for mode in $(BREAK); do \
	    python3 scripts/scan_expect.py break $(SCAN_PARTITION_CHAINS) $(SCAN_PARTITION_NETLIST) $(SCAN_SHIFT)/broken/$$mode.v --chain 2 --mode $$mode || exit 1; \
	    $(call scan_shift_run,partition,+define+SCAN_PARTITION models/fakeram_256x64.v $(SCAN_SHIFT)/broken/$$mode.v,$(SCAN_SHIFT)/broken/$$mode.log); \
	    [ $$status -ne 0 ] && grep -q "^SCAN SHIFT FAIL" $(SCAN_SHIFT)/broken/$$mode.log && grep -q "^chain 2 FAIL" $(SCAN_SHIFT)/broken/$$mode.log || exit 1; \
	    echo "$$mode: the bench failed on chain 2"; \
	done
