`verilator_config

// NETS OF EACH SLICE NETLIST
tracing_off -scope "txc_tb*"
tracing_off -scope "txc_vcd_dump*"
tracing_on -scope "txc_tb.dut.u_slice*" -levels 1
