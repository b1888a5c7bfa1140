// Peak weight
module cfr_weight #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 en,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [15:0]          in_root,
  input  logic [3:0]           in_shift,
  input  logic [31:0]          in_sample,
  input  logic [15:0]          in_threshold,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [23:0]          out_weight,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Round half to even by 2^20 and saturate to 12 bits
  function automatic logic [11:0] round_weight(input logic signed [32:0] value);
    logic signed [12:0] quotient;
    logic               round_up;
    logic signed [13:0] rounded;
    quotient = 13'(value >>> 20);
    round_up = value[19] & ((|value[18:0]) | quotient[0]);
    rounded = 14'(quotient) + 14'(round_up);
    if (rounded > 14'sd2047) begin
      return 12'h7FF;
    end
    if (rounded < -14'sd2048) begin
      return 12'h800;
    end
    return rounded[11:0];
  endfunction

  // Scale T r by 2^(k - 14)
  logic [31:0] threshold_root;
  logic [46:0] scaled;
  logic [32:0] ratio;
  logic [15:0] gain_next;

  assign threshold_root = in_threshold * in_root;
  assign scaled = {15'd0, threshold_root} << in_shift;
  assign ratio = scaled[46:14];

  // Form 1 - T r, clamped to [0, 65535]
  always_comb begin
    if (ratio[32:16] != '0) begin
      gain_next = 16'd0;
    end else if (ratio[15:0] == '0) begin
      gain_next = 16'hFFFF;
    end else begin
      gain_next = 16'd0 - ratio[15:0];
    end
  end

  // Register the gain
  logic        gain_clk;
  logic        gain_valid;
  logic [15:0] gain;

  cfr_clock_gate u_gate_gain (
    .clk        (clk),
    .enable     (en | rst),
    .test_enable(scan_en),
    .gated_clk  (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (rst) begin
      gain_valid <= 1'b0;
      gain <= '0;
    end else begin
      gain_valid <= in_valid;
      gain <= gain_next;
    end
  end

  logic                 carry_clk;
  logic [31:0]          carry_sample;
  logic [TAG_WIDTH-1:0] carry_tag;

  cfr_clock_gate u_gate_carry (
    .clk        (clk),
    .enable     (en | rst),
    .test_enable(scan_en),
    .gated_clk  (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    if (rst) begin
      carry_sample <= '0;
      carry_tag <= '0;
    end else begin
      carry_sample <= in_sample;
      carry_tag <= in_tag;
    end
  end

  // Scale the sample by the gain
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [16:0] gain_signed;
  logic signed [32:0] scaled_i;
  logic signed [32:0] scaled_q;

  assign sample_i = carry_sample[15:0];
  assign sample_q = carry_sample[31:16];
  assign gain_signed = {1'b0, gain};
  assign scaled_i = sample_i * gain_signed;
  assign scaled_q = sample_q * gain_signed;

  // Register the weight
  logic weight_clk;

  cfr_clock_gate u_gate_weight (
    .clk        (clk),
    .enable     (en | rst),
    .test_enable(scan_en),
    .gated_clk  (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_weight <= '0;
      out_tag <= '0;
    end else begin
      out_valid <= gain_valid;
      out_weight <= {round_weight(scaled_q), round_weight(scaled_i)};
      out_tag <= carry_tag;
    end
  end

endmodule
