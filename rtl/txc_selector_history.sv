// Selector history of the slice with move toward the front and a rover for new entries.
module txc_selector_history (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [6:0]  history_size,

  input  logic [5:0]  read_index,
  output logic [9:0]  read_value,
  output logic [9:0]  first_value,

  input  logic        add,
  input  logic [9:0]  add_value,
  input  logic        use_entry      // move the entry at read_index halfway to the front
);

  logic [63:0][9:0] entry;
  logic [5:0]       rover;
  logic [5:0]       half_index;
  logic [5:0]       rover_next;

  assign read_value = entry[read_index];
  assign first_value = entry[0];
  assign half_index = read_index >> 1;
  assign rover_next = (7'(rover) + 7'd1 == history_size) ? 6'(history_size >> 1) : rover + 6'd1;

  // An entry takes a new selector at the rover, or its half-index neighbour in a swap.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      entry <= '0;
      rover <= 6'(history_size >> 1);
    end else begin
      if (add) begin
        rover <= rover_next;
      end
      for (int j = 0; j < 64; j++) begin
        if (add && rover == 6'(j)) begin
          entry[j] <= add_value;
        end else if (use_entry && read_index != 6'd0 && read_index == 6'(j)) begin
          entry[j] <= entry[j / 2];
        end else if (use_entry && read_index != 6'd0 && half_index == 6'(j)) begin
          entry[j] <= read_value;
        end
      end
    end
  end

endmodule
