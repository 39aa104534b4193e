# cab in functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
set period 952
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Crossings between the ring and the core
# The ring handshake crosses through two-flop synchronizers on its request and
# acknowledge levels. The held address, data and direction, and the read value,
# are stable for a whole handshake phase when the far side takes them, so we
# bound every path between the two clocks by one core period, which keeps the
# data ahead of its synchronized level.
set_max_delay $period -from [get_clocks ring_clk] -to [get_clocks clk] -ignore_clock_latency
# Core to ring: the acknowledge level and the read value, under the same bound.
set_max_delay $period -from [get_clocks clk] -to [get_clocks ring_clk] -ignore_clock_latency
# The clocks are unrelated, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Likewise from the core to the ring.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Mode
# Scan shift is off in functional mode, so every clock gate follows its
# functional enable.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The fakeram macros have one typical view for every corner, so their own
# delays get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Each budget is the time outside the block, from the mean clock arrival at
# the registers.
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Integrator links, west edge
set integrator_in [get_ports {int_in_valid int_in_data* int_out_ready}]
set integrator_out [get_ports {int_in_ready int_out_valid int_out_data*}]
set_input_delay {*}$outside -max 380 $integrator_in
set_input_delay {*}$outside -min 0 $integrator_in
set_output_delay {*}$outside -max 380 $integrator_out
set_output_delay {*}$outside -min 0 $integrator_out

# Router links, east edge
set router_in [get_ports {rtr_in_valid rtr_in_last rtr_in_data* rtr_in_up rtr_out_credit}]
set router_out [get_ports {rtr_in_credit rtr_out_valid rtr_out_last rtr_out_data* rtr_out_up}]
set_input_delay {*}$outside -max 475 $router_in
set_input_delay {*}$outside -min 0 $router_in
set_output_delay {*}$outside -max 475 $router_out
set_output_delay {*}$outside -min 0 $router_out

# Force-return pass-through, north to south
set force_in [get_ports {force_in_valid force_in_data*}]
set force_out [get_ports {force_out_valid force_out_data*}]
set_input_delay {*}$outside -max 430 $force_in
set_input_delay {*}$outside -min 0 $force_in
set_output_delay {*}$outside -max 430 $force_out
set_output_delay {*}$outside -min 0 $force_out

# Register ring, south edge
set_input_delay {*}$ring_outside -max [expr {$ring_period / 2}] [get_ports {ring_rst_n ring_in*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_rst_n ring_in*}]
set_output_delay {*}$ring_outside -max [expr {$ring_period / 2}] [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]

# Core reset, south edge: a register of the chip's reset tree beside the pin
# drives it, with a fifth of the period outside, so that the pin can close the
# integrator and router ports within the cycle in which it is first low.
set_input_delay {*}$outside -max [expr {$period * 0.2}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan, south edge
set_input_delay {*}$outside -max [expr {$period / 2}] [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max [expr {$period / 2}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
