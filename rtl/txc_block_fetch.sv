// Block queue and codebook fetch through the tile crossbars, ending in the re-packer.
module txc_block_fetch (
  input  logic         clk,
  input  logic         rst,
  input  logic         slice_start,
  input  logic         format,

  // block indexes
  input  logic         block_valid,
  input  logic [9:0]   block_endpoint,
  input  logic [9:0]   block_selector,
  input  logic         block_flush,
  input  logic         block_last,
  output logic         block_ready,

  // crossbars
  output logic         ep_req_valid,
  output logic [9:0]   ep_req_index,
  input  logic         ep_req_grant,
  input  logic         ep_rsp_valid,
  input  logic [63:0]  ep_rsp_data,
  output logic         sel_req_valid,
  output logic [9:0]   sel_req_index,
  input  logic         sel_req_grant,
  input  logic         sel_rsp_valid,
  input  logic [31:0]  sel_rsp_data,

  // line buffer
  input  logic [7:0]   slot_busy,
  output logic         slot_reserve,
  output logic [2:0]   slot_reserve_index,
  output logic         write_valid,
  output logic [2:0]   write_slot,
  output logic [63:0]  write_data,
  output logic         write_last,
  output logic         write_flush
);

  // BLOCK QUEUE
  localparam int QUEUE_DEPTH = 2;

  logic [QUEUE_DEPTH-1:0][21:0] queue;
  logic [1:0]                   queue_count;
  logic                         queue_pop;
  logic [9:0]                   head_endpoint;
  logic [9:0]                   head_selector;
  logic                         head_flush;
  logic                         head_last;

  assign {head_endpoint, head_selector, head_flush, head_last} = queue[0];
  // The predictor's output is registered, so a block already on its way counts as queued.
  assign block_ready = queue_count + 2'(block_valid) < 2'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (rst || slice_start) begin
      queue_count <= 2'd0;
    end else begin
      if (queue_pop) begin
        queue[0] <= queue[1];
      end
      if (block_valid) begin
        if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
          queue[0] <= {block_endpoint, block_selector, block_flush, block_last};
        end else begin
          queue[1] <= {block_endpoint, block_selector, block_flush, block_last};
        end
      end
      queue_count <= queue_count + 2'(block_valid) - 2'(queue_pop);
    end
  end

  // FETCH
  // A block leaves for the delay line in the cycle its last request is granted; the
  // next block requests from the following cycle, so its responses land only after
  // this block has been re-packed from the response registers.
  logic        current_valid;
  logic [9:0]  current_endpoint;
  logic [9:0]  current_selector;
  logic        current_flush;
  logic        current_last;
  logic [2:0]  current_slot;
  logic        ep_pending;
  logic        sel_pending;
  logic        current_leaves;
  logic [2:0]  next_slot;
  logic        last_ep_valid;
  logic [9:0]  last_ep;
  logic        last_sel_valid;
  logic [9:0]  last_sel;
  logic        last_ep_valid_next;
  logic [9:0]  last_ep_next;
  logic        last_sel_valid_next;
  logic [9:0]  last_sel_next;

  // The request flags are low while no block is held, so they drive the crossbar directly.
  assign ep_req_valid = ep_pending;
  assign ep_req_index = current_endpoint;
  assign sel_req_valid = sel_pending;
  assign sel_req_index = current_selector;

  assign current_leaves = current_valid && !(ep_pending && !ep_req_grant) && !(sel_pending && !sel_req_grant);
  assign queue_pop = queue_count != 2'd0 && (!current_valid || current_leaves)
                     && (head_flush || !slot_busy[next_slot]);
  assign slot_reserve = queue_pop && !head_flush;
  assign slot_reserve_index = next_slot;

  always_comb begin
    last_ep_valid_next = last_ep_valid;
    last_ep_next = last_ep;
    last_sel_valid_next = last_sel_valid;
    last_sel_next = last_sel;
    if (ep_req_valid && ep_req_grant) begin
      last_ep_valid_next = 1'b1;
      last_ep_next = current_endpoint;
    end
    if (sel_req_valid && sel_req_grant) begin
      last_sel_valid_next = 1'b1;
      last_sel_next = current_selector;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || slice_start) begin
      current_valid <= 1'b0;
      ep_pending <= 1'b0;
      sel_pending <= 1'b0;
      next_slot <= 3'd0;
      last_ep_valid <= 1'b0;
      last_sel_valid <= 1'b0;
    end else begin
      last_ep_valid <= last_ep_valid_next;
      last_ep <= last_ep_next;
      last_sel_valid <= last_sel_valid_next;
      last_sel <= last_sel_next;
      if (ep_req_grant) begin
        ep_pending <= 1'b0;
      end
      if (sel_req_grant) begin
        sel_pending <= 1'b0;
      end
      if (current_leaves) begin
        current_valid <= 1'b0;
      end
      if (queue_pop) begin
        current_valid <= 1'b1;
        current_endpoint <= head_endpoint;
        current_selector <= head_selector;
        current_flush <= head_flush;
        current_last <= head_last;
        current_slot <= next_slot;
        ep_pending <= !head_flush && !(last_ep_valid_next && last_ep_next == head_endpoint);
        sel_pending <= !head_flush && !(last_sel_valid_next && last_sel_next == head_selector);
        if (!head_flush) begin
          next_slot <= next_slot + 3'd1;
        end
      end
    end
  end

  // DELAY LINE
  logic [3:0]       delay_valid;
  logic [3:0][4:0]  delay_info;     // {slot, last, flush}

  always_ff @(posedge clk) begin
    if (rst || slice_start) begin
      delay_valid <= 4'd0;
    end else begin
      delay_valid <= {delay_valid[2:0], current_leaves};
      delay_info <= {delay_info[2:0], {current_slot, current_last, current_flush}};
    end
  end

  // RESPONSES
  logic [15:0] color0;
  logic [15:0] color1;
  logic [4:0]  green5;
  logic [2:0]  intensity;
  logic [31:0] selector_entry;

  always_ff @(posedge clk) begin
    if (ep_rsp_valid) begin
      green5 <= ep_rsp_data[9:5];
      intensity <= ep_rsp_data[17:15];
      color0 <= ep_rsp_data[33:18];
      color1 <= ep_rsp_data[49:34];
    end
    if (sel_rsp_valid) begin
      selector_entry <= sel_rsp_data;
    end
  end

  txc_repacker u_repacker (
    .format    (format),
    .color0    (color0),
    .color1    (color1),
    .green5    (green5),
    .intensity (intensity),
    .selector  (selector_entry),
    .block     (write_data)
  );

  assign write_valid = delay_valid[3];
  assign {write_slot, write_last, write_flush} = delay_info[3];

  // CROSSBAR LATENCY
  // The grant histories feed only the assertions, so synthesis removes them. An unknown reset
  // counts as asserted, so that a four-state start fires nothing.
  logic [2:0] ep_granted_history;    // bit k: granted k + 1 cycles ago
  logic [2:0] sel_granted_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      ep_granted_history <= '0;
      sel_granted_history <= '0;
    end else begin
      ep_granted_history <= {ep_granted_history[1:0], ep_req_valid && ep_req_grant};
      sel_granted_history <= {sel_granted_history[1:0], sel_req_valid && sel_req_grant};
    end
  end

  // A response comes exactly in the third cycle after its grant and never otherwise.
  ep_response_latency: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ep_rsp_valid == ep_granted_history[2]);
  sel_response_latency: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    sel_rsp_valid == sel_granted_history[2]);

endmodule
