# rfc_pair clock tree

source flow/pair/config.tcl
source flow/common/libraries.tcl
source flow/common/save.tcl
source flow/common/report.tcl

# The tree starts from the detailed placement, or from the spare stage after
# it where the level has spares.
set start placed
if {[info exists ::env(CTS_START)]} {
    set start $::env(CTS_START)
}
read_db $::env(RESULTS_DIR)/$start.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# regfile clock pins
# The tree builder would put the regfiles' clock pins on a macro tree of their
# own. They are taken off clk here and hung on the trunk after the tree, so
# that the regfiles are clocked ahead of the flops. Their 50 ps hold time then
# needs no hold buffers at their inputs, and the paths into them have close to
# 200 ps of setup slack to give.
set clock_net [[$block findBTerm clk] getNet]
set regfile_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne $clock_net} continue
        if {[sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} {
            dict lappend regfile_clock_pins $inst $iterm
            $iterm disconnect
        }
    }
}
puts "cts: [llength [concat {*}[dict values $regfile_clock_pins]]] regfile clock pins taken off clk"

# regfile clock gates
# Where the RTL gates a regfile's clock pin, the gate takes the buffer's
# place: it is taken off clk here and hung on the trunk after the tree,
# beside the pin that it drives, so that the regfile keeps its early clock.
# A gate that drives anything but regfile clock pins stays on the tree.
set regfile_clock_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne $clock_net} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set loads [$gated getITerms]
    set pins [lsearch -all -inline -not -exact $loads [$inst findITerm GCLK]]
    if {[llength $pins] == 0} continue
    set all_regfile 1
    foreach iterm $pins {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set all_regfile 0
        }
    }
    if {!$all_regfile} continue
    dict set regfile_clock_gates $inst $pins
    $clock_pin disconnect
}
if {[dict size $regfile_clock_gates] > 0} {
    puts "cts: [dict size $regfile_clock_gates] regfile clock gates taken off clk"
}

# trees for clk and ring_clk
# The root buffer drives the trunk from the north-edge pin into the core, and
# the clusters stay within 12 um, about a sixth of the core's height. Skew is
# held to 20 ps, so that every register on a port path stays well inside
# sign-off's 5 % of the period from the mean arrival.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_size 24 -sink_clustering_max_diameter 12 \
    -max_skew 20 -max_slew 40

# regfile clock buffers
# Each regfile gets a buffer on the trunk, the net that the root buffer
# drives, placed west of its keep-out beside its clock pins.
set loads [lmap iterm [$clock_net getITerms] {$iterm getInst}]
if {[llength $loads] != 1} {
    error "cts: clk drives [llength $loads] cells after the tree, not one root buffer"
}
set root [lindex $loads 0]
set trunk [[$root findITerm Y] getNet]
puts "cts: trunk [$trunk getName] from [$root getName]"
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
dict for {macro pins} $regfile_clock_pins {
    set name [string map {.u_macro {} . _} [$macro getName]]_clock
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $net
    set sum_y 0
    foreach iterm $pins {
        $iterm connect $net
        incr sum_y [lindex [$iterm getAvgXY] 2]
    }
    set x [expr {[[$macro getBBox] xMin] - round($macro_keepout_pins * $dbu) - [$master getWidth]}]
    $buffer setLocation $x [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    puts "cts: $name drives [llength $pins] clock pins of [$macro getName]"
}
# The RTL's gate is the smallest, and a regfile clock pin takes 25 fF, which
# it drives at 0.42 ns of slew at SS. Each regfile gate is sized up to x4.
set regfile_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
dict for {gate pins} $regfile_clock_gates {
    $gate swapMaster $regfile_gate_master
    [$gate findITerm CLK] connect $trunk
    set macro [[lindex $pins 0] getInst]
    set sum_y 0
    foreach iterm $pins {
        incr sum_y [lindex [$iterm getAvgXY] 2]
    }
    set master [$gate getMaster]
    set x [expr {[[$macro getBBox] xMin] - round($macro_keepout_pins * $dbu) - [$master getWidth]}]
    $gate setLocation $x [expr {$sum_y / [llength $pins]}]
    $gate setPlacementStatus PLACED
    puts "cts: [$gate getName] drives [llength $pins] clock pin of [$macro getName] from the trunk"
}
global_connect
detailed_placement
estimate_parasitics -placement

# Spare flops join no repair once they are on the tree: from here no stage
# resizes, buffers or removes any spare cell.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# tree report
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# constraints after the tree
# The SDC is read again with the tree built, so that the port delays count
# from the registers' mean clock arrival, as sign-off's budgets do.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_before_repair

# repair setup, then hold at both corners
# Hold gets 6 ps in hand, what flat timing of the whole die loses inside a
# partition.
repair_timing -setup
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
save_stage cts
