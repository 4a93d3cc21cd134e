set design aec_port

# outline from the first synthesis, 58% of the placed cells at width 1.5 times height
set die_width 125.928
set die_height 83.97
set core_margin 1.08

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# pins
set pin_layer M5
set pin_pitch 0.192

# power grid
set strap_pitch 10.8

# placement
set place_density 0.65
