# SYNTHESIS OF THE PATCHED TOP
# The same script and constraints as the released top, on the patched copy.
ECO_TOP_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO)/cascavel.json)

$(ECO)/synth.inputs: eco-source FORCE
	@$(call content_stamp,$(ECO_TOP_RTL) $(wildcard constraints/cascavel/*.sdc) tools/synth.tcl)

$(ECO)/synth/cascavel.v: $(ECO)/synth.inputs
	rm -rf $(@D)
	mkdir -p $(@D)
	gatesyn tools/synth.tcl cascavel $(@D) constraints/cascavel/func.sdc echo_partition $(ECO_TOP_RTL) > $(@D)/synth.log 2>&1
	grep -h "FLOW-040" $(@D)/synth.log
	cat $(@D)/units.txt

# REGISTERS THAT THE PATCH CHANGES
# eqcheck compares the released and the patched synthesis register by
# register (registers paired by name), with the registers that only the
# patched netlist has standing in the released one, and lists every point
# that differs. It refuses a path through a link, so it runs in the real
# folder with its netlists one below.
ECO_CHANGED := $(ECO)/changed
$(ECO_CHANGED)/points.txt: $(ECO)/synth/cascavel.v $(ECO_START_SYNTH) eco/changed_registers.py tools/eco_points.py
	rm -rf $(@D)
	mkdir -p $(@D)/netlists
	cp $(dir $(ECO_START_SYNTH))reference.v.boxes $(@D)/netlists/boxes.v
	cmp -s $(@D)/netlists/boxes.v $(ECO)/synth/reference.v.boxes
	cp $(ECO)/synth/cascavel.v $(@D)/netlists/patched.v
	python3 eco/changed_registers.py stand-in --base $(ECO_START_SYNTH) --patched $(ECO)/synth/cascavel.v \
	    --out $(@D)/netlists/released.v --added $(@D)/added.txt
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['netlists/released.v', 'netlists/boxes.v']" \
	    "  - ['netlists/patched.v', 'netlists/boxes.v']" \
	    "verilog_design1_top: 'cascavel'" \
	    "verilog_design2_top: 'cascavel'" \
	    "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]" \
	    "registers: paired" \
	    "mode: strict" \
	    "golden_x: free" \
	    "clock: ['core_clk', 'axi_clk', 'tck']" \
	    "control_rule: off" \
	    "search: points" \
	    "max_reported_differences: 1000" \
	    "report_json: report.json" \
	    "budget_wall_s: 900" \
	    "threads: 3" > $(@D)/job.yaml
	cd "$$(realpath $(@D))" && eqcheck --config job.yaml > equivalence.log 2>&1; \
	    status=$$?; [ $$status -le 2 ] || { tail -5 equivalence.log; exit 1; }
	python3 tools/eco_points.py $(@D)/report.json > $@.tmp
	mv $@.tmp $@
