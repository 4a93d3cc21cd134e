connect_supplies

set_voltage_domain -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -pins M7
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch -offset 2.16
add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 2.16
add_pdn_stripe -layer M7 -width 0.544 -spacing 0.128 -pitch $top_strap_pitch -offset 5.4 -extend_to_boundary
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
# pdngen's default cuts between M6 and M7 break the via spacing rule
add_pdn_connect -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions, fed from the M7 straps onto their M6 pins
define_pdn_grid -name partitions -macro -cells $partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# memories, M5 over their M4 supply stripes
define_pdn_grid -name memories -macro -cells {fakeregfile_64x64 fakeram7_64x21} -halo 0.54
add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
