source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

read_lef $build_dir/../$partition/$partition.lef
read_verilog $build_dir/synth.v
link_design $design

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $partition]
set dbu [$block getDbUnitsPerMicron]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]
set bank_height [expr {[[[ord::get_db] findMaster fakeregfile_64x64] getHeight] / double($dbu)}]

# outline from the partitions and bands
proc on_rows {value} {
  expr {round($value / $::row_height) * $::row_height}
}
proc on_sites {value} {
  expr {round($value / $::site_width) * $::site_width}
}
set partition_y [on_rows [expr {$core_margin + $south_band}]]
set bank_y [on_rows [expr {$partition_y + $partition_height + $channel}]]
set die_width [on_sites [expr {2 * ($core_margin + $side_band) + 4 * $partition_width + 3 * $partition_gap}]]
set die_height [on_rows [expr {$bank_y + $bank_height + $north_band + $core_margin}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# partitions in a row
# Sites (0.054 um) and M5 tracks (0.048 um) meet every 0.432 um, so each partition stands on that grid and its pins stay
# on the top's tracks. The step is rounded down, so that no gap grows past its width.
set partition_grid 0.432
set step [expr {floor(($partition_width + $partition_gap) / $partition_grid) * $partition_grid}]
set first [expr {ceil(($core_margin + $side_band) / $partition_grid) * $partition_grid}]
set partition_x {}
foreach index {0 1 2 3} {
  set x [expr {$first + $index * $step}]
  lappend partition_x $x
  place_macro -macro_name u_port$index -location [list $x $partition_y] -orientation R0 -exact
}

# bank row
# The banks have their pins on the west edge, so each window's even bank is mirrored and faces its odd bank across one channel.
set bank_width [expr {[[[ord::get_db] findMaster fakeregfile_64x64] getWidth] / double($dbu)}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[regexp {port_logic\[(\d)\]\.window\[(\d)\]\.u_bank_(even|odd)} $plain -> port window side]} {
    set x [expr {[lindex $partition_x $port] + $pair_start + (1 - $window) * (2 * $bank_width + $pair_channel + $pair_gap)}]
    if {$side eq "even"} {
      place_macro -macro_name $name -location [list [on_sites $x] $bank_y] -orientation MY
    } else {
      place_macro -macro_name $name -location [list [on_sites [expr {$x + $bank_width + $pair_channel}]] $bank_y] -orientation R0
    }
  } elseif {[regexp {port_logic\[(\d)\]\.u_tap_store} $plain -> port]} {
    place_macro -macro_name $name -location [list [on_sites [expr {[lindex $partition_x $port] + $store_start}]] $bank_y] -orientation R0
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] has no place"
  }
}
check_macros

# keep-outs
# Logic packed into the bank channels blocks the pin escapes, so the channels get soft blockages.
foreach inst [$block getInsts] {
  if {[regexp {port_logic\[\d\]\.window\[\d\]\.u_bank_even} [string map {\\ {}} [$inst getName]]]} {
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
      [expr {[$box xMax] + round($pair_channel * $dbu)}] [$box yMax]]
    $blockage setSoft
  }
}

# gaps between partitions are too narrow for tapped rows
foreach index {0 1 2} {
  set x [expr {[lindex $partition_x $index] + $partition_width}]
  odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($partition_y * $dbu)}] \
    [expr {round(($x + $partition_gap) * $dbu)}] [expr {round(($partition_y + $partition_height) * $dbu)}]
}

# south pins, each port's codes under its partition, the clock between u_port1 and u_port2
foreach index {0 1 2 3} {
  set codes [concat [port_bits tx_code_p$index*] [port_bits ec_code_p$index*]]
  set start [expr {[lindex $partition_x $index] + ($partition_width - ([llength $codes] - 1) * $pin_pitch) / 2}]
  place_pin_row $codes $pin_layer bottom $start $pin_pitch
}
set clock_x [expr {[lindex $partition_x 1] + $partition_width + $partition_gap / 2}]
place_pin_row clk_core $pin_layer bottom $clock_x $pin_pitch

# north pins, each port's symbols, residual and scan chains over its partition, the top's own chains, registers and
# resets at the middle
foreach index {0 1 2 3} {
  set chains [lmap bit {0 1 2 3} { expr {4 * $index + $bit} }]
  set data [concat [lmap bit $chains { string cat "scan_in\[$bit\]" }] [port_bits sym_p$index*] [port_bits res_p$index*] \
    [lmap bit $chains { string cat "scan_out\[$bit\]" }]]
  set start [expr {[lindex $partition_x $index] + ($partition_width - ([llength $data] - 1) * $pin_pitch) / 2}]
  place_pin_row $data $pin_layer top $start $pin_pitch
}
set middle [concat {scan_in[16]} {scan_in[17]} rst_n axi_rst_n div_start scan_clk scan_mode scan_en [port_bits s_axi_*] \
  {scan_out[16]} {scan_out[17]}]
set start [expr {$die_width / 2 - ([llength $middle] - 1) * $pin_pitch / 2}]
place_pin_row $middle $pin_layer top $start $pin_pitch

foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "pin [$term getName] has no place"
  }
}

# well taps, rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.08 -halo_width_y 0.54 -row_min_width 14

source [file dirname [info script]]/pdn.tcl

save_stage floorplan
