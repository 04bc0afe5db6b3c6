export DESIGN_NAME = echo_partition
export DESIGN_NICKNAME = echo_partition
export PLATFORM = asap7

# LIBRARIES
# RVT comes first, so flops, clock buffers and tie cells are RVT and the other
# flavours are there for timing repair.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The netlist comes from our own synthesis and is only read here.
export SYNTH_NETLIST_FILES = $(NETLIST)
export SDC_FILE = $(FLOW_DIR)/../constraints/echo_partition/flow.sdc

# FLOORPLAN
# The outline is worked out from the netlist in outline.tcl. The notch holds
# the top's synthesized cells and memories at the partitions' utilization.
export PARTITION_NOTCH = 51.84
export PARTITION_UTILIZATION = 0.54
# Release 1.0's outline, which the sizing rule gave at RTL freeze.
export PARTITION_OUTLINE = 119.232 112.32
export NOTCH_CLEARANCE = 0.15
export CORE_MARGIN = 0.54
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/echo_partition/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/echo_partition/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/echo_partition/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/echo_partition/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/echo_partition/grid.tcl

# Each code memory stands this far from its notch edge, room for the vias of
# the pins beside it. The rows between are too short for taps and are dropped.
export MEMORY_SETBACK = 1.728
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# SCAN
export SCAN_CHAINS = 6
export SCAN_EXCLUDE =
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/echo_partition/scan_stitch.tcl

# PLACEMENT
# The L holds its cells at 54% before scan, buffers and the tree, so the
# placer spreads them a little above that.
export PLACE_DENSITY = 0.62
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
# Sign-off holds clock pins to 60 ps of slew at the typical corner, so the
# tree aims at 50 ps at the slow one. The skew bound keeps the port
# registers well within the 50 ps of their mean that sign-off allows, since
# the tree builder would otherwise spend skew on timing. Timing is repaired
# in our own step after the tree, once the port budgets follow it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_slew 50 -max_skew 25 -apply_ndr root_only
export PRE_CTS_TCL = $(FLOW_DIR)/echo_partition/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/echo_partition/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The repairs after the tree and after global route time shift and capture
# beside the flow's own constraints.
export FLOW_SDC = $(FLOW_DIR)/../constraints/echo_partition/flow.sdc
export SCAN_MODES_TCL = $(FLOW_DIR)/scan_modes.tcl

# The code memories want about 50 ps of hold on their inputs at every
# corner, and extraction reads hold a little worse than the estimates.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 10

# ROUTING
# Timing after global route is repaired once, in all modes (route.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/echo_partition/route.tcl
# Power and area are recovered at the end of that hook, with the slack
# that every mode leaves above the setup margin.
export RECOVER_POWER_TCL = $(FLOW_DIR)/recover_power.tcl
export POWER_RECOVERY = 100

# FINISHING
# The code memories have no layout in the kit, so they stay empty in the
# GDS and are checked as black boxes.
export GDS_ALLOW_EMPTY = fakeram.*

# REPORTS
export SKIP_REPORT_METRICS = 1
