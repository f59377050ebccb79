# OUTLINE
set bank(utilization)  0.56
set bank(placed_growth) 1.09   ;# placed cells over synthesized ones: port, repair and scan enable buffers, lockups, taps
set bank(port_channel) 6.48   ;# rows between the port edge and the tag and map row
set bank(macro_gap)    1.08   ;# between stacked macros, so their supply stripes never meet
set bank(halo)         1.0
set bank(min_neck)     28.0   ;# the neck between the tag and map pin edges: its wiring, not its cells, sets it
set bank(width)        98.064 ;# four banks at a pitch of 100.224 um (232 x 0.432) fit the slice's 400 um

# ROWS
set bank(tap_distance)  25
set bank(row_min_width) 14.0

# HOLD BUFFERS
set bank(hold_strip) 2.0   ;# about five buffers an input on 1,100 SRAM inputs, with room to spare

# LAYERS
set bank(signal_layers) M2-M6
set bank(clock_layers)  M4-M6
set bank(band_depth)    54.54  ;# port channel, tag and map row, and one gap: M6 stays free below

# PLACEMENT
set bank(place_density) 0.64

# POWER GRID
set bank(m5_width)   0.312
set bank(m5_spacing) 0.072
set bank(m5_pitch)   5.4
set bank(m5_offset)  0.3
set bank(band_clear) 13.5   ;# foot of the port band, free of M6 for the slice's buses
# VDD and VSS straps on M6 stand half a pitch apart, so a mirrored bank's straps fall on the same
# tracks as an unturned one's and the slice's M8 straps land on both rows. The offset (to the
# middle of the first strap, counted from the band) keeps the strap middles on multiples of half
# a row, which lets the slice find a spine height of whole rows for that.
set bank(m6_width)   0.288
set bank(m6_spacing) 2.412
set bank(m6_pitch)   5.4
set bank(m6_offset)  0.27

# CLOCK TREE
set bank(clock_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set bank(clock_root)    BUFx16f_ASAP7_75t_L
set bank(clock_skew)    20    ;# ps; registers on port paths must stay within 30 ps of the mean
set bank(clock_slew)    50    ;# ps at SS, which keeps the typical corner under 60

# REPAIR
# Hold inside the bank reads a few picoseconds worse in flat timing than alone.
set bank(setup_margin)        10
set bank(hold_margin)         10
set bank(routed_setup_margin) 5
set bank(routed_hold_margin)  8

# ROUTE
set bank(route_reserve) 0.25
set bank(route_rounds)  100
set bank(route_time)    3600
set bank(thin_via_layer) M4   ;# supply via pads on the SRAM stripes, see thin_via_pads
set bank(fillers)       {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
