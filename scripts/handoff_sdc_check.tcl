source [file dirname [info script]]/handoff_level.tcl

set mode $::env(MODE)

# the standalone constraints alone, with no SDC procedure of the sign-off in the session
if {[info commands at_mean_arrival] ne ""} {
  error "the sign-off's SDC procedure is loaded, so the standalone constraints would not be shown to stand alone"
}
read_sdc $::env(STANDALONE)
write_slack $out_dir/slack.$level.$mode.$corner.standalone.txt
