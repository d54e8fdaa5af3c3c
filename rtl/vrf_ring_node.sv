module vrf_ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         ring_core_rst,
  input  logic         scan_en,

  input  logic [7:0]   rx_data,
  input  logic         rx_strobe,
  output logic [7:0]   tx_data,
  output logic         tx_strobe,

  output logic         row_request,
  output logic [7:0]   row_index,
  output logic [233:0] row_buffer,
  input  logic         core_row_taken,
  input  logic         core_staged,

  input  logic         core_parity_flag,
  input  logic [7:0]   core_parity_index,
  output logic         parity_clear,
  input  logic         core_parity_clear_ack
);

  localparam logic [1:0] WRITE_ROW    = 2'd0;
  localparam logic [1:0] READ_STATUS  = 2'd1;
  localparam logic [1:0] CLEAR_STATUS = 2'd2;

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] REQUEST = 2'd1;
  localparam logic [1:0] RELEASE = 2'd2;

  // crossings from the core
  logic row_taken_sync;
  logic staged_sync;
  logic parity_flag_sync;
  logic parity_clear_ack_sync;

  vrf_sync u_row_taken_sync (
    .clk (ring_clk),
    .d   (core_row_taken),
    .q   (row_taken_sync)
  );

  vrf_sync u_staged_sync (
    .clk (ring_clk),
    .d   (core_staged),
    .q   (staged_sync)
  );

  vrf_sync u_parity_flag_sync (
    .clk (ring_clk),
    .d   (core_parity_flag),
    .q   (parity_flag_sync)
  );

  vrf_sync u_parity_clear_ack_sync (
    .clk (ring_clk),
    .d   (core_parity_clear_ack),
    .q   (parity_clear_ack_sync)
  );

  // frame decode
  logic [4:0] remaining;
  logic       collecting;
  logic       answering;
  logic [1:0] state;
  logic       overrun;
  logic       parity_seen;
  logic [7:0] parity_seen_index;
  logic [7:0] slot_index;

  logic       strobe;
  logic       header;
  logic       addressed;
  logic [1:0] command;
  logic       occupied;
  logic       clear_in_progress;
  logic       accept_row;
  logic       refuse_row;
  logic       clear_status;
  logic       take_byte;
  logic       last_byte;
  logic       status_slot;
  logic       index_slot;
  logic [7:0] status_byte;
  logic [7:0] index_byte;
  logic [7:0] tx_next;

  assign strobe    = rx_strobe && !ring_rst;
  assign header    = remaining == 5'd0;
  assign command   = rx_data[7:6];
  assign addressed = rx_data[5:4] == 2'd0;

  assign occupied          = (state != IDLE) || staged_sync;
  assign clear_in_progress = parity_clear || parity_clear_ack_sync;

  assign accept_row   = strobe && header && addressed && command == WRITE_ROW && !occupied && !ring_core_rst;
  assign refuse_row   = strobe && header && addressed && command == WRITE_ROW && occupied && !ring_core_rst;
  assign clear_status = strobe && header && addressed && command == CLEAR_STATUS;

  assign take_byte   = strobe && !header && collecting && !ring_core_rst;
  assign last_byte   = remaining == 5'd1;
  assign status_slot = answering && remaining == 5'd2;
  assign index_slot  = answering && remaining == 5'd1;

  // status bytes
  assign status_byte = ring_core_rst ? 8'h88 : {5'b10000, parity_seen, overrun, occupied};
  assign index_byte  = ring_core_rst ? 8'h00 : parity_seen_index;

  always_comb begin
    tx_next = rx_data;
    if (header) begin
      tx_next[5:4] = rx_data[5:4] - 2'd1;
    end else if (status_slot) begin
      tx_next = status_byte;
    end else if (index_slot) begin
      tx_next = slot_index;
    end
  end

  // ring register
  always_ff @(posedge ring_clk) begin
    tx_data   <= tx_next;
    tx_strobe <= strobe;
  end

  // frame counter
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      remaining <= 5'd0;
    end else if (strobe && header) begin
      case (command)
        WRITE_ROW:   remaining <= 5'd31;
        READ_STATUS: remaining <= 5'd2;
        default:     remaining <= 5'd0;
      endcase
    end else if (strobe) begin
      remaining <= remaining - 5'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst || ring_core_rst) begin
      collecting <= 1'b0;
    end else if (accept_row) begin
      collecting <= 1'b1;
    end else if (take_byte && last_byte) begin
      collecting <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      answering <= 1'b0;
    end else if (strobe && header) begin
      answering <= addressed && command == READ_STATUS;
    end else if (strobe && last_byte) begin
      answering <= 1'b0;
    end
  end

  // the index slot repeats the copy that the status slot showed
  always_ff @(posedge ring_clk) begin
    if (strobe && status_slot) begin
      slot_index <= index_byte;
    end
  end

  // row buffer
  // Bytes are shifted in from the top, so after the last byte the index is
  // in row_index and row byte b in row_buffer[8b+7:8b]. row_tail only holds
  // the ignored bits 7:2 of row byte 29.
  logic       gclk_buffer;
  logic [5:0] row_tail;

  vrf_clock_gate u_gate_buffer (
    .clk     (ring_clk),
    .enable  (take_byte),
    .scan_en (scan_en),
    .gclk    (gclk_buffer)
  );

  always_ff @(posedge gclk_buffer) begin
    row_tail   <= rx_data[7:2];
    row_buffer <= {rx_data[1:0], row_tail, row_buffer[233:8]};
    row_index  <= row_buffer[7:0];
  end

  // row handshake
  always_ff @(posedge ring_clk) begin
    if (ring_rst || ring_core_rst) begin
      state       <= IDLE;
      row_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take_byte && last_byte) begin
            state       <= REQUEST;
            row_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (row_taken_sync) begin
            state       <= RELEASE;
            row_request <= 1'b0;
          end
        end
        default: begin
          if (!row_taken_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // overrun
  always_ff @(posedge ring_clk) begin
    if (ring_rst || clear_status) begin
      overrun <= 1'b0;
    end else if (refuse_row) begin
      overrun <= 1'b1;
    end
  end

  // parity copy and status clear
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      parity_clear <= 1'b0;
    end else if (clear_status) begin
      parity_clear <= 1'b1;
    end else if (parity_clear_ack_sync) begin
      parity_clear <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst || ring_core_rst || clear_status || clear_in_progress) begin
      parity_seen       <= 1'b0;
      parity_seen_index <= 8'd0;
    end else if (parity_flag_sync && !parity_seen) begin
      parity_seen       <= 1'b1;
      parity_seen_index <= core_parity_index;
    end
  end

endmodule
