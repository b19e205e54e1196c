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
  logic [5:0]       rover_next;
  logic [5:0]       half_index;
  logic             swap;
  logic [9:0]       shared_value;    // new selector, or the entry at the half index
  logic [63:0]      write_enable;
  logic [63:0]      take_read;       // the entry is the half index of a swap

  assign read_value = entry[read_index];
  assign first_value = entry[0];

  // WRITE SELECTION
  // An add writes the new selector at the rover. A swap writes the entry at the half index into
  // the read index and the read entry into the half index. Add and swap never come together,
  // so one shared value serves the add and the read index, and every entry needs one mux.
  assign half_index = read_index >> 1;
  assign swap = use_entry && read_index != 6'd0;
  assign shared_value = add ? add_value : entry[half_index];
  assign rover_next = (7'(rover) + 7'd1 == history_size) ? 6'(history_size >> 1) : rover + 6'd1;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      take_read[j] = swap && half_index == 6'(j);
      write_enable[j] = (add && rover == 6'(j)) || (swap && read_index == 6'(j)) || take_read[j];
    end
  end

  // ENTRIES AND ROVER
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      entry <= '0;
      rover <= 6'(history_size >> 1);
    end else begin
      if (add) begin
        rover <= rover_next;
      end
      for (int j = 0; j < 64; j++) begin
        if (write_enable[j]) begin
          entry[j] <= take_read[j] ? read_value : shared_value;
        end
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      add_and_use: assert (!(add && use_entry));
    end
  end

endmodule
