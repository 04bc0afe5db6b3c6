lassign $argv folder modes corners copies
set scopes [concat top $copies]
set sections [concat [lmap scope $scopes { string cat annotation/$scope }] constants \
                  slack/setup/all slack/hold/all slack/setup/boundary slack/hold/boundary]
set faults {}
set slacks {}
set annotation {}
set sessions {}
set inputs {}

proc contents {file} {
    if {![file exists $file]} {
        return ""
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return [string trim $text]
}

# SESSIONS
foreach mode $modes {
    foreach corner $corners {
        set session $folder/${mode}_$corner
        set status [contents $session/status]
        lappend sessions [list $mode $corner $status [contents $session/seconds]]
        if {$status ne "0"} {
            lappend faults "$mode $corner: the session ended with status '$status'"
        }

        # A constraint that matches nothing, or a cell without a timing view
        # other than the physical-only ones, drops paths without an error.
        foreach line [split [contents $session/session.log] \n] {
            if {[regexp {WARNING STA-\d+\].* not found} $line]} {
                lappend faults "$mode $corner: $line"
            }
            if {[regexp {WARNING STA-0198\].* (\S+) is neither a module nor a library cell} $line -> cell]
                && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
                lappend faults "$mode $corner: $cell has no timing view"
            }
        }

        set found {}
        foreach row [split [contents $session/result.tsv] \n] {
            set fields [split $row \t]
            switch [lindex $fields 0] {
                input {
                    dict set inputs "[lindex $fields 1] ($corner)" [lindex $fields 2]
                }
                annotation {
                    lassign $fields - scope missing partial
                    dict set found annotation/$scope 1
                    dict set annotation "$mode $corner" $scope "$missing/$partial"
                    if {$missing > 0 || $partial > 0} {
                        lappend faults "$mode $corner: $scope has $missing loaded drivers unannotated and $partial in part"
                    }
                }
                constants {
                    dict set found constants 1
                    if {[lindex $fields 1] > 0} {
                        lappend faults "$mode $corner: [lindex $fields 1] cells behind the copies' test_mode and scan_en pins miss the ports' values"
                    }
                }
                slack {
                    lassign $fields - check paths worst total failing
                    dict set found slack/$check/$paths 1
                    lappend slacks [list $mode $corner $check $paths $worst $total $failing]
                    if {![string is double -strict $worst]} {
                        lappend faults "$mode $corner: no $check path $paths"
                    } elseif {$worst < 0} {
                        lappend faults "$mode $corner: $check $paths worst slack $worst ps"
                    }
                }
            }
        }
        foreach section $sections {
            if {![dict exists $found $section]} {
                lappend faults "$mode $corner: no $section in the results"
            }
        }
    }
}

# SUMMARY
set channel [open $folder/summary.txt w]
dict for {name path} $inputs {
    puts $channel [format "%-32s %s" $name $path]
}
puts $channel ""
puts $channel [format "%-8s %-6s %-6s %-9s %12s %12s %8s" mode corner check paths "worst (ps)" "TNS (ps)" failing]
foreach row $slacks {
    puts $channel [format "%-8s %-6s %-6s %-9s %12s %12s %8s" {*}$row]
}
puts $channel ""
puts $channel "Unannotated loaded drivers, whole and in part"
puts $channel [format "%-8s %-6s %s" mode corner [join [lmap scope $scopes { format %-12s $scope }] ""]]
dict for {key counts} $annotation {
    set cells [lmap scope $scopes { format %-12s [expr {[dict exists $counts $scope] ? [dict get $counts $scope] : "-"}] }]
    puts $channel [format "%-8s %-6s %s" {*}$key [join $cells ""]]
}
puts $channel ""
puts $channel [format "%-8s %-6s %-7s %s" mode corner status seconds]
foreach session $sessions {
    puts $channel [format "%-8s %-6s %-7s %s" {*}$session]
}
puts $channel ""
foreach fault $faults {
    puts $channel "FAIL $fault"
}
puts $channel [expr {[llength $faults] ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
close $channel

puts [contents $folder/summary.txt]
exit [expr {[llength $faults] > 0}]
