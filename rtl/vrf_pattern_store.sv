module vrf_pattern_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         command_permute,
  input  logic         command_commit,
  input  logic         command_flush,
  input  logic [7:0]   command_pattern,

  input  logic         load_row,
  input  logic         check_parity,
  input  logic [7:0]   check_index,
  output logic [233:0] row,

  input  logic         ring_row_request,
  input  logic [7:0]   ring_row_index,
  input  logic [233:0] ring_row_buffer,
  input  logic         ring_parity_clear,

  output logic         row_taken,
  output logic         staged,
  output logic         parity_flag,
  output logic [7:0]   parity_index,
  output logic         parity_clear_ack
);

  // crossings from the ring node
  logic row_request_sync;
  logic parity_clear_sync;

  vrf_sync u_row_request_sync (
    .clk (clk),
    .d   (ring_row_request),
    .q   (row_request_sync)
  );

  vrf_sync u_parity_clear_sync (
    .clk (clk),
    .d   (ring_parity_clear),
    .q   (parity_clear_sync)
  );

  // row handshake, clock side
  logic take_row;

  assign take_row = row_request_sync && !row_taken && !rst && !command_flush;

  always_ff @(posedge clk) begin
    if (rst || command_flush) begin
      row_taken <= 1'b0;
    end else if (take_row) begin
      row_taken <= 1'b1;
    end else if (!row_request_sync) begin
      row_taken <= 1'b0;
    end
  end

  // staged flag
  always_ff @(posedge clk) begin
    if (rst || command_flush) begin
      staged <= 1'b0;
    end else if (take_row) begin
      staged <= 1'b1;
    end else if (command_commit) begin
      staged <= 1'b0;
    end
  end

  // staging register
  // The ring node holds its buffer from the request until the handshake
  // returns to idle, so the buffer is quasi-static when it is taken here.
  logic         gclk_stage;
  logic [7:0]   staged_index;
  logic [233:0] staged_row;

  vrf_clock_gate u_gate_stage (
    .clk     (clk),
    .enable  (take_row),
    .scan_en (scan_en),
    .gclk    (gclk_stage)
  );

  always_ff @(posedge gclk_stage) begin
    staged_index <= ring_row_index;
    staged_row   <= ring_row_buffer;
  end

  // pattern macros
  logic         memory_write;
  logic         memory_enable;
  logic [7:0]   memory_address;
  logic [127:0] read_data_low;
  logic [127:0] read_data_high;
  logic [21:0]  read_data_unused;

  assign memory_write   = command_commit && staged && !command_flush && !rst;
  assign memory_enable  = command_permute || memory_write;
  assign memory_address = command_commit ? staged_index : command_pattern;

  vrf_pattern_ram u_pattern_low (
    .clk          (clk),
    .enable       (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (staged_row[127:0]),
    .read_data    (read_data_low)
  );

  vrf_pattern_ram u_pattern_high (
    .clk          (clk),
    .enable       (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   ({22'd0, staged_row[233:128]}),
    .read_data    (read_data_high)
  );

  assign read_data_unused = read_data_high[127:106];

  // pattern register
  logic gclk_row;

  vrf_clock_gate u_gate_row (
    .clk     (clk),
    .enable  (load_row),
    .scan_en (scan_en),
    .gclk    (gclk_row)
  );

  always_ff @(posedge gclk_row) begin
    row <= {read_data_high[105:0], read_data_low};
  end

  // parity check
  logic [25:0] parity_bad;
  logic        parity_error;
  logic        parity_reset;

  for (genvar b = 0; b < 26; b++) begin : g_parity
    assign parity_bad[b] = ^{row[8*b +: 8], row[208 + b]};
  end

  assign parity_error = check_parity && (|parity_bad);
  assign parity_reset = rst || command_flush || parity_clear_sync;

  // parity flag and index
  // The index is written only when the flag rises, so it stays stable while
  // the ring node may sample it.
  always_ff @(posedge clk) begin
    if (parity_reset) begin
      parity_flag <= 1'b0;
    end else if (parity_error) begin
      parity_flag <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (parity_error && !parity_flag && !parity_reset) begin
      parity_index <= check_index;
    end
  end

  always_ff @(posedge clk) begin
    parity_clear_ack <= parity_clear_sync;
  end

endmodule
