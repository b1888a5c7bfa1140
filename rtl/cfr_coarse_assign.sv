// Coarse pulse assignment
module cfr_coarse_assign (
  input  logic        clk,
  input  logic        en,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        bypass,
  input  logic        in_valid,
  input  logic [23:0] in_weight,
  output logic [1:0]  start,
  output logic [23:0] start_weight,
  output logic        count_peak,
  output logic        count_drop
);

  // Steps that a new pulse still holds its allocator
  localparam logic [7:0] SPAN_LAST = 8'd255;

  logic       clear;
  logic [7:0] remaining_0;
  logic [7:0] remaining_1;
  logic       free_0;
  logic       free_1;
  logic       peak;
  logic       take_0;
  logic       take_1;
  logic       drop;

  // Clear the records in reset and bypass, stream running or not
  assign clear = rst | bypass;

  // Pick the lowest free allocator
  assign free_0 = remaining_0 == 8'd0;
  assign free_1 = remaining_1 == 8'd0;
  assign peak = in_valid & ~bypass;
  assign take_0 = peak & free_0;
  assign take_1 = peak & ~free_0 & free_1;
  assign drop = peak & ~free_0 & ~free_1;

  // Register the decision and count down the spans
  logic decision_clk;

  cfr_clock_gate u_gate_decision (
    .clk        (clk),
    .enable     (en | clear),
    .test_enable(scan_en),
    .gated_clk  (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    if (clear) begin
      start <= '0;
      start_weight <= '0;
      remaining_0 <= '0;
      remaining_1 <= '0;
    end else begin
      start <= {take_1, take_0};
      start_weight <= in_weight;
      remaining_0 <= take_0 ? SPAN_LAST : remaining_0 - {7'd0, ~free_0};
      remaining_1 <= take_1 ? SPAN_LAST : remaining_1 - {7'd0, ~free_1};
    end
  end

  // Pulse the counters once per step
  always_ff @(posedge clk) begin
    count_peak <= en & ~rst & (take_0 | take_1);
    count_drop <= en & ~rst & drop;
  end

endmodule
