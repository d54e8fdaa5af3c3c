module vrf_top (
  input  logic          clk,
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,

  input  logic          issue_valid,
  input  logic [47:0]   issue_op,

  output logic [255:0]  lane0_opa,
  output logic [255:0]  lane0_opb,
  input  logic [255:0]  lane0_result,
  input  logic [31:0]   lane0_byte_en,

  output logic [255:0]  lane1_opa,
  output logic [255:0]  lane1_opb,
  input  logic [255:0]  lane1_result,
  input  logic [31:0]   lane1_byte_en,

  output logic [255:0]  lane2_opa,
  output logic [255:0]  lane2_opb,
  input  logic [255:0]  lane2_result,
  input  logic [31:0]   lane2_byte_en,

  output logic [255:0]  lane3_opa,
  output logic [255:0]  lane3_opb,
  input  logic [255:0]  lane3_result,
  input  logic [31:0]   lane3_byte_en,

  input  logic [7:0]    ring_rx_data,
  input  logic          ring_rx_strobe,
  output logic [7:0]    ring_tx_data,
  output logic          ring_tx_strobe,

  input  logic          scan_en,
  input  logic [9:0]    scan_in,
  output logic [9:0]    scan_out
);

  logic         core_rst;
  logic         ring_rst;
  logic         ring_core_rst;
  logic         cmd_read;
  logic         cmd_permute;
  logic         cmd_write;
  logic         cmd_commit;
  logic         cmd_flush;
  logic [5:0]   cmd_ra;
  logic [5:0]   cmd_rb;
  logic [5:0]   cmd_rd;
  logic [7:0]   cmd_pattern;

  // ring link k enters partition k, link 4 returns to the spine
  logic [4:0][7:0] ring_link_data;
  logic [4:0]      ring_link_strobe;

  // own buses of each partition
  logic [255:0] part0_fwd_data;
  logic [255:0] part1_fwd_data;
  logic [255:0] part2_fwd_data;
  logic [255:0] part3_fwd_data;
  logic [47:0]  part0_fwd_switch;
  logic [47:0]  part1_fwd_switch;
  logic [47:0]  part2_fwd_switch;
  logic [47:0]  part3_fwd_switch;
  logic [255:0] part0_ret_data;
  logic [255:0] part1_ret_data;
  logic [255:0] part2_ret_data;
  logic [255:0] part3_ret_data;

  // outer partition buses between an inner partition and the spine
  logic [255:0] thru0_fwd_data;
  logic [255:0] thru3_fwd_data;
  logic [47:0]  thru0_fwd_switch;
  logic [47:0]  thru3_fwd_switch;
  logic [255:0] thru0_ret_data;
  logic [255:0] thru3_ret_data;

  vrf_spine u_spine (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .issue_valid      (issue_valid),
    .issue_op         (issue_op),
    .core_rst         (core_rst),
    .ring_rst         (ring_rst),
    .ring_core_rst    (ring_core_rst),
    .cmd_read         (cmd_read),
    .cmd_permute      (cmd_permute),
    .cmd_write        (cmd_write),
    .cmd_commit       (cmd_commit),
    .cmd_flush        (cmd_flush),
    .cmd_ra           (cmd_ra),
    .cmd_rb           (cmd_rb),
    .cmd_rd           (cmd_rd),
    .cmd_pattern      (cmd_pattern),
    .ring_rx_data     (ring_rx_data),
    .ring_rx_strobe   (ring_rx_strobe),
    .ring_tx_data     (ring_tx_data),
    .ring_tx_strobe   (ring_tx_strobe),
    .node_tx_data     (ring_link_data[0]),
    .node_tx_strobe   (ring_link_strobe[0]),
    .node_rx_data     (ring_link_data[4]),
    .node_rx_strobe   (ring_link_strobe[4]),
    .part0_fwd_data   (thru0_fwd_data),
    .part1_fwd_data   (part1_fwd_data),
    .part2_fwd_data   (part2_fwd_data),
    .part3_fwd_data   (thru3_fwd_data),
    .part0_fwd_switch (thru0_fwd_switch),
    .part1_fwd_switch (part1_fwd_switch),
    .part2_fwd_switch (part2_fwd_switch),
    .part3_fwd_switch (thru3_fwd_switch),
    .part0_ret_data   (thru0_ret_data),
    .part1_ret_data   (part1_ret_data),
    .part2_ret_data   (part2_ret_data),
    .part3_ret_data   (thru3_ret_data),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8])
  );

  // outer partitions reach the spine through the thru_ ports of 1 and 2

  vrf_partition u_partition0 (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst                 (core_rst),
    .ring_rst            (ring_rst),
    .ring_core_rst       (ring_core_rst),
    .cmd_read            (cmd_read),
    .cmd_permute         (cmd_permute),
    .cmd_write           (cmd_write),
    .cmd_commit          (cmd_commit),
    .cmd_flush           (cmd_flush),
    .cmd_ra              (cmd_ra),
    .cmd_rb              (cmd_rb),
    .cmd_rd              (cmd_rd),
    .cmd_pattern         (cmd_pattern),
    .ring_rx_data        (ring_link_data[0]),
    .ring_rx_strobe      (ring_link_strobe[0]),
    .ring_tx_data        (ring_link_data[1]),
    .ring_tx_strobe      (ring_link_strobe[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[1:0]),
    .scan_out            (scan_out[1:0]),
    .lane_opa            (lane0_opa),
    .lane_opb            (lane0_opb),
    .lane_result         (lane0_result),
    .lane_byte_en        (lane0_byte_en),
    .fwd_data            (part0_fwd_data),
    .fwd_switch          (part0_fwd_switch),
    .ret_data            (part0_ret_data),
    .thru_fwd_data_in    (256'b0),
    .thru_fwd_switch_in  (48'b0),
    .thru_ret_data_out   (),
    .thru_fwd_data_out   (),
    .thru_fwd_switch_out (),
    .thru_ret_data_in    (256'b0)
  );

  vrf_partition u_partition1 (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst                 (core_rst),
    .ring_rst            (ring_rst),
    .ring_core_rst       (ring_core_rst),
    .cmd_read            (cmd_read),
    .cmd_permute         (cmd_permute),
    .cmd_write           (cmd_write),
    .cmd_commit          (cmd_commit),
    .cmd_flush           (cmd_flush),
    .cmd_ra              (cmd_ra),
    .cmd_rb              (cmd_rb),
    .cmd_rd              (cmd_rd),
    .cmd_pattern         (cmd_pattern),
    .ring_rx_data        (ring_link_data[1]),
    .ring_rx_strobe      (ring_link_strobe[1]),
    .ring_tx_data        (ring_link_data[2]),
    .ring_tx_strobe      (ring_link_strobe[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:2]),
    .scan_out            (scan_out[3:2]),
    .lane_opa            (lane1_opa),
    .lane_opb            (lane1_opb),
    .lane_result         (lane1_result),
    .lane_byte_en        (lane1_byte_en),
    .fwd_data            (part1_fwd_data),
    .fwd_switch          (part1_fwd_switch),
    .ret_data            (part1_ret_data),
    .thru_fwd_data_in    (part0_fwd_data),
    .thru_fwd_switch_in  (part0_fwd_switch),
    .thru_ret_data_out   (part0_ret_data),
    .thru_fwd_data_out   (thru0_fwd_data),
    .thru_fwd_switch_out (thru0_fwd_switch),
    .thru_ret_data_in    (thru0_ret_data)
  );

  vrf_partition u_partition2 (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst                 (core_rst),
    .ring_rst            (ring_rst),
    .ring_core_rst       (ring_core_rst),
    .cmd_read            (cmd_read),
    .cmd_permute         (cmd_permute),
    .cmd_write           (cmd_write),
    .cmd_commit          (cmd_commit),
    .cmd_flush           (cmd_flush),
    .cmd_ra              (cmd_ra),
    .cmd_rb              (cmd_rb),
    .cmd_rd              (cmd_rd),
    .cmd_pattern         (cmd_pattern),
    .ring_rx_data        (ring_link_data[2]),
    .ring_rx_strobe      (ring_link_strobe[2]),
    .ring_tx_data        (ring_link_data[3]),
    .ring_tx_strobe      (ring_link_strobe[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[5:4]),
    .scan_out            (scan_out[5:4]),
    .lane_opa            (lane2_opa),
    .lane_opb            (lane2_opb),
    .lane_result         (lane2_result),
    .lane_byte_en        (lane2_byte_en),
    .fwd_data            (part2_fwd_data),
    .fwd_switch          (part2_fwd_switch),
    .ret_data            (part2_ret_data),
    .thru_fwd_data_in    (part3_fwd_data),
    .thru_fwd_switch_in  (part3_fwd_switch),
    .thru_ret_data_out   (part3_ret_data),
    .thru_fwd_data_out   (thru3_fwd_data),
    .thru_fwd_switch_out (thru3_fwd_switch),
    .thru_ret_data_in    (thru3_ret_data)
  );

  vrf_partition u_partition3 (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst                 (core_rst),
    .ring_rst            (ring_rst),
    .ring_core_rst       (ring_core_rst),
    .cmd_read            (cmd_read),
    .cmd_permute         (cmd_permute),
    .cmd_write           (cmd_write),
    .cmd_commit          (cmd_commit),
    .cmd_flush           (cmd_flush),
    .cmd_ra              (cmd_ra),
    .cmd_rb              (cmd_rb),
    .cmd_rd              (cmd_rd),
    .cmd_pattern         (cmd_pattern),
    .ring_rx_data        (ring_link_data[3]),
    .ring_rx_strobe      (ring_link_strobe[3]),
    .ring_tx_data        (ring_link_data[4]),
    .ring_tx_strobe      (ring_link_strobe[4]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:6]),
    .scan_out            (scan_out[7:6]),
    .lane_opa            (lane3_opa),
    .lane_opb            (lane3_opb),
    .lane_result         (lane3_result),
    .lane_byte_en        (lane3_byte_en),
    .fwd_data            (part3_fwd_data),
    .fwd_switch          (part3_fwd_switch),
    .ret_data            (part3_ret_data),
    .thru_fwd_data_in    (256'b0),
    .thru_fwd_switch_in  (48'b0),
    .thru_ret_data_out   (),
    .thru_fwd_data_out   (),
    .thru_fwd_switch_out (),
    .thru_ret_data_in    (256'b0)
  );

endmodule
