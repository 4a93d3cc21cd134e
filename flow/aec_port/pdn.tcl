connect_supplies

set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6

# rails
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins

# straps, M6 carries the block pins
add_pdn_stripe -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch -offset 2.16
add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 2.16 -extend_to_boundary

add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}

pdngen
