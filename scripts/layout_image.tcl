source flow/kit.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lef [split [string trim $::env(EXTRA_LEFS)] " "] {
  if {$lef ne ""} { read_lef $lef }
}
read_def $::env(DEF)

# placed cells and macro outlines alone, with the routing and the fill hidden
set options {}
if {[info exists ::env(CELLS_ONLY)] && $::env(CELLS_ONLY)} {
  lappend options -display_option {Layers/* false} -display_option {Instances/Physical/* false}
}

# instances that match MARK (globs) in the first highlight group, each group of them named at its centre
# MARK_LABEL is a regular expression whose first capture names the group, for example spare_c([0-9]+)_ for the
# spare clusters. Highlights and labels exist only in the GUI, which is opened without a display for them.
set mark [expr {[info exists ::env(MARK)] ? $::env(MARK) : ""}]
set pattern [expr {[info exists ::env(MARK_LABEL)] ? $::env(MARK_LABEL) : ""}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
if {$mark ne ""} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set matched 0
    foreach glob $mark {
      if {[string match $glob $name]} {
        set matched 1
      }
    }
    if {!$matched} continue
    set label {}
    if {$pattern ne ""} {
      regexp -- $pattern $name -> label
    }
    set box [$inst getBBox]
    if {[dict exists $boxes $label]} {
      lassign [dict get $boxes $label] x0 y0 x1 y1
      dict set boxes $label [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $label [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![dict size $boxes]} {
    error "no instance matches $mark in $::env(DEF)"
  }
}

# nets that match NET_MARK (globs) in the second highlight group, and AREA (x0 y0 x1 y1 in um) as the picture's
# window
set net_mark [expr {[info exists ::env(NET_MARK)] ? $::env(NET_MARK) : ""}]
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
  lappend options -area $::env(AREA)
}

if {$mark eq "" && $net_mark eq ""} {
  save_image -resolution [expr {double($::env(UM_PER_PIXEL))}] {*}$options $::env(IMAGE)
} else {
  gui::show {
    foreach glob $mark {
      puts "marked: [select -type Inst -name $glob -highlight 0] instances of $glob"
    }
    foreach glob $net_mark {
      set count [select -type Net -name $glob -highlight 1]
      if {$count == 0} {
        error "no net matches $glob in $::env(DEF)"
      }
      puts "marked: $count nets of $glob"
    }
    dict for {label box} $boxes {
      if {$label eq ""} continue
      lassign $box x0 y0 x1 y1
      add_label -position [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {$y1 / double($dbu)}]] \
        -anchor "bottom center" -color yellow -size 12 $label
    }
    save_image -resolution [expr {double($::env(UM_PER_PIXEL))}] {*}$options $::env(IMAGE)
  } false
}
