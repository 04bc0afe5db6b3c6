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
