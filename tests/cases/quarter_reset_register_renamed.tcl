read_db $::env(START_DB)
set block [ord::get_db_block]

# the quarter reset's transfer register under a name outside the stage's
set inst [$block findInst {u_clocks.reset_quarter$_DFFE_PP_}]
if {$inst eq "NULL"} {
  error "no register reset_quarter in $::env(START_DB)"
}
$inst rename {u_clocks.quarter_reset$_DFFE_PP_}
puts "renamed [$inst getName]"

write_db $::env(BUILD_DIR)/start.odb
