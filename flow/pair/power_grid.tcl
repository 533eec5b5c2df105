# rfc_pair power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# The M5 straps are the partition's supply pins. The top joins them from its
# own M6 straps, so they run the full core height.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 2.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# regfiles
# Their supply pins are M4 bars across the whole macro. The core's M5 straps
# run on over them and take vias down to every bar.
define_pdn_grid -name regfiles -macro -cells $macro_masters -voltage_domains CORE
add_pdn_connect -grid regfiles -layers {M4 M5}

pdngen
