// Tile model for the top testbench: checks feed operations, returns credits, done pulses and lines.
module txc_tile
  import txc_pkg::*;
  import top_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic [2:0] tile_id,
  input  logic feed_valid,
  input  logic [2:0] feed_op,
  input  logic [2:0] feed_lane,
  input  logic [11:0] feed_addr,
  input  logic feed_last,
  input  logic [255:0] feed_data,
  output logic feed_ready,
  output logic [LANES-1:0] lane_credit,
  output logic [LANES-1:0] lane_done,
  output logic line_valid,
  input  logic line_ready,
  output logic [127:0] line_data,
  output logic [31:0] line_addr,
  output logic [7:0] line_strb,
  output logic line_last,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out,
  input  logic mbist_en,
  output logic mbist_done,
  output logic mbist_fail
);

  // RESET
  logic stage1;
  logic stage2;
  logic stage3;
  logic rst;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign rst = ~stage3;

  logic ready_q;
  always_ff @(posedge clk) begin
    ready_q <= stage3 & stage2;
  end
  assign feed_ready = ready_q & stage2;

  // SCAN WIRING CHECK
  assign scan_out = ~scan_in;

  // FEED INPUT REGISTER
  logic op_valid;
  logic op_seen_not_ready;
  logic [2:0] op;
  logic [2:0] op_lane;
  logic op_last;
  logic [255:0] op_data;

  always_ff @(posedge clk) begin
    op_valid <= feed_valid;
    op_seen_not_ready <= feed_valid & ~feed_ready;
    op <= feed_op;
    op_lane <= feed_lane;
    op_last <= feed_last;
    op_data <= feed_data;
  end

  // LANES
  int unsigned fifo_count [LANES];
  logic [31:0] slice_base [LANES];
  int unsigned next_seq [LANES];
  int unsigned popped [LANES];
  int unsigned last_word_cycle [LANES];
  int unsigned consume_timer [LANES];
  logic lane_active [LANES];
  logic last_received [LANES];
  logic line_pending [LANES];
  logic [31:0] pending_addr [LANES];
  logic file_valid;
  logic [3:0] file_number;
  int unsigned cycle;
  int unsigned last_map_cycle;
  logic [2:0] id;
  int unsigned words_taken;
  int unsigned table_writes;
  int unsigned lines_written;

  // LINE OUTPUT
  logic sending;
  int unsigned send_lane;
  int unsigned beat;
  logic [511:0] line_full;

  assign line_data = line_full[128*beat[1:0] +: 128];

  // MEMORY TEST
  int unsigned mbist_cycles;

  // Checks start once the reset has held for four cycles, because registers may start at any
  // value and the synchronizer stages take three edges to pass the reset.
  int unsigned reset_cycles = 0;
  logic reset_seen;
  always_ff @(posedge clk) begin
    if (rst && reset_cycles < 4) begin
      reset_cycles <= reset_cycles + 1;
    end else if (!rst && reset_cycles < 4) begin
      reset_cycles <= 0;
    end
  end
  assign reset_seen = reset_cycles == 4;

  always_ff @(posedge clk) begin
    lane_credit <= '0;
    lane_done <= '0;
    if (rst || !reset_seen) begin
      cycle <= 0;
      last_map_cycle <= 0;
      words_taken <= 0;
      table_writes <= 0;
      lines_written <= 0;
      file_valid <= 1'b0;
      file_number <= '0;
      sending <= 1'b0;
      line_valid <= 1'b0;
      mbist_cycles <= 0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      for (int l = 0; l < LANES; l++) begin
        fifo_count[l] <= 0;
        lane_active[l] <= 1'b0;
        last_received[l] <= 1'b0;
        line_pending[l] <= 1'b0;
        consume_timer[l] <= 0;
        last_word_cycle[l] <= 0;
      end
    end else begin
      cycle <= cycle + 1;

      // FEED CHECKS
      if (op_valid && op_seen_not_ready) begin
        fail($sformatf("tile %0d: feed operation while feed_ready low", id));
      end
      if (op_valid && mbist_en) begin
        fail($sformatf("tile %0d: feed operation during memory test", id));
      end
      if (op_valid) begin
        case (op)
          FEED_SLICE_OPEN: begin
            if (op_lane >= LANES) begin
              fail($sformatf("tile %0d: open to lane %0d", id, op_lane));
            end else if (lane_active[op_lane]) begin
              fail($sformatf("tile %0d: open to busy lane %0d", id, op_lane));
            end else if (!file_valid) begin
              fail($sformatf("tile %0d: open without a file", id));
            end else if (op_data[56:53] != file_number) begin
              fail($sformatf("tile %0d: open of file %0d, tile holds %0d", id, op_data[56:53], file_number));
            end else begin
              if ($test$plusargs("trace")) $display("%0t tile %0d lane %0d open %08h", $time, id, op_lane, op_data[52:21]);
              lane_active[op_lane] <= 1'b1;
              last_received[op_lane] <= 1'b0;
              slice_base[op_lane] <= op_data[52:21];
              next_seq[op_lane] <= 0;
              popped[op_lane] <= 0;
              fifo_count[op_lane] <= 0;
              consume_timer[op_lane] <= consume_interval;
            end
            if (op_data[255:57] != '0) begin
              fail($sformatf("tile %0d: open data not clean", id));
            end
          end
          FEED_SLICE_WORD: begin
            if (op_lane >= LANES || !lane_active[op_lane] || last_received[op_lane]) begin
              fail($sformatf("tile %0d: word to idle lane %0d", id, op_lane));
            end else begin
              if (fifo_count[op_lane] >= FIFO_WORDS) begin
                fail($sformatf("tile %0d lane %0d: FIFO overflow", id, op_lane));
              end
              if (next_seq[op_lane] != 0 && cycle - last_word_cycle[op_lane] < 4) begin
                fail($sformatf("tile %0d lane %0d: words %0d cycles apart", id, op_lane, cycle - last_word_cycle[op_lane]));
              end
              if (op_data[31:0] != slice_base[op_lane] || op_data[47:32] != 16'(next_seq[op_lane])) begin
                fail($sformatf("tile %0d lane %0d: word %0h/%0d, expected %0h/%0d", id, op_lane, op_data[31:0], op_data[47:32], slice_base[op_lane], next_seq[op_lane]));
              end
              if (op_last != op_data[48]) begin
                fail($sformatf("tile %0d lane %0d: last flag %0d", id, op_lane, op_last));
              end
              if (op_data[255:240] != '0) begin
                fail($sformatf("tile %0d: word data not clean", id));
              end
              if ($test$plusargs("trace")) $display("%0t tile %0d lane %0d word %08h/%0d last %0d", $time, id, op_lane, op_data[31:0], op_data[47:32], op_last);
              next_seq[op_lane] <= next_seq[op_lane] + 1;
              last_word_cycle[op_lane] <= cycle;
              last_received[op_lane] <= op_last;
              words_taken <= words_taken + 1;
            end
          end
          FEED_EP_WRITE, FEED_SEL_WRITE, FEED_MAP_WRITE, FEED_REG_WRITE, FEED_FILE_SET: begin
            for (int l = 0; l < LANES; l++) begin
              if (lane_active[l]) begin
                fail($sformatf("tile %0d: table write while lane %0d busy", id, l));
              end
            end
            if (op == FEED_MAP_WRITE) begin
              if (last_map_cycle != 0 && cycle - last_map_cycle < 2) begin
                fail($sformatf("tile %0d: MAP_WRITE %0d cycles apart", id, cycle - last_map_cycle));
              end
              last_map_cycle <= cycle;
            end
            if (op == FEED_FILE_SET) begin
              file_valid <= op_data[4];
              file_number <= op_data[3:0];
            end else begin
              file_valid <= 1'b0;
            end
            table_writes <= table_writes + 1;
          end
          default: begin
            fail($sformatf("tile %0d: reserved operation", id));
          end
        endcase
      end

      // CONSUMPTION
      // Each lane reads a word every consume_interval cycles and turns it into one line.
      for (int l = 0; l < LANES; l++) begin
        logic arrives;
        logic pops;
        arrives = op_valid && op == FEED_SLICE_WORD && op_lane == 3'(l) && lane_active[l];
        pops = lane_active[l] && !line_pending[l] && consume_timer[l] == 0 && fifo_count[l] != 0;
        if (lane_active[l] && !line_pending[l] && consume_timer[l] != 0) begin
          consume_timer[l] <= consume_timer[l] - 1;
        end
        if (pops) begin
          lane_credit[l] <= 1'b1;
          line_pending[l] <= 1'b1;
          pending_addr[l] <= slice_base[l] + 32'(popped[l]);
          popped[l] <= popped[l] + 1;
          consume_timer[l] <= consume_interval;
        end
        if (lane_active[l] && !line_pending[l] && fifo_count[l] == 0 && last_received[l] && !arrives) begin
          lane_active[l] <= 1'b0;
          lane_done[l] <= 1'b1;
        end
        if (!(op_valid && op == FEED_SLICE_OPEN && op_lane == 3'(l))) begin
          fifo_count[l] <= fifo_count[l] + (arrives ? 1 : 0) - (pops ? 1 : 0);
        end
      end

      // LINES
      if (!sending) begin
        for (int l = LANES - 1; l >= 0; l--) begin
          if (line_pending[l]) begin
            sending <= 1'b1;
            send_lane <= l;
            beat <= 0;
            line_valid <= 1'b1;
            line_addr <= pending_addr[l];
            line_strb <= strobe_pattern(pending_addr[l]);
            line_full <= line_pattern(pending_addr[l]);
            line_last <= 1'b0;
          end
        end
      end else if (line_valid && line_ready) begin
        if (beat == 3) begin
          sending <= 1'b0;
          line_valid <= 1'b0;
          line_pending[send_lane] <= 1'b0;
          lines_written <= lines_written + 1;
          if ($test$plusargs("trace")) $display("%0t tile %0d line %08h sent", $time, id, line_addr);
        end else begin
          beat <= beat + 1;
          line_last <= beat == 2;
        end
      end

      // MEMORY TEST
      if (mbist_en) begin
        mbist_cycles <= mbist_cycles + 1;
        if (mbist_cycles == 40 + 10 * id) begin
          mbist_done <= 1'b1;
          mbist_fail <= mbist_fail_tile == id;
        end
        file_valid <= 1'b0;
      end else begin
        mbist_cycles <= 0;
        mbist_done <= 1'b0;
        mbist_fail <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    id <= tile_id;
  end

  function automatic int lanes_active();
    int count;
    count = 0;
    for (int l = 0; l < LANES; l++) count += lane_active[l] ? 1 : 0;
    return count;
  endfunction

  // RING STOP
  logic ring_clock;
  logic ring_stage1;
  logic ring_stage2;
  logic ring_stage3;
  logic [16*8-1:0] read_values;
  logic write_valid;
  logic [3:0] write_addr;
  logic [7:0] write_data;

  txc_clock_mux u_ring_clock_mux (
    .clk0(ring_clk),
    .clk1(clk),
    .select(test_mode),
    .clk_out(ring_clock)
  );

  always_ff @(posedge ring_clock) begin
    ring_stage1 <= ring_rst_n;
    ring_stage2 <= ring_stage1;
    ring_stage3 <= ring_stage2;
  end

  always_comb begin
    read_values = '0;
    read_values[8 +: 8] = {3'd0, file_valid, file_number};
    read_values[15*8 +: 8] = {5'd0, tile_id};
  end

  txc_ring_stop u_ring_stop (
    .ring_clk(ring_clock),
    .ring_rst(~ring_stage3),
    .stop_id(tile_id + 3'd1),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .rst(rst),
    .read_values(read_values),
    .write_valid(write_valid),
    .write_addr(write_addr),
    .write_data(write_data)
  );

endmodule
