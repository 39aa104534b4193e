rtl/cab_sram_256x256.sv
tb/models/fakeram7_256x256.sv
rtl/cab_transit_buffer.sv
rtl/cab_router_link.sv
rtl/cab_reservation.sv
rtl/cab_crossbar.sv
rtl/cab_rehome_top.sv
tests/unit/cancel_wait/tb_cancel_wait.sv
