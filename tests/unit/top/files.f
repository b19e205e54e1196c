rtl/txc_pkg.sv
tests/unit/top/top_tb_pkg.sv
tests/unit/top/tile_model.sv
rtl/txc_stream_input.sv
rtl/txc_dispatcher.sv
rtl/txc_output_merger.sv
rtl/txc_ring_master.sv
rtl/txc_test_control.sv
rtl/txc_top.sv
tests/unit/top/top_tb.sv
