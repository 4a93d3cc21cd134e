source flow/common.tcl
source flow/aec_port/setup.tcl
source [file dirname [info script]]/idle.tcl

# release 1.3 partition with its spares, routed and signed off
set start [read_start]
set_routing_layers -signal $signal_layers -clock $clock_layers

# bit 9 of each lane's stage-5 and stage-6 transmit code
set bits {9 19 29 39}
set stage5 [find_registers u_codes.tx_scaled $bits]
set stage6 [find_registers u_codes.tx_code $bits]
set registers [concat $stage5 $stage6]
report_slack before $registers

# Release 1.3 loads stage 6 through a NOR2 of the stage-5 register's QN and the datapath reset, so its reset net is
# the NOR2's other input.
set reset_net {}
foreach scaled $stage5 code $stage6 {
  set gate [[driver [pin_net $code D]] getInst]
  set inputs [lmap pin {A B} { pin_net $gate $pin }]
  set index [lsearch -exact $inputs [pin_net $scaled QN]]
  if {![string match NOR2* [[$gate getMaster] getName]] || $index < 0} {
    error "[$code getName] is not loaded by a NOR2 of [$scaled getName]"
  }
  lappend reset_net [lindex $inputs [expr {1 - $index}]]
}
set reset_net [lsort -unique $reset_net]
if {[llength $reset_net] != 1} {
  error "stage 6 has [llength $reset_net] reset nets"
}
set reset_tree [polarity_tree $reset_net]

# Stage 5 is cleared by an OR2 of that reset and valid_line[2]'s QN, whose inverse loads the register.
set valid [lindex [find_registers u_codes.valid_line 2] 0]
set clear_net {}
foreach term [[pin_net $valid QN] getITerms] {
  set gate [$term getInst]
  if {![string match OR2* [[$gate getMaster] getName]]} continue
  set other [pin_net $gate [expr {[$term getMTerm] eq [[$gate getMaster] findMTerm A] ? "B" : "A"}]]
  if {[dict exists $reset_tree $other] && [dict get $reset_tree $other] == 0} {
    set clear_net [pin_net $gate Y]
  }
}
if {$clear_net eq {}} {
  error "no OR2 of the reset and [$valid getName] found"
}
set clear_tree [polarity_tree $clear_net]

# the distance derived for release 1.3
set limit $::env(IDLE_DISTANCE)
set used {}
set touched {}
set lane 0

# Stage 5 keeps its old cone and ORs in the clear: an inverter on the old data and a NAND2 with the load, the clear's
# inverse.
foreach register $stage5 {
  set old [pin_net $register D]
  set label [$register getName]
  set inverter [take_spare inverter [centre $register] $limit $label]
  set nand [take_spare nand [centre $register] $limit $label]
  lassign [nearest_net $clear_tree 1 [centre $nand]] load
  set inverted [new_net tx_idle_scaled${lane}_inverted]
  set data [new_net tx_idle_scaled${lane}_data]
  foreach pin [spare_inputs $inverter] {
    move_pin $inverter $pin $old
  }
  move_pin $inverter Y $inverted
  lassign [spare_inputs $nand] first second
  move_pin $nand $first $inverted
  move_pin $nand $second $load
  move_pin $nand Y $data
  move_pin $register D $data
  puts "change: $label D = NAND([$inverter getName] of [$old getName], [$load getName])"
  incr lane
}

# Stage 6 takes a NAND2 of the stage-5 QN and the reset's inverse, from one inverter on the NOR2s' own reset net,
# so that the reset keeps the branch that it had. The old NOR2 stays in place with its output open.
set points [lmap register $stage6 { centre $register }]
set middle [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
  [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
set reset_inverter [take_spare inverter $middle $limit "the stage-6 registers"]
set not_reset [new_net tx_idle_reset_inverted]
foreach pin [spare_inputs $reset_inverter] {
  move_pin $reset_inverter $pin $reset_net
}
move_pin $reset_inverter Y $not_reset

set lane 0
foreach scaled $stage5 register $stage6 {
  set label [$register getName]
  set nand [take_spare nand [centre $register] $limit $label]
  set old [pin_net $register D]
  set gate [[driver $old] getInst]
  set data [new_net tx_idle_code${lane}_data]
  lassign [spare_inputs $nand] first second
  move_pin $nand $first [pin_net $scaled QN]
  move_pin $nand $second $not_reset
  move_pin $nand Y $data
  move_pin $register D $data
  [$gate findITerm Y] disconnect
  puts "change: $label D = NAND([[pin_net $scaled QN] getName], [$not_reset getName]), [$gate getName] left open"
  incr lane
}
# nets left without pins go, the rest is routed with every other net held
set routed {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    puts "removed: net $name"
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend routed $net
}
set held [hold_wiring $routed]
global_route -congestion_report_file $build_dir/idle.congestion.rpt
route_detailed $build_dir/idle.drc.rpt
release_wiring $held
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    error "net [$net getName] has no wire after routing"
  }
}
puts "routed: [llength $routed] nets, [dict size $held] other nets unchanged"

tee -variable output "detailed_route -check_only -output_drc $build_dir/idle.check.rpt"
if {![regexp {Number of violations = (\d+)} $output -> count]} {
  error "the rule check printed no count"
}
if {$count > 0} {
  error "$count rule violations left after routing"
}

foreach net $routed {
  puts [format "wire: %s %.2f um" [$net getName] [wire_length $net]]
}

check_placement -verbose
write_results report_insertion
report_slack after $registers

# no worst setup or hold below the start's by more than 0.1 ps
compare_slack $start "the change lost timing" 0.1 {}
