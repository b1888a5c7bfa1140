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
  // paired around the centre. Twice the quarter point is then EVEN*sum + ODD*difference, and twice the
  // three-quarter point EVEN*sum - ODD*difference, with difference = older tap - newer tap of the pair.
  localparam int TAPS = 8;
  localparam int PAIRS = 4;
  localparam int signed EVEN [PAIRS] = '{-269, 1261, -3838, 19230};
  localparam int signed ODD [PAIRS] = '{-137, 379, -1010, 10054};
  localparam int signed HALF [PAIRS] = '{-174, 862, -2606, 10110};

  logic                  bank_enable;
  logic [TAPS-2:0][31:0] tap;
  logic signed [15:0]    window [2][TAPS];
  logic signed [16:0]    pair_sum [2][PAIRS];
  logic signed [16:0]    pair_difference [2][PAIRS];
  logic [2:0][1:0][31:0] inner;
  logic [2:0][1:0][31:0] partial;
  logic signed [31:0]    inner_next [2][3];
  logic signed [31:0]    inner_value [2][3];
  logic signed [31:0]    partial_next [2][3];
  logic signed [31:0]    partial_value [2][3];
  logic signed [31:0]    even_next [2];
  logic signed [31:0]    odd_next [2];
  logic signed [31:0]    middle_next [2];
  logic [1:0][31:0]      even;
  logic [1:0][30:0]      odd;
  logic [1:0][30:0]      middle;
  logic signed [31:0]    even_value [2];
  logic signed [30:0]    odd_value [2];
  logic signed [31:0]    quarter_total [2];
  logic signed [31:0]    three_quarter_total [2];
  logic [16:0]           quotient [3][2];
  logic                  tie [3][2];
  logic [16:0]           rounded [3][2];
  logic [15:0]           limited [3][2];
  logic [2:0][31:0]      point;
  logic                  even_clk;
  logic                  odd_clk;
  logic                  middle_clk;

  // Multiply by a constant through its non-adjacent signed digits
  function automatic logic signed [31:0] scale(input logic signed [16:0] value, input int coefficient);
    int rest;
    logic signed [31:0] total;
    rest = coefficient;
    total = '0;
    for (int k = 0; k < 16; k++) begin
      if (rest[0] && rest[1]) begin
        total = total - (32'(value) <<< k);
        rest = rest + 1;
      end else if (rest[0]) begin
        total = total + (32'(value) <<< k);
        rest = rest - 1;
      end
      rest = rest >>> 1;
    end
    return total;
  endfunction

  assign bank_enable = en | rst;

  // Shift the sample line
  for (genvar k = 0; k < TAPS-1; k++) begin : g_tap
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

  // Order the window oldest first, newest sample straight from the input
  for (genvar c = 0; c < 2; c++) begin : g_window
    for (genvar j = 0; j < TAPS-1; j++) begin : g_old
      assign window[c][j] = tap[TAPS-2-j][16*c +: 16];
    end
    assign window[c][TAPS-1] = in_sample[16*c +: 16];
  end

  // Pair the taps as the samples arrive
  // Each pair is formed as soon as both of its samples are in, so the sums build up along the line and the
  // newest sample only meets the outer pair.
  for (genvar c = 0; c < 2; c++) begin : g_pair
    assign pair_sum[c][3] = 17'(window[c][5]) + 17'(window[c][6]);
    assign pair_difference[c][3] = 17'(window[c][5]) - 17'(window[c][6]);
    assign pair_sum[c][2] = 17'(window[c][4]) + 17'(window[c][TAPS-1]);
    assign pair_difference[c][2] = 17'(window[c][4]) - 17'(window[c][TAPS-1]);
    assign pair_sum[c][1] = 17'(window[c][2]) + 17'(window[c][TAPS-1]);
    assign pair_difference[c][1] = 17'(window[c][2]) - 17'(window[c][TAPS-1]);
    assign pair_sum[c][0] = 17'(window[c][0]) + 17'(window[c][TAPS-1]);
    assign pair_difference[c][0] = 17'(window[c][0]) - 17'(window[c][TAPS-1]);
  end

  // Sum the two inner pairs
  for (genvar c = 0; c < 2; c++) begin : g_inner
    assign inner_next[c][0] = scale(pair_sum[c][3], EVEN[3]) + scale(pair_sum[c][2], EVEN[2]);
    assign inner_next[c][1] = scale(pair_difference[c][3], ODD[3]) + scale(pair_difference[c][2], ODD[2]);
    assign inner_next[c][2] = scale(pair_sum[c][3], HALF[3]) + scale(pair_sum[c][2], HALF[2]);
  end

  for (genvar t = 0; t < 3; t++) begin : g_inner_bank
    logic inner_clk;

    cfr_clock_gate u_inner_gate (
      .clk        (clk),
      .enable     (bank_enable),
      .test_enable(scan_en),
      .gated_clk  (inner_clk)
    );

    always_ff @(posedge inner_clk) begin
      inner[t][0] <= rst ? '0 : inner_next[0][t];
      inner[t][1] <= rst ? '0 : inner_next[1][t];
    end
  end

  // Add the next pair out
  for (genvar c = 0; c < 2; c++) begin : g_partial
    assign inner_value[c][0] = inner[0][c];
    assign inner_value[c][1] = inner[1][c];
    assign inner_value[c][2] = inner[2][c];
    assign partial_next[c][0] = inner_value[c][0] + scale(pair_sum[c][1], EVEN[1]);
    assign partial_next[c][1] = inner_value[c][1] + scale(pair_difference[c][1], ODD[1]);
    assign partial_next[c][2] = inner_value[c][2] + scale(pair_sum[c][1], HALF[1]);
  end

  for (genvar t = 0; t < 3; t++) begin : g_partial_bank
    logic partial_clk;

    cfr_clock_gate u_partial_gate (
      .clk        (clk),
      .enable     (bank_enable),
      .test_enable(scan_en),
      .gated_clk  (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
      partial[t][0] <= rst ? '0 : partial_next[0][t];
      partial[t][1] <= rst ? '0 : partial_next[1][t];
    end
  end

  // Add the outer pair, with half an output step for rounding
  for (genvar c = 0; c < 2; c++) begin : g_filter
    assign partial_value[c][0] = partial[0][c];
    assign partial_value[c][1] = partial[1][c];
    assign partial_value[c][2] = partial[2][c];
    assign even_next[c] = partial_value[c][0] + scale(pair_sum[c][0], EVEN[0]) + 32'sd16384;
    assign odd_next[c] = partial_value[c][1] + scale(pair_difference[c][0], ODD[0]);
    assign middle_next[c] = partial_value[c][2] + scale(pair_sum[c][0], HALF[0]) + 32'sd8192;
  end

  cfr_clock_gate u_even_gate (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even[0] <= rst ? '0 : even_next[0];
    even[1] <= rst ? '0 : even_next[1];
  end

  cfr_clock_gate u_odd_gate (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd[0] <= rst ? '0 : odd_next[0][30:0];
    odd[1] <= rst ? '0 : odd_next[1][30:0];
  end

  cfr_clock_gate u_middle_gate (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle[0] <= rst ? '0 : middle_next[0][30:0];
    middle[1] <= rst ? '0 : middle_next[1][30:0];
  end

  // Split the three phases into quotient and tie flag
  for (genvar c = 0; c < 2; c++) begin : g_split
    assign even_value[c] = even[c];
    assign odd_value[c] = odd[c];
    assign quarter_total[c] = even_value[c] + odd_value[c];
    assign three_quarter_total[c] = even_value[c] - odd_value[c];
    assign quotient[0][c] = quarter_total[c][31:15];
    assign tie[0][c] = quarter_total[c][14:1] == 14'd0;
    assign quotient[1][c] = middle[c][30:14];
    assign tie[1][c] = middle[c][13:0] == 14'd0;
    assign quotient[2][c] = three_quarter_total[c][31:15];
    assign tie[2][c] = three_quarter_total[c][14:1] == 14'd0;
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
