// March C- memory test over the tile's codebook banks, row buffers and symbol maps.
module txc_mbist_engine
  import txc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    enable,

  // MACRO ACCESS
  output logic                    bist_mode,
  output logic [3:0]              ep_ce,
  output logic [3:0]              sel_ce,
  output logic [LANES-1:0]        rowbuf_ce,
  output logic [LANES-1:0]        map_ce,
  output logic                    bist_we,
  output logic [7:0]              bist_addr,
  output logic                    bist_pattern,  // value of every written bit
  input  logic [3:0][63:0]        ep_rdata,
  input  logic [3:0][31:0]        sel_rdata,
  input  logic [LANES-1:0][63:0]  rowbuf_rdata,
  input  logic [LANES-1:0][127:0] map_rdata,

  // RESULT
  output logic                    done,
  output logic                    fail,
  output logic [3:0]              fail_index
);

  // The four groups are tested in parallel, one member of each at a time.
  localparam int MEMBERS = LANES > 4 ? LANES : 4;
  localparam logic [2:0] LAST_MEMBER = 3'(MEMBERS - 1);
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       issuing;
  logic [2:0] member_q;
  logic [2:0] element_q;
  logic [7:0] step_q;
  logic       phase_q;                 // 0 read, 1 write in a read-write element
  logic       finished_q;
  logic       read_write_element;
  logic       descending;
  logic       issue_read;
  logic       read_value;
  logic       last_step;

  // READ PIPELINE
  logic       check_q1;
  logic       check_q2;
  logic       check_q3;
  logic       expect_q1;
  logic       expect_q2;
  logic       expect_q3;
  logic [2:0] member_q1;
  logic [2:0] member_q2;
  logic [2:0] member_q3;
  logic [63:0]  ep_word_q;
  logic [31:0]  sel_word_q;
  logic [63:0]  rowbuf_word_q;
  logic [127:0] map_word_q;
  logic [3:0]   mismatch;

  // SEQUENCE
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  assign issuing = bist_mode && !finished_q;
  assign read_write_element = element_q != 3'd0 && element_q != LAST_ELEMENT;
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign read_value = element_q == 3'd2 || element_q == 3'd4;
  assign issue_read = issuing && element_q != 3'd0 && !phase_q;
  assign last_step = step_q == 8'hFF && (!read_write_element || phase_q);

  assign bist_we = issuing && (element_q == 3'd0 || phase_q);
  assign bist_addr = descending ? ~step_q : step_q;
  assign bist_pattern = element_q == 3'd1 || element_q == 3'd3;

  always_comb begin
    for (int member = 0; member < 4; member++) begin
      ep_ce[member] = issuing && member_q == 3'(member);
      sel_ce[member] = issuing && member_q == 3'(member);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      rowbuf_ce[lane] = issuing && member_q == 3'(lane);
      map_ce[lane] = issuing && member_q == 3'(lane);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      bist_mode <= 1'b0;
      member_q <= '0;
      element_q <= '0;
      step_q <= '0;
      phase_q <= 1'b0;
      finished_q <= 1'b0;
    end else begin
      bist_mode <= 1'b1;
      if (issuing) begin
        phase_q <= read_write_element && !phase_q;
        if (!read_write_element || phase_q) begin
          step_q <= step_q + 8'd1;
        end
        if (last_step) begin
          if (element_q != LAST_ELEMENT) begin
            element_q <= element_q + 3'd1;
          end else begin
            element_q <= '0;
            if (member_q != LAST_MEMBER) begin
              member_q <= member_q + 3'd1;
            end else begin
              finished_q <= 1'b1;
            end
          end
        end
      end
    end
  end

  // READ CHECK
  // A read issued in cycle t reaches the macro in t + 1, its data arrives in t + 2 and is
  // registered before the compare, because the macro output may feed only a mux.
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      check_q1 <= 1'b0;
      check_q2 <= 1'b0;
      check_q3 <= 1'b0;
    end else begin
      check_q1 <= issue_read;
      check_q2 <= check_q1;
      check_q3 <= check_q2;
    end
  end

  always_ff @(posedge clk) begin
    expect_q1 <= read_value;
    expect_q2 <= expect_q1;
    expect_q3 <= expect_q2;
    member_q1 <= member_q;
    member_q2 <= member_q1;
    member_q3 <= member_q2;
    if (check_q2) begin
      ep_word_q <= ep_rdata[member_q2[1:0]];
      sel_word_q <= sel_rdata[member_q2[1:0]];
      rowbuf_word_q <= rowbuf_rdata[member_q2[1:0]];
      map_word_q <= map_rdata[member_q2[1:0]];
    end
  end

  always_comb begin
    mismatch[0] = member_q3 < 3'd4 && ep_word_q != {64{expect_q3}};
    mismatch[1] = member_q3 < 3'd4 && sel_word_q != {32{expect_q3}};
    mismatch[2] = member_q3 < 3'(LANES) && rowbuf_word_q != {64{expect_q3}};
    mismatch[3] = member_q3 < 3'(LANES) && map_word_q != {128{expect_q3}};
  end

  // RESULT
  // Macro index order: endpoint banks 0-3, selector banks 4-7, row buffers 8 on, maps 12 on.
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_index <= '0;
    end else begin
      done <= finished_q && !check_q1 && !check_q2 && !check_q3;
      if (check_q3 && |mismatch) begin
        fail <= 1'b1;
        if (!fail) begin
          if (mismatch[0]) begin
            fail_index <= 4'(member_q3);
          end else if (mismatch[1]) begin
            fail_index <= 4'd4 + 4'(member_q3);
          end else if (mismatch[2]) begin
            fail_index <= 4'd8 + 4'(member_q3);
          end else begin
            fail_index <= 4'd12 + 4'(member_q3);
          end
        end
      end
    end
  end

endmodule
