rtl/ppe_ram_2p_64x64.sv
rtl/ppe_ram_2p_128x64.sv
rtl/ppe_clock_gate.sv
rtl/ppe_lane_parse.sv
rtl/ppe_lane_history.sv
rtl/ppe_lane_copy.sv
rtl/ppe_lane.sv
tb/macros/fakeregfile_64x64.v
tb/macros/fakeregfile_128x64.v
tb/macros/ICGx1_ASAP7_75t_L.v
tests/unit/lane/ppe_lane_tb.sv
