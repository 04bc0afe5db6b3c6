# MEMORY BIST THROUGH THE TAP
# Both levels' final netlists in the simulator, four-state from X, with the
# kit's cell models and the project's memory models, run through the
# tester's TAP sequence.
BIST_TAP := build/bist_tap
BIST_TAP_PARTITION_NETLIST ?= build/flow/echo_partition/final.v
BIST_TAP_TOP_NETLIST ?= build/flow/cascavel/final.v
BIST_TAP_WAIT ?= 130

# $(1) is the run folder and $(2) the bench's extra arguments. The netlists
# are copied first, since the flow may rewrite them during a run.
define bist_tap_run
	mkdir -p $(1)
	cp $(BIST_TAP_TOP_NETLIST) $(1)/cascavel.v
	cp $(BIST_TAP_PARTITION_NETLIST) $(1)/echo_partition.v
	{ printf '%s\n' rtl/cascavel_pkg.sv $(1)/cascavel.v $(1)/echo_partition.v $(CHECK_BENCHES)/bist_tap_tb.sv; cat $(NETLIST_CELLS); printf -- '-v %s\n' models/*.v; } > $(1)/sim.f
	start=$$(date +%s); \
	poppy sim -f $(1)/sim.f -nospecify --timescale 1ns/1ps --top bist_tap_tb --seed 1 --threads 4 +wait_tck=$(BIST_TAP_WAIT) $(2) > $(1)/sim.log 2>&1; \
	echo $$? > $(1)/status; \
	echo "simulation $$(( $$(date +%s) - start )) s, exit $$(cat $(1)/status)"; \
	grep -h "^polled\|^trst_n sequence\|^tms sequence\|fail bit\|^ERROR\|^BIST TAP" $(1)/sim.log | head -20
endef

.PHONY: bist-tap bist-tap-broken

bist-tap: $(NETLIST_CELLS)
	$(call bist_tap_run,$(BIST_TAP)/final,)
	[ "$$(cat $(BIST_TAP)/final/status)" = 0 ] && grep -q "^BIST TAP PASS" $(BIST_TAP)/final/sim.log

# The same with one read bit stuck at 0 in the target table (memory 12) and
# in code memory 10. This target passes only when the bench ran to its verdict,
# failed, and named those two memories and no other.
bist-tap-broken: $(NETLIST_CELLS)
	$(call bist_tap_run,$(BIST_TAP)/broken,+fault)
	[ "$$(cat $(BIST_TAP)/broken/status)" != 0 ] && grep -q "^BIST TAP FAIL" $(BIST_TAP)/broken/sim.log
	[ "$$(grep -h "^trst_n sequence: fail bit" $(BIST_TAP)/broken/sim.log | sed 's/.*memory \([0-9]*\).*/\1/' | tr '\n' ' ')" = "10 12 " ]
