set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# LIBRARIES
foreach flavour {RVT LVT SLVT} {
    foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2{11120,20122,20123}.lib*]] {
        read_liberty $library
    }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
foreach library [split [string trim $::env(EXTRA_LIBS)]] {
    read_liberty $library
}
read_db $::env(DATABASE)

# CONSTRAINTS
# Sign-off's early run holds every mode's SDC to its limits and finds
# unconstrained endpoints. Here the flow's own SDC must match every name that
# it uses: the make rule fails on the timer's warning for a name not found.
read_sdc $::env(SDC)

# MACROS AND CELLS
if {[catch {check_placement -verbose} message]} {
    fail "placement is illegal: $message"
} else {
    puts "ok   placement is legal"
}

# SUPPLIES
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr floating
            if {$floating <= 5} {
                puts "     [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
}
if {$floating > 0} {
    fail "$floating supply pins are unconnected"
} else {
    puts "ok   every supply pin is connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "grid $net is not in one piece: $message"
    } else {
        puts "ok   grid $net is in one piece"
    }
}

if {$failures > 0} {
    puts "PLACED CHECKS FAILED: $failures"
    exit 1
}
puts "PLACED CHECKS PASSED"
