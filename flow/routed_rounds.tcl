set ::routed_extract_script [file join [file dirname [info script]] extract.tcl]

# EXTRACTION
# The layout is written as a DEF and extracted in a session of its own, as
# sign-off extracts it, and the SPEF is read back.
proc extract_routed {def spef log lefs threads} {
    write_def $def
    set ::env(DEF) $def
    set ::env(SPEF_FILES) $spef
    set ::env(BLOCK_LEFS) $lefs
    exec openroad -exit -no_init -no_splash -threads $threads $::routed_extract_script > $log 2>@1
    read_spef $spef
}

# HOLD BUFFER
# One buffer in front of a load pin, at a place given in um. Returns the new
# cell and the nets on its signal pins.
proc insert_hold_buffer {pin cell location name} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
        -buffer_name $name -net_name ${name}_net]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            lappend nets [$iterm getNet]
        }
    }
    return [list $inst $nets]
}

# ROUTING
# Every net whose pins changed loses its wires, and a net left without pins
# is deleted. The others are routed again, within the incremental global
# route that the caller started. Returns the names of the nets routed.
proc route_again {nets drc_report} {
    set routed {}
    foreach net [lsort -unique $nets] {
        if {[catch {$net getName} name]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            continue
        }
        lappend routed $name
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
    return $routed
}
