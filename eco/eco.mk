# DAC FORMAT ECO
# The base's RTL, bench, model and test cases stay as they are. The ECO's
# changes are patches, applied in this order to a copy of those folders.
ECO := build/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/cases.patch eco/bench.patch eco/checks.patch)
ECO_FOLDERS := rtl model tb tests designs models

# The copy is made afresh and then synchronised by content, so that files
# whose content did not change keep their dates.
.PHONY: eco-source
eco-source:
	rm -rf $(ECO)/src.new
	mkdir -p $(ECO)/src.new
	git ls-files $(ECO_FOLDERS) | tar -cf - -T - | tar -xf - -C $(ECO)/src.new
	for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO)/src.new --no-backup-if-mismatch < $$patch || exit 1; \
	done
	mkdir -p $(ECO_SOURCE)
	cd $(ECO)/src.new && find . -type f | while read -r file; do \
	    cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$$(dirname "$$file")"; cp "$$file" "../src/$$file"; }; \
	done
	cd $(ECO_SOURCE) && find . -type f | while read -r file; do [ -f "../src.new/$$file" ] || rm "$$file"; done
	rm -rf $(ECO)/src.new
	python3 eco/design_json.py $(ECO_SOURCE) > $(ECO)/cascavel.json.new
	cmp -s $(ECO)/cascavel.json.new $(ECO)/cascavel.json || mv $(ECO)/cascavel.json.new $(ECO)/cascavel.json
	rm -f $(ECO)/cascavel.json.new

# LOGIC OF THE PATCH
# The registers whose next state the patch changes come from an equivalence
# check of the released and the patched synthesis, register by register
# (tools/eco.mk). The list below is what the RTL change gives by reading: the
# new field, the two DAC sign bits, and the read data bits of the ID change
# (0 and 1) and of CONTROL[4]. Any difference between the two stops the ECO.
# Each changed register takes its logic from the patched synthesis, down to
# the nets that the released layout already holds.
ECO_EXPECTED_REGISTERS := u_register_file.dac_format u_adder_tree.dac_i[15] u_adder_tree.dac_q[15] \
	u_axi_lite_slave.s_axi_rdata[0] u_axi_lite_slave.s_axi_rdata[1] u_axi_lite_slave.s_axi_rdata[4]

# The base layout is the routed top that route-top rebuilds. A base
# built in another checkout is given with its folders and an empty
# ECO_BASE_TARGET, and its databases are then taken as they are.
ECO_START ?= build/flow/cascavel
ECO_START_SYNTH ?= build/synth/cascavel/cascavel.v
ECO_BASE_TARGET ?= route-top
ECO_START_RESULTS := $(ECO_START)/results/asap7/cascavel/base
ECO_LAYOUT := $(ECO)/layout
ECO_RESULTS := $(ECO_LAYOUT)/results/asap7/cascavel/base
eco_config = $(shell sed -n 's/^export $(1) *= *//p' flow/cascavel/config.mk)

include tools/eco.mk

$(ECO)/changed_registers.txt: $(ECO_CHANGED)/points.txt
	python3 eco/changed_registers.py changed --points $< --added $(ECO_CHANGED)/added.txt \
	    --expect $(foreach register,$(ECO_EXPECTED_REGISTERS),'$(register)') --out $@

$(ECO)/patch.tcl: $(ECO)/synth/cascavel.v $(ECO_START_SYNTH) $(ECO_START)/final.def $(ECO)/changed_registers.txt eco/patch_cones.py
	set -f; python3 eco/patch_cones.py --base $(ECO_START_SYNTH) --patched $(ECO)/synth/cascavel.v \
	    --layout $(ECO_START)/final.def --registers $$(cat $(ECO)/changed_registers.txt) --out $@.tmp 2> $(ECO)/patch.log; \
	    status=$$?; cat $(ECO)/patch.log; [ $$status = 0 ]
	mv $@.tmp $@

# ECO ON THE ROUTED TOP
# The ECO's folder starts as a copy of the released top's stages, so that
# the flow takes the ECO's database as its fill stage and only writes the
# final database, GDS and views from it. It is made again when the content
# of its inputs changes. A new cell takes a spare of its function within
# ECO_SPARE_DISTANCE (um, along x plus y) of its place. The patched pins'
# hold is extracted after each route, with the stand-in LEF that the fill
# stage's database names. A load of the patch farther than
# ECO_LOAD_DISTANCE (um, along x plus y) from its net's driver is buffered
# beside the driver. An x1 gate drives 50 um of wire well within the slew
# limit, and on the repaired base the patch's loads lie either within 35 um
# of their drivers or 89 and 104 um away (run E5).
ECO_SPARE_DISTANCE ?= 20
ECO_LOAD_DISTANCE ?= 50
ECO_HOLD_ROUNDS ?= 4
# The patched pins keep the 20 ps hold margin of runs E2 and E3, which was
# the top's margin before routing until run HS2 lowered that to 10 ps.
ECO_HOLD_MARGIN ?= 20
ECO_THREADS ?= 4
$(ECO)/layout.inputs: $(ECO)/patch.tcl FORCE
	@$(call content_stamp,$(ECO_START_RESULTS)/6_1_fill.odb $(ECO_START_RESULTS)/6_1_fill.sdc $(ECO_START)/scan_chains.tsv $(ECO)/patch.tcl eco/eco.tcl eco/eco.mk flow/routed_rounds.tcl flow/extract.tcl)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO)/layout.inputs
	rm -rf $(ECO_LAYOUT)
	mkdir -p $(ECO_RESULTS) $(ECO_LAYOUT)/stamps $(ECO_LAYOUT)/reports
	for file in $(ECO_START_RESULTS)/*; do \
	    case $${file##*/} in 6_1_fill.odb|6_final*|6_1_merged.gds|*-failed*) ;; *) cp -p $$file $(ECO_RESULTS)/ ;; esac; \
	done
	for file in $(ECO_START)/stamps/*; do [ $${file##*/} = 6_final ] || cp -p $$file $(ECO_LAYOUT)/stamps/; done
	DATABASE=$(ECO_START_RESULTS)/6_1_fill.odb SDC=$(ECO_START_RESULTS)/6_1_fill.sdc PATCH=$(ECO)/patch.tcl \
	    CHAINS=$(ECO_START)/scan_chains.tsv OUT_CHAINS=$(ECO_LAYOUT)/scan_chains.tsv OUT_DATABASE=$@.tmp \
	    RECORD=$(ECO_LAYOUT)/eco_record.txt REPORTS=$(ECO_LAYOUT)/reports FLOW_HOME=$(FLOW_HOME) \
	    WORK=$(ECO_LAYOUT) THREADS=$(ECO_THREADS) EXTRACT_LEFS=$(ECO_START)/kit/echo_partition_placement.lef \
	    SPARE_DISTANCE=$(ECO_SPARE_DISTANCE) HOLD_ROUNDS=$(ECO_HOLD_ROUNDS) \
	    EXTRA_LIBS_SLOW="build/flow/echo_partition/views/echo_partition_slow.lib $(ECO_START)/kit/echo_partition_placement_slow.lib" \
	    EXTRA_LIBS_FAST="build/flow/echo_partition/views/echo_partition_fast.lib $(ECO_START)/kit/echo_partition_placement_fast.lib" \
	    HOLD_MARGIN=$(ECO_HOLD_MARGIN) HOLD_BUFFER=BUFx2_ASAP7_75t_R \
	    LOAD_DISTANCE=$(ECO_LOAD_DISTANCE) LOAD_BUFFER=BUFx4_ASAP7_75t_R \
	    MIN_ROUTING_LAYER=$(call eco_config,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call eco_config,MAX_ROUTING_LAYER) \
	    MIN_CLK_ROUTING_LAYER=$(call eco_config,MIN_CLK_ROUTING_LAYER) \
	    $(OPENROAD_EXE) -exit -no_init -threads $(ECO_THREADS) eco/eco.tcl > $(ECO_LAYOUT)/eco.log 2>&1 || { tail -5 $(ECO_LAYOUT)/eco.log; exit 1; }
	grep -h "^cells_\|^nets_\|^load\|^hold" $(ECO_LAYOUT)/eco_record.txt
	mv $@.tmp $@
	md5sum $@ > $(ECO_LAYOUT)/eco.md5

# The flow writes the final database, GDS, picture and views. Its stamps
# name the released stand-in LEF, and the ECO's database must come out of
# the flow untouched. The base's stages and stand-in LEF are taken as they
# are, since a base built in another checkout has stamps that name its own
# paths, and files older than this checkout's scripts.
.PHONY: eco-route eco-final-check
eco-route: $(ECO_BASE_TARGET) $(ECO_RESULTS)/6_1_fill.odb
	$(MAKE) -o $(abspath $(ECO_START)/kit/echo_partition_placement.lef) -f flow/flow.mk DESIGN=cascavel WORK=$(abspath $(ECO_LAYOUT)) \
	    STAND_IN_LEF=$(abspath $(ECO_START)/kit/echo_partition_placement.lef) ADOPT_STAGES=1 route
	md5sum --quiet -c $(ECO_LAYOUT)/eco.md5

# The spares that the ECO wired in are named by its record, which both
# checks read.
eco-final-check: eco-route
	SPARES_TAKEN=$(abspath $(ECO_LAYOUT)/eco_record.txt) \
	$(MAKE) -o $(abspath $(ECO_START)/kit/echo_partition_placement.lef) -f flow/flow.mk DESIGN=cascavel WORK=$(abspath $(ECO_LAYOUT)) \
	    STAND_IN_LEF=$(abspath $(ECO_START)/kit/echo_partition_placement.lef) ADOPT_STAGES=1 final-check

# FROZEN EXCEPTIONS
# The frozen check's exceptions are the run's: the new clock sinks and the
# removed cells that the ECO's record lists. The sign-off configuration is
# written from the committed one with that list, and fails to be written
# where the committed list differs.
ECO_CONFIG := $(ECO)/cascavel_eco.toml
$(ECO_CONFIG): eco-route signoff/cascavel_eco.toml eco/frozen_config.py
	python3 eco/frozen_config.py --record $(ECO_LAYOUT)/eco_record.txt --config signoff/cascavel_eco.toml \
	    --start $(ECO_START)/final.def --out $@

# SIGN-OFF OF THE ECO'D TOP
# The command's run on the ECO's own configuration, then each of the
# project's own checks of the top on the ECO's layout, netlist and chain
# order, in folders of their own. The partition is the base's.
ECO_SIGNOFF := build/signoff/cascavel_eco
ECO_STEPS := eco-signoff eco-floorplan-check eco-flat-timing eco-layout-checks eco-ir-check \
	eco-scan-shift eco-reset-check eco-bist-tap eco-test-mode-check eco-mutant-proofs
.PHONY: $(ECO_STEPS)

eco-signoff: $(ECO_CONFIG)
	signoff run $(ECO_CONFIG) -j 4 --out $(ECO_SIGNOFF)

eco-floorplan-check: eco-final-check

eco-flat-timing:
	$(MAKE) flat-timing FLAT_TIMING=$(ECO)/flat_timing FLAT_TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v \
	    FLAT_TOP_SPEF='$(ECO_SIGNOFF)/parasitics/$$(corner).spef'

eco-layout-checks:
	$(MAKE) layout-checks-partition layout-checks-top CHECK_DIR=$(ECO)/layout_checks TOP_RESULTS=$(ECO_RESULTS) \
	    TOP_SPARES_TAKEN=$(abspath $(ECO_LAYOUT)/eco_record.txt)

eco-ir-check:
	$(MAKE) ir-check IR_LEVELS="build/signoff/echo_partition/ir $(ECO_SIGNOFF)/ir"

eco-scan-shift: eco-source
	$(MAKE) CHECK_BENCHES=$(ECO_SOURCE)/tb scan-shift-top SCAN_SHIFT=$(ECO)/scan_shift SCAN_TOP_CHAINS=$(ECO_LAYOUT)/scan_chains.tsv \
	    SCAN_TOP_NETLIST=$(ECO_LAYOUT)/final.v

eco-reset-check: eco-source
	$(MAKE) CHECK_BENCHES=$(ECO_SOURCE)/tb reset-check-top RESET_CHECK=$(ECO)/reset_check RESET_TOP_NETLIST=$(ECO_LAYOUT)/final.v

eco-bist-tap: eco-source
	$(MAKE) CHECK_BENCHES=$(ECO_SOURCE)/tb bist-tap bist-tap-broken BIST_TAP=$(ECO)/bist_tap BIST_TAP_TOP_NETLIST=$(ECO_LAYOUT)/final.v

eco-test-mode-check: eco-source
	$(MAKE) CHECK_BENCHES=$(ECO_SOURCE)/tb test-mode-check test-mode-check-outside TEST_MODE_CHECK=$(ECO)/test_mode_check \
	    TEST_MODE_TOP_NETLIST=$(ECO_LAYOUT)/final.v

# PATCHED PINS UNDER SIGN-OFF'S EXTRACTION
# Hold at FF and setup at SS at each data pin that the ECO timed, beside
# the ECO's own figure from its last round of extraction.
ECO_PIN_SIGNOFF ?= $(ECO_SIGNOFF)
ECO_PIN_SLACK := $(ECO)/pin_slack
.PHONY: eco-pin-slack
eco-pin-slack:
	rm -rf $(ECO_PIN_SLACK)
	mkdir -p $(ECO_PIN_SLACK)
	for run in func:FF bist:FF func:SS; do \
	    MODE=$${run%:*} CORNER=$${run#*:} SIGNOFF=$(ECO_PIN_SIGNOFF) RECORD=$(ECO_LAYOUT)/eco_record.txt FLOW_HOME=$(FLOW_HOME) \
	        PARTITION_LIB=build/flow/echo_partition/views/echo_partition_$$([ $${run#*:} = FF ] && echo fast || echo slow).lib \
	        OUT=$(ECO_PIN_SLACK)/$${run/:/_}.tsv openroad -exit -no_init -no_splash -threads $(ECO_THREADS) eco/patched_pins.tcl \
	        > $(ECO_PIN_SLACK)/$${run/:/_}.log 2>&1 || { tail -5 $(ECO_PIN_SLACK)/$${run/:/_}.log; exit 1; }; \
	done
	cat $(ECO_PIN_SLACK)/*.tsv
