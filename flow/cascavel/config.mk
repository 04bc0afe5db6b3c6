export DESIGN_NAME = cascavel
export DESIGN_NICKNAME = cascavel
export PLATFORM = asap7

# LIBRARIES
# The partition comes in as the LEF and the timing views of its placed
# database.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export PARTITION_VIEWS = $(FLOW_DIR)/../build/flow/echo_partition/abstract
export ADDITIONAL_LEFS = $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef) \
	$(PARTITION_VIEWS)/echo_partition.lef
export ADDITIONAL_LIBS = $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram_256x128,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/echo_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/echo_partition_fast.lib

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(NETLIST)
export SDC_FILE = $(FLOW_DIR)/../constraints/cascavel/flow.sdc

# FLOORPLAN
# The channel width is worked out from the netlist in outline.tcl, unless it
# is given here.
export TOP_CHANNEL =
export TOP_UTILIZATION = 0.54
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/cascavel/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/cascavel/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/cascavel/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/cascavel/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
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

# ROUTING
# M8 and M9 carry supplies only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# REPORTS
export SKIP_REPORT_METRICS = 1
