source flow/kit.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]
set database [dict get [list aec_port $::env(PORT_DIR) aec_top $::env(TOP_DIR)] $level]/final.odb
set_thread_count $::env(THREADS)

# the corner's libraries first, the partition's view at the top among them, since extraction reads pins and units
# from them
foreach lib [corner_libs $corner] { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }
if {$level eq "aec_top"} {
  read_liberty $::env(PORT_DIR)/aec_port_$view.lib
}
read_db $database

# extraction as the flow's finishing step sets it up
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_DIR)/${level}_$view.spef
