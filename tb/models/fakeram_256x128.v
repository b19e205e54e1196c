// Simulation model of the kit's fakeram_256x128 macro with overwriting writes and an injectable read fault.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [127:0] wd_in;
  input             clk;
  input             ce_in;

  reg [127:0] mem [0:255];
  reg        fault;

  // FAULT SELECTION
  // +sram_fault=TEXT forces read bit 0 high in every instance whose path holds each dot-separated part of TEXT, in
  // order. A netlist that flattens the hierarchy into escaped names, such as u_tile2.\u_u_sel_bank1.u_macro, keeps
  // the parts though not the dots between them.
  initial begin : select_fault
    string text;
    string path;
    string part;
    int from;
    int found;
    fault = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", text) && text.len() > 0) begin
      fault = 1'b1;
      from = 0;
      part = "";
      for (int index = 0; index <= text.len(); index++) begin
        if (index == text.len() || text.substr(index, index) == ".") begin
          found = -1;
          for (int start = from; start + part.len() <= path.len(); start++) begin
            if (found < 0 && path.substr(start, start + part.len() - 1) == part) found = start;
          end
          if (found < 0) fault = 1'b0;
          else from = found + part.len();
          part = "";
        end else begin
          part = {part, text.substr(index, index)};
        end
      end
    end
  end

  // ACCESS
  // A read returns the old word in a write cycle, and the output holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] | {{127{1'b0}}, fault};
    end
  end

endmodule
