source flow/scripts/load.tcl
load_stage $build/2_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M1 and M2 follow the rails, M5 and M6 straps cross the whole core, also
# over the macros, and the M6 straps are the partition's supply pins for the
# top's M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# Node stores and index memories carry their supplies as M4 stripes, which
# the M5 straps above them pick up.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
# The halo keeps the core grid's rails and their via stacks off the macros.
# It stays inside the placement halo (2.16 um east-west, 1.08 um north-south),
# so that every rail which feeds a cell has its own vias up to the M5 straps:
# with a 2.0 um halo the VDD rail 1.5 um below an index memory had none for
# 27 um, and the clock root buffer on it dropped 1.21% of VDD (first layout's
# sign-off).
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] \
  -voltage_domains CORE -halo {0.9 0.9 0.9 0.9}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage $build/3_pdn.odb
