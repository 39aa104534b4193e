# cab in scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Shift clocks
# The tester drives both clocks in phase at the shift rate, and a chain that
# changes clock passes a lockup latch, so the two clocks are timed together
# here for setup.
set period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period $period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Paths between the clocks
# In shift every scan flop takes its scan input, so the handshake crossings,
# which end on functional D pins, are not captured; and where a chain changes
# clock, the lockup latch opens only while the launching clock is low, which
# gives the next flop half a period of hold whatever the trees' skew. Hold is
# therefore not checked between the clocks, while setup stays timed.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Likewise from the core to the ring.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Mode
# The chains shift, so every scan flop takes its scan input and every clock
# gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]
# The chip holds rst_n low while it shifts, as the shift test does. rst_n
# gates the link outputs within the cycle, and with half the shift period on
# each side no path from the rst_n pin to an output pin could be timed.
set_case_analysis 0 [get_ports rst_n]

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
# Every port gets half the shift period outside, from its own clock.
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set budget [expr {$period / 2}]
set inputs [get_ports {rst_n scan_en scan_in* int_in_valid int_in_data* int_out_ready rtr_in_valid rtr_in_last rtr_in_data* rtr_in_up rtr_out_credit force_in_valid force_in_data*}]
set outputs [get_ports {scan_out* int_in_ready int_out_valid int_out_data* rtr_in_credit rtr_out_valid rtr_out_last rtr_out_data* rtr_out_up force_out_valid force_out_data*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
set_input_delay {*}$ring_outside -max $budget [get_ports {ring_rst_n ring_in*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_rst_n ring_in*}]
set_output_delay {*}$ring_outside -max $budget [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]
