// Pulse subtraction
module cfr_combine #(
  parameter int TERMS = 2
) (
  input  logic                  clk,
  input  logic                  en,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [31:0]           in_sample,
  input  logic [32*TERMS-1:0]   in_products,
  input  logic                  force_zero,
  output logic [31:0]           out_sample
);

  localparam int WIDTH = (TERMS <= 1) ? 17 : ((TERMS <= 3) ? 18 : ((TERMS <= 7) ? 19 : 20));
  localparam logic signed [WIDTH-1:0] LARGEST = 32767;
  localparam logic signed [WIDTH-1:0] SMALLEST = -32768;

  // Saturate to 16 bits
  function automatic logic [15:0] saturate(input logic signed [WIDTH-1:0] value);
    if (value > LARGEST) begin
      return 16'h7FFF;
    end
    if (value < SMALLEST) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Subtract every product from the sample
  logic signed [WIDTH-1:0] difference_i;
  logic signed [WIDTH-1:0] difference_q;

  always_comb begin
    difference_i = WIDTH'(signed'(in_sample[15:0]));
    difference_q = WIDTH'(signed'(in_sample[31:16]));
    for (int term = 0; term < TERMS; term++) begin
      difference_i = difference_i - WIDTH'(signed'(in_products[32*term +: 16]));
      difference_q = difference_q - WIDTH'(signed'(in_products[32*term+16 +: 16]));
    end
  end

  // Register the result
  logic result_clk;

  cfr_clock_gate u_gate_result (
    .clk        (clk),
    .enable     (en | rst),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst | force_zero) begin
      out_sample <= '0;
    end else begin
      out_sample <= {saturate(difference_q), saturate(difference_i)};
    end
  end

endmodule
