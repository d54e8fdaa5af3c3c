module vrf_spine (
  input  logic          clk,
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,

  input  logic          issue_valid,
  input  logic [47:0]   issue_op,

  // partition resets
  output logic          core_rst,
  output logic          ring_rst,
  output logic          ring_core_rst,

  // command broadcast
  output logic          cmd_read,
  output logic          cmd_permute,
  output logic          cmd_write,
  output logic          cmd_commit,
  output logic          cmd_flush,
  output logic [5:0]    cmd_ra,
  output logic [5:0]    cmd_rb,
  output logic [5:0]    cmd_rd,
  output logic [7:0]    cmd_pattern,

  // ring ports and the partition node chain
  input  logic [7:0]    ring_rx_data,
  input  logic          ring_rx_strobe,
  output logic [7:0]    ring_tx_data,
  output logic          ring_tx_strobe,
  output logic [7:0]    node_tx_data,
  output logic          node_tx_strobe,
  input  logic [7:0]    node_rx_data,
  input  logic          node_rx_strobe,

  // middle stages
  input  logic [255:0]  part0_fwd_data,
  input  logic [255:0]  part1_fwd_data,
  input  logic [255:0]  part2_fwd_data,
  input  logic [255:0]  part3_fwd_data,
  input  logic [47:0]   part0_fwd_switch,
  input  logic [47:0]   part1_fwd_switch,
  input  logic [47:0]   part2_fwd_switch,
  input  logic [47:0]   part3_fwd_switch,
  output logic [255:0]  part0_ret_data,
  output logic [255:0]  part1_ret_data,
  output logic [255:0]  part2_ret_data,
  output logic [255:0]  part3_ret_data,

  input  logic          scan_en,
  input  logic [1:0]    scan_in,
  output logic [1:0]    scan_out
);

  logic [17:0] reserved_op_unused;
  logic [1:0]  scan_in_unused;

  assign reserved_op_unused = issue_op[47:30];

  // chains are stitched by the implementation flow
  assign scan_in_unused = scan_in;
  assign scan_out = 2'b00;

  // core reset
  logic core_rst_n_sync;
  logic core_rst_q;

  vrf_sync u_core_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  always_ff @(posedge clk) begin
    core_rst_q <= !core_rst_n_sync;
  end

  assign core_rst = core_rst_q;

  // ring reset
  logic ring_rst_n_sync;
  logic ring_rst_q;

  vrf_sync u_ring_rst_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  always_ff @(posedge ring_clk) begin
    ring_rst_q <= !ring_rst_n_sync;
  end

  assign ring_rst = ring_rst_q;

  // The ring reset crosses into the core only here and goes out with command
  // timing, so all four partitions discard their staged rows at one edge.
  logic flush_sync;
  logic flush_q;

  vrf_sync u_flush_sync (
    .clk (clk),
    .d   (ring_rst_q),
    .q   (flush_sync)
  );

  always_ff @(posedge clk) begin
    flush_q <= flush_sync;
  end

  // core reset into the ring domain
  logic ring_core_rst_sync;
  logic ring_core_rst_q;

  vrf_sync u_ring_core_rst_sync (
    .clk (ring_clk),
    .d   (core_rst_q),
    .q   (ring_core_rst_sync)
  );

  always_ff @(posedge ring_clk) begin
    ring_core_rst_q <= ring_core_rst_sync;
  end

  assign ring_core_rst = ring_core_rst_q;

  // issue register
  logic       issue_valid_q;
  logic       issue_gclk;
  logic       issue_read_q;
  logic       issue_permute_q;
  logic       issue_write_q;
  logic       issue_commit_q;
  logic [5:0] issue_ra_q;
  logic [5:0] issue_rb_q;
  logic [5:0] issue_rd_q;
  logic [7:0] issue_pattern_q;

  always_ff @(posedge clk) begin
    issue_valid_q <= issue_valid && !core_rst_q;
  end

  vrf_clock_gate u_issue_gate (
    .clk     (clk),
    .enable  (issue_valid),
    .scan_en (scan_en),
    .gclk    (issue_gclk)
  );

  always_ff @(posedge issue_gclk) begin
    issue_read_q <= issue_op[0];
    issue_permute_q <= issue_op[1];
    issue_write_q <= issue_op[2];
    issue_commit_q <= issue_op[3];
    issue_ra_q <= issue_op[9:4];
    issue_rb_q <= issue_op[15:10];
    issue_rd_q <= issue_op[21:16];
    issue_pattern_q <= issue_op[29:22];
  end

  // command broadcast
  assign cmd_read = issue_valid_q && issue_read_q;
  assign cmd_permute = issue_valid_q && issue_permute_q;
  assign cmd_write = issue_valid_q && issue_write_q;
  assign cmd_commit = issue_valid_q && issue_commit_q;
  assign cmd_flush = flush_q;
  assign cmd_ra = issue_ra_q;
  assign cmd_rb = issue_rb_q;
  assign cmd_rd = issue_rd_q;
  assign cmd_pattern = issue_pattern_q;

  // permute valid, bit k set at edge Ek
  logic       permute_issued;
  logic [5:1] permute_valid_q;

  assign permute_issued = issue_valid_q && issue_permute_q && !issue_commit_q;

  always_ff @(posedge clk) begin
    if (core_rst_q) begin
      permute_valid_q <= '0;
    end else begin
      permute_valid_q <= {permute_valid_q[4:1], permute_issued};
    end
  end

  // spine input register
  logic              spine_in_gclk;
  logic [3:0][255:0] spine_in_data;
  logic [3:0][47:0]  spine_in_switch;

  vrf_clock_gate u_spine_in_gate (
    .clk     (clk),
    .enable  (permute_valid_q[4]),
    .scan_en (scan_en),
    .gclk    (spine_in_gclk)
  );

  always_ff @(posedge spine_in_gclk) begin
    spine_in_data[0] <= part0_fwd_data;
    spine_in_data[1] <= part1_fwd_data;
    spine_in_data[2] <= part2_fwd_data;
    spine_in_data[3] <= part3_fwd_data;
    spine_in_switch[0] <= part0_fwd_switch;
    spine_in_switch[1] <= part1_fwd_switch;
    spine_in_switch[2] <= part2_fwd_switch;
    spine_in_switch[3] <= part3_fwd_switch;
  end

  // stages 5 to 7
  logic [3:0][255:0] network_out;

  for (genvar j = 0; j < 32; j++) begin : g_slice
    localparam int Pair = j / 2;
    localparam int Source = 2 * (j % 2);

    logic [5:0]      setting;
    logic [3:0][7:0] slice_in;
    logic [3:0][7:0] slice_out;

    // even slices take their settings from partitions 0 and 1, odd ones from 2 and 3
    assign setting = {spine_in_switch[Source + 1][3 * Pair +: 3], spine_in_switch[Source][3 * Pair +: 3]};

    assign slice_in[0] = spine_in_data[0][8 * j +: 8];
    assign slice_in[1] = spine_in_data[1][8 * j +: 8];
    assign slice_in[2] = spine_in_data[2][8 * j +: 8];
    assign slice_in[3] = spine_in_data[3][8 * j +: 8];

    vrf_spine_slice u_slice (
      .fwd     (slice_in),
      .setting (setting),
      .ret     (slice_out)
    );

    assign network_out[0][8 * j +: 8] = slice_out[0];
    assign network_out[1][8 * j +: 8] = slice_out[1];
    assign network_out[2][8 * j +: 8] = slice_out[2];
    assign network_out[3][8 * j +: 8] = slice_out[3];
  end

  // spine output register
  logic              spine_out_gclk;
  logic [3:0][255:0] spine_out_data;

  vrf_clock_gate u_spine_out_gate (
    .clk     (clk),
    .enable  (permute_valid_q[5]),
    .scan_en (scan_en),
    .gclk    (spine_out_gclk)
  );

  always_ff @(posedge spine_out_gclk) begin
    spine_out_data <= network_out;
  end

  assign part0_ret_data = spine_out_data[0];
  assign part1_ret_data = spine_out_data[1];
  assign part2_ret_data = spine_out_data[2];
  assign part3_ret_data = spine_out_data[3];

  // ring input register
  logic [7:0] ring_in_data;
  logic       ring_in_strobe;

  always_ff @(posedge ring_clk) begin
    ring_in_data <= ring_rx_data;
    ring_in_strobe <= ring_rx_strobe && !ring_rst_q;
  end

  assign node_tx_data = ring_in_data;
  assign node_tx_strobe = ring_in_strobe;

  // ring output register
  logic [7:0] ring_out_data;
  logic       ring_out_strobe;

  always_ff @(posedge ring_clk) begin
    ring_out_data <= node_rx_data;
    ring_out_strobe <= node_rx_strobe && !ring_rst_q;
  end

  assign ring_tx_data = ring_out_data;
  assign ring_tx_strobe = ring_out_strobe;

endmodule
