# ECO database edits

# The edits file calls these procedures with names as the netlists write them.
# The database keeps bus brackets escaped in instance and internal net names.
proc eco_find {kind name} {
    set block [ord::get_db_block]
    set object [$block find$kind $name]
    if {$object eq "NULL"} {
        set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    if {$object eq "NULL"} {
        error "eco: no [string tolower $kind] $name"
    }
    return $object
}

proc eco_touch {net} {
    if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
        dict set ::eco_touched [$net getName] 1
    }
}

# Create a net of the patch.
proc eco_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend ::eco_new_nets $name
    eco_touch $net
}

# Create a copied gate and connect it.
proc eco_cell {name master connections source} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    foreach {pin net_name} $connections {
        set net [eco_find Net $net_name]
        [$inst findITerm $pin] connect $net
        eco_touch $net
    }
    lappend ::eco_new_cells $name
}

# Create a new register as the scan flop; its clock and scan pins are joined
# once it is placed.
proc eco_register {name master siblings} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    odb::dbInst_create [ord::get_db_block] $cell $name
    lappend ::eco_new_cells $name
    dict set ::eco_new_registers $name $siblings
}

# Move one pin to another net.
proc eco_connect {inst_name pin net_name} {
    set inst [eco_find Inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        $iterm disconnect
    }
    set net [eco_find Net $net_name]
    $iterm connect $net
    eco_touch $net
}

# Remove a frozen gate that the patch leaves without loads.
proc eco_remove {inst_name} {
    set inst [eco_find Inst $inst_name]
    foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
    }
    lappend ::eco_removed_cells [$inst getName]
    odb::dbInst_destroy $inst
}
