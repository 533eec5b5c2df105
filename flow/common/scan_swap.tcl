# Scan flop swap

# OpenROAD's scan_replace finds no scan twin for the kit's DFFHQN (DFT-0002)
# and swaps nothing, so each DFFHQN is replaced here by the SDFH of the same
# size and threshold. The new cell takes the old name, place and nets. SE goes
# to scan_en, and SI loops to the cell's own QN until the chains are stitched
# after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan swap: [$master getName] has no scan twin"
    }

    # keep name, place and nets
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN VDD VSS} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    $inst rename "$name.unscanned"

    # swap
    set scan [odb::dbInst_create $block $twin $name]
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $term] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan swap: $swapped flops now have a scan twin"
