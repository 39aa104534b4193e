rtl/cab_lane_recip_table.sv
rtl/cab_lane_recip.sv
rtl/cab_lane.sv
tests/unit/lane/cab_lane_tb.sv
