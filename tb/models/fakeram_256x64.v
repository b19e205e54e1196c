// Simulation model of the kit's fakeram_256x64 macro with overwriting writes and an injectable read fault.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];
  reg        fault;

  // FAULT SELECTION
  // +sram_fault=TEXT forces read bit 0 high in every instance whose path contains TEXT.
  initial begin : select_fault
    string text;
    string path;
    fault = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", text)) begin
      for (int start = 0; start + text.len() <= path.len(); start++) begin
        if (text.len() > 0 && path.substr(start, start + text.len() - 1) == text) begin
          fault = 1'b1;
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
      rd_out <= mem[addr_in] | {{63{1'b0}}, fault};
    end
  end

endmodule
