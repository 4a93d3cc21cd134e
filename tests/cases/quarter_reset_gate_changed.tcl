read_db $::env(START_DB)
set block [ord::get_db_block]

# the AO32 that loads reset_quarter takes edge_phase[3]'s QN on A2 in place of edge_phase[2]'s
set quarter [$block findInst {u_clocks.reset_quarter$_DFFE_PP_}]
set other [$block findInst {u_clocks.edge_phase\[3\]$_DFF_P_}]
if {$quarter eq "NULL" || $other eq "NULL"} {
  error "no register reset_quarter or edge_phase\[3\] in $::env(START_DB)"
}
set gate [[lindex [lmap term [[[$quarter findITerm D] getNet] getITerms] {
  expr {[$term isOutputSignal] ? $term : [continue]}
}] 0] getInst]
set input [$gate findITerm A2]
$input disconnect
$input connect [[$other findITerm QN] getNet]
puts "[$gate getName] A2 moved to [[[$other findITerm QN] getNet] getName]"

write_db $::env(BUILD_DIR)/start.odb
