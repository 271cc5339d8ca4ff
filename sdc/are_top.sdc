# Witherite-ARE top constraints

# Times are in ps and loads in fF, the units of the ASAP7 cell libraries.
# The flow reads this file as mode "flow": functional clocks with the test pins left free, so shift paths get hold repair.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
if {$mode ni {func shift mbist flow}} {
  error "are_top.sdc: SIGNOFF_MODE must be func, shift, mbist or flow, not '$mode'"
}

# Core clock
set period [dict get {func 1176 mbist 1176 flow 1176 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
set apb_period 10000
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The history and scale macros have only a typical view, so their delays take a 10% derate instead of 5%.
set typical_macros [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $typical_macros
set_timing_derate -cell_delay -late 1.10 $typical_macros

# Hold the test pins per mode
# test_mode and scan_en change only between scan patterns, and mbist_en stays high for a whole BIST run. In func,
# mbist_en is left free: it reaches nothing but its synchronizer's first stage, so holding it changes no timed path,
# and held at 0 it hid that synchronizer and the algorithm's capture behind it from the sign-off crossing search
# (run are_top_first_signoff: mbist_en matched no crossing in any mode).
set test_pins [dict get {
  func  {test_mode 0 scan_en 0}
  shift {test_mode 1 scan_en 1 mbist_en 0}
  mbist {test_mode 0 scan_en 0 mbist_en 1}
  flow  {}
} $mode]
dict for {pin value} $test_pins {
  # Hold each test pin at its value in this mode, from the mode table of the plan.
  set_case_analysis $value [get_ports $pin]
}

# Drive and load every port
# A timing view of the top is written without drivers, because write_timing_model folds the clock driver into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Ingress stream
set ingress_inputs [get_ports {in_valid in_data* in_tensor* in_offset* in_scale* in_fmt}]
set_input_delay {*}$outside -max 530 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 530 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Egress stream
set egress_outputs [get_ports {out_valid out_data* out_tensor* out_offset* out_scale* out_fmt}]
set_output_delay {*}$outside -max 530 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max 530 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# Amax message port
set amax_inputs [get_ports {amax_tx_ready amax_rx_valid amax_rx_data*}]
set amax_outputs [get_ports {amax_tx_valid amax_tx_data* amax_rx_ready}]
set_input_delay {*}$outside -max 470 $amax_inputs
set_input_delay {*}$outside -min 0 $amax_inputs
set_output_delay {*}$outside -max 470 $amax_outputs
set_output_delay {*}$outside -min 0 $amax_outputs

# APB
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Status outputs
# irq, pwr_iso_ack and the BIST result leave core flops for receivers that sample them slowly, so they get half the period.
set status_outputs [get_ports {irq pwr_iso_ack mbist_done mbist_fail}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Test pins and core scan chains
# The tester drives and samples scan at a fifth of the clock period; chains 0, 1 and 3 to 6 shift on clk.
set test_budget [expr {0.2 * $period}]
set core_scan_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max $test_budget $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max $test_budget $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# Time the scan enable over the shift period in the flow
# The flow leaves scan_en free so that repair buffers its tree, but it changes only between patterns under the 10 ns
# shift clock. Timed at the functional period, its fan-out to every scan flop's SE pin led setup repair; eight core
# periods (9.4 ns) stand for the shift period, and hold stays on the launch edge. Sign-off's modes hold it constant.
# Its paths to the APB flops cross to pclk, where the crossing's bound below would take precedence, so they get the
# same eight periods as a bound of their own.
if {$mode eq "flow"} {
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  set_multicycle_path -hold 7 -from [get_ports scan_en]
  set_max_delay -from [get_ports scan_en] -to [get_clocks pclk] [expr {8 * $period}]
}

# APB scan chain
set apb_test_budget [expr {0.2 * $apb_period}]
set_input_delay {*}$apb_outside -max $apb_test_budget [get_ports {scan_in[2]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$apb_outside -max $apb_test_budget [get_ports {scan_out[2]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[2]}]

# Asynchronous inputs
# rst_n, presetn, pwr_iso_req and mbist_en enter two-flop synchronizers, and mbist_algo is static while mbist_en is high.
# Each path gets one core period to settle, well inside the synchronizer's two edges, and no hold check.
set async_inputs [get_ports {rst_n presetn pwr_iso_req mbist_en mbist_algo*}]
# Bound each asynchronous input to one core period, whatever the clock latency at its synchronizer.
set_max_delay -ignore_clock_latency -from $async_inputs $period
# Skip hold on the asynchronous inputs: the synchronizer samples whatever edge arrives.
set_false_path -hold -from $async_inputs

# APB bridge between pclk and clk
# Requests and acknowledges cross through two-flop synchronizers in a four-phase handshake. Address and write data are
# held while the request is high (presetn does not clear them), and read data while the acknowledge is high, so each
# path gets one core period and no hold check.
set crossing_bound 1176
# Bound the APB-to-core side of the handshake and its held address and write data.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $crossing_bound
# Skip hold from pclk to clk: the request synchronizer resolves it, and the held data is stable when sampled.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Bound the core-to-APB side of the handshake and its held read data.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $crossing_bound
# Skip hold from clk to pclk: the acknowledge synchronizer resolves it, and the held read data is stable when sampled.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
