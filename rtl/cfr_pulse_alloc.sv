// Pulse allocator
module cfr_pulse_alloc #(
  parameter int FINE = 0
) (
  input  logic        clk,
  input  logic        en,
  input  logic        rst,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        start,
  input  logic [23:0] start_weight,
  input  logic [1:0]  start_phase,
  input  logic        start_late,
  input  logic        table_owner,
  input  logic        load_valid,
  input  logic        load_write,
  input  logic [7:0]  load_addr,
  input  logic [31:0] load_wdata,
  output logic [31:0] load_rdata,
  output logic        mem_ce,
  output logic        mem_we,
  output logic [7:0]  mem_addr,
  output logic [31:0] mem_wdata,
  input  logic [31:0] mem_rdata,
  output logic [31:0] out_product,
  output logic        busy
);

  localparam int TAP_BITS = (FINE != 0) ? 6 : 8;

  // Round half to even by 2^11 and saturate to 16 bits
  // The sum arrives split at bit 11: upper part, carry out of the lower part, bit 10 and the OR of bits 9 to 0.
  function automatic logic [15:0] round_product(input logic [20:0] split);
    logic [17:0]        upper;
    logic               carry;
    logic               half;
    logic               sticky;
    logic               round_up;
    logic signed [17:0] rounded;
    {upper, carry, half, sticky} = split;
    round_up = half & (sticky | (upper[0] ^ carry));
    rounded = upper + 18'(carry) + 18'(round_up);
    if (rounded > 18'sd32767) begin
      return 16'h7FFF;
    end
    if (rounded < -18'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // Add two carry-save rows, split at bit 11 to keep the carry chain short
  function automatic logic [20:0] split_sum(input logic [1:0][28:0] rows);
    logic [11:0] lower;
    logic [17:0] upper;
    lower = {1'b0, rows[0][10:0]} + {1'b0, rows[1][10:0]};
    upper = rows[0][28:11] + rows[1][28:11];
    split_sum = {upper, lower[11], lower[10], |lower[9:0]};
  endfunction

  logic                reading;
  logic [7:0]          tap_address;
  logic                first_tap;
  logic                pending;
  logic [23:0]         held_weight;
  logic [1:0]          held_phase;
  logic                start_now;
  logic                start_wait;
  logic                begin_pulse;
  logic                last_tap;
  logic                reading_next;
  logic [TAP_BITS-1:0] tap_next;
  logic [7:0]          address_next;

  // Decode the step
  assign start_now = start & ~((FINE != 0) & start_late);
  assign start_wait = start & (FINE != 0) & start_late;
  assign begin_pulse = start_now | pending;
  assign last_tap = &tap_address[TAP_BITS-1:0];
  assign reading_next = begin_pulse | (reading & ~last_tap);

  // Step the tap address
  assign tap_next = begin_pulse ? '0 : tap_address[TAP_BITS-1:0] + 1'b1;

  if (FINE != 0) begin : g_fine_address
    logic [1:0] phase_next;

    // Hold the phase for the whole pulse
    assign phase_next = start_now ? start_phase : (pending ? held_phase : tap_address[7:6]);
    assign address_next = {phase_next, tap_next};
  end else begin : g_coarse_address
    assign address_next = tap_next;
  end

  // Table port
  // The macro takes its address straight from the step logic and reads only on a sample step, so its
  // output register acts as the address stage and holds the word until the next step, whatever the gap.
  assign mem_ce = table_owner ? load_valid : (en & reading_next & ~clear);
  assign mem_we = table_owner & load_valid & load_write;
  assign mem_addr = table_owner ? load_addr : address_next;
  assign mem_wdata = load_wdata;

  // Pulse state
  logic control_clk;

  cfr_clock_gate u_gate_control (
    .clk        (clk),
    .enable     (en | rst | clear),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst | clear) begin
      reading <= 1'b0;
      tap_address <= '0;
      first_tap <= 1'b0;
      pending <= 1'b0;
      busy <= 1'b0;
    end else begin
      reading <= reading_next;
      tap_address <= address_next;
      first_tap <= begin_pulse;
      pending <= start_wait;
      busy <= reading_next | start_wait;
    end
  end

  // Hold the weight and phase of a new pulse
  logic start_clk;

  cfr_clock_gate u_gate_start (
    .clk        (clk),
    .enable     ((en & start) | rst | clear),
    .test_enable(scan_en),
    .gated_clk  (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (rst | clear) begin
      held_weight <= '0;
      held_phase <= '0;
    end else begin
      held_weight <= start_weight;
      held_phase <= start_phase;
    end
  end

  // Booth digits of a 12-bit weight, as {negative, two, one} for each of the six digits
  function automatic logic [17:0] booth_digits(input logic [11:0] value);
    logic [2:0] triple;
    for (int digit = 0; digit < 6; digit++) begin
      triple = {value[2*digit+1], value[2*digit], (digit == 0) ? 1'b0 : value[2*digit-1]};
      booth_digits[digit] = triple[1] ^ triple[0];
      booth_digits[6+digit] = (triple == 3'b100) | (triple == 3'b011);
      booth_digits[12+digit] = triple[2];
    end
  endfunction

  // Weight of the tap in the coefficient register, zero between pulses
  // The weight is held as Booth digits to take the decoding out of the multiplier stage.
  logic        weight_clk;
  logic [17:0] digits_i;
  logic [17:0] digits_q;

  cfr_clock_gate u_gate_weight (
    .clk        (clk),
    .enable     (en | rst | clear),
    .test_enable(scan_en),
    .gated_clk  (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (rst | clear | ~reading) begin
      digits_i <= '0;
      digits_q <= '0;
    end else if (first_tap) begin
      digits_i <= booth_digits(held_weight[11:0]);
      digits_q <= booth_digits(held_weight[23:12]);
    end
  end

  // Register the table word straight from the macro
  logic        coefficient_clk;
  logic [31:0] coefficient;

  cfr_clock_gate u_gate_coefficient (
    .clk        (clk),
    .enable     (en | rst | table_owner),
    .test_enable(scan_en),
    .gated_clk  (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    coefficient <= rst ? '0 : mem_rdata;
  end

  assign load_rdata = coefficient;

  // Radix-4 Booth rows of multiplicand * digits, negated when subtract is set
  // The +1 of a negated row goes into the free low bits of the next row, the last one into row 6.
  function automatic logic [6:0][28:0] booth_rows(
    input logic signed [15:0] multiplicand,
    input logic [17:0]        digits,
    input logic               subtract
  );
    logic        negative;
    logic [28:0] single;
    logic [28:0] magnitude;
    logic [28:0] row;
    logic [28:0] correction;
    single = 29'(multiplicand);
    correction = '0;
    for (int digit = 0; digit < 6; digit++) begin
      negative = digits[12+digit] ^ subtract;
      magnitude = digits[digit] ? single : (digits[6+digit] ? (single << 1) : '0);
      row = negative ? ~magnitude : magnitude;
      booth_rows[digit] = (row << (2 * digit)) | correction;
      correction = 29'(negative) << (2 * digit);
    end
    booth_rows[6] = correction;
  endfunction

  // Add three rows into two
  function automatic logic [1:0][28:0] compress(
    input logic [28:0] first,
    input logic [28:0] second,
    input logic [28:0] third
  );
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Reduce the rows of two products to a sum and a carry row
  // Rows 6 and 13 hold one bit each, at the same place, so a half adder joins them.
  function automatic logic [1:0][28:0] reduce(input logic [13:0][28:0] rows);
    logic [8:0][28:0] level1;
    logic [5:0][28:0] level2;
    logic [3:0][28:0] level3;
    logic [2:0][28:0] level4;
    level1[1:0] = compress(rows[0], rows[1], rows[2]);
    level1[3:2] = compress(rows[3], rows[4], rows[5]);
    level1[5:4] = compress(rows[7], rows[8], rows[9]);
    level1[7:6] = compress(rows[10], rows[11], rows[12]);
    level1[8] = ((rows[6] & rows[13]) << 1) | (rows[6] ^ rows[13]);
    level2[1:0] = compress(level1[0], level1[1], level1[2]);
    level2[3:2] = compress(level1[3], level1[4], level1[5]);
    level2[5:4] = compress(level1[6], level1[7], level1[8]);
    level3[1:0] = compress(level2[0], level2[1], level2[2]);
    level3[3:2] = compress(level2[3], level2[4], level2[5]);
    level4[1:0] = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    reduce = compress(level4[0], level4[1], level4[2]);
  endfunction

  logic signed [15:0] table_i;
  logic signed [15:0] table_q;

  assign table_i = coefficient[15:0];
  assign table_q = coefficient[31:16];

  // Multiply the real part into carry-save form
  logic             real_clk;
  logic [1:0][28:0] real_rows;

  cfr_clock_gate u_gate_real (
    .clk        (clk),
    .enable     (en | rst | clear),
    .test_enable(scan_en),
    .gated_clk  (real_clk)
  );

  always_ff @(posedge real_clk) begin
    if (rst | clear) begin
      real_rows <= '0;
    end else begin
      real_rows <= reduce({booth_rows(table_q, digits_q, 1'b1), booth_rows(table_i, digits_i, 1'b0)});
    end
  end

  // Multiply the imaginary part into carry-save form
  logic             imag_clk;
  logic [1:0][28:0] imag_rows;

  cfr_clock_gate u_gate_imag (
    .clk        (clk),
    .enable     (en | rst | clear),
    .test_enable(scan_en),
    .gated_clk  (imag_clk)
  );

  always_ff @(posedge imag_clk) begin
    if (rst | clear) begin
      imag_rows <= '0;
    end else begin
      imag_rows <= reduce({booth_rows(table_q, digits_i, 1'b0), booth_rows(table_i, digits_q, 1'b0)});
    end
  end

  // Add the carry-save rows
  logic        sum_clk;
  logic [20:0] sum_i;
  logic [20:0] sum_q;

  cfr_clock_gate u_gate_sum (
    .clk        (clk),
    .enable     (en | rst | clear),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (rst | clear) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= split_sum(real_rows);
      sum_q <= split_sum(imag_rows);
    end
  end

  // Round and saturate
  logic output_clk;

  cfr_clock_gate u_gate_output (
    .clk        (clk),
    .enable     (en | rst | clear),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst | clear) begin
      out_product <= '0;
    end else begin
      out_product <= {round_product(sum_q), round_product(sum_i)};
    end
  end

endmodule
