export DESIGN_NAME = cascavel
export DESIGN_NICKNAME = cascavel
export PLATFORM = asap7

# LIBRARIES
# The partition comes in as a LEF and one timing view per corner, from its
# placed database for placement and from its routed one for routing.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export PARTITION_VIEW_DIR ?= $(FLOW_DIR)/../build/flow/echo_partition/abstract
export PARTITION_LEF ?= $(PARTITION_VIEW_DIR)/echo_partition.lef
export ADDITIONAL_LEFS = $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef) \
	$(PARTITION_LEF)
export ADDITIONAL_LIBS = $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram_256x128,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# From the grid on, each partition is placed as a stand-in of its
# own name (placement_outline.tcl), with the same views renamed.
export STAND_IN_VIEW_DIR ?= $(FLOW_DIR)/../build/flow/cascavel/kit
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEW_DIR)/echo_partition_slow.lib \
	$(STAND_IN_VIEW_DIR)/echo_partition_placement_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEW_DIR)/echo_partition_fast.lib \
	$(STAND_IN_VIEW_DIR)/echo_partition_placement_fast.lib

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(NETLIST)
export SDC_FILE = $(FLOW_DIR)/../constraints/cascavel/flow.sdc

# FLOORPLAN
# The channels are five steps of the 1.728 um grid and one of the 8.64 um
# grid wide, the most that stays within 10 um.
export TOP_CHANNEL = 8.64
export TOP_UTILIZATION = 0.54
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/cascavel/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/cascavel/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/cascavel/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/cascavel/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/cascavel/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/cascavel/grid.tcl
export POST_PDN_TCL = $(FLOW_DIR)/cascavel/supply_pins.tcl
export BUMPS = $(FLOW_DIR)/cascavel/bumps.csv
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# SCAN
# The reset synchronisers, the first stage of every synchroniser and the
# TAP's registers on tck stay out of the chains.
export SCAN_CHAINS = 8
export SCAN_FIRST_PORT = 24
export SCAN_EXCLUDE = u_*_reset_sync.* *.first_stage*
export SCAN_EXCLUDE_CLOCKS = tck
export PARTITION_CHAINS = 6
export PARTITION_SCAN_CHAINS = $(FLOW_DIR)/../build/flow/echo_partition/scan_chains.tsv
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/cascavel/scan_stitch.tcl

# PLACEMENT
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# SPARE CELLS
# A group of spare gates for metal-only changes stands at each point of
# this grid that falls on the level's rows, at least the macro halo from
# every block. They are put in after global placement, before the repairs.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_PITCH = 17.28
export SPARE_CLEARANCE = 2.0

# CLOCK TREE
# The core tree reaches the four partitions' clock pins at the latency that
# their views give, and axi_clk is balanced against it, since the paths
# between the two are timed as synchronous. Timing is repaired after the
# tree, once the port budgets follow it.
export CTS_ARGS = -max_slew 50 -max_skew 25 -apply_ndr root_only
export PRE_CTS_TCL = $(FLOW_DIR)/cascavel/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cascavel/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The repairs after the tree and after global route time shift and capture
# beside the flow's own constraints.
export FLOW_SDC = $(FLOW_DIR)/../constraints/cascavel/flow.sdc
export SCAN_MODES_TCL = $(FLOW_DIR)/scan_modes.tcl
# The repairs after the tree and after global route aim at 10 ps of hold.
# Their estimates read up to 26 ps more hold than sign-off, most on the AXI
# inputs and beside the partition pins, and the hold step after the detailed
# route buffers what they leave under its margin. At 20 ps they took 1,431
# hold buffers, at 10 ps 784 and the step after the route 33 (run HS2).
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10

# ROUTING
# Timing after global route is repaired once, in all modes (route.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
# M8 and M9 carry supplies only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/cascavel/route.tcl
# Power and area are recovered at the end of that hook, with the slack
# that every mode leaves above the setup margin.
export RECOVER_POWER_TCL = $(FLOW_DIR)/recover_power.tcl
export POWER_RECOVERY = 100
# The router's own settings for the top's global route stand with the other
# tool settings.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/../tools/cascavel_global_route.tcl

# HOLD ON THE ROUTED LAYOUT
# After the detailed route the layout is extracted as sign-off extracts it,
# and every endpoint under the margin in any scene is buffered and routed
# again, for at most this many rounds (routed_hold.tcl). Against sign-off's
# timing of the same endpoints, this extraction read at most 1.6 ps more
# hold at FF on the endpoints under 30 ps and 3.6 ps on any other, and
# 5.5 ps more at SS, over the 6,700 endpoints within 60 ps of each of TH2's,
# HS2's and HS3's routed layouts (runs HS0, HS2 and HS3). The SS gap is on
# the AXI registers, whose port delays the step counts from one reference
# register for both corners where sign-off picks one for each. The margins
# cover each gap with 1.4 and 4.5 ps to spare. Hold at SS ends 15 ps or more
# above the FF figure on these paths, so its margin costs no buffer.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/routed_hold.tcl
export ROUTED_HOLD_MARGIN = 5
export ROUTED_HOLD_MARGIN_SLOW = 10
export ROUTED_HOLD_ROUNDS = 4

# FINISHING
# The partition's GDS is merged into the top's. The memories have no layout
# in the kit and stay empty.
export ADDITIONAL_GDS = $(FLOW_DIR)/../build/flow/echo_partition/final.gds
export GDS_ALLOW_EMPTY = fakeram.*

# REPORTS
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/cascavel/final_report.tcl
