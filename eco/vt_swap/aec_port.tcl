source flow/common.tcl
source flow/aec_port/setup.tcl
source [file dirname [info script]]/swap.tcl

# release 1.1 partition, routed and signed off
set start [read_swap_start]

# cells on paths from and to the pins stay as they are
# The top's flat timing of release 1.1 left 12.6 ps on them, less than the budgets' split shows here, so only flat
# timing could judge a swap there. The clock and the scan mode's constant are no data.
set held_cells [pin_path_cells {clk_core scan_mode}]

# Every path that a swap slows keeps 15 ps in this timer. Release 1.1 signed off 9.1 ps of setup, and this timer read
# the same endpoint 3.7 ps lower and its worst hold 0.1 ps higher than the sign-off did; the top's worst hold read
# 2.5 ps lower. 15 ps keeps the widest of these differences, with a margin, above the figure that must hold.
set setup_guard 15e-12
set hold_guard 15e-12
swap_flavours {300 200 150 100 70 50 35 25 15} {300 200 150 100 70 50 35 25}

finish_swap $start report_insertion
