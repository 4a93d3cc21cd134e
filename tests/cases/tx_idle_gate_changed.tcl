read_db $::env(START_DB)
set block [ord::get_db_block]

# the NOR2 that loads tx_code[9] takes bit 8's stage-5 QN in place of bit 9's
set code [$block findInst {u_codes.tx_code\[9\]$_DFF_P_}]
set other [$block findInst {u_codes.tx_scaled\[8\]$_DFF_P_}]
if {$code eq "NULL" || $other eq "NULL"} {
  error "no register tx_code\[9\] or tx_scaled\[8\] in $::env(START_DB)"
}
set gate [[lindex [lmap term [[[$code findITerm D] getNet] getITerms] {
  expr {[$term isOutputSignal] ? $term : [continue]}
}] 0] getInst]
set input [$gate findITerm A]
$input disconnect
$input connect [[$other findITerm QN] getNet]
puts "[$gate getName] A moved to [[[$other findITerm QN] getNet] getName]"

write_db $::env(BUILD_DIR)/start.odb
