module vrf_local_network #(
  parameter bit RETURN = 1'b0
) (
  input  logic [255:0] data_in,
  input  logic [79:0]  settings,
  output logic [255:0] data_out
);

  logic [255:0] level [0:5];

  assign level[0] = data_in;

  // outbound stages 0..4 use dimensions 0..4, return stages 8..12 use 4..0
  for (genvar k = 0; k < 5; k++) begin : g_stage
    localparam int DIM = RETURN ? 4 - k : k;

    vrf_switch_stage #(
      .ELEMENTS (32),
      .DIM      (DIM)
    ) u_stage (
      .data_in  (level[k]),
      .swap     (settings[16*k +: 16]),
      .data_out (level[k+1])
    );
  end

  assign data_out = level[5];

endmodule
