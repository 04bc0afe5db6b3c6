read_db $::env(DATABASE)
if {[info exists ::env(EXPORT_TCL)]} {
    source $::env(EXPORT_TCL)
}
write_def $::env(DEF)
write_verilog [file rootname $::env(DEF)].v
