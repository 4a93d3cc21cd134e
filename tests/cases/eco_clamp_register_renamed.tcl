read_db $::env(START_DB)
set block [ord::get_db_block]

# bit 5 of the cancellation code under a name outside the ECO's pattern
set inst [$block findInst {u_codes.ec_scaled\[5\]$_DFF_P_}]
if {$inst eq "NULL"} {
  error "no register ec_scaled\[5\] in $::env(START_DB)"
}
$inst rename {u_codes.ec_scaled_bit5$_DFF_P_}
puts "renamed [$inst getName]"

write_db $::env(BUILD_DIR)/start.odb
