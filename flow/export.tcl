read_db $::env(DATABASE)
write_def $::env(DEF)
write_verilog [file rootname $::env(DEF)].v
