set base $::env(EXPORT_BASE)
read_db $base.odb
write_def $base.def
write_verilog $base.v
