-v rtl/models/fakeram_256x64.v
-v rtl/models/fakeregfile_32x46.v
-v rtl/models/fakeregfile_64x64.v
-v rtl/models/fakeregfile_128x64.v
tb/txc_tb_pkg.sv
tb/txc_l2_model.sv
tb/txc_ring_master.sv
tb/txc_request_driver.sv
tb/txc_scoreboard.sv
tb/txc_port_monitor.sv
tb/txc_tb.sv
tests/power/txc_vcd_dump.sv
tests/power/txc_top_trace.vlt
