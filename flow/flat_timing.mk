# FLAT TIMING
# Each level's netlist is sign-off's copy of the layout that its extraction
# was taken from, since the flow may route the level again meanwhile. An
# input's name may hold $(corner), which each session sets. With
# FLAT_TOP_SPEF = none the top's nets have no parasitics, and the summary
# fails them.
ifeq ($(OPENROAD_EXE),)
include tools/tools.mk
endif
FLOW_HOME ?= /opt/orfs/flow
FLAT_TIMING := build/flat_timing
FLAT_MODES := func shift capture bist
FLAT_CORNERS := SS FF
FLAT_COPIES := u_part_sw u_part_se u_part_nw u_part_ne
FLAT_PARTITION_NETLIST ?= build/signoff/echo_partition/layout/final.v
FLAT_PARTITION_SPEF ?= build/signoff/echo_partition/parasitics/$(corner).spef
FLAT_TOP_NETLIST ?= build/signoff/cascavel/layout/final.v
FLAT_TOP_SPEF ?= build/signoff/cascavel/parasitics/$(corner).spef
FLAT_SPEF_COPIES ?= $(FLAT_COPIES)
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

# Each session runs on 4 threads, and the sessions run 4 at a time whatever
# -j make was given.
.PHONY: flat-timing $(FLAT_SESSIONS)
flat-timing:
	rm -rf $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_TIMING)/$(mode)_$(corner))) $(FLAT_TIMING)/summary.txt
	$(MAKE) -j 4 -f $(firstword $(MAKEFILE_LIST)) $(FLAT_SESSIONS)
	tclsh scripts/flat_timing_summary.tcl $(FLAT_TIMING) "$(FLAT_MODES)" "$(FLAT_CORNERS)" "$(FLAT_COPIES)"

flat-timing-%-SS: corner = SS
flat-timing-%-FF: corner = FF
flat-timing-func-%: mode = func
flat-timing-shift-%: mode = shift
flat-timing-capture-%: mode = capture
flat-timing-bist-%: mode = bist

# A session that fails leaves its status for the summary, which judges all
# eight together.
$(FLAT_SESSIONS):
	mkdir -p $(FLAT_TIMING)/$(mode)_$(corner)
	start=$$(date +%s); \
	FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$(mode) FLAT_CORNER=$(corner) FLAT_WORK=$(FLAT_TIMING)/$(mode)_$(corner) \
	FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SPEF_COPIES="$(FLAT_SPEF_COPIES)" \
	$(OPENROAD_EXE) -threads 4 -exit scripts/flat_timing.tcl > $(FLAT_TIMING)/$(mode)_$(corner)/session.log 2>&1; \
	echo $$? > $(FLAT_TIMING)/$(mode)_$(corner)/status; \
	echo $$(($$(date +%s) - start)) > $(FLAT_TIMING)/$(mode)_$(corner)/seconds
