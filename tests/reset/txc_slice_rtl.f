rtl/common/txc_pkg.sv
rtl/common/txc_bank_ram.sv
rtl/common/txc_clock_gate.sv
rtl/common/txc_fifo_ram.sv
rtl/common/txc_miss_ram.sv
rtl/common/txc_reset_sync.sv
rtl/common/txc_sync.sv
rtl/common/txc_tag_ram.sv
rtl/slice/txc_bank_array.sv
rtl/slice/txc_defer_fifo.sv
rtl/slice/txc_fill_stage.sv
rtl/slice/txc_line_state.sv
rtl/slice/txc_read_head.sv
rtl/slice/txc_req_buffer.sv
rtl/slice/txc_slice.sv
rtl/slice/txc_tag_check.sv
rtl/models/fakeram_256x64.v
rtl/models/fakeregfile_32x46.v
rtl/models/fakeregfile_128x64.v
tests/reset/txc_reset_clock.sv
tests/reset/txc_slice_reset_tb.sv
