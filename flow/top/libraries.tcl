# rfc_top libraries

source flow/common/libraries.tcl

# partition timing views
# Until the partition flow writes them, the partitions are black boxes and
# paths into and out of them go untimed.
if {[info exists ::env(PAIR_LIB_SLOW)] && [file exists $::env(PAIR_LIB_SLOW)]
    && [info exists ::env(PAIR_LIB_FAST)] && [file exists $::env(PAIR_LIB_FAST)]} {
    read_liberty -corner slow $::env(PAIR_LIB_SLOW)
    read_liberty -corner fast $::env(PAIR_LIB_FAST)
    puts "libraries: partitions timed by $::env(PAIR_LIB_SLOW) and $::env(PAIR_LIB_FAST)"
} else {
    puts "libraries: no timing views of $partition_master yet, so the partitions are black boxes"
}
