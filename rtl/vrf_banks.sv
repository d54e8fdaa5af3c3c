module vrf_banks (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         read_enable_a,
  input  logic [5:0]   read_address_a,
  input  logic         read_enable_b,
  input  logic [5:0]   read_address_b,

  input  logic         capture_a,
  input  logic [5:0]   capture_address_a,
  input  logic         capture_b,
  input  logic [5:0]   capture_address_b,

  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [31:0]  write_byte_mask,
  input  logic [255:0] write_data,

  output logic [255:0] operand_a,
  output logic [255:0] operand_b
);

  logic [255:0] write_mask;
  logic [255:0] read_data_a;
  logic [255:0] read_data_b;

  for (genvar b = 0; b < 32; b++) begin : g_mask
    assign write_mask[8*b +: 8] = {8{write_byte_mask[b]}};
  end

  // copy a serves port a, copy b serves port b, both are written
  for (genvar i = 0; i < 4; i++) begin : g_bank
    vrf_bank_ram u_bank_a (
      .clk           (clk),
      .read_enable   (read_enable_a),
      .read_address  (read_address_a),
      .read_data     (read_data_a[64*i +: 64]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*i +: 64]),
      .write_mask    (write_mask[64*i +: 64])
    );

    vrf_bank_ram u_bank_b (
      .clk           (clk),
      .read_enable   (read_enable_b),
      .read_address  (read_address_b),
      .read_data     (read_data_b[64*i +: 64]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*i +: 64]),
      .write_mask    (write_mask[64*i +: 64])
    );
  end

  // bypass register
  // The macros return the old word when a read meets a write to the same
  // word at one edge, so the write of that edge is kept here for the merge.
  logic         bypass_enable;
  logic [5:0]   bypass_address;
  logic [31:0]  bypass_mask;
  logic [255:0] bypass_data;

  logic gclk_bypass;

  vrf_clock_gate u_gate_bypass (
    .clk     (clk),
    .enable  (write_enable),
    .scan_en (scan_en),
    .gclk    (gclk_bypass)
  );

  always_ff @(posedge clk) begin
    bypass_enable <= write_enable;
  end

  always_ff @(posedge gclk_bypass) begin
    bypass_address <= write_address;
    bypass_mask    <= write_byte_mask;
    bypass_data    <= write_data;
  end

  // bypass merge
  logic         hit_a;
  logic         hit_b;
  logic [31:0]  select_a;
  logic [31:0]  select_b;
  logic [255:0] merge_a;
  logic [255:0] merge_b;

  assign hit_a = bypass_enable && (bypass_address == capture_address_a);
  assign hit_b = bypass_enable && (bypass_address == capture_address_b);

  assign select_a = bypass_mask & {32{hit_a}};
  assign select_b = bypass_mask & {32{hit_b}};

  for (genvar b = 0; b < 32; b++) begin : g_merge
    assign merge_a[8*b +: 8] = select_a[b] ? bypass_data[8*b +: 8] : read_data_a[8*b +: 8];
    assign merge_b[8*b +: 8] = select_b[b] ? bypass_data[8*b +: 8] : read_data_b[8*b +: 8];
  end

  // operand capture
  logic gclk_a;
  logic gclk_b;

  vrf_clock_gate u_gate_a (
    .clk     (clk),
    .enable  (capture_a),
    .scan_en (scan_en),
    .gclk    (gclk_a)
  );

  vrf_clock_gate u_gate_b (
    .clk     (clk),
    .enable  (capture_b),
    .scan_en (scan_en),
    .gclk    (gclk_b)
  );

  always_ff @(posedge gclk_a) begin
    operand_a <= merge_a;
  end

  always_ff @(posedge gclk_b) begin
    operand_b <= merge_b;
  end

endmodule
