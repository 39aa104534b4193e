# cab_slice in functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
set period 952
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Scan shift is off in functional mode, so every clock gate follows its
# functional enable.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The fakeram macros have one typical view for every corner, so their own
# delays get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
# Timing views are written without drivers, because the view's arcs would
# otherwise count the clock port's driver again at the top.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Every slice port is a flop next to its pin, and its partner flop at the top
# stands next to the same pin in the spine. Outside the slice a path holds the
# partner's clock-to-output (about 60 ps at SS), up to 150 um of buffered wire
# across the spine (about 120 ps) and the skew between the two clock trees
# (about 50 ps), which we round up to 300 ps. That leaves 952 - 30 - 300 = 622 ps
# inside for the pin flop's buffer and setup, or its clock-to-output, so the
# pin flops never limit the clock. The top is timed against the slice's view
# with the same split.
set outside [at_mean_arrival clk]
set budget 300

# Dispatcher to slice
set dispatch_in [get_ports {dsp_in_valid dsp_in_kind* dsp_in_index* dsp_in_data*}]
set_input_delay {*}$outside -max $budget $dispatch_in
set_input_delay {*}$outside -min 0 $dispatch_in
set_output_delay {*}$outside -max $budget [get_ports dsp_in_credit]
set_output_delay {*}$outside -min 0 [get_ports dsp_in_credit]

# Results to the dispatcher
set results_out [get_ports {res_out_valid res_out_data* res_out_tag* res_out_kind*}]
set_output_delay {*}$outside -max $budget $results_out
set_output_delay {*}$outside -min 0 $results_out
set_input_delay {*}$outside -max $budget [get_ports res_out_credit]
set_input_delay {*}$outside -min 0 [get_ports res_out_credit]

# Rehoming flits and reservations
set rehome_in [get_ports {rho_in_valid rho_in_last rho_in_data* rho_out_credit rsv_ans_* rsv_ask_*}]
set rehome_out [get_ports {rho_out_valid rho_out_last rho_out_data* rho_in_credit rsv_req_* rsv_give_*}]
set_input_delay {*}$outside -max $budget $rehome_in
set_input_delay {*}$outside -min 0 $rehome_in
set_output_delay {*}$outside -max $budget $rehome_out
set_output_delay {*}$outside -min 0 $rehome_out

# Configuration and status
set_input_delay {*}$outside -max $budget [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]
set_output_delay {*}$outside -max $budget [get_ports sts_*]
set_output_delay {*}$outside -min 0 [get_ports sts_*]

# Reset and scan
set_input_delay {*}$outside -max $budget [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
