module vrf_partition (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst,
  input  logic         ring_rst,
  input  logic         ring_core_rst,

  input  logic         cmd_read,
  input  logic         cmd_permute,
  input  logic         cmd_write,
  input  logic         cmd_commit,
  input  logic         cmd_flush,
  input  logic [5:0]   cmd_ra,
  input  logic [5:0]   cmd_rb,
  input  logic [5:0]   cmd_rd,
  input  logic [7:0]   cmd_pattern,

  input  logic [7:0]   ring_rx_data,
  input  logic         ring_rx_strobe,
  output logic [7:0]   ring_tx_data,
  output logic         ring_tx_strobe,

  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  output logic [255:0] lane_opa,
  output logic [255:0] lane_opb,
  input  logic [255:0] lane_result,
  input  logic [31:0]  lane_byte_en,

  output logic [255:0] fwd_data,
  output logic [47:0]  fwd_switch,
  input  logic [255:0] ret_data,

  input  logic [255:0] thru_fwd_data_in,
  input  logic [47:0]  thru_fwd_switch_in,
  output logic [255:0] thru_ret_data_out,
  output logic [255:0] thru_fwd_data_out,
  output logic [47:0]  thru_fwd_switch_out,
  input  logic [255:0] thru_ret_data_in
);

  // command register (E1)
  logic       command_read;
  logic       command_permute;
  logic       command_write;
  logic       command_commit;
  logic       command_flush;
  logic [5:0] command_ra;
  logic [5:0] command_rb;
  logic [5:0] command_rd;
  logic [7:0] command_pattern;

  always_ff @(posedge clk) begin
    command_read    <= cmd_read && !rst;
    command_permute <= cmd_permute && !rst;
    command_write   <= cmd_write && !rst;
    command_commit  <= cmd_commit && !rst;
    command_flush   <= cmd_flush && !rst;
    command_ra      <= cmd_ra;
    command_rb      <= cmd_rb;
    command_rd      <= cmd_rd;
    command_pattern <= cmd_pattern;
  end

  // a commit takes the pattern store port and cancels a permute
  logic permute_e1;
  logic lane_write_e1;
  logic read_a_e1;

  assign permute_e1    = command_permute && !command_commit;
  assign lane_write_e1 = command_write && !permute_e1;
  assign read_a_e1     = command_read || permute_e1;

  // control pipeline (index = edge at which the stage is loaded)
  logic       read_a_e2;
  logic       read_b_e2;
  logic [5:0] address_a_e2;
  logic [5:0] address_b_e2;
  logic       permute    [2:7];
  logic       lane_write [2:7];
  logic [5:0] rd         [2:7];
  logic [7:0] pattern    [2:3];

  always_ff @(posedge clk) begin
    read_a_e2     <= read_a_e1 && !rst;
    read_b_e2     <= command_read && !rst;
    address_a_e2  <= command_ra;
    address_b_e2  <= command_rb;
    permute[2]    <= permute_e1 && !rst;
    lane_write[2] <= lane_write_e1 && !rst;
    rd[2]         <= command_rd;
    pattern[2]    <= command_pattern;
    pattern[3]    <= pattern[2];
    for (int k = 3; k <= 7; k++) begin
      permute[k]    <= permute[k-1] && !rst;
      lane_write[k] <= lane_write[k-1] && !rst;
      rd[k]         <= rd[k-1];
    end
  end

  // register file
  logic [255:0] write_data;
  logic [31:0]  write_byte_mask;
  logic         write_enable;

  vrf_banks u_banks (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_enable_a     (read_a_e1),
    .read_address_a    (command_ra),
    .read_enable_b     (command_read),
    .read_address_b    (command_rb),
    .capture_a         (read_a_e2),
    .capture_address_a (address_a_e2),
    .capture_b         (read_b_e2),
    .capture_address_b (address_b_e2),
    .write_enable      (write_enable),
    .write_address     (rd[7]),
    .write_byte_mask   (write_byte_mask),
    .write_data        (write_data),
    .operand_a         (lane_opa),
    .operand_b         (lane_opb)
  );

  // pattern store and ring node
  logic [233:0] row;
  logic [25:0]  row_parity_unused;
  logic         ring_row_request;
  logic [7:0]   ring_row_index;
  logic [233:0] ring_row_buffer;
  logic         ring_parity_clear;
  logic         core_row_taken;
  logic         core_staged;
  logic         core_parity_flag;
  logic [7:0]   core_parity_index;
  logic         core_parity_clear_ack;

  assign row_parity_unused = row[233:208];

  vrf_pattern_store u_pattern_store (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .command_permute   (permute_e1),
    .command_commit    (command_commit),
    .command_flush     (command_flush),
    .command_pattern   (command_pattern),
    .load_row          (permute[2]),
    .check_parity      (permute[3]),
    .check_index       (pattern[3]),
    .row               (row),
    .ring_row_request  (ring_row_request),
    .ring_row_index    (ring_row_index),
    .ring_row_buffer   (ring_row_buffer),
    .ring_parity_clear (ring_parity_clear),
    .row_taken         (core_row_taken),
    .staged            (core_staged),
    .parity_flag       (core_parity_flag),
    .parity_index      (core_parity_index),
    .parity_clear_ack  (core_parity_clear_ack)
  );

  vrf_ring_node u_ring_node (
    .ring_clk              (ring_clk),
    .ring_rst              (ring_rst),
    .ring_core_rst         (ring_core_rst),
    .scan_en               (scan_en),
    .rx_data               (ring_rx_data),
    .rx_strobe             (ring_rx_strobe),
    .tx_data               (ring_tx_data),
    .tx_strobe             (ring_tx_strobe),
    .row_request           (ring_row_request),
    .row_index             (ring_row_index),
    .row_buffer            (ring_row_buffer),
    .core_row_taken        (core_row_taken),
    .core_staged           (core_staged),
    .core_parity_flag      (core_parity_flag),
    .core_parity_index     (core_parity_index),
    .parity_clear          (ring_parity_clear),
    .core_parity_clear_ack (core_parity_clear_ack)
  );

  // outbound stages 0..4
  logic [255:0] outbound;

  vrf_local_network #(
    .RETURN (1'b0)
  ) u_outbound (
    .data_in  (lane_opa),
    .settings (row[79:0]),
    .data_out (outbound)
  );

  // forward register (E4)
  logic gclk_forward;

  vrf_clock_gate u_gate_forward (
    .clk     (clk),
    .enable  (permute[3]),
    .scan_en (scan_en),
    .gclk    (gclk_forward)
  );

  always_ff @(posedge gclk_forward) begin
    fwd_data   <= outbound;
    fwd_switch <= row[207:160];
  end

  // return settings (E4..E7)
  logic [79:0] settings_e4;
  logic [79:0] settings_e5;
  logic [79:0] settings_e6;
  logic [79:0] settings_e7;
  logic        gclk_settings [4:7];

  for (genvar k = 4; k <= 7; k++) begin : g_settings_gate
    vrf_clock_gate u_gate (
      .clk     (clk),
      .enable  (permute[k-1]),
      .scan_en (scan_en),
      .gclk    (gclk_settings[k])
    );
  end

  always_ff @(posedge gclk_settings[4]) begin
    settings_e4 <= row[159:80];
  end

  always_ff @(posedge gclk_settings[5]) begin
    settings_e5 <= settings_e4;
  end

  always_ff @(posedge gclk_settings[6]) begin
    settings_e6 <= settings_e5;
  end

  always_ff @(posedge gclk_settings[7]) begin
    settings_e7 <= settings_e6;
  end

  // return register (E7)
  logic         gclk_return;
  logic [255:0] return_data;

  vrf_clock_gate u_gate_return (
    .clk     (clk),
    .enable  (permute[6]),
    .scan_en (scan_en),
    .gclk    (gclk_return)
  );

  always_ff @(posedge gclk_return) begin
    return_data <= ret_data;
  end

  // lane result register (E7)
  logic         gclk_lane;
  logic [255:0] lane_data;
  logic [31:0]  lane_mask;

  vrf_clock_gate u_gate_lane (
    .clk     (clk),
    .enable  (lane_write[6]),
    .scan_en (scan_en),
    .gclk    (gclk_lane)
  );

  always_ff @(posedge gclk_lane) begin
    lane_data <= lane_result;
    lane_mask <= lane_byte_en;
  end

  // return stages 8..12
  logic [255:0] network_result;

  vrf_local_network #(
    .RETURN (1'b1)
  ) u_return (
    .data_in  (return_data),
    .settings (settings_e7),
    .data_out (network_result)
  );

  // write select (E8)
  // a reset seen in the cycle before E8 cancels the write
  assign write_enable    = (permute[7] || lane_write[7]) && !rst;
  assign write_data      = permute[7] ? network_result : lane_data;
  assign write_byte_mask = lane_mask | {32{permute[7]}};

  // feedthroughs
  assign thru_fwd_data_out   = thru_fwd_data_in;
  assign thru_fwd_switch_out = thru_fwd_switch_in;
  assign thru_ret_data_out   = thru_ret_data_in;

  // chains are stitched by the implementation flow
  logic [1:0] scan_in_unused;

  assign scan_in_unused = scan_in;
  assign scan_out       = 2'b00;

endmodule
