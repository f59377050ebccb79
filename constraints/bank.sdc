# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture mbist}} {
    error "bank.sdc: unknown mode $mode"
}

# CLOCK
set clk_period [expr {$mode eq "shift" ? 5000 : 943}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, which is also used at SS and FF.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# MODE CONTROL
# Scan flops shift only in shift mode, so their scan inputs are timed there alone.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

if {$mode eq "mbist"} {
    # The sequencer holds every collar in BIST for the whole March run.
    set_case_analysis 1 [get_ports mbist_mode]
}

# DRIVERS AND LOADS
# Every input is driven by a spine repeater, every output loads the first gate in the spine.
if {![info exists ::env(SDC_DRIVERS)] || $::env(SDC_DRIVERS) ne "0"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set spine_input  300   ;# spine register, 260 um of M6 and the skew between levels
# The spine's share of a bank output's cycle: 260 um of M6, the response merge and crossbar select,
# skid setup and the skew between the levels. The routed slice of build int4 took 454 ps from a
# bank's pin to the skid with the bank's register clocked 108 ps after the skid's, so the
# bank keeps 383 ps from its mean clock arrival to its pins.
set spine_output 560
set spine_valid  400   ;# the spine decodes req_valid from the head's address before the wire

# Request from the steering registers
set request [get_ports {req_valid req_opcode* req_tag* req_set* req_id* req_mask* req_wdata*}]
set_input_delay {*}$outside -max $spine_input $request
set_input_delay {*}$outside -min 0 $request
set_input_delay {*}$outside -max $spine_valid [get_ports req_valid]

# Response to the crossbar
set response [get_ports {rsp_valid rsp_opcode* rsp_id* rsp_tag* rsp_set* rsp_data*}]
set_output_delay {*}$outside -max $spine_output $response
set_output_delay {*}$outside -min 0 $response

set_input_delay {*}$outside -max $spine_input [get_ports rsp_pop]
set_input_delay {*}$outside -min 0 [get_ports rsp_pop]

# Control, credits and events
set control [get_ports {rst_n compress_en}]
set_input_delay {*}$outside -max $spine_input $control
set_input_delay {*}$outside -min 0 $control

set status [get_ports {wbuf_free init_done event_*}]
set_output_delay {*}$outside -max $spine_output $status
set_output_delay {*}$outside -min 0 $status

# MBIST from the sequencer's spine registers
set mbist [get_ports {mbist_mode mbist_ce mbist_we mbist_addr* mbist_data mbist_check mbist_clear}]
set_input_delay {*}$outside -max $spine_input $mbist
set_input_delay {*}$outside -min 0 $mbist

set_output_delay {*}$outside -max $spine_output [get_ports mbist_fail*]
set_output_delay {*}$outside -min 0 [get_ports mbist_fail*]

# Scan
set scan [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $spine_input $scan
set_input_delay {*}$outside -min 0 $scan

# Chain ends are read only while shifting. At speed they toggle but nothing strobes them, so
# they keep only a bound of one cycle from the lockup latch that ends each chain. The latch opens
# in the low phase, so the ends are timed from the falling edge.
set scan_output [expr {$mode eq "shift" ? $spine_output : 50}]
set_output_delay {*}$outside -clock_fall -max $scan_output [get_ports scan_out*]
set_output_delay {*}$outside -clock_fall -min 0 [get_ports scan_out*]
