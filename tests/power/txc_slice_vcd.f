-v rtl/models/fakeram_256x64.v
-v rtl/models/fakeregfile_32x46.v
-v rtl/models/fakeregfile_64x64.v
-v rtl/models/fakeregfile_128x64.v
rtl/common/txc_pkg.sv
-v rtl/common/txc_clock_gate.sv
-v rtl/common/txc_fifo_ram.sv
-v rtl/common/txc_miss_ram.sv
-v rtl/common/txc_reset_sync.sv
-v rtl/common/txc_sync.sv
-v rtl/top/txc_core_ctrl.sv
-v rtl/top/txc_fill_router.sv
-v rtl/top/txc_gather.sv
-v rtl/top/txc_miss_table.sv
-v rtl/top/txc_req_xbar.sv
-v rtl/top/txc_reset.sv
-v rtl/top/txc_ring_node.sv
-v rtl/top/txc_top.sv
tb/txc_tb_pkg.sv
tb/txc_l2_model.sv
tb/txc_ring_master.sv
tb/txc_request_driver.sv
tb/txc_scoreboard.sv
tb/txc_port_monitor.sv
tb/txc_tb.sv
tests/power/txc_vcd_dump.sv
tests/power/txc_slice_trace.vlt
