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

  // Add three rows into two
  function automatic logic [1:0][33:0] compress_scale(
    input logic [33:0] first,
    input logic [33:0] second,
    input logic [33:0] third
  );
    compress_scale[0] = first ^ second ^ third;
    compress_scale[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  function automatic logic [1:0][32:0] compress_gain(
    input logic [32:0] first,
    input logic [32:0] second,
    input logic [32:0] third
  );
    compress_gain[0] = first ^ second ^ third;
    compress_gain[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Radix-4 Booth digit of bits {upper, lower, previous}, as {negative, two, one}
  function automatic logic [2:0] booth_digit(input logic [2:0] triple);
    booth_digit[0] = triple[1] ^ triple[0];
    booth_digit[1] = (triple == 3'b100) | (triple == 3'b011);
    booth_digit[2] = triple[2];
  endfunction

  // Rows of 2 T r - 2^(15 - k), with T as the Booth multiplier
  // Shifted right by 15 - k, the sum is tr - 1, which turns the gain 65536 - tr into an inversion. The
  // factor 2 keeps the offset whole for k = 15.
  function automatic logic [9:0][33:0] scale_rows(
    input logic [15:0] threshold,
    input logic [15:0] root,
    input logic [3:0]  shift
  );
    logic [17:0] extended;
    logic [2:0]  digit;
    logic [33:0] single;
    logic [33:0] magnitude;
    logic [33:0] row;
    logic [33:0] correction;
    extended = {2'b00, threshold};
    single = {17'd0, root, 1'b0};
    correction = '0;
    for (int index = 0; index < 9; index++) begin
      digit = booth_digit({extended[2*index+1], extended[2*index], (index == 0) ? 1'b0 : extended[2*index-1]});
      magnitude = digit[0] ? single : (digit[1] ? (single << 1) : '0);
      row = digit[2] ? ~magnitude : magnitude;
      scale_rows[index] = (row << (2 * index)) | correction;
      correction = 34'(digit[2]) << (2 * index);
    end
    scale_rows[9] = {34{1'b1}} << (5'd15 - 5'(shift));
  endfunction

  // Reduce ten rows to a sum and a carry row
  function automatic logic [1:0][33:0] reduce_scale(input logic [9:0][33:0] rows);
    logic [6:0][33:0] level1;
    logic [4:0][33:0] level2;
    logic [3:0][33:0] level3;
    logic [2:0][33:0] level4;
    level1[1:0] = compress_scale(rows[0], rows[1], rows[2]);
    level1[3:2] = compress_scale(rows[3], rows[4], rows[5]);
    level1[5:4] = compress_scale(rows[6], rows[7], rows[8]);
    level1[6] = rows[9];
    level2[1:0] = compress_scale(level1[0], level1[1], level1[2]);
    level2[3:2] = compress_scale(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level3[1:0] = compress_scale(level2[0], level2[1], level2[2]);
    level3[3:2] = level2[4:3];
    level4[1:0] = compress_scale(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    reduce_scale = compress_scale(level4[0], level4[1], level4[2]);
  endfunction

  // Booth digits of a signed 16-bit component
  function automatic logic [7:0][2:0] component_digits(input logic [15:0] value);
    for (int index = 0; index < 8; index++) begin
      component_digits[index] = booth_digit({value[2*index+1], value[2*index], (index == 0) ? 1'b0 : value[2*index-1]});
    end
  endfunction

  // Rows of component * gain + 2^19
  // The last correction and the rounding offset share the ninth row.
  function automatic logic [8:0][32:0] gain_rows(
    input logic [15:0] component,
    input logic [15:0] gain
  );
    logic [7:0][2:0] digits;
    logic [32:0]     single;
    logic [32:0]     magnitude;
    logic [32:0]     row;
    logic [32:0]     correction;
    digits = component_digits(component);
    single = 33'(gain);
    correction = '0;
    for (int index = 0; index < 8; index++) begin
      magnitude = digits[index][0] ? single : (digits[index][1] ? (single << 1) : '0);
      row = digits[index][2] ? ~magnitude : magnitude;
      gain_rows[index] = (row << (2 * index)) | correction;
      correction = 33'(digits[index][2]) << (2 * index);
    end
    gain_rows[8] = correction | (33'd1 << 19);
  endfunction

  // Reduce nine rows to a sum and a carry row
  function automatic logic [1:0][32:0] reduce_gain(input logic [8:0][32:0] rows);
    logic [5:0][32:0] level1;
    logic [3:0][32:0] level2;
    logic [2:0][32:0] level3;
    level1[1:0] = compress_gain(rows[0], rows[1], rows[2]);
    level1[3:2] = compress_gain(rows[3], rows[4], rows[5]);
    level1[5:4] = compress_gain(rows[6], rows[7], rows[8]);
    level2[1:0] = compress_gain(level1[0], level1[1], level1[2]);
    level2[3:2] = compress_gain(level1[3], level1[4], level1[5]);
    level3[1:0] = compress_gain(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    reduce_gain = compress_gain(level3[0], level3[1], level3[2]);
  endfunction

  // Add the rows, round half to even by 2^20 and saturate to 12 bits
  // The rows already hold the 2^19 offset, so a sum ending in twenty zero bits was a tie and loses its low
  // quotient bit. Only 2048 can overflow, because the gain stays below 1.
  function automatic logic [11:0] round_weight(input logic [1:0][32:0] rows);
    logic [32:0] total;
    logic [19:0] zero_carry;
    logic        tie;
    logic        overflow;
    total = rows[0] + rows[1];
    zero_carry = (rows[0][19:0] ^ rows[1][19:0]) ^ {rows[0][18:0] | rows[1][18:0], 1'b0};
    tie = ~(|zero_carry);
    overflow = total[31] & ~total[32];
    round_weight = {total[32], total[30:21] | {10{overflow}}, (total[20] & ~tie) | overflow};
  endfunction

  // Form 2 T r - 2^(15 - k) in carry-save form
  logic [1:0][33:0] scale_next;

  assign scale_next = reduce_scale(scale_rows(in_threshold, in_root, in_shift));

  logic        scale_clk;
  logic        scale_valid;
  logic [15:0] scale_select;
  logic [33:0] scale_sum;

  cfr_clock_gate u_gate_scale (
    .clk        (clk),
    .enable     (en | rst),
    .test_enable(scan_en),
    .gated_clk  (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
      scale_select <= '0;
      scale_sum <= '0;
    end else begin
      scale_valid <= in_valid;
      scale_select <= 16'd1 << in_shift;
      scale_sum <= scale_next[0];
    end
  end

  logic        scale_carry_clk;
  logic [33:0] scale_carry;

  cfr_clock_gate u_gate_scale_carry (
    .clk        (clk),
    .enable     (en | rst),
    .test_enable(scan_en),
    .gated_clk  (scale_carry_clk)
  );

  always_ff @(posedge scale_carry_clk) begin
    scale_carry <= rst ? '0 : scale_next[1];
  end

  logic                 scale_held_clk;
  logic [31:0]          scale_sample;
  logic [TAG_WIDTH-1:0] scale_tag;

  cfr_clock_gate u_gate_scale_held (
    .clk        (clk),
    .enable     (en | rst),
    .test_enable(scan_en),
    .gated_clk  (scale_held_clk)
  );

  always_ff @(posedge scale_held_clk) begin
    if (rst) begin
      scale_sample <= '0;
      scale_tag <= '0;
    end else begin
      scale_sample <= in_sample;
      scale_tag <= in_tag;
    end
  end

  // Add the rows and pick tr - 1 at bit 15 - k
  // tr - 1 is negative for tr = 0 and 2^16 or more for tr above 65536.
  logic signed [33:0] total;
  logic [16:0]        upper_mask;
  logic [15:0]        window_next;
  logic               above;

  assign total = scale_sum + scale_carry;

  // Mask the bits of 2^16 and up, in parallel with the add
  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      upper_mask[bit_index] = |(scale_select >> (15 - bit_index));
    end
    upper_mask[16] = 1'b1;
  end

  always_comb begin
    window_next = '0;
    for (int shift = 0; shift < 16; shift++) begin
      window_next = window_next | (total[30-shift -: 16] & {16{scale_select[shift]}});
    end
  end

  assign above = |(total[32:16] & upper_mask);

  logic        window_clk;
  logic        window_valid;
  logic        window_full;
  logic        window_zero;
  logic [15:0] window;

  cfr_clock_gate u_gate_window (
    .clk        (clk),
    .enable     (en | rst),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst) begin
      window_valid <= 1'b0;
      window_full <= 1'b0;
      window_zero <= 1'b0;
      window <= '0;
    end else begin
      window_valid <= scale_valid;
      window_full <= total[33];
      window_zero <= above & ~total[33];
      window <= window_next;
    end
  end

  logic                 window_held_clk;
  logic [31:0]          window_sample;
  logic [TAG_WIDTH-1:0] window_tag;

  cfr_clock_gate u_gate_window_held (
    .clk        (clk),
    .enable     (en | rst),
    .test_enable(scan_en),
    .gated_clk  (window_held_clk)
  );

  always_ff @(posedge window_held_clk) begin
    if (rst) begin
      window_sample <= '0;
      window_tag <= '0;
    end else begin
      window_sample <= scale_sample;
      window_tag <= scale_tag;
    end
  end

  // Form the gain 65536 - tr, clamped to [0, 65535]
  logic [15:0] gain;

  assign gain = (~window & {16{~window_zero}}) | {16{window_full}};

  // Scale each component by the gain into carry-save form
  logic [1:0][32:0] product_i_next;
  logic [1:0][32:0] product_q_next;

  assign product_i_next = reduce_gain(gain_rows(window_sample[15:0], gain));
  assign product_q_next = reduce_gain(gain_rows(window_sample[31:16], gain));

  logic                 product_i_clk;
  logic                 product_valid;
  logic [TAG_WIDTH-1:0] product_tag;
  logic [1:0][32:0]     product_i;

  cfr_clock_gate u_gate_product_i (
    .clk        (clk),
    .enable     (en | rst),
    .test_enable(scan_en),
    .gated_clk  (product_i_clk)
  );

  always_ff @(posedge product_i_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_tag <= '0;
      product_i <= '0;
    end else begin
      product_valid <= window_valid;
      product_tag <= window_tag;
      product_i <= product_i_next;
    end
  end

  logic             product_q_clk;
  logic [1:0][32:0] product_q;

  cfr_clock_gate u_gate_product_q (
    .clk        (clk),
    .enable     (en | rst),
    .test_enable(scan_en),
    .gated_clk  (product_q_clk)
  );

  always_ff @(posedge product_q_clk) begin
    product_q <= rst ? '0 : product_q_next;
  end

  // Round and saturate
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
      out_valid <= product_valid;
      out_weight <= {round_weight(product_q), round_weight(product_i)};
      out_tag <= product_tag;
    end
  end

endmodule
