# cab_slice in scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Shift clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# The chains shift, so every scan flop takes its scan input and every clock
# gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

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
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Every port gets half the shift period outside, as at the top.
set outside [at_mean_arrival clk]
set budget [expr {$period / 2}]
set inputs [get_ports {rst_n scan_en scan_in* dsp_in_valid dsp_in_kind* dsp_in_index* dsp_in_data* res_out_credit rho_in_valid rho_in_last rho_in_data* rho_out_credit rsv_ans_* rsv_ask_* cfg_*}]
set outputs [get_ports {scan_out* dsp_in_credit res_out_valid res_out_data* res_out_tag* res_out_kind* rho_out_valid rho_out_last rho_out_data* rho_in_credit rsv_req_* rsv_give_* sts_*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
