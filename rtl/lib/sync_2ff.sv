// =============================================================================
// sync_2ff.sv : two-stage synchronizer without reset
// =============================================================================

module sync_2ff (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // No reset on either stage, so a reset of the receiving domain never
  // produces an edge that the sending domain did not make.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
