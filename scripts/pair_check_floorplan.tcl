# rfc_pair floorplan and scan targets

source flow/pair/config.tcl

set failures 0
proc fail {text} {
    incr ::failures
    puts "targets: FAIL $text"
}
puts "targets: $::env(CHECK_DEF) against flow/pair/config.tcl"

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# cells, macros and thresholds
set macros {}
set cells {}
set placed_area 0.0
set spare_area 0.0
set slvt 0
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Spare cells are no part of the utilization that the specification
    # sizes (the plan document, section "Spare cells").
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        lappend cells $inst
        continue
    }
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    lappend cells $inst
    if {[string match TAPCELL* [$master getName]]} continue
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

# utilization
# Port buffers and the repair after global placement add to the sized
# netlist, so the placed design may lie a point either side of the target.
puts "targets: utilization"
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$placed_area / $core_area}]
puts [format "targets: utilization %.2f%% of a %.3f x %.3f um core, target %.0f%%" \
    [expr {100 * $utilization}] [microns [$core dx]] [microns [$core dy]] [expr {100 * $target_utilization}]]
if {$spare_area > 0} {
    puts [format "targets: utilization %.2f%% with the spare cells' %.1f um2" \
        [expr {100 * ($placed_area + $spare_area) / $core_area}] $spare_area]
}
# Where the outline is given (CORE_AREA, release 1.0's outline kept by a
# later release), the core was sized once for the target, so only logic more
# than a point above it fails; a netlist that shrank leaves the die as it was
# and its utilization is reported below the target.
if {[info exists ::env(CORE_AREA)] && $utilization < $target_utilization - 0.01} {
    puts [format "targets: utilization %.2f%% is more than a point under %.0f%% in the given outline of release 1.0" \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} elseif {abs($utilization - $target_utilization) > 0.01} {
    fail [format "utilization %.2f%% is more than a point from %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# outline
# Four partitions, three channels and two margins of 4 um across the die,
# the strip and the band above and below: W = (H + S + B - 10) / 2, within
# the rounding to rows and sites.
set width [microns [$core dx]]
set height [microns [$core dy]]
set planned [expr {($height + $strip_height + $band_height - 10.0) / 2.0}]
puts [format "targets: core width %.3f um, %.3f um by the plan's aspect" $width $planned]
if {abs($width - $planned) > 0.5} {
    fail [format "core width %.3f um is not the plan's %.3f um" $width $planned]
}

# threshold mix
set share [expr {$logic ? double($slvt) / $logic : 0.0}]
puts [format "targets: SLVT %d of %d cells, %.1f%%" $slvt $logic [expr {100 * $share}]]
if {$share > 0.35} {
    fail [format "SLVT is %.1f%% of the cells, over 35%%" [expr {100 * $share}]]
}

# macros
# Delay RAM flush in the north-east corner of the core, coefficient RAM flush
# east right below it, both in R0 so that their pins face west.
puts "targets: macros"
set m4_pitch [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] 2]
set delay_ram NULL
set coef_ram NULL
foreach macro $macros {
    set master [[$macro getMaster] getName]
    if {$master eq $delay_ram_master} {
        set delay_ram $macro
    } elseif {$master eq $coef_ram_master} {
        set coef_ram $macro
    }
    if {[$macro getOrient] ne "R0"} {
        fail "[$macro getName] is in [$macro getOrient], not R0"
    }
}
if {$delay_ram eq "NULL" || $coef_ram eq "NULL" || [llength $macros] != 2} {
    fail "expected one $delay_ram_master and one $coef_ram_master, found [llength $macros] macros"
} else {
    set delay [$delay_ram getBBox]
    set coef [$coef_ram getBBox]
    if {[$delay xMax] != [$core xMax] || [$core yMax] - [$delay yMax] >= $m4_pitch} {
        fail "[$delay_ram getName] is not flush in the north-east corner of the core"
    }
    if {[$coef xMax] != [$core xMax] || [$coef yMax] != [$delay yMin]} {
        fail "[$coef_ram getName] is not flush east right below [$delay_ram getName]"
    }
}

# keep-outs
# No cell, tap or endcap may stand in a macro's keep-out: the pin side (west)
# and the other sides, as far as they lie inside the core.
foreach macro $macros {
    set box [$macro getBBox]
    set west [expr {max([$core xMin], [$box xMin] - round($macro_keepout_pins * $dbu))}]
    set south [expr {max([$core yMin], [$box yMin] - round($macro_keepout * $dbu))}]
    set east [expr {min([$core xMax], [$box xMax] + round($macro_keepout * $dbu))}]
    set north [expr {min([$core yMax], [$box yMax] + round($macro_keepout * $dbu))}]
    set intruders {}
    foreach cell $cells {
        if {[$cell getPlacementStatus] in {NONE UNPLACED}} continue
        set rim [$cell getBBox]
        if {[$rim xMax] > $west && [$rim xMin] < $east && [$rim yMax] > $south && [$rim yMin] < $north} {
            lappend intruders [$cell getName]
        }
    }
    puts "targets: keep-out of [$macro getName] holds [llength $intruders] cells"
    if {[llength $intruders]} {
        fail "[llength $intruders] cells in the keep-out of [$macro getName], such as [lindex $intruders 0]"
    }
}

# pins
# The adc pins stand on the south edge and all others on the north edge, all
# on the pin layer. Ring in is west of every other north pin and ring out east
# of them, and no pin stands over the regfiles. The equalizer's bits alternate
# with a free track between pins.
puts "targets: pins"
set pin_layer_object [$tech findLayer $pin_layer]
set pin_pitch [lindex [[$block findTrackGrid $pin_layer_object] getGridPatternX 0] 2]
set north_pins {}
set pin_x {}
set ram_west [$core xMax]
foreach macro $macros {
    set ram_west [expr {min($ram_west, [[$macro getBBox] xMin])}]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        fail "$name has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[$box getTechLayer] ne $pin_layer_object} {
        fail "$name is on [[$box getTechLayer] getName], not $pin_layer"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    dict set pin_x $name $x
    if {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        lappend north_pins [list $x $name]
        if {$x >= $ram_west - round($macro_keepout_pins * $dbu)} {
            fail "$name stands over the regfiles or their keep-out"
        }
    } else {
        set edge other
    }
    set wanted [expr {[string match adc_* $name] ? "south" : "north"}]
    if {$edge ne $wanted} {
        fail "$name is on the $edge edge, not the $wanted edge"
    }
}
set order [lmap pin [lsort -integer -index 0 $north_pins] {lindex $pin 1}]
set ring_in [lsearch -all -glob $order ring_in_*]
set ring_out [lsearch -all -glob $order ring_out_*]
if {[llength $ring_in] != 9 || [lindex $ring_in end] != 8} {
    fail "the ring inputs are not the westmost north pins"
}
if {[llength $ring_out] != 9 || [lindex $ring_out 0] != [llength $order] - 9} {
    fail "the ring outputs are not the eastmost north pins"
}
set equalizer {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend equalizer "eq_sample\[$bit\]" "eq_error\[$bit\]"
}
lappend equalizer eq_sample_valid eq_error_valid
set previous ""
foreach name $equalizer {
    if {![dict exists $pin_x $name]} {
        fail "$name has no pin"
        continue
    }
    set x [dict get $pin_x $name]
    if {$previous ne "" && $x - $previous < 2 * $pin_pitch} {
        fail "$name is not one free track east of the pin before it"
    }
    set previous $x
}

# routing layers
# The flow's settings and the layout keep to the layers up to the top one.
puts "targets: routing layers"
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
    set highest [lindex [split $range -] 1]
    if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} {
        fail "the flow routes up to $highest, over $top_routing_layer"
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                fail "[$net getName] has a supply wire on [$layer getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        fail "[$net getName] is already routed, which this check does not judge"
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail "[$bterm getName] has a pin above $top_routing_layer"
            }
        }
    }
}

# scan chains
# Each chain is traced back from its scan_out pin through buffers to the scan
# flops' SI and QN pins, until it reaches its scan_in pin.
puts "targets: scan chains"
proc driver_of {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set source NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set source $pin
            }
        }
        if {$source eq "NULL"} {
            return [list none ""]
        }
        set inst [$source getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return [list flop $inst]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [llength [$inst getITerms]] > 4} {
            return [list logic [$inst getName]]
        }
        set net [$input getNet]
    }
    return [list none ""]
}
proc clock_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set source NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set source $pin
            }
        }
        if {$source eq "NULL"} break
        set inst [$source getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}
set scan_flops 0
foreach cell $cells {
    if {[string match SDFH* [[$cell getMaster] getName]]} {
        incr scan_flops
    }
}
set stitched 0
foreach cell $cells {
    if {![string match SDFH* [[$cell getMaster] getName]]} continue
    if {[[$cell findITerm SI] getNet] ne [[$cell findITerm QN] getNet]} {
        set stitched 1
    }
    break
}
if {!$stitched} {
    puts "targets: scan chains not stitched yet at this stage, so not judged"
} else {
    set seen {}
    for {set bit 0} {$bit < [llength $scan_clocks]} {incr bit} {
        set clock [lindex $scan_clocks $bit]
        set port [$block findBTerm "scan_out\[$bit\]"]
        set chain {}
        lassign [driver_of [$port getNet]] kind object
        while {$kind eq "flop"} {
            if {[dict exists $seen [$object getName]]} {
                fail "chain $bit meets [$object getName] a second time"
                break
            }
            dict set seen [$object getName] $bit
            set chain [linsert $chain 0 $object]
            lassign [driver_of [[$object findITerm SI] getNet]] kind object
        }
        if {$kind ne "port" || $object ne "scan_in\[$bit\]"} {
            fail "chain $bit does not reach scan_in\[$bit\] ($kind $object)"
        }
        set length [llength $chain]
        puts "targets: chain $bit, $length flops on $clock"
        if {$length > $chain_limit} {
            fail "chain $bit holds $length flops, over $chain_limit"
        }
        if {$length == 0} {
            fail "chain $bit is empty"
            continue
        }
        foreach flop $chain {
            if {[clock_of $flop] ne $clock} {
                fail "chain $bit on $clock holds [$flop getName] on [clock_of $flop]"
                break
            }
        }
        if {[string first stage1 [[lindex $chain end] getName]] >= 0} {
            fail "chain $bit ends on a synchronizer's first stage, [[lindex $chain end] getName]"
        }
        for {set index 0} {$index < $length} {incr index} {
            set name [[lindex $chain $index] getName]
            if {[string first stage1 $name] < 0} continue
            set next [lindex $chain [expr {$index + 1}]]
            set partner [string map {stage1 stage2} $name]
            if {[$block findInst $partner] ne "NULL" && ($next eq "" || [$next getName] ne $partner)} {
                fail "chain $bit does not take $partner right after $name"
            }
        }
    }
    if {[dict size $seen] != $scan_flops} {
        fail "[expr {$scan_flops - [dict size $seen]}] of $scan_flops scan flops are in no chain"
    }
}

# the spare rules, on a stage with spares
if {[info exists ::env(CHECK_SPARES)]} {
    source flow/pair/spare_plan.tcl
    source scripts/spare_check.tcl
}

if {$failures} {
    puts "targets: FAILED, $failures faults"
    exit 1
}
puts "targets: passed"
