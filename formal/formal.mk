# MUTANT PROOFS
# Each task of formal/mutants.sby proves, on the whole top, that a mutant
# which no bench run can reach changes no output. They run outside CI, on
# release 1.0's RTL (mutant-proofs) and on the ECO's patched copy, which is
# the RTL that ships (eco-mutant-proofs). Each run takes its RTL files from
# its design description, so a file added to or dropped from the RTL needs
# no change here.
FORMAL_TASKS := shadow_reset bist_fail
FORMAL_CHECKS := formal/cell_models.sv formal/cascavel_formal.sv formal/shadow_written_check.sv formal/bist_fail_check.sv

FORMAL_RTL_base = $(TOP_RTL)
FORMAL_MODELS_base = $(wildcard models/*.v)
FORMAL_RTL_eco = $(call design_files,$(ECO)/cascavel.json)
FORMAL_MODELS_eco = $(wildcard $(ECO_SOURCE)/models/*.v)

.PHONY: mutant-proofs eco-mutant-proofs
mutant-proofs: $(FORMAL_TASKS:%=build/formal/base/%/PASS)

eco-mutant-proofs: $(FORMAL_TASKS:%=build/formal/eco/%/PASS)

build/formal/base/inputs: FORCE
	@$(call content_stamp,formal/mutants.sby formal/options.f $(FORMAL_CHECKS) $(FORMAL_MODELS_base) $(FORMAL_RTL_base))

build/formal/eco/inputs: eco-source FORCE
	@$(call content_stamp,formal/mutants.sby formal/options.f $(FORMAL_CHECKS) $(FORMAL_MODELS_eco) $(FORMAL_RTL_eco))

# The job file gets its file list here. The prover copies every file into
# one folder, where design.f names them in reading order.
define formal_variant
build/formal/$(1)/mutants.sby: build/formal/$(1)/inputs
	{ for file in $(FORMAL_CHECKS) $$(FORMAL_MODELS_$(1)) $$(FORMAL_RTL_$(1)); do \
	    case $$$$file in *_check.sv|*/cascavel_formal.sv) ;; *) basename $$$$file ;; esac; \
	  done; \
	  echo cascavel_formal.sv; \
	  cat formal/options.f; } > build/formal/$(1)/design.f
	{ cat formal/mutants.sby; \
	  echo; \
	  echo "[files]"; \
	  for file in build/formal/$(1)/design.f $(FORMAL_CHECKS) $$(FORMAL_MODELS_$(1)) $$(FORMAL_RTL_$(1)); do realpath -e $$$$file || exit 1; done; } > $$@.tmp
	mv $$@.tmp $$@

build/formal/$(1)/%/PASS: build/formal/$(1)/mutants.sby
	sby -f -d build/formal/$(1)/$$* $$< $$*
	test -f $$@
endef
$(foreach variant,base eco,$(eval $(call formal_variant,$(variant))))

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
