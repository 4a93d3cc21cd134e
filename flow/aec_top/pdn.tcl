connect_supplies

set_voltage_domain -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -pins M7
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch -offset 2.16

# mesh on M6 and M7
# The pitch is the widest that keeps the worst bank and the worst rail 20% under the top's 2% of static drop.
set mesh_pitch 8.64
add_pdn_stripe -layer M6 -width 0.544 -spacing 0.096 -pitch $mesh_pitch -offset 2.16
add_pdn_stripe -layer M7 -width 0.544 -spacing 0.128 -pitch $mesh_pitch -offset 5.4 -extend_to_boundary

add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
# pdngen's default cuts between M6 and M7 break the deck's 45 nm via spacing
add_pdn_connect -layers {M6 M7} -cut_pitch {0.08 0.08}

# partitions, fed from the M7 straps onto their M6 pins
define_pdn_grid -name partitions -macro -cells $partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# memories, M5 over their M4 supply stripes
# The M6 over the memories belongs to the core grid alone. An M6 of this grid's own put a second via array on crossings
# that the core grid had already cut.
define_pdn_grid -name memories -macro -cells {fakeregfile_64x64 fakeram7_64x21} -halo 0.54
add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.072 -pitch 0.384 -offset 0.54
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
