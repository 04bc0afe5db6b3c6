FLOW_HOME ?= /opt/orfs/flow

ifeq ($(OPENROAD_EXE),)
include tools/tools.mk
endif

# LAYOUT CHECKS
# The SLVT share and the clock trees of each level's final layout, timed at
# the slow corner in the functional mode and held to the specification's
# clock tree targets. LAYOUT_STAGE = placed reads the placed databases
# instead, whose clocks have no tree and fail.
LAYOUT_STAGE ?= final
CHECK_DIR := build/layout_checks
CHECK_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIBS := $(foreach flavour,RVT LVT SLVT,$(sort $(wildcard $(CHECK_NLDM)/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*))) \
	$(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram_256x128,$(CHECK_NLDM)/$(macro).lib)
PARTITION_RESULTS := build/flow/echo_partition/results/asap7/echo_partition/base
TOP_RESULTS := build/flow/cascavel/results/asap7/cascavel/base

ifeq ($(LAYOUT_STAGE),placed)
CHECK_DATABASE := 3_5_place_dp.odb
CHECK_SPEF :=
CHECK_VIEWS := build/flow/echo_partition/abstract
# The placed top holds the partitions' stand-ins (flow/cascavel/placement_outline.tcl).
CHECK_STAND_IN := build/flow/cascavel/kit/echo_partition_placement_slow.lib
else
CHECK_DATABASE := 6_final.odb
CHECK_SPEF := 6_final.spef
CHECK_VIEWS := build/flow/echo_partition/views
endif

# The tool's log is kept whole, and its figures and verdict are shown.
check_layout = \
	$(OPENROAD_EXE) -exit -no_init scripts/check_layout.tcl > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E "^(cells|slvt|spares|timing|clock|partition|axi|FAIL|check_layout)" $(CHECK_DIR)/$(1).log; \
	verdict=$$(tail -1 $(CHECK_DIR)/$(1).log); \
	[ $$status = 0 ] && [ "$$verdict" = "check_layout: PASS" ] && exit 0; \
	case "$$verdict" in "check_layout: FAIL"*) ;; *) tail -3 $(CHECK_DIR)/$(1).log ;; esac; \
	exit 1

.PHONY: layout-checks-partition layout-checks-top ir-check
layout-checks-partition:
	@mkdir -p $(CHECK_DIR)
	@DESIGN=echo_partition DATABASE=$(PARTITION_RESULTS)/$(CHECK_DATABASE) \
	    SPEF=$(if $(CHECK_SPEF),$(PARTITION_RESULTS)/$(CHECK_SPEF)) \
	    SDC=constraints/echo_partition/views.sdc CLOCK_PIN_SLEW=$(TOP_TREE_SLEW) LIBERTY='$(CHECK_LIBS)' \
	    $(call check_layout,echo_partition)

# The partition's insertion counts from its clock pin, at the slew limit of
# the top's tree (CTS_ARGS in flow/cascavel/config.mk) and without a driving
# cell, as the partition's timing views count it.
TOP_TREE_SLEW := $(shell sed -n 's/^export CTS_ARGS = .*-max_slew \([0-9]*\).*/\1/p' flow/cascavel/config.mk)

# The partition's own insertion, from its last check, places its registers
# against the top's. Without it the top's check fails.
layout-checks-top:
	@mkdir -p $(CHECK_DIR)
	@insertion=$$(sed -n 's/^clock core_clk: port .*insertion from the port \([-0-9.]*\) ps mean$$/\1/p' \
	    $(CHECK_DIR)/echo_partition.log 2>/dev/null); \
	[ -n "$$insertion" ] && export PARTITION_INSERTION=$$insertion; \
	DESIGN=cascavel DATABASE=$(TOP_RESULTS)/$(CHECK_DATABASE) SPARES_TAKEN=$(TOP_SPARES_TAKEN) \
	    SPEF=$(if $(CHECK_SPEF),$(TOP_RESULTS)/$(CHECK_SPEF)) \
	    SDC=constraints/cascavel/func.sdc LIBERTY='$(CHECK_LIBS) $(CHECK_VIEWS)/echo_partition_slow.lib $(CHECK_STAND_IN)' \
	    $(call check_layout,cascavel)

# STATIC DROP
# Both levels' drops from their sign-off runs, summed per rail.
IR_LEVELS ?= build/signoff/echo_partition/ir build/signoff/cascavel/ir
ir-check:
	python3 scripts/check_ir.py $(IR_LEVELS)

# PINS AGAINST RELEASE 1.0
# The chip's integration keeps release 1.0's outlines, partition pins, top
# ports, bumps and M8 and M9 straps. Each level's final DEF, and the
# partition's abstract, are held to the tables written from release 1.0's
# layouts by the same script.
.PHONY: pin-compare-partition pin-compare-top
pin-compare-partition:
	python3 scripts/compare_pins.py --def build/flow/echo_partition/final.def \
	    --lef build/flow/echo_partition/views/echo_partition.lef --check flow/echo_partition/release_pins.tsv

pin-compare-top:
	python3 scripts/compare_pins.py --def build/flow/cascavel/final.def --check flow/cascavel/release_pins.tsv
