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
  logic [3:0][31:0] point;
  logic [3:0][63:0] power_rows;
  logic [3:0][31:0] power;
  logic [3:0][31:0] value;
  logic             boundary_falls;
  logic [3:1]       falling;
  logic             later_middle;
  logic [2:0]       peak;
  logic [2:0]       pick;
  logic [31:0]      pick_power;
  logic [31:0]      pick_value;
  logic             best_valid;
  logic [1:0]       best_phase;
  logic [31:0]      best_power;
  logic [31:0]      best_value;
  logic             last_rises;
  logic [31:0]      last_power;
  logic [31:0]      last_value;
  logic             last_above;
  logic             best_above;
  logic             take_last;
  logic [31:0]      winner_power;
  logic             winner_valid;
  logic             keep;
  logic             newer_valid;
  logic [1:0]       newer_phase;
  logic [31:0]      newer_power;
  logic [31:0]      newer_value;
  logic [15:0]      newer_threshold;
  logic [7:0]       newer_count;
  logic             older_valid;
  logic [1:0]       older_phase;
  logic [31:0]      older_power;
  logic [31:0]      older_value;
  logic [15:0]      older_threshold;
  logic             choose_newer;
  logic [7:0]       older_count;
  logic             best_data_clk;
  logic             best_value_clk;
  logic             last_data_clk;
  logic             last_value_clk;
  logic             newer_data_clk;
  logic             newer_tag_clk;
  logic             older_data_clk;
  logic             older_tag_clk;
  logic             report_data_clk;
  logic             report_tag_clk;

  // Squared magnitude of one point in carry-save form
  // A negative component x is -(y + 1) with y = ~x, so x * x = y * y + 2 * y + 1. Only the upper triangle of
  // y * y is summed, each cross product once at double weight. The bits of both components are reduced column by
  // column with full and half adders until two rows remain, and the carry-propagate add is left to the next stage.
  localparam int STAGES = 6;
  localparam int TARGET [STAGES] = '{13, 9, 6, 4, 3, 2};

  function automatic logic [63:0] magnitude(input logic [31:0] sample);
    logic [31:0][39:0] bits;
    logic [31:0][39:0] next_bits;
    int height [32];
    int next_height;
    int target;
    int carries;
    int excess;
    int full;
    int half;
    logic [14:0] y;
    logic sign;
    logic [63:0] rows;
    for (int k = 0; k < 32; k++) begin
      height[k] = 0;
    end
    bits = '0;
    for (int c = 0; c < 2; c++) begin
      y = sample[16*c +: 15] ^ {15{sample[16*c+15]}};
      sign = sample[16*c+15];
      bits[0][height[0]] = sign;
      height[0]++;
      for (int i = 0; i < 15; i++) begin
        bits[i+1][height[i+1]] = sign & y[i];
        height[i+1]++;
        bits[2*i][height[2*i]] = y[i];
        height[2*i]++;
        for (int j = i + 1; j < 15; j++) begin
          bits[i+j+1][height[i+j+1]] = y[i] & y[j];
          height[i+j+1]++;
        end
      end
    end
    for (int stage = 0; stage < STAGES; stage++) begin
      target = TARGET[stage];
      next_bits = '0;
      carries = 0;
      for (int k = 0; k < 32; k++) begin
        excess = height[k] + carries - target;
        full = (excess > 0) ? excess / 2 : 0;
        half = (excess > 0) ? excess % 2 : 0;
        next_height = carries;
        for (int t = 0; t < full; t++) begin
          next_bits[k][next_height] = bits[k][3*t] ^ bits[k][3*t+1] ^ bits[k][3*t+2];
          next_height++;
          if (k < 31) begin
            next_bits[k+1][t] = (bits[k][3*t] & bits[k][3*t+1]) | (bits[k][3*t] & bits[k][3*t+2]) | (bits[k][3*t+1] & bits[k][3*t+2]);
          end
        end
        if (half > 0) begin
          next_bits[k][next_height] = bits[k][3*full] ^ bits[k][3*full+1];
          next_height++;
          if (k < 31) begin
            next_bits[k+1][full] = bits[k][3*full] & bits[k][3*full+1];
          end
        end
        for (int t = 3 * full + 2 * half; t < height[k]; t++) begin
          next_bits[k][next_height] = bits[k][t];
          next_height++;
        end
        height[k] = next_height;
        carries = full + half;
      end
      bits = next_bits;
    end
    for (int k = 0; k < 32; k++) begin
      rows[k] = bits[k][0];
      rows[32+k] = bits[k][1];
    end
    return rows;
  endfunction

  assign bank_enable = en | rst;

  // Hold the points and square them
  for (genvar p = 0; p < 4; p++) begin : g_point
    logic point_clk;
    logic rows_clk;
    logic power_clk;
    logic value_clk;

    cfr_clock_gate u_point_gate (
      .clk        (clk),
      .enable     (bank_enable),
      .test_enable(scan_en),
      .gated_clk  (point_clk)
    );

    always_ff @(posedge point_clk) begin
      point[p] <= rst ? '0 : in_points[32*p +: 32];
    end

    cfr_clock_gate u_rows_gate (
      .clk        (clk),
      .enable     (bank_enable),
      .test_enable(scan_en),
      .gated_clk  (rows_clk)
    );

    always_ff @(posedge rows_clk) begin
      power_rows[p] <= rst ? '0 : magnitude(in_points[32*p +: 32]);
    end

    // Add the two rows
    cfr_clock_gate u_power_gate (
      .clk        (clk),
      .enable     (bank_enable),
      .test_enable(scan_en),
      .gated_clk  (power_clk)
    );

    always_ff @(posedge power_clk) begin
      power[p] <= rst ? '0 : power_rows[p][31:0] + power_rows[p][63:32];
    end

    cfr_clock_gate u_value_gate (
      .clk        (clk),
      .enable     (bank_enable),
      .test_enable(scan_en),
      .gated_clk  (value_clk)
    );

    always_ff @(posedge value_clk) begin
      value[p] <= rst ? '0 : point[p];
    end
  end

  // Compare neighbouring points
  // The last point of the previous sample against the first of this one serves both samples: it is the left
  // test of this first point and the right test of that last point.
  assign boundary_falls = last_power > power[0];
  assign falling[1] = power[0] > power[1];
  assign falling[2] = power[1] > power[2];
  assign falling[3] = power[2] > power[3];
  assign later_middle = power[2] > power[0];

  // Pick the largest local maximum of the first three phases, lower phase on a tie
  // Neighbours are never both maxima, so only phases 0 and 2 can compete.
  assign peak[0] = ~boundary_falls & falling[1];
  assign peak[1] = ~falling[1] & falling[2];
  assign peak[2] = ~falling[2] & falling[3];
  assign pick[0] = peak[0] & ~(peak[2] & later_middle);
  assign pick[1] = peak[1];
  assign pick[2] = peak[2] & ~(peak[0] & ~later_middle);

  always_comb begin
    pick_power = '0;
    pick_value = '0;
    for (int p = 0; p < 3; p++) begin
      pick_power = pick_power | (power[p] & {32{pick[p]}});
      pick_value = pick_value | (value[p] & {32{pick[p]}});
    end
  end

  // Register the first three phases' best and the last phase
  cfr_clock_gate u_best_data_gate (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (best_data_clk)
  );

  always_ff @(posedge best_data_clk) begin
    best_valid <= rst ? '0 : |peak;
    best_phase <= rst ? '0 : {pick[2], pick[1]};
    best_power <= rst ? '0 : pick_power;
  end

  cfr_clock_gate u_best_value_gate (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (best_value_clk)
  );

  always_ff @(posedge best_value_clk) begin
    best_value <= rst ? '0 : pick_value;
  end

  cfr_clock_gate u_last_data_gate (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (last_data_clk)
  );

  always_ff @(posedge last_data_clk) begin
    last_rises <= rst ? '0 : ~falling[3];
    last_power <= rst ? '0 : power[3];
  end

  cfr_clock_gate u_last_value_gate (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (last_value_clk)
  );

  always_ff @(posedge last_value_clk) begin
    last_value <= rst ? '0 : value[3];
  end

  // Settle the last phase against the next sample and test the winner against the threshold
  // The largest local maximum is above the threshold whenever any maximum is, so the winner alone is tested.
  assign last_above = last_power > threshold_squared;
  assign best_above = best_power > threshold_squared;
  assign take_last = last_rises & boundary_falls & (~best_valid | (last_power > best_power));
  assign winner_power = take_last ? last_power : best_power;
  assign winner_valid = take_last ? last_above : best_valid & best_above;

  // Register the newer slot
  cfr_clock_gate u_newer_data_gate (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (newer_data_clk)
  );

  always_ff @(posedge newer_data_clk) begin
    newer_power <= rst ? '0 : winner_power;
    newer_value <= rst ? '0 : (take_last ? last_value : best_value);
  end

  cfr_clock_gate u_newer_tag_gate (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (newer_tag_clk)
  );

  always_ff @(posedge newer_tag_clk) begin
    newer_valid <= rst ? '0 : winner_valid;
    newer_phase <= rst ? '0 : (take_last ? 2'd3 : best_phase);
    newer_threshold <= rst ? '0 : threshold;
    newer_count <= rst ? '0 : newer_count + 8'd1;
  end

  // Move the newer slot into the older slot, cleared without a candidate
  // An empty slot holds zeros so that a report without a candidate carries zero power, sample and phase.
  assign keep = ~rst & newer_valid;

  cfr_clock_gate u_older_data_gate (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (older_data_clk)
  );

  always_ff @(posedge older_data_clk) begin
    older_power <= keep ? newer_power : '0;
    older_value <= keep ? newer_value : '0;
  end

  cfr_clock_gate u_older_tag_gate (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (older_tag_clk)
  );

  always_ff @(posedge older_tag_clk) begin
    older_valid <= rst ? '0 : newer_valid;
    older_phase <= keep ? newer_phase : '0;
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
