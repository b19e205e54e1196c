`verilator_config
lint_off -rule UNUSEDPARAM -file "*rtl/txc_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/txc_top.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/txc_stream_input.sv" -match "*'stream_in_data'*"
lint_off -file "*tests/unit/top/*"
lint_off -file "*asap7sc7p5t_*"
lint_off -file "*rtl/txc_table_builder.sv"
lint_off -file "*rtl/txc_builder_*"
lint_off -file "*rtl/txc_ring_stop.sv"
lint_off -file "*rtl/txc_sync.sv"
lint_off -file "*rtl/txc_reset_sync.sv"
lint_off -file "*rtl/txc_clock_gate.sv"
lint_off -file "*rtl/txc_clock_mux.sv"
