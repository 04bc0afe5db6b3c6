# PLACE AND ROUTE
# The ORFS Makefile runs every OpenROAD step with this executable.
export OPENROAD_EXE := $(shell command -v laypnr)

# SYNTHESIS
# Each netlist follows its level's input stamp, which the Makefile keeps.
build/synth/echo_partition/echo_partition.v: build/synth/echo_partition.inputs
	rm -rf $(@D)
	mkdir -p $(@D)
	gatesyn tools/synth.tcl echo_partition $(@D) constraints/echo_partition/func.sdc "" $(PARTITION_RTL) > $(@D)/synth.log 2>&1
	grep -h "FLOW-040" $(@D)/synth.log
	cat $(@D)/units.txt

build/synth/cascavel/cascavel.v: build/synth/cascavel.inputs
	rm -rf $(@D)
	mkdir -p $(@D)
	gatesyn tools/synth.tcl cascavel $(@D) constraints/cascavel/func.sdc echo_partition $(TOP_RTL) > $(@D)/synth.log 2>&1
	grep -h "FLOW-040" $(@D)/synth.log
	cat $(@D)/units.txt

# EQUIVALENCE
# eqcheck refuses a path through a link and inputs in its own folder, so each
# job runs in the real synthesis folder with its level's files one below.
SYNTH_LIBS := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*) \
	$(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
comma := ,
equivalence_job = printf '%s\n' \
	"input_paths:" \
	"  - ['$(1)/reference.v', '$(1)/reference.v.boxes']" \
	"  - ['$(1)/$(1).v', '$(1)/reference.v.boxes']" \
	"verilog_design1_top: '$(1)'" \
	"verilog_design2_top: '$(1)'" \
	"liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: [$(2)]" \
	$(3) \
	"hints: ['$(1)/stages']" \
	"budget_wall_s: 900" \
	"threads: 4"

build/synth/echo_partition/equivalence.log: build/synth/echo_partition/echo_partition.v
	$(call equivalence_job,echo_partition,'core_clk',) > $(realpath build/synth)/echo_partition.yaml
	cd $(realpath build/synth) && eqcheck --config echo_partition.yaml > echo_partition/equivalence.log 2>&1
	grep -h "Verdict" $@

# Several clocks leave the checker's clock rule to the crossings check of sign-off.
build/synth/cascavel/equivalence.log: build/synth/cascavel/cascavel.v
	$(call equivalence_job,cascavel,'core_clk'$(comma) 'axi_clk'$(comma) 'tck',"control_rule: off") > $(realpath build/synth)/cascavel.yaml
	cd $(realpath build/synth) && eqcheck --config cascavel.yaml > cascavel/equivalence.log 2>&1
	grep -h "Verdict" $@

# EQUIVALENCE OF THE PLACED PARTITION
# The placed netlist carries the stitched chains, so the check holds
# scan_en and test_mode at 0 and leaves the chain outputs out of both sides.
PLACED_EQUIVALENCE := build/equivalence/echo_partition_placed
$(PLACED_EQUIVALENCE)/equivalence.log: build/flow/echo_partition/placed.def scripts/drop_ports.py $(PARTITION_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)/placed
	gatesyn ref --top echo_partition $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
	    -o $(@D)/placed/reference.v $(PARTITION_RTL) > $(@D)/reference.log 2>&1
	python3 scripts/drop_ports.py build/flow/echo_partition/placed.v $(@D)/placed/echo_partition.v scan_out
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['placed/reference.v', 'placed/reference.v.boxes']" \
	    "  - ['placed/echo_partition.v', 'placed/reference.v.boxes']" \
	    "verilog_design1_top: 'echo_partition'" \
	    "verilog_design2_top: 'echo_partition'" \
	    "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['core_clk']" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "budget_wall_s: 900" \
	    "threads: 4" > $(@D)/job.yaml
	cd "$$(realpath $(@D))" && eqcheck --config job.yaml > equivalence.log.tmp 2>&1; status=$$?; \
	    grep -h "Verdict" equivalence.log.tmp; mv equivalence.log.tmp equivalence.log; exit $$status

# FOUR-STATE SIMULATION
# Every bench run in the simulator, from X, with the kit's models of the clock
# gate and the test clock multiplexer's cells.
CELL_MODELS := $(foreach group,SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 AO_RVT_TT_201020,$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group).v)
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(arguments.replace(" ", ",") for arguments in json.load(open("designs/cascavel.json"))["bench"]["plusargs"]))')

# $(1) is the run folder, $(2) the RTL, $(3) the bench's file and $(4) its
# module, $(5) the runs, with the arguments of one run joined by commas. A
# run passes only when its log ends with the bench's PASS line.
define bench_runs
	mkdir -p $(1)
	{ printf '%s\n' $(2) models/*.v; printf -- '-v %s\n' $(CELL_MODELS); printf '%s\n' +incdir+. $(3); } > $(1)/rtl.f
	status=0; for run in $(5); do \
	    log=$(1)/$${run//[=+,]/_}.log; \
	    poppy sim -f $(1)/rtl.f -nospecify --top $(4) --seed 1 $${run//,/ } +period_ns=1 > $$log 2>&1; \
	    result=$$(tail -1 $$log); echo "$$run: $$result"; \
	    [ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status
endef

.PHONY: sim-rtl
sim-rtl:
	$(call bench_runs,build/sim,$(TOP_RTL),tb/cascavel_tb.sv,cascavel_tb,$(BENCH_RUNS))

# PARTITION BENCH
# The partition's bench at its own pins, in the same way: the runs that its
# sign-off configuration lists.
PARTITION_BENCH_RUNS = $(shell python3 -c 'import tomllib; print(" ".join(run for bench in tomllib.load(open("signoff/echo_partition.toml", "rb"))["extra_bench"] for run in bench["plusargs"]))')

.PHONY: partition-bench
partition-bench:
	$(call bench_runs,build/sim/partition,$(PARTITION_RTL),tests/echo_partition_tb.sv,echo_partition_tb,$(PARTITION_BENCH_RUNS))

# PORT BENCH
# The top's bench at its own pins, in the same way: clutter coefficient and
# enable changes during playback, and code writes around a core reset.
PORT_BENCH_RUNS := +test=coefficients +test=enables +test=profile +test=code_reset

.PHONY: port-bench
port-bench:
	$(call bench_runs,build/sim/port,$(TOP_RTL),tests/cascavel_port_tb.sv,cascavel_port_tb,$(PORT_BENCH_RUNS))

# KIT CELL MODELS FOR NETLISTS
# The kit models its RVT cells only. The final netlists also use LVT and
# SLVT cells of the same function, so the scan shift and reset checks read a
# copy of each model file for each flavour, with the cell names changed.
NETLIST_CELL_GROUPS := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
NETLIST_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_CELLS := build/cell_models/cells.f
$(NETLIST_CELLS):
	rm -rf $(@D)
	mkdir -p $(@D)
	for flavour in R L SL; do \
	    for group in $(NETLIST_CELL_GROUPS) empty; do \
	        model=$(NETLIST_CELL_DIR)/$$([ $$group = empty ] && echo empty || echo asap7sc7p5t_$$group).v; \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(@D)/$${group}_$$flavour.v; \
	    done; \
	done
	printf -- '-v %s\n' $(@D)/*.v > $@

# The netlist simulations' benches. The ECO's checks read its patched copy.
CHECK_BENCHES ?= tb

include tools/scan_shift.mk
include tools/reset_check.mk
include tools/bist_tap.mk
include tools/test_mode_check.mk
