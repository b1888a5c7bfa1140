// Fine peak detector
module cfr_fine_detect (
  input  logic         clk,
  input  logic         en,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [127:0] in_points,
  input  logic [15:0]  threshold,
  input  logic [31:0]  threshold_squared,
  output logic         report_valid,
  output logic [31:0]  report_power,
  output logic [31:0]  report_sample,
  output logic [15:0]  report_threshold,
  output logic [9:0]   report_position,
  output logic         report_older
);

  logic             bank_enable;
  logic [15:0]      point_i [4];
  logic [15:0]      point_q [4];
  logic [3:0][30:0] square_i;
  logic [3:0][30:0] square_q;
  logic [3:0][31:0] value_square;
  logic [3:0][31:0] power;
  logic [3:0][31:0] value_power;
  logic [3:0][31:0] power_wait;
  logic [3:0][31:0] value_wait;
  logic [3:1]       falling_next;
  logic [3:1]       falling_wait;
  logic [2:0]       order_next;
  logic [2:0]       order_wait;
  logic [3:0]       above;
  logic [3:0]       left_ok;
  logic [3:0]       right_ok;
  logic [3:0]       candidate;
  logic [3:0]       win;
  logic             boundary_falls_next;
  logic [31:0]      best_power;
  logic [31:0]      best_value;
  logic             newer_valid;
  logic [1:0]       newer_phase;
  logic [31:0]      newer_power;
  logic [31:0]      newer_value;
  logic [15:0]      newer_threshold;
  logic [7:0]       newer_count;
  logic             boundary_falls;
  logic             older_valid;
  logic [1:0]       older_phase;
  logic [31:0]      older_power;
  logic [31:0]      older_value;
  logic [15:0]      older_threshold;
  logic             choose_newer;
  logic [7:0]       older_count;
  logic             wait_power_clk_low;
  logic             wait_power_clk_high;
  logic             wait_value_clk_low;
  logic             wait_value_clk_high;
  logic             newer_data_clk;
  logic             newer_tag_clk;
  logic             older_data_clk;
  logic             older_tag_clk;
  logic             report_data_clk;
  logic             report_tag_clk;

  // Square a component from its ones' complement magnitude
  // A negative x is -(y + 1) with y = ~x, so x * x = y * y + 2 * y + 1. Only the upper triangle of y * y
  // is summed, each cross product once at double weight.
  function automatic logic [30:0] square(input logic [15:0] x);
    logic [14:0] y;
    logic [30:0] total;
    y = x[14:0] ^ {15{x[15]}};
    total = x[15] ? {15'd0, y, 1'b1} : '0;
    for (int i = 0; i < 15; i++) begin
      total = total + (y[i] ? ((31'(y) >> (i + 1)) << (2 * i + 2)) | (31'd1 << (2 * i)) : '0);
    end
    return total;
  endfunction

  assign bank_enable = en | rst;

  // Square both components of every point
  for (genvar p = 0; p < 4; p++) begin : g_square
    logic square_clk;
    logic value_clk;

    assign point_i[p] = in_points[32*p +: 16];
    assign point_q[p] = in_points[32*p+16 +: 16];

    cfr_clock_gate u_square_gate (
      .clk        (clk),
      .enable     (bank_enable),
      .test_enable(scan_en),
      .gated_clk  (square_clk)
    );

    always_ff @(posedge square_clk) begin
      square_i[p] <= rst ? '0 : square(point_i[p]);
      square_q[p] <= rst ? '0 : square(point_q[p]);
    end

    // Carry the point value
    cfr_clock_gate u_value_gate (
      .clk        (clk),
      .enable     (bank_enable),
      .test_enable(scan_en),
      .gated_clk  (value_clk)
    );

    always_ff @(posedge value_clk) begin
      value_square[p] <= rst ? '0 : in_points[32*p +: 32];
    end
  end

  // Add the squares
  for (genvar p = 0; p < 4; p++) begin : g_power
    logic power_clk;

    cfr_clock_gate u_power_gate (
      .clk        (clk),
      .enable     (bank_enable),
      .test_enable(scan_en),
      .gated_clk  (power_clk)
    );

    always_ff @(posedge power_clk) begin
      power[p] <= rst ? '0 : square_i[p] + square_q[p];
      value_power[p] <= rst ? '0 : value_square[p];
    end
  end

  // Order the points of one sample
  assign falling_next[1] = power[0] > power[1];
  assign falling_next[2] = power[1] > power[2];
  assign falling_next[3] = power[2] > power[3];
  assign order_next[0] = power[2] > power[0];
  assign order_next[1] = power[3] > power[0];
  assign order_next[2] = power[3] > power[1];

  // Hold the sample until the next phase-0 point arrives
  cfr_clock_gate u_wait_power_gate_low (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (wait_power_clk_low)
  );

  always_ff @(posedge wait_power_clk_low) begin
    power_wait[0] <= rst ? '0 : power[0];
    power_wait[1] <= rst ? '0 : power[1];
  end

  cfr_clock_gate u_wait_power_gate_high (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (wait_power_clk_high)
  );

  always_ff @(posedge wait_power_clk_high) begin
    power_wait[2] <= rst ? '0 : power[2];
    power_wait[3] <= rst ? '0 : power[3];
  end

  cfr_clock_gate u_wait_value_gate_low (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (wait_value_clk_low)
  );

  always_ff @(posedge wait_value_clk_low) begin
    value_wait[0] <= rst ? '0 : value_power[0];
    value_wait[1] <= rst ? '0 : value_power[1];
  end

  cfr_clock_gate u_wait_value_gate_high (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (wait_value_clk_high)
  );

  always_ff @(posedge wait_value_clk_high) begin
    value_wait[2] <= rst ? '0 : value_power[2];
    value_wait[3] <= rst ? '0 : value_power[3];
    falling_wait <= rst ? '0 : falling_next;
    order_wait <= rst ? '0 : order_next;
  end

  // Test the newer sample against the threshold and its neighbours
  assign boundary_falls_next = power_wait[3] > power[0];

  for (genvar p = 0; p < 4; p++) begin : g_test
    assign above[p] = power_wait[p] > threshold_squared;
  end

  assign left_ok[0] = ~boundary_falls;
  assign left_ok[3:1] = ~falling_wait;
  assign right_ok[2:0] = falling_wait;
  assign right_ok[3] = boundary_falls_next;
  assign candidate = above & left_ok & right_ok;

  // Pick the largest candidate, lower phase on a tie
  // Neighbouring points are never both candidates, so only the three distant pairs are ordered.
  assign win[0] = candidate[0] & ~(candidate[2] & order_wait[0]) & ~(candidate[3] & order_wait[1]);
  assign win[1] = candidate[1] & ~(candidate[3] & order_wait[2]);
  assign win[2] = candidate[2] & (~candidate[0] | order_wait[0]);
  assign win[3] = candidate[3] & (~candidate[0] | order_wait[1]) & (~candidate[1] | order_wait[2]);

  always_comb begin
    best_power = '0;
    best_value = '0;
    for (int p = 0; p < 4; p++) begin
      best_power = best_power | (power_wait[p] & {32{win[p]}});
      best_value = best_value | (value_wait[p] & {32{win[p]}});
    end
  end

  // Register the newer slot
  cfr_clock_gate u_newer_data_gate (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (newer_data_clk)
  );

  always_ff @(posedge newer_data_clk) begin
    newer_power <= rst ? '0 : best_power;
    newer_value <= rst ? '0 : best_value;
  end

  cfr_clock_gate u_newer_tag_gate (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (newer_tag_clk)
  );

  always_ff @(posedge newer_tag_clk) begin
    newer_valid <= rst ? '0 : |candidate;
    newer_phase <= rst ? '0 : {win[3] | win[2], win[3] | win[1]};
    newer_threshold <= rst ? '0 : threshold;
    newer_count <= rst ? '0 : newer_count + 8'd1;
    boundary_falls <= rst ? '0 : boundary_falls_next;
  end

  // Move the newer slot into the older slot
  cfr_clock_gate u_older_data_gate (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (older_data_clk)
  );

  always_ff @(posedge older_data_clk) begin
    older_power <= rst ? '0 : newer_power;
    older_value <= rst ? '0 : newer_value;
  end

  cfr_clock_gate u_older_tag_gate (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (older_tag_clk)
  );

  always_ff @(posedge older_tag_clk) begin
    older_valid <= rst ? '0 : newer_valid;
    older_phase <= rst ? '0 : newer_phase;
    older_threshold <= rst ? '0 : newer_threshold;
  end

  // Pick the larger slot, older slot on a tie
  assign choose_newer = newer_valid & (~older_valid | (newer_power > older_power));
  assign older_count = newer_count - 8'd1;

  cfr_clock_gate u_report_data_gate (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (report_data_clk)
  );

  always_ff @(posedge report_data_clk) begin
    report_power <= rst ? '0 : (choose_newer ? newer_power : older_power);
    report_sample <= rst ? '0 : (choose_newer ? newer_value : older_value);
  end

  cfr_clock_gate u_report_tag_gate (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (report_tag_clk)
  );

  always_ff @(posedge report_tag_clk) begin
    report_valid <= rst ? '0 : newer_valid | older_valid;
    report_threshold <= rst ? '0 : (choose_newer ? newer_threshold : older_threshold);
    report_position <= rst ? '0 : (choose_newer ? {newer_count, newer_phase} : {older_count, older_phase});
    report_older <= rst ? '0 : ~choose_newer;
  end

endmodule
