read_db $::env(START_DB)
set block [ord::get_db_block]

# bit 3 of the cancellation code with its input taken off the net
set inst [$block findInst {u_codes.ec_scaled\[3\]$_DFF_P_}]
if {$inst eq "NULL"} {
  error "no register ec_scaled\[3\] in $::env(START_DB)"
}
set term [$inst findITerm D]
puts "disconnected [$inst getName]/D from [[$term getNet] getName]"
$term disconnect

write_db $::env(BUILD_DIR)/start.odb
