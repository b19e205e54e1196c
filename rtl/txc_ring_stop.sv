// Register ring stop with shadow reads and handshaked writes into the core clock domain.
module txc_ring_stop (
  // RING SIDE
  input  logic           ring_clk,
  input  logic           ring_rst,
  input  logic [2:0]     stop_id,
  input  logic           ring_in_valid,
  input  logic [7:0]     ring_in_data,
  output logic           ring_out_valid,
  output logic [7:0]     ring_out_data,

  // CORE SIDE
  input  logic           clk,
  input  logic           rst,
  input  logic [16*8-1:0] read_values,
  output logic           write_valid,
  output logic [3:0]     write_addr,
  output logic [7:0]     write_data
);

  localparam int COMMAND_BYTE = 0;
  localparam int ADDRESS_BYTE = 1;
  localparam int DATA_BYTE = 2;

  logic [1:0]       byte_count_q;
  logic             addressed_q;     // the packet is for this stop
  logic             write_q;
  logic             accepted_q;      // the access will be performed
  logic [7:0]       address_q;
  logic             command_hit;
  logic             command_accepted;
  logic             write_busy;
  logic             launch;
  logic [7:0]       out_data;
  logic [15:0][7:0] shadow_q;
  logic             shadow_primed_q;
  logic             shadow_fresh_q;  // holds a copy taken after the last ring reset

  // HANDSHAKE STATE
  logic             read_request_q;
  logic             write_request_q;
  logic [3:0]       write_addr_q;
  logic [7:0]       write_data_q;
  logic             read_ack_ring;
  logic             write_ack_ring;
  logic             read_request_core;
  logic             write_request_core;
  logic             read_ack_q;
  logic             write_ack_q;
  logic [16*8-1:0]  hold_q;

  // PACKET POSITION
  always_ff @(posedge ring_clk) begin
    if (ring_rst || !ring_in_valid) begin
      byte_count_q <= '0;
    end else begin
      byte_count_q <= byte_count_q == 2'(DATA_BYTE) ? '0 : byte_count_q + 2'd1;
    end
  end

  assign command_hit = ring_in_valid && byte_count_q == 2'(COMMAND_BYTE) && ring_in_data[6:4] == stop_id;
  assign write_busy = write_request_q || write_ack_ring;
  assign command_accepted = command_hit && (ring_in_data[7] ? !write_busy : shadow_fresh_q);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      addressed_q <= 1'b0;
      write_q <= 1'b0;
      accepted_q <= 1'b0;
      address_q <= '0;
    end else if (ring_in_valid) begin
      if (byte_count_q == 2'(COMMAND_BYTE)) begin
        addressed_q <= command_hit;
        write_q <= ring_in_data[7];
        accepted_q <= command_accepted;
      end
      if (byte_count_q == 2'(ADDRESS_BYTE)) begin
        address_q <= ring_in_data;
      end
    end else begin
      addressed_q <= 1'b0;
    end
  end

  // BYTE REPLACEMENT
  // The acknowledge bit is set on the command byte, so an access is accepted or refused
  // before its address is known. Registers exist at addresses 0x00 to 0x0F only.
  always_comb begin
    out_data = ring_in_data;
    if (command_accepted) begin
      out_data[3] = 1'b1;
    end
    if (addressed_q && accepted_q && !write_q && byte_count_q == 2'(DATA_BYTE)) begin
      out_data = address_q[7:4] == 4'd0 ? shadow_q[address_q[3:0]] : 8'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= out_data;
    end
  end

  // WRITE HANDSHAKE, RING SIDE
  // Four phases rather than a toggle, so that a reset of either side alone neither makes
  // nor repeats a write.
  assign launch = ring_in_valid && byte_count_q == 2'(DATA_BYTE) && addressed_q && write_q && accepted_q
                  && address_q[7:4] == 4'd0;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      write_request_q <= 1'b0;
      write_addr_q <= '0;
      write_data_q <= '0;
    end else if (launch) begin
      write_request_q <= 1'b1;
      write_addr_q <= address_q[3:0];
      write_data_q <= ring_in_data;
    end else if (write_ack_ring) begin
      write_request_q <= 1'b0;
    end
  end

  // READ REFRESH, RING SIDE
  // Each toggle asks the core for a new copy, which is taken once the core has answered.
  // The first answer after a ring reset may carry a copy made before it, so it is skipped
  // and reads are refused until a newer copy has arrived.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      read_request_q <= 1'b0;
      shadow_primed_q <= 1'b0;
      shadow_fresh_q <= 1'b0;
      shadow_q <= '0;
    end else if (read_ack_ring == read_request_q) begin
      read_request_q <= !read_request_q;
      shadow_primed_q <= 1'b1;
      if (shadow_primed_q) begin
        shadow_fresh_q <= 1'b1;
        shadow_q <= hold_q;
      end
    end
  end

  // SYNCHRONIZERS
  txc_sync #(
    .WIDTH (2)
  ) u_ring_sync (
    .clk (ring_clk),
    .d   ({read_ack_q, write_ack_q}),
    .q   ({read_ack_ring, write_ack_ring})
  );

  txc_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk (clk),
    .d   ({read_request_q, write_request_q}),
    .q   ({read_request_core, write_request_core})
  );

  // CORE SIDE
  // The acknowledges follow the requests through a core reset, so that a reset drops a
  // pending write instead of performing it late.
  always_ff @(posedge clk) begin
    write_ack_q <= write_request_core;
    if (rst || read_request_core != read_ack_q) begin
      read_ack_q <= read_request_core;
      hold_q <= read_values;
    end
  end

  assign write_valid = write_request_core && !write_ack_q && !rst;
  assign write_addr = write_addr_q;
  assign write_data = write_data_q;

endmodule
