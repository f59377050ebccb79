# OUTLINE
# Eight by ten bump pitches, even in both directions, so that every slice of an abutted array
# meets the bump grid at one phase and on the same nets.
set slice(outline)     {400.0 500.0}
set slice(utilization) 0.56
set slice(channel)     2.16   ;# between banks of a row: spacing of the banks' edge shapes only
set slice(min_spine)   5.40   ;# at least one strap pitch of rows
# Share of the spine's horizontal tracks that its buses may not count on: the router's reserve,
# the supply stacks from M5 to M8 and the port wires that drop in from M7. At 25% (the router's
# reserve alone) the routed clock tree and the repair left 4,700 tracks over in the spine.
set slice(spine_reserve) 0.40
set slice(bank_halo)   0.54
set slice(edge_gap)    5.67   ;# rows along the south edge for the port buffers, beside their pins

# ROWS
set slice(tap_distance)  25
set slice(row_min_width) 14.0

# LAYERS
set slice(signal_layers) M2-M7
set slice(clock_layers)  M4-M7
set slice(band_depth)    54.54  ;# the banks' port band, free on M6 for the spine's buses
set slice(spine_layers)  {M2 M4 M6}   ;# horizontal layers that carry the buses along the spine
set slice(m7_wide_spacing) 0.072       ;# M7 beside a wire wider than 0.032 um, such as a strap

# POWER GRID
set slice(m5_width)   0.12
set slice(m5_spacing) 0.072
set slice(m5_pitch)   5.4
set slice(m5_offset)  0.3
# M8 and M9 straps are 1.7 um, the widest pair that fits a 5.4 um pitch with the 1.0 um gap
# that straps over 1 um wide need (the kit caps both layers at 2.0 um). M8 takes its pitch and
# places from the banks' M6 pins.
set slice(m8_width)   1.7
set slice(m9_width)   1.7
set slice(m9_pitch)   5.4
set slice(m9_offset)  2.0
set slice(m7_width)   0.544   ;# over the banks only, joining their M6 pins to M8
set slice(m7_width_south) 0.288 ;# leaves the south row's port wires half of M7 at the pitch below
set slice(m7_pitch_south) 2.7 ;# the bank pins' drop between stacks counts in the bank's sign-off
set slice(m7_pitch_north) 2.7 ;# nothing else runs on M7 over the north row
set slice(pad_size)   24      ;# bump pad, for the sources of the IR analysis
set slice(spine_stack_step) 1 ;# M8 straps of each net in the spine per one that stacks down to M5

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

# CLOCK TREE
# The banks' clock pins are sinks whose insertion delay comes from their timing views, so the
# tree reaches the top's registers about as late as the banks' own.
set slice(clock_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set slice(clock_root)    BUFx16f_ASAP7_75t_L
set slice(clock_skew)    20
set slice(clock_slew)    50

# REPAIR
set slice(setup_margin)        10
set slice(hold_margin)         10
set slice(routed_setup_margin) 20  ;# the flow read rsp_ready 12 ps better than sign-off (bal)
set slice(routed_hold_margin)  8

set slice(port_margin)         80   ;# sign-off's reading of the crossing, see port_hold_buffers
set slice(port_margin_ports)   {req_valid req_opcode* req_addr* req_id* req_wdata* req_mask* rsp_ready}

# ROUTE
set slice(route_time) 3600
set slice(fillers)    {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}

# CLOCK BALANCE
# pclk is delayed to clk's insertion, since shift times their crossings as one clock.
set slice(clock_follow) {pclk clk BUFx4_ASAP7_75t_L}
set slice(shift_crossings) 1   ;# time the routed slice in shift mode too

# ECO ON THE ROUTED SLICE
# The banks' views give the tree each bank's latest insertion, so the tree meets the top's
# registers with each bank's latest register, and the banks' mean came 28 to 44 ps before the
# top's (bal). Estimates before routing moved the top's mean by 60 ps, so the banks are delayed
# only on the routed, extracted slice: each bank's mean is its clock pin's arrival plus its own
# mean latency behind the pin (260 ps at SS in the routed bank), and delay cells go in front of
# the pin until that mean is within the tolerance of the top registers' mean.
set slice(eco_block_clocks) {u_bank_* clk 260 8}
set slice(eco_delay_cells)  {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# The out entry captures rsp_ready at the end of a 400 ps path from the south edge across the
# south row and along the spine; sign-off read it 4 ps short with the out entry's registers
# within 11 ps of the port registers' mean (bal2). Its gate is clocked later by about 20 ps,
# which the 47 ps of port skew allows; rsp_data, launched by the same registers, had 40 ps to
# spare. The spares' gates hang below it and follow.
set slice(eco_clock_delays) {u_response_xbar.u_out_gate.u_icg/CLK 20 6}
# Crossing nets over 70% of the limit of 320 ps on the flow's extraction, which sign-off reads
# up to twice as slow (532 against 236 ps, bal), are found after the ECO's repair. The strip
# east of bank 7 holds no cell, and the crossing nets keep their layers: routed again on M6 and
# M7 with the strip closed, they met on the M7 tracks beside it and the router left 692 shorts
# (r3d).
set slice(eco_slew_share)  0.70
# Hold margin of the ECO's repair: with the margin of 8 ps, sign-off read -2.6 ps of hold at FF
# on request inputs into the spill register in the edge rows, whose faster wires and the later
# out gate moved them (bal3).
set slice(eco_hold_margin) 20
# Crossing nets still over the share after the repair had BUFx4 drivers (bal3, 337 and 324 ps at
# sign-off): they get the strongest buffer of their threshold voltage.
set slice(eco_slow_driver) BUFx16f
# Loads that sign-off read over 320 ps after the ECO, on crossing nets at the east end of the
# south row: six at 334 to 367 ps (run r3e, on the flow's 70% share), six more at 324 to 372 ps
# once the first six were routed again (r3f), and two more at 320 and 322 ps, with one of the
# first still at 349 ps, once those twelve were (r3g). Their nets get the strongest drivers and
# are routed again on M6 and M7. Wires of twice the width and spacing on them read up to
# 428 ps (r3h).
set slice(slew_loads)  {rebuffer910/A output9637/A rebuffer918/A rebuffer7832/A rebuffer946/A rebuffer311/A
                        rebuffer886/A rebuffer930/A rebuffer841/A rebuffer906/A rebuffer18158/A rebuffer845/A
                        load_slew17265/A load_slew11350/A}
set slice(slew_layers) M6-M7
