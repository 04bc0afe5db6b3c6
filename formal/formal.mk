# MUTANT PROOFS
# Each task of formal/mutants.sby proves, on the whole top, that a mutant
# which no bench run can reach changes no output. They run outside CI.
FORMAL_TASKS := shadow_reset bist_fail
FORMAL_INPUTS := formal/mutants.sby formal/design.f $(wildcard formal/*.sv) $(wildcard models/*.v) $(TOP_RTL)

.PHONY: mutant-proofs
mutant-proofs: $(FORMAL_TASKS:%=build/formal/%/PASS)

build/formal/%/PASS: $(FORMAL_INPUTS)
	cd formal && sby -f -d ../build/formal/$* mutants.sby $*
	test -f $@

# CLOCK GATE PROOFS
# Each task of formal/clock_gates.sby proves, on one memory wrapper, a lane or
# the core access logic with free inputs, that the gated clock passes every
# core clock edge at which its macro has ce high or its registers have a load
# pending, and no other edge. The clock gate is the kit's cell as its Liberty
# describes it. The lane task drops the lane's outputs first, so that only
# the cones of the checks remain.
GATE_TASKS := sram_256x64 sram_256x32 sram_256x128 shadow capture
GATE_INPUTS := formal/clock_gates.sby formal/gates.f formal/gate_edge_check.v formal/gate_binds.sv formal/cell_models.sv \
	$(wildcard models/*.v) rtl/cascavel_pkg.sv rtl/cascavel_sine_pkg.sv rtl/clock_gate.sv \
	rtl/sram_256x64.sv rtl/sram_256x32.sv rtl/sram_256x128.sv rtl/lane.sv rtl/core_access.sv

.PHONY: gate-proofs gate-proofs-broken
gate-proofs: $(GATE_TASKS:%=build/formal/gates_%/PASS)

build/formal/gates_%/PASS: $(GATE_INPUTS)
	cd formal && sby -f -d ../build/formal/gates_$* clock_gates.sby $*
	test -f $@

# Two broken copies, each of which must end in a counterexample of the edge
# check: the target table's wrapper gated by the functional ce alone, before
# the BIST multiplexer, and a lane whose shadow gate opens one cycle after
# the write.
GATE_BROKEN := build/formal/gates_broken
gate-proofs-broken: $(GATE_INPUTS)
	rm -rf $(GATE_BROKEN)
	mkdir -p $(GATE_BROKEN)
	sed 's/assign gate_enable = macro_ce ||/assign gate_enable = ce ||/' rtl/sram_256x64.sv > $(GATE_BROKEN)/sram_256x64.sv
	sed 's/assign shadow_enable = param_write ||/always_ff @(posedge clk) write_late <= param_write;\n  assign shadow_enable = write_late ||/; s/logic    shadow_clk;/logic    shadow_clk;\n  logic    write_late;/' \
	    rtl/lane.sv > $(GATE_BROKEN)/lane.sv
	! cmp -s rtl/sram_256x64.sv $(GATE_BROKEN)/sram_256x64.sv
	grep -q "write_late ||" $(GATE_BROKEN)/lane.sv
	for task in broken_memory broken_shadow; do \
	    (cd formal && sby -f -d ../$(GATE_BROKEN)/$$task clock_gates.sby $$task) > $(GATE_BROKEN)/$$task.log 2>&1; \
	    tail -1 $(GATE_BROKEN)/$$task.log; \
	    test -f $(GATE_BROKEN)/$$task/FAIL || exit 1; \
	    grep -q "Assert failed in .*gate_edge_check" $(GATE_BROKEN)/$$task/logfile.txt || exit 1; \
	done
