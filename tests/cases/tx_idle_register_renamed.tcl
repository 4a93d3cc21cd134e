read_db $::env(START_DB)
set block [ord::get_db_block]

# bit 29 of the stage-6 transmit code under a name outside the stage's pattern
set inst [$block findInst {u_codes.tx_code\[29\]$_DFF_P_}]
if {$inst eq "NULL"} {
  error "no register tx_code\[29\] in $::env(START_DB)"
}
$inst rename {u_codes.tx_code_bit29$_DFF_P_}
puts "renamed [$inst getName]"

write_db $::env(BUILD_DIR)/start.odb
