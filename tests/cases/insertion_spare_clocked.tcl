read_db $::env(DATABASE)
set block [ord::get_db_block]

# the first spare flop of cluster 00, on the clock net of the nearest working flop
set spare [$block findInst spare_c00_flop_0]
if {$spare eq "NULL"} {
  error "no spare flop spare_c00_flop_0 in $::env(DATABASE)"
}
lassign [$spare getLocation] x y
set best {}
set best_distance {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  lassign [$inst getLocation] ix iy
  set distance [expr {abs($ix - $x) + abs($iy - $y)}]
  if {$best_distance eq {} || $distance < $best_distance} {
    set best $net
    set best_distance $distance
  }
}
if {$best eq {}} {
  error "no clocked flop in $::env(DATABASE)"
}

# The stage marks spares and tie nets do-not-touch, which the copy drops to let the pin move.
set term [$spare findITerm CLK]
set tie_net [$term getNet]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$term disconnect
$term connect $best
puts "moved [$spare getName]/CLK from [$tie_net getName] to [$best getName]"

write_verilog $::env(BUILD_DIR)/final.v
