set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [concat $platform/lef/asap7_tech_1x_201209.lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] \
    [lmap macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} { string cat $platform/lef/$macro.lef }] $::env(BLOCK_LEFS)]
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(DEF)
set tech [ord::get_db_tech]

# VIA RESISTANCE
# The kit's extraction rules hold no via resistance and its technology LEF
# gives none, so each cut layer takes the figure of the kit's setRC.tcl
# (kilohms there, ohms in the database), as sign-off's extraction does.
set channel [open $platform/setRC.tcl]
set settings [read $channel]
close $channel
foreach {- via kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $settings] {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} {
        error "setRC.tcl names $via, which the technology does not have"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
}

# EXTRACTION
# ASAP7 has one set of rules, so the slow, typical and fast corners get the
# same parasitics, as in sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach spef $::env(SPEF_FILES) {
    write_spef $spef
}
