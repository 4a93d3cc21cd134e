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

save_image -resolution [expr {double($::env(UM_PER_PIXEL))}] {*}$options $::env(IMAGE)
