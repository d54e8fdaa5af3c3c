module vrf_switch_stage #(
  parameter int ELEMENTS = 32,
  parameter int DIM      = 0
) (
  input  logic [8*ELEMENTS-1:0] data_in,
  input  logic [ELEMENTS/2-1:0] swap,
  output logic [8*ELEMENTS-1:0] data_out
);

  // switch t joins lo (t with a 0 inserted at bit DIM) and lo + 2^DIM
  for (genvar t = 0; t < ELEMENTS/2; t++) begin : g_switch
    localparam int LO = ((t >> DIM) << (DIM + 1)) | (t & ((1 << DIM) - 1));
    localparam int HI = LO + (1 << DIM);

    assign data_out[8*LO +: 8] = swap[t] ? data_in[8*HI +: 8] : data_in[8*LO +: 8];
    assign data_out[8*HI +: 8] = swap[t] ? data_in[8*LO +: 8] : data_in[8*HI +: 8];
  end

endmodule
