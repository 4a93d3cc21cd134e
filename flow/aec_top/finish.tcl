source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

read_partition
load_stage eco
set ::clock_tree_built 1
read_constraints $::env(SDC)

# fill
# Decaps are left out, since those placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
connect_supplies
check_supplies

# placement regions off, since their work is done and the sign-off's placement check does not read them
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# saved ahead of extraction, which drops the router's patches
save_stage final
write_verilog $build_dir/final.v

# parasitics and figures
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage final
report_worst_slack -min -digits 3
report_clock_balance
report_vt_share
