source $::env(FLOW_DIR)/kit.tcl

set design $::env(DESIGN)
set out $::env(OUT_DIR)

set_thread_count $::env(THREADS)

# libraries, memories last
foreach lib $slow_libs { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
set_dont_use $dont_use

# registers stay as written, so that the sign-off rtl check and the equivalence check pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources, one file list a level
proc list_sources {list} {
  set sources {}
  set includes {}
  set folder [file dirname $list]
  set file [open $list]
  foreach line [split [read $file] \n] {
    regsub {(//|#).*$} $line {} line
    foreach word $line {
      if {[regexp {^\+incdir\+(.*)$} $word -> path]} {
        lappend includes {*}[split [string trimright $path +] +]
      } elseif {[file exists $word]} {
        lappend sources $word
      } elseif {[file exists $folder/$word]} {
        lappend sources $folder/$word
      } else {
        error "$list: no file $word"
      }
    }
  }
  close $file
  list $sources $includes
}

set sources {}
foreach list $::env(FILE_LISTS) {
  lassign [list_sources $list] files includes
  foreach path $files {
    if {$path ni $sources} {
      lappend sources $path
    }
  }
  foreach path $includes {
    read_rtl -include $path
  }
}
foreach box $::env(BLACK_BOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $design {*}$sources
link_design

# cells that the rtl instantiates (clock gates, muxes, buffers, delays) stay as written, an always-enabled gate included
set written_cells {}
foreach cell [get_cells -hierarchical *] {
  if {[string match {*$_*} [get_full_name $cell]]} continue
  if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
    lappend written_cells $cell
  }
}
if {[llength $written_cells] > 0} {
  set_dont_touch $written_cells
}
puts "instantiated cells kept: [llength $written_cells]"

read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SDC)

synthesize -stages $out/stages -removed $out/synth.removed

write_netlist $out/synth.v
report_cell_usage > $out/synth.cells
report_checks -path_count 20 > $out/synth.timing
report_wns
report_tns
report_design_area
