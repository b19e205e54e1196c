// Lane-to-bank crossbar of one codebook with round-robin arbitration in every bank.
module txc_crossbar
  import txc_pkg::*;
#(
  parameter int WIDTH = 64
) (
  input  logic                        clk,
  input  logic                        rst,

  // LANE REQUESTS
  input  logic [LANES-1:0]            req_valid,
  input  logic [LANES-1:0][9:0]       req_index,
  output logic [LANES-1:0]            req_grant,
  output logic [LANES-1:0]            rsp_valid,
  output logic [LANES-1:0][WIDTH-1:0] rsp_data,

  // TABLE WRITES
  input  logic                        write_valid,
  input  logic [7:0]                  write_row,
  input  logic [3:0][WIDTH-1:0]       write_data,

  // BANKS
  output logic [3:0]                  bank_ce,
  output logic [3:0]                  bank_we,
  output logic [3:0][7:0]             bank_addr,
  output logic [3:0][WIDTH-1:0]       bank_wdata,
  input  logic [3:0][WIDTH-1:0]       bank_rdata,

  output logic                        conflict
);

  localparam int BANKS = 4;

  logic [BANKS-1:0][LANES-1:0] request;
  logic [BANKS-1:0][LANES-1:0] preferred;
  logic [BANKS-1:0][LANES-1:0] candidates;
  logic [BANKS-1:0][LANES-1:0] winner;       // one-hot
  logic [BANKS-1:0][LANES-1:0] eligible_q;   // lanes after the last winner
  logic [BANKS-1:0][7:0]       winner_row;
  logic [LANES-1:0]            granted_q1;
  logic [LANES-1:0]            granted_q2;
  logic [LANES-1:0][1:0]       bank_q1;
  logic [LANES-1:0][1:0]       bank_q2;

  // REQUESTS PER BANK
  // Table writes take every bank, so lanes wait while one is in progress.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        request[bank][lane] = req_valid[lane] && req_index[lane][1:0] == 2'(bank) && !write_valid;
      end
    end
  end

  // ROUND ROBIN
  // The lowest requesting lane after the last winner wins, else the lowest requesting lane.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      preferred[bank] = request[bank] & eligible_q[bank];
      candidates[bank] = |preferred[bank] ? preferred[bank] : request[bank];
      winner[bank] = candidates[bank] & (~candidates[bank] + 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eligible_q <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (|winner[bank]) begin
          eligible_q[bank] <= ~((winner[bank] << 1) - 1'b1);
        end
      end
    end
  end

  // GRANTS
  always_comb begin
    req_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      req_grant = req_grant | winner[bank];
    end
  end

  // ADDRESS OF THE WINNER
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      winner_row[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        winner_row[bank] = winner_row[bank] | ({8{winner[bank][lane]}} & req_index[lane][9:2]);
      end
    end
  end

  // CROSSBAR REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_ce[bank] <= write_valid || |winner[bank];
        bank_we[bank] <= write_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_addr[bank] <= write_valid ? write_row : winner_row[bank];
    end
    if (write_valid) begin
      bank_wdata <= write_data;
    end
  end

  // RETURN PATH
  always_ff @(posedge clk) begin
    if (rst) begin
      granted_q1 <= '0;
      granted_q2 <= '0;
      rsp_valid <= '0;
    end else begin
      granted_q1 <= req_grant;
      granted_q2 <= granted_q1;
      rsp_valid <= granted_q2;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      bank_q1[lane] <= req_index[lane][1:0];
      bank_q2[lane] <= bank_q1[lane];
      if (granted_q2[lane]) begin
        rsp_data[lane] <= bank_rdata[bank_q2[lane]];
      end
    end
  end

  // CONFLICT PULSE
  always_ff @(posedge clk) begin
    if (rst) begin
      conflict <= 1'b0;
    end else begin
      conflict <= |(req_valid & ~req_grant) && !write_valid;
    end
  end

  // ASSERTIONS
  // The history registers below feed only the assertions, so synthesis removes them. An unknown
  // reset counts as asserted, so that a four-state start fires nothing.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    logic       lost;
    logic       lost_q;
    logic [2:0] lost_count_q;
    logic [2:0] granted_history_q;   // bit k: granted k + 1 cycles ago
    logic [9:0] index_q;

    assign lost = req_valid[lane] && !req_grant[lane] && !write_valid;

    always_ff @(posedge clk) begin
      if (rst) begin
        lost_q <= 1'b0;
        lost_count_q <= '0;
        granted_history_q <= '0;
      end else begin
        lost_q <= lost;
        lost_count_q <= lost ? lost_count_q + 3'd1 : 3'd0;
        granted_history_q <= {granted_history_q[1:0], req_valid[lane] && req_grant[lane]};
      end
      index_q <= req_index[lane];
    end

    // A grant in cycle t answers in cycle t + 3 and never otherwise.
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      rsp_valid[lane] == granted_history_q[2]);

    // A waiting request keeps its index.
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(lost_q && (!req_valid[lane] || req_index[lane] != index_q)));

    // A request loses at most LANES - 1 times in a row.
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(lost && lost_count_q >= 3'(LANES - 1)));
  end

endmodule
