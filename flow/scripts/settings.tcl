# Toulonet-PUD flow settings

# threads
set thread_count 8

# libraries
set vt_order {L R SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set lane_macro fakeregfile_32x46
set store_macro fakeram_256x128

# outline
# The core starts at 46% of standard cells and macros from the first synthesis. The margin is a
# multiple of both the row height and the M4 pitch, so that a macro flush with the core edge has
# its M4 pins on track.
set core_utilization 0.46
set die_aspect 1.6
set core_margin 2.16

# floorplan bands
set store_channel 12.0
set output_strip 14.0
set macro_keepout 2.16

# pins
set lane_pin_pitch 0.192
set south_pin_pitch 0.192
set edge_pin_margin 2.0

# power grid
set rail_pitch 0.54
set strap_pitch 5.4
set top_strap_width 0.544
set top_strap_pitch 10.8
set macro_strap_pitch 1.6

# routing
# M1 carries only cell pins and rails.
set top_routing_layer M7
set signal_routing_layers M2-M7
set clock_routing_layers M4-M7

# placement
# Global placement sees 49% of the free core in cells, and the later stages add 5 points (r09).
# The stock 0.60 packed the cells into the northern five sixths of the core and filled M2 over
# them, leaving the south band empty. At 0.53 the cells spread over nearly the whole core.
set place_density 0.53
set tap_distance 25
