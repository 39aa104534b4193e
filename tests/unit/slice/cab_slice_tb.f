tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/models/ICGx1_ASAP7_75t_L.sv
rtl/cab_clock_gate.sv
rtl/cab_sram_256x128.sv
rtl/cab_sram_256x64.sv
rtl/cab_lane_recip_table.sv
rtl/cab_lane_recip.sv
rtl/cab_lane.sv
rtl/cab_convergence.sv
rtl/cab_working_set.sv
rtl/cab_issue.sv
rtl/cab_engine.sv
rtl/cab_slice_pins.sv
rtl/cab_entry_state.sv
rtl/cab_ingress.sv
rtl/cab_scheduler.sv
rtl/cab_gather.sv
rtl/cab_scatter.sv
rtl/cab_slice_rehome.sv
rtl/cab_result_mux.sv
rtl/cab_sram_arbiter.sv
rtl/cab_slice.sv
tests/unit/slice/cab_slice_tb.sv
