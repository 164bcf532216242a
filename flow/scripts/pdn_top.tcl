source flow/scripts/load.tcl
load_stage $build/2_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip grid
# Rails and M5 and M6 straps serve the top's own rows in the band and the
# west and east blocks, and stop at the partitions, which block M1 to M6.
# M7 straps run the whole height, also over the partitions, under an M8
# and M9 mesh whose M9 straps are the supply pins for the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 to M9 carry the whole die's current (about 0.5 A a rail) from the
# bumps, at about 0.4 ohm a square on each layer. M8 and M9 are as wide as
# the technology allows (2.0 um) on a 6 um pitch. M7 may be at most 0.544 um
# wide (the LEF's width table; the deck's M7.W.2 allows 640 nm, and 2.0 um
# straps broke it in top-route-5), so its straps come twice as often as
# before, on 5.4 um, which also doubles their vias onto the partitions'
# M6 pins. The first top grid, with 0.544 um M7 straps on 10.8 um and 1.6 um
# M8 and M9 straps on 21.6 um, dropped 45.6% on VDD at sign-off
# (top-route-4); this one is estimated at 1.43% (flow/explore/
# ir_grid_estimate.tcl on top-route-5's layout, bumps on 40 um).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the cut spacing rules above M6 (V6 wants 45 nm
# between cuts, and the V8 arrays fail the stream check), so these use wider
# cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
# Their supply pins are the M6 straps of their own grid, which the M7
# straps above pick up. The halo keeps the band's M5 and M6 straps clear of
# the signal pins on the south edge.
define_pdn_grid -name partitions -macro -cells $::env(BLOCKS) \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# feature buffers and accumulator
# Their supplies are M4 stripes, picked up by the M5 straps above them.
define_pdn_grid -name macros -macro -cells $::env(MACROS) \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M8 and M9 carry no resistance in the platform, which stops the grid
# analysis. These are the extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage $build/3_pdn.odb
