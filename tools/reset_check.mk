# FOUR-STATE RESET CHECK
# The final netlists run in the simulator from X with the kit's cell models
# and the project's memory models.
RESET_CHECK := build/reset_check
RESET_PARTITION_NETLIST ?= build/flow/echo_partition/final.v
RESET_TOP_NETLIST ?= build/flow/cascavel/final.v

# $(1) is the run folder, $(2) the level's bench and $(3) the netlists. The
# simulator's exit status goes to $(1)/status, and each target then reads the
# bench's verdict too, so a run that cannot compile never counts as a result.
define reset_check_run
	{ printf '%s\n' rtl/cascavel_pkg.sv $(3) $(CHECK_BENCHES)/reset_check_$(2)_tb.sv; cat $(NETLIST_CELLS); printf -- '-v %s\n' models/*.v; } > $(1)/sim.f
	start=$$(date +%s%N); \
	poppy sim -f $(1)/sim.f -nospecify --timescale 1ns/1ps --top reset_check_$(2)_tb --seed 1 --threads 4 > $(1)/sim.log 2>&1; \
	echo $$? > $(1)/status; \
	echo "simulation $$(( ($$(date +%s%N) - start) / 1000000 )) ms, exit $$(cat $(1)/status)"; \
	grep -h -m 8 "RESET CHECK ERROR" $(1)/sim.log; \
	grep -h -v "RESET CHECK ERROR\|^ERROR\|Time:" $(1)/sim.log | tail -4
endef

reset_check_passed = [ "$$(cat $(1)/status)" = 0 ] && grep -q "^RESET CHECK PASS" $(1)/sim.log
reset_check_failed = [ "$$(cat $(1)/status)" != 0 ] && grep -q "^RESET CHECK FAIL" $(1)/sim.log

.PHONY: reset-check-partition reset-check-top reset-check-broken-partition

# The netlist is copied first, since the flow may rewrite it during a run.
reset-check-partition: $(NETLIST_CELLS)
	mkdir -p $(RESET_CHECK)/partition
	cp $(RESET_PARTITION_NETLIST) $(RESET_CHECK)/partition/echo_partition.v
	$(call reset_check_run,$(RESET_CHECK)/partition,partition,$(RESET_CHECK)/partition/echo_partition.v)
	$(call reset_check_passed,$(RESET_CHECK)/partition)

# The top reads the partition's netlist for its four instances.
reset-check-top: $(NETLIST_CELLS)
	mkdir -p $(RESET_CHECK)/top
	cp $(RESET_TOP_NETLIST) $(RESET_CHECK)/top/cascavel.v
	cp $(RESET_PARTITION_NETLIST) $(RESET_CHECK)/top/echo_partition.v
	$(call reset_check_run,$(RESET_CHECK)/top,top,$(RESET_CHECK)/top/cascavel.v $(RESET_CHECK)/top/echo_partition.v)
	$(call reset_check_passed,$(RESET_CHECK)/top)

# A copy of the partition in which lane 0's Doppler phases lose their reset,
# the loop of DR-6 in the Design review. The target passes only if the bench
# ran to its verdict and failed.
reset-check-broken-partition: $(NETLIST_CELLS)
	mkdir -p $(RESET_CHECK)/broken_partition
	python3 scripts/reset_check_cut.py $(RESET_PARTITION_NETLIST) $(RESET_CHECK)/broken_partition/echo_partition.v \
	    --reset-flop 'rst_q$$_DFF_P_' --flops 'g_lane[0].u_lane.doppler['
	$(call reset_check_run,$(RESET_CHECK)/broken_partition,partition,$(RESET_CHECK)/broken_partition/echo_partition.v)
	$(call reset_check_failed,$(RESET_CHECK)/broken_partition)
