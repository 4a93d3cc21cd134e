source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

read_verilog $build_dir/synth.v
link_design $design

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# north pins, west to east, with the clock and its neighbours at the middle
set north {}
foreach pattern {hist1_* hist0_* sym* res* cfg_* tap_* port_ready} {
  lappend north {*}[port_bits $pattern]
}
set clock_group [concat [port_bits scan_in*] rst_n div_start clk_core scan_mode scan_en [port_bits scan_out*]]
set split [expr {([llength $north] + [llength $clock_group]) / 2 - [lsearch $clock_group clk_core]}]
set north [concat [lrange $north 0 [expr {$split - 1}]] $clock_group [lrange $north $split end]]
set start [expr {$die_width / 2 - [lsearch $north clk_core] * $pin_pitch}]
place_pin_row $north $pin_layer top $start $pin_pitch

# south pins, the two code buses
set south [concat [port_bits tx_code*] [port_bits ec_code*]]
set start [expr {($die_width - ([llength $south] - 1) * $pin_pitch) / 2}]
place_pin_row $south $pin_layer bottom $start $pin_pitch

# every port placed
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "pin [$term getName] has no place"
  }
}

# well taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source [file dirname [info script]]/pdn.tcl

save_stage floorplan
