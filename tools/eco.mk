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
