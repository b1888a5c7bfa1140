// Coarse peak detector
module cfr_coarse_detect (
  input  logic        clk,
  input  logic        en,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [31:0] in_sample,
  input  logic [15:0] threshold,
  input  logic [31:0] threshold_squared,
  output logic        peak_valid,
  output logic [31:0] peak_power,
  output logic [31:0] peak_sample,
  output logic [15:0] peak_threshold
);

  logic bank_enable;

  assign bank_enable = en | rst;

  // Square both components in byte parts
  // A 16-bit square does not fit one cycle at the slow corner, so each component is split into
  // a signed high byte and an unsigned low byte, x = 256 h + l, and x * x = 65536 h h + 512 h l + l l.
  logic signed [7:0]  high_i;
  logic signed [7:0]  high_q;
  logic signed [8:0]  low_i;
  logic signed [8:0]  low_q;

  assign high_i = in_sample[15:8];
  assign high_q = in_sample[31:24];
  assign low_i = {1'b0, in_sample[7:0]};
  assign low_q = {1'b0, in_sample[23:16]};

  logic               part_clk;
  logic [14:0]        high_square_i;
  logic [14:0]        high_square_q;
  logic signed [15:0] cross_i;
  logic signed [15:0] cross_q;
  logic [15:0]        low_square_i;
  logic [15:0]        low_square_q;

  cfr_clock_gate u_gate_part (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (part_clk)
  );

  always_ff @(posedge part_clk) begin
    high_square_i <= rst ? '0 : 15'(high_i * high_i);
    high_square_q <= rst ? '0 : 15'(high_q * high_q);
    cross_i <= rst ? '0 : 16'(high_i * low_i);
    cross_q <= rst ? '0 : 16'(high_q * low_q);
    low_square_i <= rst ? '0 : 16'(low_i * low_i);
    low_square_q <= rst ? '0 : 16'(low_q * low_q);
  end

  // Carry the sample beside the parts
  logic        carry1_clk;
  logic [31:0] carry1_sample;

  cfr_clock_gate u_gate_carry1 (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (carry1_clk)
  );

  always_ff @(posedge carry1_clk) begin
    carry1_sample <= rst ? '0 : in_sample;
  end

  // Sum the parts to the squared magnitude
  // The cross terms are negative for a negative high byte, and the sum wraps back into range.
  logic [31:0] power_terms [6];
  logic [31:0] power_sum;
  logic        power_clk;
  logic [31:0] power;
  logic [31:0] carry2_sample;

  assign power_terms[0] = {1'b0, high_square_i, 16'd0};
  assign power_terms[1] = {1'b0, high_square_q, 16'd0};
  assign power_terms[2] = {{7{cross_i[15]}}, cross_i, 9'd0};
  assign power_terms[3] = {{7{cross_q[15]}}, cross_q, 9'd0};
  assign power_terms[4] = {16'd0, low_square_i};
  assign power_terms[5] = {16'd0, low_square_q};
  assign power_sum = power_terms[0] + power_terms[1] + power_terms[2] + power_terms[3] + power_terms[4] + power_terms[5];

  cfr_clock_gate u_gate_power (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (power_clk)
  );

  always_ff @(posedge power_clk) begin
    power <= rst ? '0 : power_sum;
    carry2_sample <= rst ? '0 : carry1_sample;
  end

  // Compare with the threshold and the previous sample
  // The threshold pair is sampled here, with the comparison, and the threshold then travels
  // with the peak so that its weight uses the same value.
  logic        compare_clk;
  logic [31:0] held_power;
  logic        above;
  logic        rising;

  cfr_clock_gate u_gate_compare (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    held_power <= rst ? '0 : power;
    above <= rst ? 1'b0 : power > threshold_squared;
    rising <= rst ? 1'b0 : power >= held_power;
  end

  logic        carry3_clk;
  logic [31:0] carry3_sample;
  logic [15:0] carry3_threshold;

  cfr_clock_gate u_gate_carry3 (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (carry3_clk)
  );

  always_ff @(posedge carry3_clk) begin
    carry3_sample <= rst ? '0 : carry2_sample;
    carry3_threshold <= rst ? '0 : threshold;
  end

  // Look one sample ahead for the fall
  logic peak_clk;

  cfr_clock_gate u_gate_peak (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    peak_valid <= rst ? 1'b0 : above & rising & (held_power > power);
    peak_power <= rst ? '0 : held_power;
  end

  logic output_clk;

  cfr_clock_gate u_gate_output (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    peak_sample <= rst ? '0 : carry3_sample;
    peak_threshold <= rst ? '0 : carry3_threshold;
  end

endmodule
