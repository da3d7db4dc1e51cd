rtl/models/fakeram_256x64.v
rtl/models/fakeregfile_32x46.v
rtl/models/fakeregfile_64x64.v
rtl/models/fakeregfile_128x64.v
tests/reset/txc_reset_clock.sv
tests/reset/txc_top_reset_tb.sv
