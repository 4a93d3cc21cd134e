yosys -import

# Simulation models of the kit's cells from their Liberty functions. The kit's own Verilog covers the RVT cells
# alone, and its flops update in the active region, which races a clock tree in a zero-delay run. Flops here take
# nonblocking assignments instead.

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(MODELS)
set netlists $::env(NETLISTS)
set project_models $::env(PROJECT_MODELS)

# cells that the netlists instantiate
set used {}
foreach netlist $netlists {
  set file [open $netlist]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:L|SL|R))\s} $line -> cell]} {
      dict set used $cell 1
    }
  }
  close $file
}
if {![dict size $used]} {
  error "no kit cell found in $netlists"
}

# cells that the project models itself
set own {}
foreach file $project_models {
  set text [read [set handle [open $file]]][close $handle]
  foreach {-> name} [regexp -all -inline -line {^module\s+([A-Za-z0-9_]+)} $text] {
    dict set own $name 1
  }
}

foreach vt {LVT SLVT RVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF,AO,OA,SIMPLE}_${vt}_SS_nldm_*.lib*] {
    if {[string match *FAKE* $lib]} continue
    read_liberty -ignore_miss_func $lib
  }
}
write_verilog -noattr $out.all

# keep the modules in use
set text [read [set handle [open $out.all]]][close $handle]
set kept {}
set found {}
foreach block [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
  if {![regexp {\nmodule ([A-Za-z0-9_]+)} $block -> name]} continue
  set block [string range $block [string first "module " $block] end]endmodule\n
  if {[dict exists $used $name] && ![dict exists $own $name]} {
    append kept $block \n
    dict set found $name 1
  }
}

# well taps and fill have no pins and no function
set missing {}
dict for {name -} $used {
  if {[dict exists $found $name] || [dict exists $own $name]} continue
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    append kept "module $name ();\nendmodule\n\n"
  } else {
    lappend missing $name
  }
}
if {$missing ne {}} {
  error "no model for [join $missing {, }]"
}

set handle [open $out w]
puts -nonewline $handle $kept
close $handle
file delete $out.all
puts "cell models: [dict size $found] from Liberty, [llength [dict keys $own]] of the project's own"
