`timescale 1ns/1ps

module vrf_xcheck_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         issue_valid = 1'b0;
  logic [47:0]  issue_op = 'x;
  logic [255:0] lane_result [4];
  logic [31:0]  lane_byte_en [4];
  logic [7:0]   ring_rx_data = 'x;
  logic         ring_rx_strobe = 1'b0;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = 'x;
  logic [255:0] lane_opa [4];
  logic [255:0] lane_opb [4];
  logic [7:0]   ring_tx_data;
  logic         ring_tx_strobe;
  logic [9:0]   scan_out;
  int           unknown = 0;
  int           samples = 0;

  always #0.452 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  initial begin
    for (int p = 0; p < 4; p++) begin
      lane_result[p]  = 'x;
      lane_byte_en[p] = 'x;
    end
  end

  vrf_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .issue_valid    (issue_valid),
    .issue_op       (issue_op),
    .lane0_opa      (lane_opa[0]),
    .lane0_opb      (lane_opb[0]),
    .lane0_result   (lane_result[0]),
    .lane0_byte_en  (lane_byte_en[0]),
    .lane1_opa      (lane_opa[1]),
    .lane1_opb      (lane_opb[1]),
    .lane1_result   (lane_result[1]),
    .lane1_byte_en  (lane_byte_en[1]),
    .lane2_opa      (lane_opa[2]),
    .lane2_opb      (lane_opb[2]),
    .lane2_result   (lane_result[2]),
    .lane2_byte_en  (lane_byte_en[2]),
    .lane3_opa      (lane_opa[3]),
    .lane3_opb      (lane_opb[3]),
    .lane3_result   (lane_result[3]),
    .lane3_byte_en  (lane_byte_en[3]),
    .ring_rx_data   (ring_rx_data),
    .ring_rx_strobe (ring_rx_strobe),
    .ring_tx_data   (ring_tx_data),
    .ring_tx_strobe (ring_tx_strobe),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // control outputs sampled on both clocks once the resets have acted
  logic checking = 1'b0;

  always @(posedge ring_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(ring_tx_strobe) || $isunknown(scan_out)) begin
        unknown++;
        $display("XCHECK unknown control output at %t: ring_tx_strobe=%b scan_out=%b", $time, ring_tx_strobe, scan_out);
      end
    end
  end

  initial begin
    // both resets at their minimum length, every data input unknown
    repeat (64) @(posedge clk);
    repeat (6) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    checking = 1'b1;

    // idle, then no-operation issues with unknown fields
    repeat (20) @(posedge ring_clk);
    @(negedge clk);
    issue_valid = 1'b1;
    issue_op = {{18{1'bx}}, 30'b0} | {48{1'bx}} & 48'hffff_ffff_fff0;
    repeat (200) @(negedge clk);
    issue_valid = 1'b0;
    repeat (20) @(posedge ring_clk);

    if (unknown == 0 && samples > 0) begin
      $display("XCHECK PASS %0d samples", samples);
    end else begin
      $display("XCHECK FAIL %0d of %0d samples unknown", unknown, samples);
    end
    $finish;
  end

endmodule
