// Stream input register with a skid entry and the word header split.
module txc_stream_input
  import txc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_early,
  input  logic mbist_request,                   // memory test requested, one cycle ahead of the run

  // PORT
  input  logic stream_in_valid,
  output logic stream_in_ready,
  input  logic [255:0] stream_in_data,

  // PARSED WORD
  output logic word_valid,
  input  logic word_ready,
  output logic [1:0] word_kind,
  output logic word_last,
  output logic [4:0] word_tag,
  output logic [31:0] word_tag_select,          // one-hot of word_tag
  output logic [PAYLOAD_BITS-1:0] word_payload
);

  localparam int KEPT_BITS = 8 + PAYLOAD_BITS;  // kind, last, tag and payload

  logic [KEPT_BITS-1:0] incoming;
  logic [KEPT_BITS-1:0] head_word;
  logic [KEPT_BITS-1:0] skid_word;
  logic head_valid;
  logic skid_valid;
  logic ready_q;
  logic accept;
  logic head_load;
  logic skid_valid_next;
  logic [KEPT_BITS-1:0] head_next;
  logic [31:0] head_tag_select;

  // KEPT FIELDS
  // Header bits 247:240 are zero by definition and are not stored.
  assign incoming = {stream_in_data[255:248], stream_in_data[PAYLOAD_BITS-1:0]};

  // READY
  // The port ready drops with the early reset stage, and ready_q stays low until the logic has
  // left reset. The memory test request is registered at the same edge as the run flag, which
  // keeps ready_q low in every cycle of the run without a gate at the port.
  assign stream_in_ready = ready_q & ~rst_early;
  assign accept = stream_in_valid & stream_in_ready;

  // BUFFER
  assign head_load = ~head_valid | word_ready;
  assign skid_valid_next = head_load ? 1'b0 : (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      ready_q <= ~skid_valid_next & ~mbist_request;
    end
  end

  assign head_next = skid_valid ? skid_word : incoming;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_word <= head_next;
      for (int t = 0; t < 32; t++) begin
        head_tag_select[t] <= head_next[KEPT_BITS-4 -: 5] == 5'(t);
      end
    end
    if (~head_load & accept) begin
      skid_word <= incoming;
    end
  end

  // FIELDS
  assign word_valid = head_valid;
  assign word_kind = head_word[KEPT_BITS-1 -: 2];
  assign word_last = head_word[KEPT_BITS-3];
  assign word_tag = head_word[KEPT_BITS-4 -: 5];
  assign word_tag_select = head_tag_select;
  assign word_payload = head_word[PAYLOAD_BITS-1:0];

endmodule
