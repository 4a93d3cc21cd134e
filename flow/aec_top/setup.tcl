set design aec_top
set partition aec_port

# bands and channels, south to north
set core_margin 1.08
set south_band 4.05
set partition_gap 12.0
set side_band 4.05
set channel 8.1
set north_band 10.8

# bank row, each port's two window pairs from the west, then its tap store
set pair_start 2.16
set pair_channel 16.2
set store_start 84.24

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# pins
set pin_layer M5
set pin_pitch 0.192

# power grid
set strap_pitch 10.8
set top_strap_pitch 21.6

# placement
set place_density 0.55
