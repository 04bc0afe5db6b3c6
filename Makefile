SHELL := /bin/bash
.DELETE_ON_ERROR:

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PARTITION_RTL := $(call design_files,designs/echo_partition.json)
TOP_RTL := $(call design_files,designs/cascavel.json)

# SYNTHESIS INPUTS
# Each level's netlist follows a stamp of its inputs' names and content, which
# is written again only when that changes, so that a fresh checkout with new
# file dates does not synthesize again.
content_stamp = sum=$$(for file in $(1); do echo "$$file"; cat "$$file"; done | sha256sum | cut -c1-16); \
	mkdir -p $(@D); [ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || echo "$$sum" > $@

FORCE:
build/synth/echo_partition.inputs: FORCE
	@$(call content_stamp,$(PARTITION_RTL) $(wildcard constraints/echo_partition/*.sdc) tools/synth.tcl)

build/synth/cascavel.inputs: FORCE
	@$(call content_stamp,$(TOP_RTL) $(wildcard constraints/cascavel/*.sdc) tools/synth.tcl)

include tools/tools.mk
include flow/layout_checks.mk
include flow/flat_timing.mk
include flow/handoff.mk
include flow/integration.mk
include formal/formal.mk
include eco/eco.mk

.PHONY: synth-partition synth-top equiv-partition equiv-top place-partition place-top early-partition early-top

# SYNTHESIS
synth-partition: build/synth/echo_partition/echo_partition.v

synth-top: build/synth/cascavel/cascavel.v

# EQUIVALENCE
equiv-partition: build/synth/echo_partition/equivalence.log

equiv-top: build/synth/cascavel/equivalence.log

# LAYOUT
place-partition: synth-partition
	$(MAKE) -f flow/flow.mk DESIGN=echo_partition NETLIST=build/synth/echo_partition/echo_partition.v place

# The top reads the partition's views, which follow the partition's layout.
place-top: synth-top place-partition
	$(MAKE) -f flow/flow.mk DESIGN=echo_partition abstract
	$(MAKE) -f flow/flow.mk DESIGN=cascavel NETLIST=build/synth/cascavel/cascavel.v PARTITION_VIEWS=abstract place

# The partition from the clock tree to its GDS and views. Both are rebuilt
# only where a stage's inputs have changed.
.PHONY: route-partition
route-partition: place-partition
	$(MAKE) -f flow/flow.mk DESIGN=echo_partition NETLIST=build/synth/echo_partition/echo_partition.v route

# The top from the clock tree to its GDS, against the routed partition's
# views and with its GDS merged in.
.PHONY: route-top
route-top: synth-top route-partition
	$(MAKE) -f flow/flow.mk DESIGN=cascavel NETLIST=build/synth/cascavel/cascavel.v route

# TEST FIGURES
# The test notes take their chain table, the cells off the chains and the
# test results from the layouts. They are written again after every layout,
# once the scan shift and BIST runs and the whole sign-off runs, which hold
# the gate-level bench, have been made on it. They describe the ECO'd top
# that release 1.1 ships, with release 1.0's partition.
GATESIM_PARTITION ?= build/signoff/echo_partition
GATESIM_TOP ?= build/signoff/cascavel_eco
.PHONY: test-figures
test-figures:
	python3 scripts/test_figures.py --top build/eco/layout --top-scan-shift build/eco/scan_shift \
	    --bist-tap build/eco/bist_tap/final/sim.log --gatesim $(GATESIM_PARTITION) $(GATESIM_TOP) --out doc/generated

# SIGN-OFF
# Each level from its RTL to GDS and through the sign-off command, the
# partition first, since the top's run reads its verdict. Then the project's
# own checks of what the command does not measure, each of the simulations
# with a broken input that must fail. Then the DAC format ECO on the routed
# top, its sign-off and the same checks of the ECO'd top (eco/eco.mk). Last,
# the hand-off of the partition and the ECO'd top, which reads both routed
# layouts, and its checks (flow/handoff.mk); RUN=NAME names it in the
# manifest. Every step runs even when one before it has failed, and the
# target fails if any did.
.PHONY: signoff signoff-partition signoff-top floorplan-checks
signoff-partition: route-partition
	signoff run signoff/echo_partition.toml -j 4 --out build/signoff/echo_partition

signoff-top: route-top
	signoff run signoff/cascavel.toml -j 4 --out build/signoff/cascavel

floorplan-checks: route-top
	$(MAKE) -f flow/flow.mk DESIGN=echo_partition check
	$(MAKE) -f flow/flow.mk DESIGN=cascavel check
	$(MAKE) -f flow/flow.mk DESIGN=cascavel final-check

SIGNOFF_STEPS := signoff-partition signoff-top floorplan-checks flat-timing \
	layout-checks-partition layout-checks-top ir-check pin-compare-partition pin-compare-top \
	scan-shift-partition scan-shift-top scan-shift-broken-partition \
	reset-check-partition reset-check-top reset-check-broken-partition \
	bist-tap bist-tap-broken test-mode-check test-mode-check-outside mutant-proofs \
	gate-proofs gate-proofs-broken \
	$(ECO_STEPS) $(HANDOFF_STEPS)
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# The partition is judged once its chains are stitched, since its mission-mode
# false path to scan_out matches no path before.
early-partition: place-partition
	signoff run signoff/echo_partition.toml -j 4 --early build/flow/echo_partition/placed.def

# The top is judged on its placed DEF too, once its own chains are stitched.
# It is placed against the placed partition's abstract, so sign-off reads
# that abstract's views here in place of the routed ones.
early-top: place-top
	signoff run signoff/cascavel.toml -j 4 -D partition_views=build/flow/echo_partition/abstract --early build/flow/cascavel/early/placed.def

# CONTINUOUS INTEGRATION
# The bench with its coverage and mutants at both levels, the partition's
# own bench and the top's port bench in the simulator from X, the partition
# through global placement with its own checks and a proof against the RTL,
# and the early sign-off of both levels' constraints.
.PHONY: ci model-tests function-partition function-top function-eco placed-checks-partition equiv-placed-partition
CI_STEPS := model-tests partition-bench port-bench function-top function-partition placed-checks-partition equiv-placed-partition early-partition early-top \
	function-eco
ci: $(CI_STEPS)

.PHONY: ci-steps
ci-steps:
	@echo $(CI_STEPS)

model-tests:
	python3 -m pytest -q tests

function-top:
	signoff run signoff/cascavel.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/cascavel

# The patched model's tests, and the patched bench on the patched RTL of the
# DAC format ECO.
function-eco: eco-source
	cd build/eco/src && python3 -m pytest -q tests
	signoff run signoff/cascavel_eco.toml --only lock,design,bench -j 8 --out build/ci/cascavel_eco

function-partition:
	signoff run signoff/echo_partition.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/echo_partition

placed-checks-partition: place-partition
	$(MAKE) -f flow/flow.mk DESIGN=echo_partition placed-checks check

equiv-placed-partition: place-partition
	$(MAKE) build/equivalence/echo_partition_placed/equivalence.log
