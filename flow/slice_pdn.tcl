# Slice power grid

source [file join [file dirname [info script]] openroad.tcl]

read_db $out_dir/2_floorplan.odb
read_views
read_constraints

# Connect the supply pins of cells, taps and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 along the rows, and M5 straps across them that are the
# slice's supply pins. The top's grid lands on the M5 straps from M6.
define_pdn_grid -name slice -voltage_domains CORE -pins M5
add_pdn_stripe -grid slice -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid slice -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid slice -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# Join the macros' M4 supply bars to the M5 straps above them
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
global_connect
check_supplies

write_db $out_dir/3_pdn.odb
