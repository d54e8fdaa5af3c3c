module vrf_spine_slice (
  input  logic [3:0][7:0] fwd,
  input  logic [5:0]      setting,
  output logic [3:0][7:0] ret
);

  logic [3:0][7:0] stage5;
  logic [3:0][7:0] stage6;

  // stage 5, dimension 5
  assign stage5[0] = setting[0] ? fwd[1] : fwd[0];
  assign stage5[1] = setting[0] ? fwd[0] : fwd[1];
  assign stage5[2] = setting[1] ? fwd[3] : fwd[2];
  assign stage5[3] = setting[1] ? fwd[2] : fwd[3];

  // stage 6, dimension 6
  assign stage6[0] = setting[2] ? stage5[2] : stage5[0];
  assign stage6[2] = setting[2] ? stage5[0] : stage5[2];
  assign stage6[1] = setting[3] ? stage5[3] : stage5[1];
  assign stage6[3] = setting[3] ? stage5[1] : stage5[3];

  // stage 7, dimension 5
  assign ret[0] = setting[4] ? stage6[1] : stage6[0];
  assign ret[1] = setting[4] ? stage6[0] : stage6[1];
  assign ret[2] = setting[5] ? stage6[3] : stage6[2];
  assign ret[3] = setting[5] ? stage6[2] : stage6[3];

endmodule
