read_db $::env(START_DB)
set block [ord::get_db_block]

# the input net of bit 3 marked special, which both routers leave alone
set inst [$block findInst {u_codes.ec_scaled\[3\]$_DFF_P_}]
if {$inst eq "NULL"} {
  error "no register ec_scaled\[3\] in $::env(START_DB)"
}
set net [[$inst findITerm D] getNet]
$net setSpecial
puts "marked [$net getName] special"

write_db $::env(BUILD_DIR)/start.odb
