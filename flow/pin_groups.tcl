proc pin_bit {name} {
    if {[regexp {\[(\d+)\]$} $name -> bit]} {
        return $bit
    }
    return -1
}

# Each group lists its ports by pattern, and within a pattern bus by bus in
# bit order. A port goes to the first group that names it.
proc pin_groups {block groups} {
    set placed {}
    foreach {group patterns} $groups {
        set members {}
        foreach pattern $patterns {
            set matched {}
            foreach pin [$block getBTerms] {
                set name [$pin getName]
                if {[string match $pattern $name] && $name ni $::pins_assigned} {
                    lappend matched [list $name [regsub {\[\d+\]$} $name {}] [pin_bit $name]]
                }
            }
            foreach item [lsort -index 1 [lsort -integer -index 2 $matched]] {
                lappend members [lindex $item 0]
                lappend ::pins_assigned [lindex $item 0]
            }
        }
        lappend placed $group $members
    }
    return $placed
}
