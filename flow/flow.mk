SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN ?= echo_partition
NETLIST ?= build/synth/$(DESIGN)/$(DESIGN).v
FLOW_HOME ?= /opt/orfs/flow

ifeq ($(OPENROAD_EXE),)
include tools/tools.mk
endif

# The top placed against the placed partition's abstract, as continuous
# integration places it, has a folder of its own, so that it leaves the
# routed top's stages alone.
WORK := $(abspath build/flow/$(DESIGN))
ifeq ($(DESIGN)$(PARTITION_VIEWS),cascavelabstract)
WORK := $(abspath build/flow/$(DESIGN)/early)
endif
RESULTS := $(WORK)/results/asap7/$(DESIGN)/base
LOGS := $(WORK)/logs/asap7/$(DESIGN)/base
STAMPS := $(WORK)/stamps
CONFIG := flow/$(DESIGN)/config.mk
HOOKS := $(wildcard flow/$(DESIGN)/*.tcl) $(wildcard tools/$(DESIGN)_*.tcl) flow/tapcell.tcl flow/pin_groups.tcl flow/scan_modes.tcl \
	flow/spares.tcl flow/recover_power.tcl flow/routed_hold.tcl flow/routed_rounds.tcl flow/extract.tcl
PLACED := $(RESULTS)/3_5_place_dp.odb
ROUTED := $(RESULTS)/6_final.def
CORES := 4

config_value = $(shell sed -n 's/^export $(1) *= *//p' $(CONFIG))

# The top reads the partition's views and its chain order. It is placed
# and routed against the views of the routed partition, whose GDS it merges,
# or placed alone against the abstract of the placed one (PARTITION_VIEWS =
# abstract).
PARTITION := build/flow/echo_partition
ROUTE_VIEWS := views
ifeq ($(DESIGN),cascavel)
PARTITION_VIEWS ?= views
BLOCK_DIR := $(abspath $(PARTITION))/$(PARTITION_VIEWS)
BLOCK_LIBS := $(BLOCK_DIR)/echo_partition_slow.lib
BLOCK_VIEWS := $(BLOCK_DIR)/echo_partition.lef $(BLOCK_LIBS) $(foreach corner,typical fast,$(BLOCK_DIR)/echo_partition_$(corner).lib)
BLOCK_LEFS := $(BLOCK_DIR)/echo_partition.lef
BLOCK_CHAINS := $(abspath $(PARTITION))/scan_chains.tsv
BLOCK_GDS := $(abspath $(PARTITION))/final.gds
export PARTITION_VIEW_DIR := $(BLOCK_DIR)
export PARTITION_LEF := $(BLOCK_LEFS)
endif
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram_256x128,$(LEF_DIR)/$(macro).lef) \
	$(BLOCK_LEFS)
export FLOW_HOME DESIGN
export MIN_LAYER := $(call config_value,MIN_ROUTING_LAYER)
export MAX_LAYER := $(call config_value,MAX_ROUTING_LAYER)
# The top keeps its grid out of the partitions' notches, so both levels read
# the notch from the partition's settings.
export PARTITION_NOTCH := $(shell sed -n 's/^export PARTITION_NOTCH *= *//p' flow/echo_partition/config.mk)
export EXTRA_LIBS := $(BLOCK_LIBS) $(if $(filter cascavel,$(DESIGN)),$(WORK)/kit/echo_partition_placement_slow.lib)

# PARTITION STAND-INS
# The top's cells and memories stand in the partitions' notches. The placers,
# the legalizer, the tap placement and the grid builder take a block as its
# bounding box, so from the grid to the final database each partition is a
# stand-in: the rectangle at the outer corner of its L, with the partition's
# pins and obstructions, and timing views of its own name
# (cascavel/placement_outline.tcl, with the L's shapes in
# cascavel/partition_area.tcl).
ifeq ($(DESIGN),cascavel)
export STAND_IN_LEF := $(WORK)/kit/echo_partition_placement.lef
STAND_IN_LIBS := $(foreach corner,slow fast,$(WORK)/kit/echo_partition_placement_$(corner).lib)
export STAND_IN_VIEW_DIR := $(WORK)/kit
export EXPORT_TCL := flow/cascavel/own_partitions.tcl

$(STAND_IN_LEF): $(BLOCK_LEFS) flow/stand_in_lef.tcl flow/echo_partition/config.mk
	@mkdir -p $(@D)
	tclsh flow/stand_in_lef.tcl $< $(PARTITION_NOTCH) $@

$(WORK)/kit/echo_partition_placement_%.lib: $(BLOCK_DIR)/echo_partition_%.lib
	@mkdir -p $(@D)
	sed -e 's/^library (.*) {/library (echo_partition_placement_$*) {/' \
	    -e 's/^  cell ("echo_partition") {/  cell ("echo_partition_placement") {/' $< > $@
	grep -q '^  cell ("echo_partition_placement")' $@
endif

.PHONY: place route check final-check clean
place: $(WORK)/placed.def $(WORK)/timing.rpt $(WORK)/layout.png $(WORK)/scan_chains.tsv
route: $(WORK)/final.def $(WORK)/final.gds $(WORK)/routed.png $(ROUTE_VIEWS) $(WORK)/spares.tsv
check: $(WORK)/check.log
final-check: $(WORK)/final_check.log

# FLOW SETTINGS
# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# Scan flops stay usable, so that repair can size them. DFFHQx4 and DFFLQx4
# have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(CONFIG)) \
	FLOW_DIR=$(abspath flow) \
	WORK_HOME=$(WORK) \
	NETLIST=$(abspath $(NETLIST)) \
	NUM_CORES=$(CORES) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	DONT_USE_CELLS='$(DONT_USE)' \
	SCAN_CHAIN_FILE=$(WORK)/scan_chains.tsv \
	$(FLOW_ARGS)

# STAGES
# Make would rerun a stage whenever an input is newer, and rerun nothing when
# a hook changes that the flow does not list. Each stage gets a stamp instead:
# a sum over its inputs' content and the stamp of the stage before it. A stage
# whose stamp differs from the last run's is deleted with all that follow, and
# the inputs are handed to make with -o, so that their dates count for
# nothing. The final stage's database comes with the report step's log, which
# the flow takes as that step's output, so both go.
# ADOPT_STAGES=1 takes every stage that the folder holds as up to date, by
# its stamp and by its files' dates, for a layout that was made in another
# checkout and is carried on here.
STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
	3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp \
	4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_1_fill 6_final
inputs.1_synth := $(NETLIST) $(wildcard constraints/$(DESIGN)/*.sdc) $(CONFIG) flow/flow.mk $(sort $(BLOCK_VIEWS) $(BLOCK_LEFS))
inputs.2_1_floorplan := $(filter %/outline.tcl %/floorplan.tcl %/pins.tcl %/pin_groups.tcl,$(HOOKS)) scripts/scan_chains.tcl scripts/spare_cells.tcl
inputs.2_2_floorplan_macro := $(filter %/macros.tcl %/partition_area.tcl %/placement_outline.tcl,$(HOOKS)) $(STAND_IN_LEF)
inputs.2_3_floorplan_tapcell := $(filter %/tapcell.tcl %/partition_area.tcl %/placement_outline.tcl,$(HOOKS)) $(STAND_IN_LEF)
inputs.2_4_floorplan_pdn := $(filter %/grid.tcl %/supply_pins.tcl %/partition_area.tcl %/placement_outline.tcl,$(HOOKS)) $(wildcard flow/$(DESIGN)/*.csv)
inputs.3_1_place_gp_skip_io := $(filter %/scan_stitch.tcl %/placement_outline.tcl %/partition_area.tcl,$(HOOKS)) scripts/scan_chains.tcl $(BLOCK_CHAINS)
inputs.3_2_place_iop :=
inputs.3_3_place_gp := $(filter %/spares.tcl,$(HOOKS)) scripts/spare_cells.tcl
inputs.3_4_place_resized :=
inputs.3_5_place_dp :=
inputs.4_1_cts := $(filter %/cts_setup.tcl %/cts.tcl %_leaf_gates.tcl %_estimates.tcl %/scan_modes.tcl,$(HOOKS)) scripts/scan_chains.tcl
inputs.5_1_grt := $(filter %/route.tcl %_global_route.tcl %_estimates.tcl %/scan_modes.tcl %/recover_power.tcl,$(HOOKS))
# The hold step after the detailed route is a stage input only where the
# level's settings run it.
inputs.5_2_route := $(if $(call config_value,POST_DETAIL_ROUTE_TCL),$(filter %/routed_hold.tcl %/routed_rounds.tcl %/extract.tcl %/scan_modes.tcl,$(HOOKS)))
inputs.5_3_fillcell :=
inputs.6_1_fill :=
inputs.6_final := $(filter %/final_report.tcl %/own_partitions.tcl %/placement_outline.tcl %/partition_area.tcl,$(HOOKS))
comma := ,
empty :=
space := $(empty) $(empty)
STAGE_INPUTS := $(foreach stage,$(STAGES),$(stage)=$(subst $(space),$(comma),$(strip $(inputs.$(stage)))))
KEEP_DATES := $(foreach file,$(sort $(HOOKS) $(CONFIG) scripts/scan_chains.tcl scripts/spare_cells.tcl),-o $(abspath $(file))) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
ifeq ($(ADOPT_STAGES),1)
KEEP_DATES += $(foreach file,$(filter-out $(RESULTS)/6_final% $(RESULTS)/6_1_merged%,$(wildcard $(RESULTS)/*)),-o $(file))
endif

# The flow writes the layout viewer's technology file, which lists the LEF
# files that the GDS merge reads, only when the kit's technology files
# change. A run that reads another partition LEF therefore removes it, or
# the merge would place the mirrored copies by an older LEF's size.
LAYOUT_TECH := $(WORK)/objects/asap7/$(DESIGN)/base/klayout.lyt

.PHONY: stages
stages: $(BLOCK_VIEWS) $(BLOCK_LEFS) $(STAND_IN_LEF) $(STAND_IN_LIBS)
	@mkdir -p $(RESULTS) $(STAMPS)
	@lefs=$$(echo $(abspath $(BLOCK_LEFS)) | sha256sum | cut -c1-16); \
	[ "$$(cat $(STAMPS)/lef_files 2>/dev/null)" = "$$lefs" ] || { rm -f $(LAYOUT_TECH); echo "$$lefs" > $(STAMPS)/lef_files; }
	@cmp -s $(NETLIST) $(RESULTS)/1_2_yosys.v || cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	@cmp -s constraints/$(DESIGN)/flow.sdc $(RESULTS)/1_2_yosys.sdc || cp constraints/$(DESIGN)/flow.sdc $(RESULTS)/1_2_yosys.sdc
	@previous=$$($(OPENROAD_EXE) -version 2>&1 | head -1); stale=0; \
	for entry in $(STAGE_INPUTS); do \
	    stage=$${entry%%=*}; files=$${entry#*=}; \
	    sum=$$( { echo "$$previous"; for file in $${files//,/ }; do echo "$$file"; cat "$$file"; done; } | sha256sum | cut -c1-16); \
	    [ "$(ADOPT_STAGES)" != 1 ] || [ ! -f $(RESULTS)/$$stage.odb ] || echo "$$sum" > $(STAMPS)/$$stage; \
	    if [ $$stale = 1 ] || [ ! -f $(RESULTS)/$$stage.odb ] || [ "$$(cat $(STAMPS)/$$stage 2>/dev/null)" != "$$sum" ]; then \
	        [ $$stale = 1 ] || echo "Stage $$stage and those after it are out of date"; \
	        stale=1; rm -f $(RESULTS)/$$stage.odb $(STAMPS)/$$stage $(LOGS)/6_report.log; \
	    fi; \
	    echo "$$sum" > $(STAMPS)/$$stage.next; previous=$$sum; \
	done

# The flow makes the file that $(1) names, and each stage that it leaves
# with a database takes its new stamp.
define run_flow
@$(ORFS) $(KEEP_DATES) $(1); status=$$?; \
for stage in $(STAGES); do \
    [ -f $(RESULTS)/$$stage.odb ] && mv $(STAMPS)/$$stage.next $(STAMPS)/$$stage || true; \
done; \
exit $$status
endef

# PLACEMENT
# Global placement, the repair after it and legalization.
$(PLACED): stages FORCE
	$(call run_flow,$@)

# CLOCK TREE TO FINAL DATABASE
# Clock tree, global and detailed route, fill cells, and the final database
# with its extraction. Each stage leaves its database in the results.
$(ROUTED): stages FORCE
	$(call run_flow,$@)

# Global route alone, to judge overflow and slack before the detailed route.
.PHONY: global-route
global-route: stages
	$(call run_flow,$(RESULTS)/5_1_grt.odb)

# VIEWS OF THE ROUTED DESIGN
# The final files are copied only when they change, so that the GDS, the
# views and the picture are not made again after a run that changed nothing.
# The flow streams the GDS anew on every call, with a new date inside.
$(WORK)/final.def $(WORK)/final.v &: $(ROUTED)
	cmp -s $(RESULTS)/6_final.def $(WORK)/final.def || cp $(RESULTS)/6_final.def $(WORK)/final.def
	cmp -s $(RESULTS)/6_final.v $(WORK)/final.v || cp $(RESULTS)/6_final.v $(WORK)/final.v

$(WORK)/final.gds: $(WORK)/final.def $(BLOCK_GDS)
	@$(ORFS) $(KEEP_DATES) $(RESULTS)/6_final.gds
	cp $(RESULTS)/6_final.gds $@

$(WORK)/routed.png: $(WORK)/final.def flow/picture.tcl
	LEFS='$(LEFS)' DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl > $(WORK)/routed_picture.log 2>&1

$(WORK)/scan_chains.tsv: $(PLACED)
	@test -s $@

# The spare cells as the final layout places them, for the hand-off.
$(WORK)/spares.tsv: $(WORK)/final.def flow/spare_list.tcl scripts/spare_cells.tcl
	DATABASE=$(RESULTS)/6_final.odb LIST=$@ $(OPENROAD_EXE) -exit -no_init flow/spare_list.tcl > $(WORK)/spare_list.log 2>&1 || { tail -3 $(WORK)/spare_list.log; exit 1; }
	@grep -h "Spares:" $(WORK)/spare_list.log

# VIEWS OF THE PLACED DESIGN
# The placed database is read only by the router's own tool, so the other
# tools get a DEF.
$(WORK)/placed.def: $(PLACED) flow/export.tcl $(EXPORT_TCL)
	DATABASE=$(PLACED) DEF=$@ $(OPENROAD_EXE) -exit -no_init -threads $(CORES) flow/export.tcl > $(WORK)/export.log 2>&1

$(WORK)/timing.rpt: $(PLACED) flow/report.tcl $(wildcard constraints/$(DESIGN)/*.sdc)
	DATABASE=$(PLACED) SDC=constraints/$(DESIGN)/func.sdc REPORT=$@ CONGESTION=$(WORK)/congestion.rpt \
	    $(OPENROAD_EXE) -exit -no_init -threads $(CORES) flow/report.tcl > $(WORK)/report.log 2>&1
	@grep -h "^wns\|^tns" $@
	@grep -h "GRT-0115\|GRT-9010" $(WORK)/report.log || true

$(WORK)/layout.png: $(WORK)/placed.def flow/picture.tcl
	LEFS='$(LEFS)' DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl > $(WORK)/picture.log 2>&1

# ABSTRACT
# The top reads the partition as a LEF and one timing view per corner, each
# written in a session of its own, so that the fast view keeps the fast
# clock-to-output.
.PHONY: abstract
abstract: $(foreach view,$(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_typical.lib $(DESIGN)_fast.lib,$(WORK)/abstract/$(view))

$(WORK)/abstract/$(DESIGN).lef: $(PLACED) flow/abstract.tcl
	@mkdir -p $(@D)
	DATABASE=$(PLACED) LEF=$@ $(OPENROAD_EXE) -exit -no_init -threads $(CORES) flow/abstract.tcl > $(WORK)/abstract/lef.log 2>&1

$(WORK)/abstract/$(DESIGN)_%.lib: $(PLACED) flow/abstract.tcl constraints/$(DESIGN)/views.sdc
	@mkdir -p $(@D)
	DATABASE=$(PLACED) CORNER=$* SDC=constraints/$(DESIGN)/views.sdc LIBERTY=$@ \
	    $(OPENROAD_EXE) -exit -no_init -threads $(CORES) flow/abstract.tcl > $(WORK)/abstract/$*.log 2>&1

# FLOORPLAN AND SCAN CHECK
# The top's chains are ordered again once the tree stands, so the placed
# database is held to the chain file as it was at placement.
PLACED_CHAINS = $(if $(wildcard $(WORK)/scan_chains_placed.tsv),$(WORK)/scan_chains_placed.tsv,$(WORK)/scan_chains.tsv)
$(WORK)/check.log: $(PLACED) scripts/check_floorplan.tcl flow/cascavel/placement_outline.tcl flow/cascavel/partition_area.tcl $(CONFIG) $(NETLIST)
	DATABASE=$(PLACED) DESIGN=$(DESIGN) CONFIG=$(CONFIG) CHAINS=$(PLACED_CHAINS) NETLIST=$(NETLIST) \
	    $(OPENROAD_EXE) -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $@.tmp
	@mv $@.tmp $@

# The same check on the routed top, where it stands in for sign-off's
# placement and macro checks. It reads the last database that holds the
# stand-ins, whose placement the final one keeps.
$(WORK)/final_check.log: $(WORK)/final.def scripts/check_floorplan.tcl flow/cascavel/placement_outline.tcl flow/cascavel/partition_area.tcl $(CONFIG) $(NETLIST)
	DATABASE=$(RESULTS)/6_1_fill.odb DESIGN=$(DESIGN) CONFIG=$(CONFIG) CHAINS=$(WORK)/scan_chains.tsv NETLIST=$(NETLIST) \
	    $(OPENROAD_EXE) -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $@.tmp
	@mv $@.tmp $@

# BUMPS
# The bump list follows the top's outline, and sign-off reads it too, so it
# is written again only on request, once the outline has changed.
.PHONY: bumps
bumps:
	DATABASE=$(RESULTS)/2_1_floorplan.odb BUMPS=flow/cascavel/bumps.csv \
	    $(OPENROAD_EXE) -exit -no_init flow/cascavel/bumps.tcl > $(WORK)/bumps.log 2>&1
	@cat flow/cascavel/bumps.csv

# ROUTED VIEWS
# The same views from the final database, with the final extraction.
.PHONY: views
views: $(foreach view,$(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_typical.lib $(DESIGN)_fast.lib,$(WORK)/views/$(view))

$(WORK)/views/$(DESIGN).lef: $(WORK)/final.def flow/abstract.tcl
	@mkdir -p $(@D)
	DATABASE=$(RESULTS)/6_final.odb LEF=$@ $(OPENROAD_EXE) -exit -no_init -threads $(CORES) flow/abstract.tcl > $(WORK)/views/lef.log 2>&1

$(WORK)/views/$(DESIGN)_%.lib: $(WORK)/views/$(DESIGN).spef flow/abstract.tcl constraints/$(DESIGN)/views.sdc
	@mkdir -p $(@D)
	DATABASE=$(RESULTS)/6_final.odb SPEF=$< CORNER=$* SDC=constraints/$(DESIGN)/views.sdc LIBERTY=$@ \
	    $(OPENROAD_EXE) -exit -no_init -threads $(CORES) flow/abstract.tcl > $(WORK)/views/$*.log 2>&1

# The views are timed with OpenROAD's extraction, as sign-off times each
# level. Views timed with the router's own, which finds 11% more wire
# capacitance, put the top's paths across the partition pins up to 6.9 ps
# from flat timing (run H1).
$(WORK)/views/$(DESIGN).spef: $(WORK)/final.def flow/extract.tcl
	@mkdir -p $(@D)
	DEF=$< BLOCK_LEFS="$(BLOCK_LEFS)" SPEF_FILES=$@ FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -no_splash -threads $(CORES) flow/extract.tcl > $(WORK)/views/extract.log 2>&1
	@grep -h "RCX-0045" $(WORK)/views/extract.log

# A NETLIST given for the top on the command line would reach this sub-make
# too, so the partition's own netlist is named.
$(BLOCK_VIEWS):
	$(MAKE) -f flow/flow.mk DESIGN=echo_partition NETLIST=build/synth/echo_partition/echo_partition.v $(PARTITION_VIEWS)


clean:
	rm -rf $(WORK)

.PHONY: FORCE
FORCE:

# PLACED DESIGN CHECKS
# Illegal macros or cells, floating supply pins, a split grid, and SDC names
# that match nothing stop the landing.
.PHONY: placed-checks
placed-checks: $(WORK)/placed_checks.log
$(WORK)/placed_checks.log: $(PLACED) flow/placed_checks.tcl $(wildcard constraints/$(DESIGN)/*.sdc)
	DATABASE=$(PLACED) SDC=constraints/$(DESIGN)/flow.sdc \
	    $(OPENROAD_EXE) -exit -no_init flow/placed_checks.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	@if grep -E "STA-0366|STA-0367|STA-0368|STA-0369| not found" $@.tmp; then echo "the SDC names objects that do not exist"; exit 1; fi
	@grep -E "^(ok|FAIL|PLACED)" $@.tmp
	@mv $@.tmp $@
