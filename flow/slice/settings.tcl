# OUTLINE
set slice(utilization) 0.56
set slice(channel)     2.16   ;# between banks of a row: spacing of the banks' edge shapes only
set slice(min_spine)   5.40   ;# at least one strap pitch of rows
set slice(bank_halo)   0.54

# ROWS
set slice(tap_distance)  25
set slice(row_min_width) 14.0

# LAYERS
set slice(signal_layers) M2-M7
set slice(clock_layers)  M4-M7
set slice(band_depth)    54.54  ;# the banks' port band, free on M6 for the spine's buses
set slice(spine_layers)  {M2 M4 M6}   ;# horizontal layers that carry the buses along the spine

# POWER GRID
set slice(m5_width)   0.12
set slice(m5_spacing) 0.072
set slice(m5_pitch)   5.4
set slice(m5_offset)  0.3
set slice(m8_pitch)   5.4     ;# M8 straps take width and spacing from the banks' M6 pins
set slice(m7_width)   0.544   ;# over the banks only, joining their M6 pins to M8
set slice(m7_spacing) 4.856   ;# VDD and VSS half a pitch apart
set slice(m7_pitch)   10.8
set slice(m7_offset)  2.7
set slice(m9_width)   1.6
set slice(m9_spacing) 0.4
set slice(m9_pitch)   10.8
set slice(m9_offset)  2.0

# PLACEMENT
# The spine is sized by its wiring and holds its cells at about a quarter of its rows. At a
# fixed target density the placer packed them against the south edge, where the port wires come
# in, and left the north half empty. Uniform density spreads them over the whole spine.
set slice(place_density) uniform

# SCAN
# The TAP stays out of the chains, and so do the reset synchronizers, whose flops clear
# asynchronously and have no scan twin.
set slice(scan_exclude) {u_tap.* u_reset_ctrl.*_reset_sync.stage_*}

# GLOBAL ROUTE
set slice(route_reserve) 0.25   ;# share of every layer's tracks kept back for detailed routing
set slice(route_rounds)  100
