read_db $::env(DATABASE)

# Cells with supply pins alone (taps, fill, decaps) are left out, as in the
# flow's own netlist, so that the two netlists differ only in their supplies.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1} }]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -include_pwr_gnd -remove_cells $physical $::env(SUPPLY_NETLIST)
