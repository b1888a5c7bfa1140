// Reciprocal square root
module cfr_rsqrt #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 en,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [31:0]          in_power,
  input  logic [31:0]          in_sample,
  input  logic [15:0]          in_threshold,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [15:0]          out_root,
  output logic [3:0]           out_shift,
  output logic [31:0]          out_sample,
  output logic [15:0]          out_threshold,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Bring the highest nonzero byte to the top
  logic [3:0]  byte_nonzero;
  logic [3:0]  byte_highest;
  logic [31:0] coarse;
  logic [1:0]  coarse_shift;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      byte_nonzero[part] = |in_power[8*part +: 8];
    end
    for (int part = 0; part < 4; part++) begin
      byte_highest[part] = byte_nonzero[part] & ~(|(byte_nonzero >> (part + 1)));
    end
    coarse = '0;
    coarse_shift = '0;
    for (int part = 0; part < 4; part++) begin
      if (byte_highest[part]) begin
        coarse = coarse | (in_power << (24 - 8 * part));
        coarse_shift = coarse_shift | 2'(3 - part);
      end
    end
  end

  // Then the highest nonzero pair of that byte, so that k = 4 * byte shift + pair shift
  logic [3:0]  pair_nonzero;
  logic [3:0]  pair_highest;
  logic [31:0] normalized;
  logic [1:0]  fine_shift;
  logic [3:0]  shift_next;
  logic [5:0]  index_next;
  logic [9:0]  fraction_next;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_nonzero[pair] = |coarse[24+2*pair +: 2];
    end
    for (int pair = 0; pair < 4; pair++) begin
      pair_highest[pair] = pair_nonzero[pair] & ~(|(pair_nonzero >> (pair + 1)));
    end
    normalized = '0;
    fine_shift = '0;
    for (int pair = 0; pair < 4; pair++) begin
      if (pair_highest[pair]) begin
        normalized = normalized | (coarse << (6 - 2 * pair));
        fine_shift = fine_shift | 2'(3 - pair);
      end
    end
  end

  // Use k = 15 for zero power
  assign shift_next = (byte_nonzero == '0) ? 4'd15 : {coarse_shift, fine_shift};

  // Split into segment index and fraction
  always_comb begin
    if (normalized[31]) begin
      index_next = {1'b1, normalized[30:26]};
      fraction_next = normalized[25:16];
    end else begin
      index_next = {1'b0, normalized[29:25]};
      fraction_next = normalized[24:15];
    end
  end

  // Register the normalized power
  logic       normal_clk;
  logic       normal_valid;
  logic [3:0] normal_shift;
  logic [5:0] normal_index;
  logic [9:0] normal_fraction;

  cfr_clock_gate u_gate_normal (
    .clk        (clk),
    .enable     (en | rst),
    .test_enable(scan_en),
    .gated_clk  (normal_clk)
  );

  always_ff @(posedge normal_clk) begin
    if (rst) begin
      normal_valid <= 1'b0;
      normal_shift <= '0;
      normal_index <= '0;
      normal_fraction <= '0;
    end else begin
      normal_valid <= in_valid;
      normal_shift <= shift_next;
      normal_index <= index_next;
      normal_fraction <= fraction_next;
    end
  end

  logic                 carry1_clk;
  logic [31:0]          carry1_sample;
  logic [15:0]          carry1_threshold;
  logic [TAG_WIDTH-1:0] carry1_tag;

  cfr_clock_gate u_gate_carry1 (
    .clk        (clk),
    .enable     (en | rst),
    .test_enable(scan_en),
    .gated_clk  (carry1_clk)
  );

  always_ff @(posedge carry1_clk) begin
    if (rst) begin
      carry1_sample <= '0;
      carry1_threshold <= '0;
      carry1_tag <= '0;
    end else begin
      carry1_sample <= in_sample;
      carry1_threshold <= in_threshold;
      carry1_tag <= in_tag;
    end
  end

  // Look up the segment line
  // The base is 16384 / sqrt(m) at the segment start and delta the drop to its end, both rounded.
  logic [15:0] base_next;
  logic [8:0]  delta_next;
  logic [18:0] slope_product;

  always_comb begin
    case (normal_index)
      6'd0 : begin
        base_next = 16'd32768;
        delta_next = 9'd500;
      end
      6'd1 : begin
        base_next = 16'd32268;
        delta_next = 9'd478;
      end
      6'd2 : begin
        base_next = 16'd31790;
        delta_next = 9'd458;
      end
      6'd3 : begin
        base_next = 16'd31332;
        delta_next = 9'd438;
      end
      6'd4 : begin
        base_next = 16'd30894;
        delta_next = 9'd420;
      end
      6'd5 : begin
        base_next = 16'd30474;
        delta_next = 9'd404;
      end
      6'd6 : begin
        base_next = 16'd30070;
        delta_next = 9'd388;
      end
      6'd7 : begin
        base_next = 16'd29682;
        delta_next = 9'd373;
      end
      6'd8 : begin
        base_next = 16'd29309;
        delta_next = 9'd360;
      end
      6'd9 : begin
        base_next = 16'd28949;
        delta_next = 9'd347;
      end
      6'd10: begin
        base_next = 16'd28602;
        delta_next = 9'd334;
      end
      6'd11: begin
        base_next = 16'd28268;
        delta_next = 9'd323;
      end
      6'd12: begin
        base_next = 16'd27945;
        delta_next = 9'd313;
      end
      6'd13: begin
        base_next = 16'd27632;
        delta_next = 9'd302;
      end
      6'd14: begin
        base_next = 16'd27330;
        delta_next = 9'd292;
      end
      6'd15: begin
        base_next = 16'd27038;
        delta_next = 9'd283;
      end
      6'd16: begin
        base_next = 16'd26755;
        delta_next = 9'd274;
      end
      6'd17: begin
        base_next = 16'd26481;
        delta_next = 9'd267;
      end
      6'd18: begin
        base_next = 16'd26214;
        delta_next = 9'd258;
      end
      6'd19: begin
        base_next = 16'd25956;
        delta_next = 9'd251;
      end
      6'd20: begin
        base_next = 16'd25705;
        delta_next = 9'd243;
      end
      6'd21: begin
        base_next = 16'd25462;
        delta_next = 9'd237;
      end
      6'd22: begin
        base_next = 16'd25225;
        delta_next = 9'd231;
      end
      6'd23: begin
        base_next = 16'd24994;
        delta_next = 9'd224;
      end
      6'd24: begin
        base_next = 16'd24770;
        delta_next = 9'd218;
      end
      6'd25: begin
        base_next = 16'd24552;
        delta_next = 9'd213;
      end
      6'd26: begin
        base_next = 16'd24339;
        delta_next = 9'd207;
      end
      6'd27: begin
        base_next = 16'd24132;
        delta_next = 9'd202;
      end
      6'd28: begin
        base_next = 16'd23930;
        delta_next = 9'd197;
      end
      6'd29: begin
        base_next = 16'd23733;
        delta_next = 9'd192;
      end
      6'd30: begin
        base_next = 16'd23541;
        delta_next = 9'd187;
      end
      6'd31: begin
        base_next = 16'd23354;
        delta_next = 9'd184;
      end
      6'd32: begin
        base_next = 16'd23170;
        delta_next = 9'd353;
      end
      6'd33: begin
        base_next = 16'd22817;
        delta_next = 9'd338;
      end
      6'd34: begin
        base_next = 16'd22479;
        delta_next = 9'd324;
      end
      6'd35: begin
        base_next = 16'd22155;
        delta_next = 9'd310;
      end
      6'd36: begin
        base_next = 16'd21845;
        delta_next = 9'd297;
      end
      6'd37: begin
        base_next = 16'd21548;
        delta_next = 9'd285;
      end
      6'd38: begin
        base_next = 16'd21263;
        delta_next = 9'd275;
      end
      6'd39: begin
        base_next = 16'd20988;
        delta_next = 9'd264;
      end
      6'd40: begin
        base_next = 16'd20724;
        delta_next = 9'd254;
      end
      6'd41: begin
        base_next = 16'd20470;
        delta_next = 9'd245;
      end
      6'd42: begin
        base_next = 16'd20225;
        delta_next = 9'd237;
      end
      6'd43: begin
        base_next = 16'd19988;
        delta_next = 9'd228;
      end
      6'd44: begin
        base_next = 16'd19760;
        delta_next = 9'd221;
      end
      6'd45: begin
        base_next = 16'd19539;
        delta_next = 9'd213;
      end
      6'd46: begin
        base_next = 16'd19326;
        delta_next = 9'd207;
      end
      6'd47: begin
        base_next = 16'd19119;
        delta_next = 9'd200;
      end
      6'd48: begin
        base_next = 16'd18919;
        delta_next = 9'd194;
      end
      6'd49: begin
        base_next = 16'd18725;
        delta_next = 9'd189;
      end
      6'd50: begin
        base_next = 16'd18536;
        delta_next = 9'd182;
      end
      6'd51: begin
        base_next = 16'd18354;
        delta_next = 9'd178;
      end
      6'd52: begin
        base_next = 16'd18176;
        delta_next = 9'd172;
      end
      6'd53: begin
        base_next = 16'd18004;
        delta_next = 9'd167;
      end
      6'd54: begin
        base_next = 16'd17837;
        delta_next = 9'd163;
      end
      6'd55: begin
        base_next = 16'd17674;
        delta_next = 9'd159;
      end
      6'd56: begin
        base_next = 16'd17515;
        delta_next = 9'd154;
      end
      6'd57: begin
        base_next = 16'd17361;
        delta_next = 9'd150;
      end
      6'd58: begin
        base_next = 16'd17211;
        delta_next = 9'd147;
      end
      6'd59: begin
        base_next = 16'd17064;
        delta_next = 9'd143;
      end
      6'd60: begin
        base_next = 16'd16921;
        delta_next = 9'd139;
      end
      6'd61: begin
        base_next = 16'd16782;
        delta_next = 9'd136;
      end
      6'd62: begin
        base_next = 16'd16646;
        delta_next = 9'd132;
      end
      6'd63: begin
        base_next = 16'd16514;
        delta_next = 9'd130;
      end
    endcase
  end

  assign slope_product = delta_next * normal_fraction;

  // Register the segment line
  logic        segment_clk;
  logic        segment_valid;
  logic [3:0]  segment_shift;
  logic [15:0] segment_base;
  logic [8:0]  segment_step;

  cfr_clock_gate u_gate_segment (
    .clk        (clk),
    .enable     (en | rst),
    .test_enable(scan_en),
    .gated_clk  (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    if (rst) begin
      segment_valid <= 1'b0;
      segment_shift <= '0;
      segment_base <= '0;
      segment_step <= '0;
    end else begin
      segment_valid <= normal_valid;
      segment_shift <= normal_shift;
      segment_base <= base_next;
      segment_step <= slope_product[18:10];
    end
  end

  logic                 carry2_clk;
  logic [31:0]          carry2_sample;
  logic [15:0]          carry2_threshold;
  logic [TAG_WIDTH-1:0] carry2_tag;

  cfr_clock_gate u_gate_carry2 (
    .clk        (clk),
    .enable     (en | rst),
    .test_enable(scan_en),
    .gated_clk  (carry2_clk)
  );

  always_ff @(posedge carry2_clk) begin
    if (rst) begin
      carry2_sample <= '0;
      carry2_threshold <= '0;
      carry2_tag <= '0;
    end else begin
      carry2_sample <= carry1_sample;
      carry2_threshold <= carry1_threshold;
      carry2_tag <= carry1_tag;
    end
  end

  // Interpolate within the segment
  logic root_clk;

  cfr_clock_gate u_gate_root (
    .clk        (clk),
    .enable     (en | rst),
    .test_enable(scan_en),
    .gated_clk  (root_clk)
  );

  always_ff @(posedge root_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_shift <= '0;
      out_root <= '0;
    end else begin
      out_valid <= segment_valid;
      out_shift <= segment_shift;
      out_root <= segment_base - 16'(segment_step);
    end
  end

  logic carry3_clk;

  cfr_clock_gate u_gate_carry3 (
    .clk        (clk),
    .enable     (en | rst),
    .test_enable(scan_en),
    .gated_clk  (carry3_clk)
  );

  always_ff @(posedge carry3_clk) begin
    if (rst) begin
      out_sample <= '0;
      out_threshold <= '0;
      out_tag <= '0;
    end else begin
      out_sample <= carry2_sample;
      out_threshold <= carry2_threshold;
      out_tag <= carry2_tag;
    end
  end

endmodule
