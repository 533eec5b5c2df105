# rfc_pair global placement

source flow/pair/config.tcl
source flow/common/libraries.tcl
source flow/common/save.tcl
source flow/common/report.tcl

read_db $::env(RESULTS_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ring block region
# With RING_REGION set (in um), the ring node, the configuration port and the
# register block are held in a band of that height along the north edge,
# beside the ring and test pins whose paths are budgeted for it. Without it,
# timing-driven placement can pull the block to the LMS at the south edge,
# and repair then buys back 160 ps on those paths with SLVT cells.
if {[info exists ::env(RING_REGION)]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set region [odb::dbRegion_create $block ring_block]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$core xMin] [expr {[$core yMax] - round($::env(RING_REGION) * $dbu)}] \
        [$core xMax] [$core yMax]
    set group [odb::dbGroup_create $region ring_block]
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp {^u_(ring_node|cfg_port|regs)\.} [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts "global_place: ring block of $members cells held within $::env(RING_REGION) um of the north edge"
}

# place
global_placement -timing_driven -routability_driven -density $place_density

source flow/common/scan_stitch.tcl

# ports and electrical repair
# Each port gets a buffer of its own, and scan_en, now at every flop, gets
# its buffer tree here.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design

# Legalize once, so that the new buffers leave the regfiles' keep-outs and
# every check after this stage sees cells in rows.
detailed_placement
estimate_parasitics -placement

report_stage global_place
save_stage global_place
