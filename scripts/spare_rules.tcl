# Spare rules on a final layout

set level $::env(CHECK_LEVEL)
source flow/$level/config.tcl
source flow/$level/spare_plan.tcl

set failures 0
proc fail {text} {
    incr ::failures
    puts "targets: FAIL $text"
}
puts "targets: spare rules of $::env(CHECK_DEF)"

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
if {$level eq "top"} {
    read_lef $::env(PAIR_LEF)
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

source scripts/spare_check.tcl

if {$failures} {
    puts "targets: FAILED, $failures faults"
    exit 1
}
puts "targets: passed"
