// Core reset synchronizer
module cfr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic stage1_q;
  logic stage2_q;

  // Sample the raw reset, then settle
  always_ff @(posedge clk) begin
    stage1_q <= ~rst_n;
    stage2_q <= stage1_q;
  end

  assign reset = stage2_q;

endmodule
