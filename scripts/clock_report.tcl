# Clock tree report

set platform $::env(FLOW_HOME)/platforms/asap7
set faults 0
proc fault {text} {
    incr ::faults
    puts "clock: FAIL $text"
}
proc give_up {text} {
    puts "clock: $text"
    puts "clock: FAIL"
    exit 1
}
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# inputs
set def [setting CLOCK_DEF]
set sdc [setting CLOCK_SDC]
set mode [setting CLOCK_MODE func]
set corner [setting CLOCK_CORNER slow]
set spef [setting CLOCK_SPEF]
set extra_lefs [setting CLOCK_LEFS]
set extra_libs [setting CLOCK_LIBS]
# A built tree splits the registers into clusters of a few tens, so a clock
# net that drives more register pins than this was left without a tree.
set fanout_limit [setting CLOCK_FANOUT_LIMIT 50]
set clock_names {clk ring_clk}
if {$def eq "" || $sdc eq ""} {
    give_up "give CLOCK_DEF and CLOCK_SDC"
}
if {$corner ni {slow fast}} {
    give_up "CLOCK_CORNER is slow or fast, not $corner"
}
foreach path [concat $def $sdc $spef $extra_lefs $extra_libs] {
    if {![file exists $path]} {
        give_up "missing input $path"
    }
}
puts "clock: $def, mode $mode, $corner corner"
puts "clock: insertion delays are late arrivals of the rising edge at the registers' clock pins"

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach lef $extra_lefs {
    read_lef $lef
}

# libraries of the corner; the macros have a typical view only, which serves
# every corner
source scripts/corner_libs.tcl
read_corner_libs $platform $corner $macros
foreach lib $extra_libs {
    read_liberty $lib
}
read_def $def
set block [ord::get_db_block]

# constraints after the tree
set sdc_mode $mode
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics
if {$spef ne ""} {
    read_spef $spef
    puts "clock: parasitics from $spef"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "clock: no SPEF given, parasitics estimated from placement"
}
sta::find_timing

# Counts the cells between a clock net and its port
set depth_of {}
proc net_depth {net} {
    global depth_of
    set chain {}
    set depth -1
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $depth_of $name]} {
            set depth [dict get $depth_of $name]
            break
        }
        if {$name in $chain} break
        if {[llength [$net getBTerms]] > 0} {
            dict set depth_of $name 0
            set depth 0
            break
        }
        lappend chain $name

        # step back through the driving buffer, inverter or clock gate
        set upstream NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set input [[$iterm getInst] findITerm CLK]
            if {$input eq "NULL"} {
                set input [[$iterm getInst] findITerm A]
            }
            if {$input ne "NULL"} {
                set upstream [$input getNet]
            }
        }
        set net $upstream
    }

    # number the nets on the way back down
    foreach name [lreverse $chain] {
        if {$depth >= 0} {
            incr depth
        }
        dict set depth_of $name $depth
    }
    return $depth
}

# Counts the register clock pins on a net
proc clock_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr loads
        }
    }
    return $loads
}

# registers of each clock
set clocked {}
foreach name $clock_names {
    if {[llength [get_clocks -quiet $name]] == 0} {
        fault "$sdc defines no clock $name"
        continue
    }
    set arrivals {}
    set widest 0
    set widest_net none
    set deepest 0
    set shallowest -1
    foreach pin [all_registers -clock [get_clocks $name] -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        dict set clocked [get_full_name $pin] $name
        lappend arrivals [get_property $pin arrival_max_rise]

        set net [[sta::sta_to_db_pin $pin] getNet]
        set loads [clock_loads $net]
        if {$loads > $widest} {
            set widest $loads
            set widest_net [$net getName]
        }
        set depth [net_depth $net]
        if {$depth < 0} {
            fault "$name reaches [get_full_name $pin] from no port"
            continue
        }
        set deepest [expr {max($deepest, $depth)}]
        set shallowest [expr {$shallowest < 0 ? $depth : min($shallowest, $depth)}]
    }
    if {[llength $arrivals] == 0} {
        fault "$name clocks no register"
        continue
    }

    # insertion delay and skew at the registers, late arrivals of the rising edge
    set registers [llength $arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $registers}]
    set skew [expr {$latest - $earliest}]
    puts [format "clock: %s %d registers, insertion delay min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
        $name $registers $earliest $mean $latest $skew]
    puts [format "clock: %s %d to %d cells from the port, widest net %s with %d register pins" \
        $name $shallowest $deepest $widest_net $widest]
    if {$widest > $fanout_limit} {
        fault "$name has no tree: $widest_net drives $widest register pins, over $fanout_limit"
    }
    dict set figures $name [format "%s %.1f/%.1f/%.1f ps skew %.1f ps" $name $earliest $mean $latest $skew]
}

# clock pins of macros and partitions
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {![sta::is_clock $pin]} continue
        puts [format "clock: %s arrives at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
}

# registers that no clock reaches
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[dict exists $clocked [get_full_name $pin]]} continue
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend unclocked [get_full_name $pin]
}
if {[llength $unclocked] > 0} {
    foreach name [lrange $unclocked 0 9] {
        puts "clock: no clock reaches $name"
    }
    fault "[llength $unclocked] registers unclocked"
}

if {$faults > 0} {
    puts "clock: FAIL $faults faults in $def"
    exit 1
}
puts "clock: PASS [join [dict values $figures] {, }]"
exit 0
