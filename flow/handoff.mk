# HAND-OFF
FLOW_HOME ?= /opt/orfs/flow
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_LEVELS := echo_partition cascavel
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture bist
RUN ?= unnamed

UNRESOLVED_PATTERN := ^\s*source\b|at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff

# The top that leaves is the ECO'd one, with release 1.0's partition, and
# its constraints are checked against its own sign-off configuration.
HANDOFF_TOP_DIR := build/eco/layout
HANDOFF_TOP_CONFIG := signoff/cascavel_eco.toml
level_dir = $(if $(filter cascavel,$(1)),$(HANDOFF_TOP_DIR),build/flow/$(1))
final_database = $(call level_dir,$(1))/results/asap7/$(1)/base/6_final.odb
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _supply.v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc))) $(HANDOFF)/$(1)/scan_chains.tsv \
	$(HANDOFF)/$(1)/spares.tsv
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level))) $(HANDOFF)/cascavel/bumps.csv

# RUN names the hand-off in its MANIFEST (make handoff RUN=H1). make signoff
# ends with these steps, after the ECO that the hand-off ships.
HANDOFF_STEPS := handoff handoff-check handoff-check-broken

.PHONY: handoff handoff-views
handoff: route-top eco-route
	$(MAKE) handoff-views

handoff-views: $(HANDOFF)/MANIFEST
	@cat $<

define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(call level_dir,$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $(call level_dir,$(1))/views/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

# TIMING VIEWS AND EXTRACTION
# The flow's own views of the routed level, which sign-off and the top read.
# ASAP7 has one set of extraction rules, so each corner's SPEF is the same
# extraction.
$(HANDOFF)/$(1)/$(1)_%.lib: $(call level_dir,$(1))/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(call level_dir,$(1))/views/$(1).spef
	@mkdir -p $$(@D)
	cp $$< $$@

# SPARE CELLS
# Each spare cell with its master, place and orientation, for metal-only
# changes after the hand-off.
$(HANDOFF)/$(1)/spares.tsv: $(call level_dir,$(1))/spares.tsv
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(call level_dir,$(1))/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

# NETLIST WITH SUPPLIES
$(HANDOFF)/$(1)/$(1)_supply.v: $(call level_dir,$(1))/final.def flow/handoff_netlist.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	DATABASE=$(call final_database,$(1)) SUPPLY_NETLIST=$$@ \
	    $(OPENROAD_EXE) -exit -no_init flow/handoff_netlist.tcl > $(HANDOFF_WORK)/$(1)/netlist.log 2>&1

# CONSTRAINTS
# Each mode's SDC is written for each corner from the final DEF, where the
# port budgets take their reference registers. OpenROAD writes it, as
# sign-off reads the constraints there, and the router's session picked
# other registers (run H3). The file must read without the flow's
# port-delay procedure, so a source line or a call of it left in fails.
$(HANDOFF)/$(1)/$(1)_%.sdc: $(call level_dir,$(1))/final.def $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
		$(if $(filter cascavel,$(1)),$(HANDOFF)/echo_partition/echo_partition.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/echo_partition/echo_partition_$(corner).lib)) \
		flow/handoff_sdc.tcl scripts/kit_liberty.tcl $(wildcard constraints/$(1)/*.sdc)
	@mkdir -p $(HANDOFF_WORK)/$(1)/$$*
	session=$$*; \
	DEF=$(call level_dir,$(1))/final.def DESIGN=$(1) MODE=$$$${session%_*} CORNER=$$$${session#*_} SPEF_PREFIX=$(HANDOFF)/$(1)/$(1) \
	    PARTITION_VIEWS=$(HANDOFF)/echo_partition WORK=$(HANDOFF_WORK)/$(1)/$$* SDC_OUT=$$@.tmp FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -no_splash -threads 4 flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/$$*/sdc.log 2>&1
	@if grep -nE "$(UNRESOLVED_PATTERN)" $$@.tmp; then \
	    echo "$$@: the SDC still sources a file or calls the port-delay procedure"; exit 1; fi
	@grep -c "reference_pin" $$@.tmp | sed 's|^|$$@: port delays at a reference register: |'
	mv $$@.tmp $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# CHAIN ORDER
# The chain order is written at stitching, and takes each element's cell
# from the final netlist, since repair resizes scan flops after that.
$(HANDOFF)/echo_partition/scan_chains.tsv: build/flow/echo_partition/scan_chains.tsv build/flow/echo_partition/final.v scripts/chain_cells.py
	@mkdir -p $(@D)
	python3 scripts/chain_cells.py $< build/flow/echo_partition/final.v - $@

$(HANDOFF)/cascavel/scan_chains.tsv: $(HANDOFF_TOP_DIR)/scan_chains.tsv $(HANDOFF_TOP_DIR)/final.v build/flow/echo_partition/final.v scripts/chain_cells.py
	@mkdir -p $(@D)
	python3 scripts/chain_cells.py $< $(HANDOFF_TOP_DIR)/final.v build/flow/echo_partition/final.v $@

$(HANDOFF)/cascavel/bumps.csv: flow/cascavel/bumps.csv
	@mkdir -p $(@D)
	cp $< $@

# MANIFEST
# Written on every call, since the commit can change while the views do not.
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) FORCE
	{ echo "run $(RUN)"; \
	  echo "commit $$(git rev-parse HEAD)"; \
	  changed=$$(git status --porcelain | wc -l); \
	  if [ $$changed -eq 0 ]; then echo "tree clean"; else echo "tree dirty, $$changed paths changed or untracked"; fi; \
	  echo "written $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
	  echo; \
	  cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)); } > $@.tmp
	mv $@.tmp $@

# HAND-OFF CHECKS
# Each mode's SDC is read alone by OpenSTA with the hand-off netlist,
# Liberty and SPEF, at every corner, and its worst setup and hold slack must
# equal sign-off's slack check on the same layout within the tolerance.
# Sign-off extracts and times the layout afresh, so its figures are not
# taken from the hand-off files.
HANDOFF_CHECK := build/handoff_check
HANDOFF_TOLERANCE_PS := 1.0
HANDOFF_SESSIONS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(level)/$(mode)_$(corner)/result.tsv)))
SIGNOFF_SLACK_REPORTS := $(foreach level,$(HANDOFF_LEVELS),build/signoff/ho_$(level)/report.json)

# Sign-off's runs and the flat sessions take 4 threads each, so each runs
# alone, and the timer's sessions run between them.
.PHONY: handoff-check handoff-sdc-check handoff-liberty-check handoff-check-broken
handoff-check:
	$(MAKE) -j 1 $(SIGNOFF_SLACK_REPORTS)
	$(MAKE) handoff-sdc-check
	$(MAKE) handoff-liberty-check

handoff-sdc-check: $(HANDOFF_SESSIONS) $(SIGNOFF_SLACK_REPORTS) scripts/handoff_compare.py
	python3 scripts/handoff_compare.py sdc --results $(HANDOFF_CHECK) --tolerance $(HANDOFF_TOLERANCE_PS) \
	    --modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_CORNERS)" \
	    $(foreach level,$(HANDOFF_LEVELS),--report $(level)=build/signoff/ho_$(level)/report.json) > $(HANDOFF_CHECK)/sdc_summary.txt; \
	    status=$$?; cat $(HANDOFF_CHECK)/sdc_summary.txt; exit $$status

build/signoff/ho_echo_partition/report.json: build/flow/echo_partition/final.def
	signoff run signoff/echo_partition.toml --only slack -j 4 --out $(@D)

build/signoff/ho_cascavel/report.json: $(HANDOFF_TOP_DIR)/final.def
	signoff run $(HANDOFF_TOP_CONFIG) --only slack -j 4 --out $(@D)

# A session runs on one thread, and a failed one leaves no result, which the
# comparison counts as a fault. A name in the SDC that the netlist lacks
# fails the session, because the timer drops it with a warning.
define handoff_session
$(HANDOFF_CHECK)/$(1)/%/result.tsv: $(call handoff_views,$(1)) $(call handoff_views,echo_partition) \
		scripts/handoff_timing.tcl scripts/kit_liberty.tcl
	rm -rf $$(@D)
	mkdir -p $$(@D)
	session=$$*; \
	HANDOFF=$$(HANDOFF_INPUT) PARTITION_VIEWS=$$(HANDOFF_PARTITION_VIEWS) LEVEL=$(1) MODE=$$$${session%_*} CORNER=$$$${session#*_} WORK=$$(@D) FLOW_HOME=$(FLOW_HOME) \
	    sta -no_init -no_splash -exit scripts/handoff_timing.tcl > $$(@D)/session.log 2>&1 || { rm -f $$@; tail -5 $$(@D)/session.log; exit 1; }
	@if grep -E "^(Warning|Error).* not found|^Error" $$(@D)/session.log; then rm -f $$@; echo "$$@: the session failed"; exit 1; fi
	@test -s $$@
endef
HANDOFF_INPUT := $(HANDOFF)
HANDOFF_PARTITION_VIEWS :=
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_session,$(level))))

# LIBERTY AGAINST FLAT TIMING
# The top timed with the partition's Liberty, against flat timing of both
# hand-off netlists and SPEF files, on the paths that cross a partition's
# pins. The flat sessions run one at a time on 4 threads each. Another set
# of partition views is compared with HANDOFF_PARTITION_VIEWS=FOLDER and a
# HANDOFF_CHECK of its own.
HANDOFF_FLAT := $(HANDOFF_CHECK)/flat
HANDOFF_FLAT_TOLERANCE_PS := 3
handoff_corner = $(if $(filter FF,$(corner)),fast,slow)
handoff-liberty-check: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(HANDOFF_CHECK)/cascavel/$(mode)_$(corner)/result.tsv)) \
		$(call handoff_views,echo_partition) $(call handoff_views,cascavel) scripts/handoff_compare.py
	rm -rf $(HANDOFF_FLAT)
	$(MAKE) -j 1 FLAT_TIMING=$(HANDOFF_FLAT) \
	    FLAT_PARTITION_NETLIST=$(HANDOFF)/echo_partition/echo_partition.v \
	    FLAT_PARTITION_SPEF='$(HANDOFF)/echo_partition/echo_partition_$$(handoff_corner).spef' \
	    FLAT_TOP_NETLIST=$(HANDOFF)/cascavel/cascavel.v \
	    FLAT_TOP_SPEF='$(HANDOFF)/cascavel/cascavel_$$(handoff_corner).spef' \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,flat-timing-$(mode)-$(corner)))
	tclsh scripts/flat_timing_summary.tcl $(HANDOFF_FLAT) "$(HANDOFF_MODES)" "SS FF" "$(FLAT_COPIES)"
	python3 scripts/handoff_compare.py flat --results $(HANDOFF_CHECK) --flat $(HANDOFF_FLAT) \
	    --tolerance $(HANDOFF_FLAT_TOLERANCE_PS) --modes "$(HANDOFF_MODES)" --corners "slow fast" > $(HANDOFF_CHECK)/liberty_summary.txt; \
	    status=$$?; cat $(HANDOFF_CHECK)/liberty_summary.txt; exit $$status

# BROKEN CONSTRAINTS
# The comparison on a copy of the hand-off whose partition func SDC at the
# slow corner has a core clock of 1.1 ns. This target passes only when the comparison fails
# on that mode's setup slack.
HANDOFF_BROKEN := build/handoff_broken
handoff-check-broken: $(call handoff_views,echo_partition) build/signoff/ho_echo_partition/report.json
	rm -rf $(HANDOFF_BROKEN)
	mkdir -p $(HANDOFF_BROKEN)/files/echo_partition
	for file in $(call handoff_views,echo_partition); do ln -s $(abspath $$file) $(HANDOFF_BROKEN)/files/echo_partition/; done
	rm $(HANDOFF_BROKEN)/files/echo_partition/echo_partition_func_slow.sdc
	sed -E 's/^(create_clock .*-period )1000(\.0*)? /\11100 /' $(HANDOFF)/echo_partition/echo_partition_func_slow.sdc \
	    > $(HANDOFF_BROKEN)/files/echo_partition/echo_partition_func_slow.sdc
	! cmp -s $(HANDOFF)/echo_partition/echo_partition_func_slow.sdc $(HANDOFF_BROKEN)/files/echo_partition/echo_partition_func_slow.sdc
	$(MAKE) HANDOFF_INPUT=$(HANDOFF_BROKEN)/files HANDOFF_CHECK=$(HANDOFF_BROKEN)/check $(HANDOFF_BROKEN)/check/echo_partition/func_slow/result.tsv
	python3 scripts/handoff_compare.py sdc --results $(HANDOFF_BROKEN)/check --tolerance $(HANDOFF_TOLERANCE_PS) \
	    --modes func --corners slow --report echo_partition=build/signoff/ho_echo_partition/report.json > $(HANDOFF_BROKEN)/summary.txt; \
	    status=$$?; cat $(HANDOFF_BROKEN)/summary.txt; \
	    [ $$status -ne 0 ] && grep -qE "^echo_partition +func +slow +setup .*FAIL$$" $(HANDOFF_BROKEN)/summary.txt
	@echo "the comparison failed on the broken SDC, as it must"
	grep -nE "$(UNRESOLVED_PATTERN)" constraints/echo_partition/func.sdc constraints/echo_partition/ports.sdc
	@echo "the unresolved-constraint check finds the flow's own constraints, as it must"
