# Stage results

proc save_stage {name} {
    set base $::env(RESULTS_DIR)/$name
    write_db $base.odb
    write_def $base.def
    write_verilog $base.v
    puts "$name: wrote $base.odb, .def and .v"
}
