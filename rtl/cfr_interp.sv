// Polyphase interpolator
module cfr_interp (
  input  logic         clk,
  input  logic         en,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [31:0]  in_sample,
  output logic [127:0] out_points
);

  // The quarter and three-quarter filters mirror each other and the half filter is symmetric, so the taps are
  // paired around the centre (pair j holds taps j and 7 - j). Twice the quarter point is then EVEN*sum + ODD*difference,
  // and twice the three-quarter point EVEN*sum - ODD*difference, with difference = older tap - newer tap of the pair.
  localparam int TAPS = 6;
  localparam int PAIRS = 4;
  localparam int signed EVEN [PAIRS] = '{-269, 1261, -3838, 19230};
  localparam int signed ODD [PAIRS] = '{-137, 379, -1010, 10054};
  localparam int signed HALF [PAIRS] = '{-174, 862, -2606, 10110};

  // Signed digits of a constant product
  // Every digit adds its operand with the sign bit inverted, which reads the operand as unsigned plus a fixed
  // offset. The offsets of all digits are collected into one constant, so no operand is sign extended.
  function automatic logic [31:0] product(input logic [16:0] value, input int width, input int coefficient);
    int rest;
    logic [16:0] operand;
    logic [31:0] total;
    rest = coefficient;
    total = '0;
    for (int k = 0; k < 17; k++) begin
      if (rest[0]) begin
        operand = rest[1] ? ~value : value;
        operand = (operand ^ (17'd1 << (width - 1))) & ((17'd1 << width) - 17'd1);
        total = total + (32'(operand) << k);
        rest = rest[1] ? rest + 1 : rest - 1;
      end
      rest = rest >>> 1;
    end
    return total;
  endfunction

  // Offset constant of a product
  function automatic logic [31:0] product_offset(input int width, input int coefficient);
    int rest;
    logic [31:0] total;
    rest = coefficient;
    total = '0;
    for (int k = 0; k < 17; k++) begin
      if (rest[0]) begin
        total = total - (32'd1 << (width - 1 + k));
        if (rest[1]) begin
          total = total + (32'd1 << k);
        end
        rest = rest[1] ? rest + 1 : rest - 1;
      end
      rest = rest >>> 1;
    end
    return total;
  endfunction

  // Offset constants of each stage
  // Every stage adds the offsets of its own products, so that each register holds the true partial sum and a
  // reset register is the sum of a zero history.
  localparam logic [31:0] OUTER_EVEN_OFFSET = product_offset(17, EVEN[3]) + product_offset(16, EVEN[0]);
  localparam logic [31:0] OUTER_ODD_OFFSET = product_offset(17, ODD[3]) + product_offset(16, ODD[0]);
  localparam logic [31:0] OUTER_HALF_OFFSET = product_offset(17, HALF[3]) + product_offset(16, HALF[0]);
  localparam logic [31:0] INNER_EVEN_OFFSET = product_offset(17, EVEN[2]);
  localparam logic [31:0] INNER_ODD_OFFSET = product_offset(17, ODD[2]);
  localparam logic [31:0] INNER_HALF_OFFSET = product_offset(17, HALF[2]);
  localparam logic [31:0] PARTIAL_EVEN_OFFSET = product_offset(17, EVEN[1]);
  localparam logic [31:0] PARTIAL_ODD_OFFSET = product_offset(17, ODD[1]);
  localparam logic [31:0] PARTIAL_HALF_OFFSET = product_offset(17, HALF[1]);
  localparam logic [31:0] QUARTER_ROUND = product_offset(16, EVEN[0] - ODD[0]) + 32'd16384;
  localparam logic [31:0] THREE_QUARTER_ROUND = product_offset(16, EVEN[0] + ODD[0]) + 32'd16384;
  localparam logic [31:0] MIDDLE_ROUND = product_offset(16, HALF[0]) + 32'd8192;

  logic                        bank_enable;
  logic [TAPS-1:0][31:0]       tap;
  logic [PAIRS-1:1][1:0][16:0] pair_sum;
  logic [PAIRS-1:1][1:0][16:0] pair_difference;
  logic [1:0][31:0]            outer_even;
  logic [1:0][31:0]            outer_odd;
  logic [1:0][31:0]            outer_half;
  logic [1:0][31:0]            inner_even;
  logic [1:0][31:0]            inner_odd;
  logic [1:0][31:0]            inner_half;
  logic [1:0][31:0]            partial_even;
  logic [1:0][31:0]            partial_odd;
  logic [1:0][31:0]            partial_half;
  logic [31:0]                 total [3][2];
  logic [16:0]                 quotient [3][2];
  logic                        tie [3][2];
  logic [16:0]                 rounded [3][2];
  logic [15:0]                 limited [3][2];
  logic [2:0][31:0]            point;

  assign bank_enable = en | rst;

  // Shift the sample line
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic tap_clk;

    cfr_clock_gate u_tap_gate (
      .clk        (clk),
      .enable     (bank_enable),
      .test_enable(scan_en),
      .gated_clk  (tap_clk)
    );

    if (k == 0) begin : g_first
      always_ff @(posedge tap_clk) begin
        tap[k] <= rst ? '0 : in_sample;
      end
    end else begin : g_next
      always_ff @(posedge tap_clk) begin
        tap[k] <= rst ? '0 : tap[k-1];
      end
    end
  end

  // Pair the inner taps as the newer one arrives
  // Pair j joins the input with the tap 7 - 2j samples older. Pair 3 is ready three steps before its sums
  // complete, pair 2 two steps and pair 1 one step, so each pair is weighted in its own stage.
  for (genvar j = 1; j < PAIRS; j++) begin : g_pair
    logic [1:0][15:0] older;
    logic [1:0][15:0] newer;
    logic             sum_clk;
    logic             difference_clk;

    for (genvar c = 0; c < 2; c++) begin : g_component
      assign older[c] = tap[6-2*j][16*c +: 16];
      assign newer[c] = in_sample[16*c +: 16];
    end

    cfr_clock_gate u_sum_gate (
      .clk        (clk),
      .enable     (bank_enable),
      .test_enable(scan_en),
      .gated_clk  (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      pair_sum[j][0] <= rst ? '0 : 17'($signed(older[0])) + 17'($signed(newer[0]));
      pair_sum[j][1] <= rst ? '0 : 17'($signed(older[1])) + 17'($signed(newer[1]));
    end

    cfr_clock_gate u_difference_gate (
      .clk        (clk),
      .enable     (bank_enable),
      .test_enable(scan_en),
      .gated_clk  (difference_clk)
    );

    always_ff @(posedge difference_clk) begin
      pair_difference[j][0] <= rst ? '0 : 17'($signed(older[0])) - 17'($signed(newer[0]));
      pair_difference[j][1] <= rst ? '0 : 17'($signed(older[1])) - 17'($signed(newer[1]));
    end
  end

  // Weight the centre pair and the oldest tap
  for (genvar c = 0; c < 2; c++) begin : g_outer
    logic [16:0] oldest;
    logic        outer_clk;

    assign oldest = 17'(tap[4][16*c +: 16]);

    cfr_clock_gate u_outer_gate (
      .clk        (clk),
      .enable     (bank_enable),
      .test_enable(scan_en),
      .gated_clk  (outer_clk)
    );

    always_ff @(posedge outer_clk) begin
      outer_even[c] <= rst ? '0 : product(pair_sum[3][c], 17, EVEN[3]) + product(oldest, 16, EVEN[0]) + OUTER_EVEN_OFFSET;
      outer_odd[c] <= rst ? '0 : product(pair_difference[3][c], 17, ODD[3]) + product(oldest, 16, ODD[0]) + OUTER_ODD_OFFSET;
      outer_half[c] <= rst ? '0 : product(pair_sum[3][c], 17, HALF[3]) + product(oldest, 16, HALF[0]) + OUTER_HALF_OFFSET;
    end
  end

  // Add the second pair
  for (genvar c = 0; c < 2; c++) begin : g_inner
    logic inner_clk;

    cfr_clock_gate u_inner_gate (
      .clk        (clk),
      .enable     (bank_enable),
      .test_enable(scan_en),
      .gated_clk  (inner_clk)
    );

    always_ff @(posedge inner_clk) begin
      inner_even[c] <= rst ? '0 : outer_even[c] + product(pair_sum[2][c], 17, EVEN[2]) + INNER_EVEN_OFFSET;
      inner_odd[c] <= rst ? '0 : outer_odd[c] + product(pair_difference[2][c], 17, ODD[2]) + INNER_ODD_OFFSET;
      inner_half[c] <= rst ? '0 : outer_half[c] + product(pair_sum[2][c], 17, HALF[2]) + INNER_HALF_OFFSET;
    end
  end

  // Add the first pair
  for (genvar c = 0; c < 2; c++) begin : g_partial
    logic partial_clk;

    cfr_clock_gate u_partial_gate (
      .clk        (clk),
      .enable     (bank_enable),
      .test_enable(scan_en),
      .gated_clk  (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
      partial_even[c] <= rst ? '0 : inner_even[c] + product(pair_sum[1][c], 17, EVEN[1]) + PARTIAL_EVEN_OFFSET;
      partial_half[c] <= rst ? '0 : inner_half[c] + product(pair_sum[1][c], 17, HALF[1]) + PARTIAL_HALF_OFFSET;
      partial_odd[c] <= rst ? '0 : inner_odd[c] + product(pair_difference[1][c], 17, ODD[1]) + PARTIAL_ODD_OFFSET;
    end
  end

  // Join the sum and difference filters and add the newest tap, with half an output step for rounding
  // The newest tap of the outer pair arrives only in the step that completes the sums, so that pair is never
  // formed. Its older tap went into the first stage and the newer one is weighted here from the line.
  for (genvar c = 0; c < 2; c++) begin : g_total
    logic [16:0] newest;

    assign newest = 17'(tap[0][16*c +: 16]);
    assign total[0][c] = partial_even[c] + partial_odd[c] + product(newest, 16, EVEN[0] - ODD[0]) + QUARTER_ROUND;
    assign total[1][c] = partial_half[c] + product(newest, 16, HALF[0]) + MIDDLE_ROUND;
    assign total[2][c] = partial_even[c] - partial_odd[c] + product(newest, 16, EVEN[0] + ODD[0]) + THREE_QUARTER_ROUND;
    assign quotient[0][c] = total[0][c][31:15];
    assign tie[0][c] = total[0][c][14:0] == 15'd0;
    assign quotient[1][c] = total[1][c][30:14];
    assign tie[1][c] = total[1][c][13:0] == 14'd0;
    assign quotient[2][c] = total[2][c][31:15];
    assign tie[2][c] = total[2][c][14:0] == 15'd0;
  end

  // Round ties to even and saturate
  // The sums already hold half a step, so an exact half shows as a zero remainder whose quotient is one too
  // large when odd. Clearing bit 0 then gives the even neighbour without a second carry chain.
  for (genvar f = 0; f < 3; f++) begin : g_output
    logic point_clk;

    for (genvar c = 0; c < 2; c++) begin : g_component
      assign rounded[f][c] = {quotient[f][c][16:1], quotient[f][c][0] & ~tie[f][c]};
      assign limited[f][c] = (rounded[f][c][16] == rounded[f][c][15]) ? rounded[f][c][15:0] : {rounded[f][c][16], {15{~rounded[f][c][16]}}};
    end

    cfr_clock_gate u_point_gate (
      .clk        (clk),
      .enable     (bank_enable),
      .test_enable(scan_en),
      .gated_clk  (point_clk)
    );

    always_ff @(posedge point_clk) begin
      point[f] <= rst ? '0 : {limited[f][1], limited[f][0]};
    end
  end

  // Send the centre sample with its three phases
  assign out_points = {point[2], point[1], point[0], tap[5]};

endmodule
