// Endpoint bank and row buffer SRAM of 256 words by 64 bits with its BIST collar.
module txc_sram_256x64 (
  input  logic           clk,

  // FUNCTIONAL PORT
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [63:0]    wdata,
  output logic [63:0]    rdata,

  // BIST PORT
  input  logic           bist_mode,
  input  logic           bist_ce,
  input  logic           bist_we,
  input  logic [7:0]     bist_addr,
  input  logic           bist_wdata_bit,  // value of every bit of a BIST write
  output logic [63:0]    bist_rdata
);

  logic           bist_mode_q;
  logic           bist_ce_q;
  logic           bist_we_q;
  logic [7:0]     bist_addr_q;
  logic           bist_wdata_bit_q;
  logic           macro_ce;
  logic           macro_we;
  logic [7:0]     macro_addr;
  logic [63:0]    macro_wdata;

  // COLLAR REGISTERS
  always_ff @(posedge clk) begin
    bist_mode_q <= bist_mode;
    bist_ce_q <= bist_ce;
    bist_we_q <= bist_we;
    bist_addr_q <= bist_addr;
    bist_wdata_bit_q <= bist_wdata_bit;
  end

  // INPUT MUX
  assign macro_ce = bist_mode_q ? bist_ce_q : ce;
  assign macro_we = bist_mode_q ? bist_we_q : we;
  assign macro_addr = bist_mode_q ? bist_addr_q : addr;
  assign macro_wdata = bist_mode_q ? {64{bist_wdata_bit_q}} : wdata;

  // MACRO
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  assign bist_rdata = rdata;

endmodule
