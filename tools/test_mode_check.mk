# TEST MODE ENTRY AND EXIT
# The top netlist in the simulator from X, entering and leaving test mode
# with its resets asserted. The second target breaks that rule during an AXI
# read, and passes only if the bench ran to its verdict and failed.
TEST_MODE_CHECK := build/test_mode_check
TEST_MODE_TOP_NETLIST ?= build/flow/cascavel/final.v
TEST_MODE_PARTITION_NETLIST ?= build/flow/echo_partition/final.v

# $(1) is the run folder and $(2) the bench's plusargs.
define test_mode_check_run
	mkdir -p $(1)
	cp $(TEST_MODE_TOP_NETLIST) $(1)/cascavel.v
	cp $(TEST_MODE_PARTITION_NETLIST) $(1)/echo_partition.v
	{ printf '%s\n' rtl/cascavel_pkg.sv $(1)/cascavel.v $(1)/echo_partition.v $(CHECK_BENCHES)/test_mode_check_tb.sv; cat $(NETLIST_CELLS); printf -- '-v %s\n' models/*.v; } > $(1)/sim.f
	poppy sim -f $(1)/sim.f -nospecify --timescale 1ns/1ps --top test_mode_check_tb --seed 1 --threads 4 $(2) > $(1)/sim.log 2>&1; \
	    echo $$? > $(1)/status; echo "exit $$(cat $(1)/status)"; \
	    grep -h -m 8 "TEST MODE CHECK ERROR" $(1)/sim.log; grep -h "^edges\|^TEST MODE CHECK [PF]" $(1)/sim.log
endef

.PHONY: test-mode-check test-mode-check-outside

test-mode-check: $(NETLIST_CELLS)
	$(call test_mode_check_run,$(TEST_MODE_CHECK)/protocol,)
	[ "$$(cat $(TEST_MODE_CHECK)/protocol/status)" = 0 ] && grep -q "^TEST MODE CHECK PASS" $(TEST_MODE_CHECK)/protocol/sim.log

test-mode-check-outside: $(NETLIST_CELLS)
	$(call test_mode_check_run,$(TEST_MODE_CHECK)/outside,+outside_protocol)
	[ "$$(cat $(TEST_MODE_CHECK)/outside/status)" != 0 ] && grep -q "^TEST MODE CHECK FAIL" $(TEST_MODE_CHECK)/outside/sim.log
