lassign $argv handoff_dir work_dir release run commit
if {![regexp {^\d+\.\d+$} $release]} {
  error "no release number: $release"
}

set views {slow typical fast}
set contents {
  aec_top.gds "layout of the top"
  aec_top.v "routed netlist of the top"
  aec_port.gds "layout of the partition"
  aec_port.v "routed netlist of the partition"
  constraints_check.rst "standalone constraints against the project's"
  aec_top.chip.sdc "chip-side constraints for the timing views of the top"
  aec_top.chip_check.rst "chip-side constraints on the top's views against flat timing"
}
set levels {aec_port "the partition" aec_top "the top"}
dict for {level name} $levels {
  dict set contents $level.lef "abstract of $name"
  dict set contents $level.view_check.rst "timing views of $name against flat timing"
  if {[package vcompare $release 1.3] >= 0} {
    dict set contents $level.spare_map.rst "spare cell clusters of $name, with places and cells"
  }
}
foreach view $views {
  dict for {level name} $levels {
    dict set contents ${level}_$view.lib "timing view of $name, $view corner"
    dict set contents ${level}_$view.spef "parasitics of $name, $view corner"
    foreach mode {func shift} {
      dict set contents $level.$mode.$view.sdc "$mode constraints of $name, $view corner"
    }
  }
}

# every file that the hand-off needs, and no other
set names [lsort [lmap path [glob -nocomplain -directory $handoff_dir -type f *] { file tail $path }]]
set names [lsearch -all -inline -not -exact $names MANIFEST.rst]
set faults {}
foreach name [dict keys $contents] {
  if {$name ni $names} {
    lappend faults "missing $name"
  } elseif {[file size $handoff_dir/$name] == 0} {
    lappend faults "empty $name"
  }
}
foreach name $names {
  if {![dict exists $contents $name]} {
    lappend faults "unknown file $name"
  }
}
if {$faults ne {}} {
  error "hand-off incomplete: [join $faults {, }]"
}

set sums {}
foreach line [split [string trim [exec sha256sum {*}[lmap name $names { file join $handoff_dir $name }]]] \n] {
  dict set sums [file tail [lindex $line 1]] [lindex $line 0]
}

# lines of two SPEF files that differ only in a value, and those that differ in a name, with the largest relative
# difference of a value
proc spef_difference {first second} {
  set a [open $first]
  set b [open $second]
  set lines 0
  set values 0
  set renames 0
  set worst 0.0
  while {[gets $a one] >= 0} {
    if {[gets $b other] < 0} {
      error "$first is longer than $second"
    }
    incr lines
    if {$one eq $other} continue
    set words [split $one]
    set others [split $other]
    set renamed [expr {[llength $words] != [llength $others]}]
    set spread 0.0
    foreach word $words value $others {
      if {$word eq $value} continue
      if {[string is double -strict $word] && [string is double -strict $value]} {
        set spread [expr {max($spread, abs($word - $value) / max(abs($word), abs($value)))}]
      } else {
        set renamed 1
      }
    }
    if {$renamed} {
      incr renames
    } else {
      incr values
      set worst [expr {max($worst, $spread)}]
    }
  }
  if {[gets $b other] >= 0} {
    error "$second is longer than $first"
  }
  close $a
  close $b
  list $lines $values $renames $worst
}

# parasitics of the corners
set parasitics {}
foreach level {aec_port aec_top} {
  set name [dict get {aec_port "The partition's" aec_top "The top's"} $level]
  set files [lmap view $views { string cat ${level}_$view.spef }]
  if {[llength [lsort -unique [lmap file $files { dict get $sums $file }]]] == 1} {
    lappend parasitics "$name three files are identical."
    continue
  }
  set values 0
  set renames 0
  set worst 0.0
  foreach file [lrange $files 1 end] {
    lassign [spef_difference $handoff_dir/[lindex $files 0] $handoff_dir/$file] lines changed renamed spread
    set values [expr {max($values, $changed)}]
    set renames [expr {max($renames, $renamed)}]
    set worst [expr {max($worst, $spread)}]
  }
  lappend parasitics [format "%s three files have %d lines each. Against the slow one, at most %d lines differ in a\
    value, by at most %.2g%% of it, and %d in the node that a line names, because each corner's session extracts with\
    its own library loaded." $name $lines $values [expr {100 * $worst}] $renames]
}

# reference pins of the standalone constraints
set picks {}
foreach file [glob -nocomplain -directory $work_dir references.*.txt] {
  lassign [split [file tail $file] .] -> level mode corner
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line clock pin
    dict set picks "$level $mode $clock" $corner $pin
  }
  close $handle
}
set moved {}
dict for {key corners} $picks {
  if {![dict exists $corners SS] || ![dict exists $corners FF]} {
    error "no reference pin at SS and FF for $key"
  }
  if {[dict get $corners SS] ne [dict get $corners FF]} {
    lappend moved $key
  }
}

# a paragraph filled to 118 columns
proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 118} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line ""
}

set title "Alligator-EC hand-off, release $release"
set lines [list $title [string repeat = [string length $title]] ""]
lappend lines {*}[paragraph "These files hand release $release of the top ``aec_top`` and its hardened partition\
  ``aec_port``, which the top places four times, over to chip integration. They were built by run ``$run`` from commit\
  ``$commit``, from the routed layouts of both levels."]

lappend lines "Parasitics" "----------" "" {*}[paragraph "The kit has one set of extraction rules, with a single\
  process corner, so the slow, typical and fast SPEF files of a level come from the same rules and do not model a\
  corner of the wiring. [join $parasitics { }]"]

lappend lines "Constraints" "-----------" "" {*}[paragraph "The standalone SDC files hold the project's constraints by\
  level, mode and corner, with no procedure or environment variable. Each port delay counts from the clock\
  arrival at one register, the one that the sign-off's SDC procedure picks as nearest the mean arrival in that corner's\
  session. The pick moved between SS and FF for [llength $moved] of [dict size $picks] clocks\
  ([join [lsort [lmap key $moved { join $key { } }]] {, }]), so each corner has a file of its own, which names its own\
  register. The file of a corner must be read with that corner's libraries and SPEF. ``constraints_check.rst`` gives\
  the worst slack of each file against the project's constraints, and the registers picked."]

lappend lines "Views" "-----" "" {*}[paragraph "The partition's timing views were written from the routed partition\
  without port drivers. Its clock-to-output arcs hold delays without the on-chip variation derate, which the top's\
  constraints apply to the partition as to any cell. ``aec_port.view_check.rst`` compares the arcs at the partition\
  pins with the flat timing of the routed partition."]
lappend lines {*}[paragraph "The top's abstract and timing views were written in the same way from the routed top,\
  each partition read as its own timing view of the same corner. Every arc of the top's views counts from\
  ``clk_core``, also at the ports that the top captures or launches on its ``clk_half``. ``aec_top.view_check.rst``\
  compares the arcs at the top's pins with the flat timing of both routed levels, in which a path into a partition\
  ends at the partition's register."]
lappend lines {*}[paragraph "``aec_top.chip.sdc`` holds the constraints that the chip applies with the top's views. It\
  gives the residual and AXI4-Lite ports their two-cycle relation to ``clk_core`` as multicycle pairs, and counts the\
  port budgets from two virtual clocks for the chip's registers, whose early and late arrival the reader sets for the\
  corner timed. ``aec_top.chip_check.rst`` compares the slack that these constraints give at those ports with the flat\
  timing of both routed levels under the project's constraints."]

set rows {}
foreach name $names {
  lappend rows [list $name [file size $handoff_dir/$name] [dict get $sums $name] $run $commit [dict get $contents $name]]
}
set heading {file bytes sha256 run commit content}
set widths [lmap column $heading { string length $column }]
foreach row $rows {
  set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
lappend lines "Files" "-----" "" $rule [string trimright [join [lmap width $widths cell $heading { format %-*s $width $cell }] "  "]] $rule
foreach row $rows {
  lappend lines [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
}
lappend lines $rule

set handle [open $handoff_dir/MANIFEST.rst w]
puts $handle [join $lines \n]
close $handle
puts "manifest: [llength $rows] files, release $release, run $run, commit $commit"
