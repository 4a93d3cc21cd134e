# groups of the Liberty file as nested dicts: kind, name, attributes by name, subgroups in order
proc read_liberty {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\\\n} $text {} text
  set stack [list [dict create kind root name {} attributes {} groups {}]]
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> kind name]} {
      lappend stack [dict create kind $kind name [string trim $name \"] attributes {} groups {}]
    } elseif {$line eq "\}"} {
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set parent [lindex $stack end]
      dict lappend parent groups $group
      lset stack end $parent
    } elseif {[regexp {^(\w+)\s*:\s*(.*?)\s*;$} $line -> key value]} {
      set parent [lindex $stack end]
      dict set parent attributes $key [string trim $value \"]
      lset stack end $parent
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;?$} $line -> key value]} {
      set parent [lindex $stack end]
      dict set parent attributes $key [string map {\" {}} $value]
      lset stack end $parent
    } else {
      error "unread line $number of $file: $line"
    }
  }
  if {[llength $stack] != 1} {
    error "unbalanced groups in $file"
  }
  lindex [dict get [lindex $stack 0] groups] 0
}

proc entry {map key} {
  if {[dict exists $map $key]} {
    return [dict get $map $key]
  }
  return ""
}

proc numbers {text} {
  lmap value [split $text ,] { string trim $value }
}

# linear interpolation in one axis, extrapolated past either end as a timer does
proc interpolate {axis values x} {
  if {[llength $axis] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $axis] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $axis $i+1]} {incr i} {}
  set x0 [lindex $axis $i]
  set x1 [lindex $axis $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# a table's value at the given variables
proc lookup {table templates conditions} {
  set template [dict get $templates [dict get $table name]]
  set attributes [dict get $table attributes]
  set rows [regexp -all -inline {[^\s,]+} [dict get $attributes values]]
  set axes {}
  foreach index {1 2} {
    if {![dict exists $template variable_$index]} break
    set values [dict get $template index_$index]
    if {[dict exists $attributes index_$index]} {
      set values [dict get $attributes index_$index]
    }
    lappend axes [dict get $template variable_$index] [numbers $values]
  }
  if {[llength $axes] == 2} {
    lassign $axes variable axis
    return [interpolate $axis $rows [dict get $conditions $variable]]
  }
  lassign $axes first first_axis second second_axis
  set width [llength $second_axis]
  if {[llength $rows] != [llength $first_axis] * $width} {
    error "table of [llength $rows] values for a [llength $first_axis] by $width template"
  }
  set column {}
  for {set i 0} {$i < [llength $first_axis]} {incr i} {
    lappend column [interpolate $second_axis [lrange $rows [expr {$i * $width}] [expr {($i + 1) * $width - 1}]] \
      [dict get $conditions $second]]
  }
  interpolate $first_axis $column [dict get $conditions $first]
}

# flat timing of the routed partition: arcs, bounds, slews, loads and derates
proc read_flat {file} {
  if {![file exists $file]} {
    error "no flat timing in $file"
  }
  set flat [dict create arcs {} bounds {} load {} slew {} derate {} ports {}]
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    if {[regexp {^(setup|hold|max|min) (\S+) (rise|fall) (-?[0-9.]+)$} $line -> check pin transition value]} {
      dict set flat arcs "$pin $check $transition" $value
    } elseif {[regexp {^bound (\S+) (rise|fall) (-?[0-9.]+)$} $line -> pin transition value]} {
      dict set flat bounds "$pin setup $transition" $value
    } elseif {[regexp {^(load|slew|derate) (\S+) ([0-9.]+)$} $line -> kind name value]} {
      dict set flat $kind $name $value
    } elseif {[regexp {^port (\S+) (input|output)$} $line -> name direction]} {
      dict set flat ports $name $direction
    } else {
      error "unread line in $file: $line"
    }
  }
  close $handle
  foreach side {early late} {
    if {![dict exists $flat derate $side]} {
      error "no $side cell derate in $file"
    }
  }
  if {![dict exists $flat slew clk_core]} {
    error "no slew at clk_core in $file"
  }
  if {![dict size [dict get $flat ports]]} {
    error "no port listed in $file"
  }
  return $flat
}

# pins of a group, those of its buses included
proc pins {group} {
  set found {}
  foreach member [dict get $group groups] {
    switch [dict get $member kind] {
      pin { lappend found $member }
      bus { lappend found {*}[pins $member] }
    }
  }
  return $found
}

# the view's arcs at the pins, at the slews and loads of the flat timing
# Clock-to-output arcs are timed at the top as a cell of their own, so they get the top's cell derate there and are
# compared with it here. Setup and hold arcs are checks, which the derate leaves as they are. An output's load is the
# set load and the pin's own capacitance, as a timer adds the driving pin to its net.
proc view_arcs {library flat} {
  set root [read_liberty $library]
  set templates {}
  set view {}
  set directions {}
  foreach group [dict get $root groups] {
    if {[dict get $group kind] eq "lu_table_template"} {
      dict set templates [dict get $group name] [dict get $group attributes]
    }
  }
  foreach cell [dict get $root groups] {
    if {[dict get $cell kind] ne "cell"} continue
    foreach pin [pins $cell] {
      set name [dict get $pin name]
      dict set directions $name [entry [dict get $pin attributes] direction]
      foreach timing [dict get $pin groups] {
        if {[dict get $timing kind] ne "timing"} continue
        set attributes [dict get $timing attributes]
        set type [dict get $attributes timing_type]
        set check [entry {setup_rising setup hold_rising hold rising_edge delay} $type]
        if {$check eq ""} continue
        if {[dict get $attributes related_pin] ne "clk_core"} {
          error "$name has a $type arc from [dict get $attributes related_pin]"
        }
        if {$check eq "delay"} {
          set check [expr {[dict exists $attributes sdf_cond] ? "min" : "max"}]
        }
        set clock_slew [dict get $flat slew clk_core]
        set conditions [dict create related_pin_transition $clock_slew input_net_transition $clock_slew]
        if {$check in {setup hold}} {
          dict set conditions constrained_pin_transition [dict get $flat slew $name]
        } else {
          set own [dict get [dict get $pin attributes] capacitance]
          dict set conditions total_output_net_capacitance [expr {[dict get $flat load $name] + $own}]
        }
        foreach table [dict get $timing groups] {
          set transition [entry {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall} \
            [dict get $table kind]]
          if {$transition eq ""} continue
          set value [lookup $table $templates $conditions]
          if {$check eq "max"} {
            set value [expr {$value * [dict get $flat derate late]}]
          } elseif {$check eq "min"} {
            set value [expr {$value * [dict get $flat derate early]}]
          }
          dict set view "$name $check $transition" $value
        }
      }
    }
  }
  list $view $directions
}

# pin groups of each level, every one of which must have an arc compared
set level_groups {
  aec_port {sym* sym res* res hist* hist* cfg_* cfg_* tap_* tap_* port_ready port_ready tx_code* tx_code
    ec_code* ec_code scan_* scan div_start div_start}
  aec_top {sym_p* sym res_p* res s_axi_* s_axi tx_code_p* tx_code ec_code_p* ec_code scan_* scan div_start div_start}
}

proc pin_group {pin} {
  foreach {pattern group} $::groups {
    if {[string match $pattern $pin]} {
      return $group
    }
  }
  return other
}

lassign $argv level tolerance report
if {![dict exists $level_groups $level]} {
  error "no pin groups for level $level"
}
set groups [dict get $level_groups $level]
set group_names {}
foreach {pattern group} $groups {
  if {$group ni $group_names} {
    lappend group_names $group
  }
}
set rows {}
set notes {}
set failures {}
foreach {corner library figures} [lrange $argv 3 end] {
  set flat [read_flat $figures]
  lassign [view_arcs $library $flat] view directions
  set arcs [dict get $flat arcs]

  # the view's pins against the ports of the layout
  set ports [dict get $flat ports]
  foreach name [lsort -dictionary [lsort -unique [concat [dict keys $ports] [dict keys $directions]]]] {
    if {![dict exists $directions $name]} {
      lappend failures "$corner $name: a port of the layout, not a pin of the view"
    } elseif {![dict exists $ports $name]} {
      lappend failures "$corner $name: a pin of the view, not a port of the layout"
    } elseif {[dict get $ports $name] ne [dict get $directions $name]} {
      lappend failures "$corner $name: [dict get $ports $name] in the layout, [dict get $directions $name] in the view"
    }
  }

  # pins whose flat paths are bounded by set_max_delay are shown, not judged
  # Such a bound ignores the clock latency, which the view's setup arc counts, so the two differ by design.
  dict for {key value} [dict get $flat bounds] {
    lassign $key pin check transition
    if {[dict exists $arcs $key]} {
      lappend failures "$corner $pin $check $transition: both bounded and clocked"
    } elseif {![dict exists $view $key]} {
      lappend failures "$corner $pin $check $transition: bounded in the flat timing, not in the view"
    } else {
      lappend notes [format "%s %s %s %s: view %.1f ps, bounded flat %.1f ps, %+.1f ps" $corner $pin $check \
        $transition [dict get $view $key] $value [expr {$value - [dict get $view $key]}]]
      dict unset view $key
    }
  }

  # every arc on both sides, the worst difference per pin group
  set worst {}
  set counts {}
  foreach key [lsort -dictionary [lsort -unique [concat [dict keys $view] [dict keys $arcs]]]] {
    lassign $key pin check transition
    if {![dict exists $view $key]} {
      lappend failures "$corner $pin $check $transition: in the flat timing, not in the view"
      continue
    }
    if {![dict exists $arcs $key]} {
      lappend failures "$corner $pin $check $transition: in the view, not in the flat timing"
      continue
    }
    set difference [expr {[dict get $arcs $key] - [dict get $view $key]}]
    set group [pin_group $pin]
    if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
      dict set worst $group [list $difference "$pin $check $transition" [dict get $view $key] [dict get $arcs $key]]
    }
    dict incr counts $group
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s %s %s %s: view %.1f ps, flat %.1f ps, %+.1f ps" $corner $pin $check $transition \
        [dict get $view $key] [dict get $arcs $key] $difference]
    }
  }
  foreach group [concat $group_names other] {
    if {![dict exists $worst $group]} {
      if {$group ne "other"} {
        lappend failures "$corner: no arc of group $group compared"
      }
      continue
    }
    lassign [dict get $worst $group] difference arc view_value flat_value
    lappend rows [list $corner $group [dict get $counts $group] [format %+.1f $difference] $arc \
      [format %.1f $view_value] [format %.1f $flat_value]]
    puts [format "view check %s %s: %d arcs, worst %+.1f ps at %s" $corner $group [dict get $counts $group] \
      $difference $arc]
  }
}

# report
set heading {corner group arcs difference "worst arc" view flat}
set widths [lmap column $heading { string length $column }]
foreach row $rows {
  set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
set title [dict get {aec_port "Partition views" aec_top "Top views"} $level]
set scope [dict get {aec_port "the partition pins" aec_top "the top's pins"} $level]
set lines [list $title [string repeat = [string length $title]] "" \
  "Worst difference in ps, flat timing less the view, of the arcs at $scope (tolerance $tolerance ps)." \
  "" $rule [string trimright [join [lmap width $widths cell $heading { format %-*s $width $cell }] "  "]] $rule]
foreach row $rows {
  lappend lines [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
}
lappend lines $rule
if {$notes ne {}} {
  lappend lines "" "Not judged, since a set_max_delay bound ignores the clock latency that the view's setup arc counts:" ""
  foreach note $notes {
    lappend lines "- $note"
    puts "view check, not judged: $note"
  }
}
set handle [open $report w]
puts $handle [join $lines \n]
close $handle

foreach failure $failures {
  puts "fail: $failure"
}
if {$failures ne {}} {
  puts "view check: [llength $failures] faults beyond $tolerance ps or unmatched"
  exit 1
}
puts "view check: [llength $rows] pin groups within $tolerance ps"
