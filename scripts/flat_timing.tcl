source [file dirname [info script]]/load_level.tcl

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
foreach value [list $setup $hold] {
  if {abs($value) > 1e6} {
    error "no timed path in $mode at $corner"
  }
}

# register to register alone, so that port budgets can be told apart
set starts [all_registers -clock_pins]
set ends [all_registers -data_pins]
set internal {}
foreach delay {max min} {
  set path [lindex [find_timing_paths -from $starts -to $ends -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    error "no register to register path in $mode at $corner"
  }
  lappend internal [sta::time_sta_ui [$path slack]]
}

set report $out_dir/flat_timing.$mode.$corner.rpt
report_checks -path_delay max -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -format full_clock_expanded -digits 3 >> $report
report_tns -digits 3 >> $report

set scope [expr {$level eq "aec_top" ? "aec_top with [llength $partitions] partitions" : "aec_port alone"}]
set lines [list "scope $scope" [format "setup %.1f" $setup] [format "hold %.1f" $hold] \
  [format "register setup %.1f" [lindex $internal 0]] [format "register hold %.1f" [lindex $internal 1]]]
write_record flat_timing.$mode.$corner.txt $lines
puts "flat timing $mode $corner, $scope: worst setup [format %.1f $setup] ps, worst hold [format %.1f $hold] ps, between registers [format "%.1f and %.1f" {*}$internal] ps"
if {$setup < 0 || $hold < 0} {
  error "negative slack in $mode at $corner"
}
