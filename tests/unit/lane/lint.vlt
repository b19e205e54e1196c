`verilator_config
// File number of the open word and the reserved endpoint entry bits are not used by the lane.
lint_off -rule UNUSEDSIGNAL -file "*/txc_lane.sv" -match "*open_data*"
lint_off -rule UNUSEDSIGNAL -file "*/txc_block_fetch.sv" -match "*ep_rsp_data*"
lint_off -rule UNUSEDPARAM -file "*/txc_pkg.sv"
