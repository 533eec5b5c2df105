# rfc_pair global placement

source flow/pair/config.tcl
source flow/common/libraries.tcl
source flow/common/save.tcl
source flow/common/report.tcl

read_db $::env(RESULTS_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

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
