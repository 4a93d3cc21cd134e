source flow/common.tcl

read_verilog $::env(NETLIST)
link_design $::env(BLOCK)

# the reference has no scan outputs until the chains are stitched
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    $term disconnect
    odb::dbBTerm_destroy $term
  }
}

write_verilog $::env(BUILD_DIR)/eqcheck/in/netlist.v
