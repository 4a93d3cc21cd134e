source flow/kit.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lef [split [string trim $::env(EXTRA_LEFS)] " "] {
  if {$lef ne ""} { read_lef $lef }
}
read_def $::env(DEF)

save_image -resolution [expr {double($::env(UM_PER_PIXEL))}] $::env(IMAGE)
