// Stream ingress and egress
module cfr_ingress #(
  parameter int LEAVES = 19
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [31:0]       s_axis_tdata,
  input  logic              s_axis_tvalid,
  output logic [LEAVES-1:0] en_leaf,
  output logic [31:0]       sample,
  input  logic              out_en,
  input  logic [31:0]       in_result,
  input  logic              force_zero,
  output logic [31:0]       m_axis_tdata,
  output logic              m_axis_tvalid
);

  // Each branch register drives at most eight leaves
  localparam int BRANCHES = (LEAVES + 8) / 8;

  // Capture the input sample
  // The port register runs on the free clock with an enable. Behind a gated clock it would take
  // the port one edge late in a cycle-based simulation that drives the port on the same edge.
  logic [31:0] input_data;
  logic        input_valid;

  always_ff @(posedge clk) begin
    if (s_axis_tvalid) begin
      input_data <= s_axis_tdata;
    end
  end

  // Drop samples in reset
  always_ff @(posedge clk) begin
    input_valid <= s_axis_tvalid & ~rst;
  end

  // Fan the enable out to the branches
  // The tree is emptied in reset, so that no step reaches a unit after its own reset ends.
  logic [BRANCHES-1:0] en_branch;
  logic [BRANCHES-1:0] reset_branch;

  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_branch
    (* keep *)
    always_ff @(posedge clk) begin
      en_branch[branch] <= input_valid & ~rst;
      reset_branch[branch] <= rst;
    end
  end

  logic        branch_clk;
  logic [31:0] branch_data;

  cfr_clock_gate u_gate_branch (
    .clk        (clk),
    .enable     (input_valid),
    .test_enable(scan_en),
    .gated_clk  (branch_clk)
  );

  always_ff @(posedge branch_clk) begin
    branch_data <= input_data;
  end

  // Fan the enable out to the leaves
  // The last leaf is the ingress's own, for the sample register.
  logic [LEAVES:0] en_all;

  for (genvar leaf = 0; leaf <= LEAVES; leaf++) begin : g_leaf
    (* keep *)
    always_ff @(posedge clk) begin
      en_all[leaf] <= en_branch[leaf / 8] & ~reset_branch[leaf / 8];
    end
  end

  assign en_leaf = en_all[LEAVES-1:0];

  logic        leaf_clk;
  logic [31:0] leaf_data;

  cfr_clock_gate u_gate_leaf (
    .clk        (clk),
    .enable     (en_branch[BRANCHES - 1]),
    .test_enable(scan_en),
    .gated_clk  (leaf_clk)
  );

  always_ff @(posedge leaf_clk) begin
    leaf_data <= branch_data;
  end

  // Register the sample for the units
  // The units take this register at each step, so at their first step after a core reset it
  // stands for sample -1 and must be 0. Its own copy of the reset clears it, one edge after the
  // core reset and before the first step.
  logic sample_clk;
  logic sample_reset;

  (* keep *)
  always_ff @(posedge clk) begin
    sample_reset <= rst;
  end

  cfr_clock_gate u_gate_sample (
    .clk        (clk),
    .enable     (en_all[LEAVES] | sample_reset),
    .test_enable(scan_en),
    .gated_clk  (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= sample_reset ? '0 : leaf_data;
  end

  // Carry the result to the east edge
  logic        egress_clk;
  logic [31:0] egress_data;

  cfr_clock_gate u_gate_egress (
    .clk        (clk),
    .enable     (out_en),
    .test_enable(scan_en),
    .gated_clk  (egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    egress_data <= in_result;
  end

  // Register the output, zero until sample 0 arrives
  logic output_clk;

  cfr_clock_gate u_gate_output (
    .clk        (clk),
    .enable     (out_en),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= force_zero ? '0 : egress_data;
  end

  always_ff @(posedge clk) begin
    m_axis_tvalid <= out_en;
  end

endmodule
