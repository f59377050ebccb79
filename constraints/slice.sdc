# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture mbist}} {
    error "slice.sdc: unknown mode $mode"
}

# CLOCKS
# The tester drives clk and pclk from one timing set in shift, so they share a waveform there.
set clk_period  [expr {$mode eq "shift" ? 5000 : 943}]
set pclk_period [expr {$mode eq "shift" ? 5000 : 10000}]
set tck_period  40000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE CONTROL
# Test control comes from the tester and stays at the mode's values throughout.
set_case_analysis [expr {$mode in {shift capture} ? 1 : 0}] [get_ports scan_mode]

# Scan flops shift only in shift mode, so their scan inputs are timed there alone.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

if {$mode eq "mbist"} {
    # The sequencer holds every collar in BIST for the whole March run.
    set_case_analysis 1 [get_pins u_bank_*/mbist_mode]
}

# DRIVERS AND LOADS
if {![info exists ::env(SDC_DRIVERS)] || $::env(SDC_DRIVERS) ne "0"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [get_ports {req_ready rsp_valid rsp_opcode* rsp_id* rsp_addr* rsp_data*}]
set_load 10 [get_ports {apb_prdata* apb_pready apb_pslverr jtag_tdo scan_out*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Request and response ports at the mesh stop, clk
set at_clk [at_mean_arrival clk]
set mesh_budget 425

set request [get_ports {req_valid req_opcode* req_addr* req_id* req_wdata* req_mask* rsp_ready}]
set_input_delay {*}$at_clk -max $mesh_budget $request
set_input_delay {*}$at_clk -min 0 $request

set response [get_ports {req_ready rsp_valid rsp_opcode* rsp_id* rsp_addr* rsp_data*}]
set_output_delay {*}$at_clk -max $mesh_budget $response
set_output_delay {*}$at_clk -min 0 $response

# APB, pclk
set at_pclk [at_mean_arrival pclk]
set apb_budget [expr {0.5 * $pclk_period}]

set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$at_pclk -max $apb_budget $apb_in
set_input_delay {*}$at_pclk -min 0 $apb_in

set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$at_pclk -max $apb_budget $apb_out
set_output_delay {*}$at_pclk -min 0 $apb_out

# TAP, tck
set at_tck [at_mean_arrival tck]
set tap_budget [expr {0.5 * $tck_period}]

set_input_delay {*}$at_tck -max $tap_budget [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$at_tck -min 0 [get_ports {jtag_tms jtag_tdi}]
# jtag_tdo leaves a falling-edge register and the master strobes it on the next rising edge.
# The outside keeps its half period before that strobe, as for every TAP port, so the budget
# ends on the launching edge itself and jtag_tdo misses it by its clock-to-output.
set_output_delay {*}$at_tck -max $tap_budget [get_ports jtag_tdo]
set_output_delay {*}$at_tck -min 0 [get_ports jtag_tdo]

# Scan and test control, clk
# The tester strobes scan_out only in shift, at half the shift period. At speed the chain
# ends still toggle but nothing strobes them, so they keep only a bound of one cycle from the
# lockup latch that ends each chain. Test inputs at speed get the request port's budget.
# Every chain ends on a bank's lockup latch, which opens in the low phase, so scan_out is timed
# from the falling edge: the tester strobes it half a period later than a flop's output.
set test_budget [expr {$mode eq "shift" ? 0.5 * $clk_period : $mesh_budget}]
set scan_output [expr {$mode eq "shift" ? 0.5 * $clk_period : 50}]

set test_in [get_ports {scan_mode scan_en scan_in*}]
set_input_delay {*}$at_clk -max $test_budget $test_in
set_input_delay {*}$at_clk -min 0 $test_in
set_output_delay {*}$at_clk -clock_fall -max $scan_output [get_ports scan_out*]
set_output_delay {*}$at_clk -clock_fall -min 0 [get_ports scan_out*]

# ASYNCHRONOUS RESETS
# Each reset pin is bounded by one period of its clock and has no hold check, because it is
# asserted asynchronously and released through a synchronizer or by the TAP itself.

# rst_n into its synchronizer
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]   ;# asynchronous reset pin

# presetn into its synchronizer
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]   ;# asynchronous reset pin

# trst_n straight into the TAP's flops
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]   ;# asynchronous reset pin

# CLOCK CROSSINGS
# Every crossing between clk, pclk and tck passes a synchronizer or is held data
# qualified by one. Each gets a bound of the faster clock's period, so a held word has
# settled before its synchronized strobe, and no hold check.
if {$mode ne "shift"} {
    # CTRL and SLICE_ID copy, counter and status handshake
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]   ;# asynchronous clocks

    # Counter and status words, handshake acknowledge
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]   ;# asynchronous clocks
}

# MBIST_CTRL.RUN into the sequencer
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]   ;# asynchronous clocks

# MBIST done and fail bits into MBIST_STATUS
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]   ;# asynchronous clocks
