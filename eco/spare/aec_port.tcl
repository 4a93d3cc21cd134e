source flow/common.tcl
source flow/aec_port/setup.tcl
source [file dirname [info script]]/spare.tcl

# release 1.2 partition, routed and signed off
set start [read_start]

# one cluster
set cluster_cells {
  flop_0 SDFHx1_ASAP7_75t_L flop_1 SDFHx1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L
  nand2_0 NAND2x1_ASAP7_75t_L nand2_1 NAND2x1_ASAP7_75t_L nor2_0 NOR2x1_ASAP7_75t_L nor2_1 NOR2x1_ASAP7_75t_L
  buf4 BUFx4_ASAP7_75t_L inv3 INVx3_ASAP7_75t_L inv1 INVx1_ASAP7_75t_L
}
set tie_cell TIELOx1_ASAP7_75t_L

# 35 clusters of 12 give 420 spares, 1% of the 42,424 cells
set points [register_points]
set centres [cluster_centres $points 35]
wiring_m2
set runs [free_runs [keep_outs 2.0 2.0]]
set spares {}
set tie_nets {}

# 18 um keeps 2 um under the 20 um that a fix may add at SS
place_clusters $points $centres $cluster_cells $tie_cell 6.0 18.0
connect_supplies
check_placement -verbose
save_stage spare_placed

route_ties M2-M3 $build_dir/spare.drc.rpt

finish_spares $start {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} report_insertion
