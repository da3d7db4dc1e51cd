rtl/models/fakeram_256x64.v
rtl/models/fakeregfile_32x46.v
rtl/models/fakeregfile_128x64.v
tests/reset/txc_reset_clock.sv
tests/reset/txc_slice_reset_tb.sv
