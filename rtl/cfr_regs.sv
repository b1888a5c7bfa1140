// Control and status registers
module cfr_regs #(
  parameter int FINE_ALLOCATORS = 3,
  parameter int CLEAR_STAGES = 2,
  localparam int TABLES = 2 + FINE_ALLOCATORS
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       req_valid,
  input  logic                       req_write,
  input  logic [15:2]                req_addr,
  input  logic [31:0]                req_wdata,
  output logic                       resp_valid,
  output logic                       resp_error,
  output logic [31:0]                resp_rdata,
  output logic                       table_request,
  output logic                       table_write,
  output logic [TABLES-1:0]          table_select,
  output logic [7:0]                 table_addr,
  output logic [31:0]                table_wdata,
  input  logic                       table_done,
  input  logic                       table_error,
  input  logic [31:0]                table_rdata,
  output logic                       bypass,
  output logic                       bypass_active,
  output logic                       allocator_clear,
  output logic [15:0]                coarse_threshold,
  output logic [31:0]                coarse_threshold_squared,
  output logic [15:0]                fine_threshold,
  output logic [31:0]                fine_threshold_squared,
  input  logic                       count_coarse_peak,
  input  logic                       count_coarse_drop,
  input  logic                       count_fine_peak,
  input  logic                       count_fine_merge,
  input  logic                       count_fine_drop,
  input  logic [1:0]                 coarse_busy,
  input  logic [FINE_ALLOCATORS-1:0] fine_busy
);

  localparam logic [31:0] IDENTITY = 32'h43465231;

  // Register word addresses (byte address / 4)
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CONTROL = 14'h0001;
  localparam logic [13:0] ADDR_STATUS = 14'h0002;
  localparam logic [13:0] ADDR_COARSE_THRESHOLD = 14'h0003;
  localparam logic [13:0] ADDR_FINE_THRESHOLD = 14'h0004;
  localparam logic [13:0] ADDR_COUNTER_CLEAR = 14'h0005;
  localparam logic [13:0] ADDR_CONFIG = 14'h0006;
  localparam logic [13:0] ADDR_COARSE_PEAKS = 14'h0008;
  localparam logic [13:0] ADDR_COARSE_DROPS = 14'h0009;
  localparam logic [13:0] ADDR_FINE_PEAKS = 14'h000A;
  localparam logic [13:0] ADDR_FINE_MERGES = 14'h000B;
  localparam logic [13:0] ADDR_FINE_DROPS = 14'h000C;

  logic                          write;
  logic                          register_hit;
  logic [31:0]                   register_rdata;
  logic                          table_hit;
  logic [15:0]                   coarse_peaks;
  logic [15:0]                   coarse_drops;
  logic [15:0]                   fine_peaks;
  logic [15:0]                   fine_merges;
  logic [15:0]                   fine_drops;
  logic                          counter_clear;
  logic                          threshold_write;
  logic [15:0]                   square_operand;
  logic [15:0]                   square_high;
  logic [15:0]                   square_cross;
  logic [15:0]                   square_low;
  logic                          coarse_pending;
  logic                          fine_pending;
  logic [31:0]                   square;
  logic                          bypass_next;
  logic [CLEAR_STAGES-1:0]       clear_history;

  assign write = req_valid & req_write;

  // Decode the register space
  always_comb begin
    register_hit = 1'b1;
    register_rdata = '0;
    case (req_addr)
      ADDR_ID: register_rdata = IDENTITY;
      ADDR_CONTROL: register_rdata[0] = bypass;
      ADDR_STATUS: register_rdata = {24'd0, 4'(fine_busy), 1'b0, coarse_busy, bypass_active};
      ADDR_COARSE_THRESHOLD: register_rdata[15:0] = coarse_threshold;
      ADDR_FINE_THRESHOLD: register_rdata[15:0] = fine_threshold;
      ADDR_COUNTER_CLEAR: register_rdata = '0;
      ADDR_CONFIG: register_rdata[2:0] = 3'(FINE_ALLOCATORS);
      ADDR_COARSE_PEAKS: register_rdata[15:0] = coarse_peaks;
      ADDR_COARSE_DROPS: register_rdata[15:0] = coarse_drops;
      ADDR_FINE_PEAKS: register_rdata[15:0] = fine_peaks;
      ADDR_FINE_MERGES: register_rdata[15:0] = fine_merges;
      ADDR_FINE_DROPS: register_rdata[15:0] = fine_drops;
      default: register_hit = 1'b0;
    endcase
  end

  // Decode the tables
  // Coarse tables sit at 0x1000 and 0x1400, fine table i at 0x2000 + 0x400 * i.
  always_comb begin
    table_select = '0;
    table_select[0] = req_addr[15:10] == 6'b000100;
    table_select[1] = req_addr[15:10] == 6'b000101;
    for (int i = 0; i < FINE_ALLOCATORS; i++) begin
      table_select[2 + i] = req_addr[15:10] == 6'(6'b001000 + i);
    end
  end

  assign table_hit = |table_select;
  assign table_request = req_valid & table_hit;
  assign table_write = req_write;
  assign table_addr = req_addr[9:2];
  assign table_wdata = req_wdata;

  // Return the response
  assign resp_valid = (req_valid & ~table_hit) | table_done;
  assign resp_error = table_done ? table_error : ~register_hit;
  assign resp_rdata = table_done ? table_rdata : register_rdata;

  // Bypass and the allocator clear
  assign bypass_next = (write & (req_addr == ADDR_CONTROL)) ? req_wdata[0] : bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass <= 1'b1;
    end else begin
      bypass <= bypass_next;
    end
  end

  assign allocator_clear = bypass;

  // Track the clear on its way to the allocators
  // The clear passes CLEAR_STAGES registers and the allocator banks take it on the next edge, so
  // bypass_active waits until bypass has been 1 for CLEAR_STAGES + 1 edges. It falls with bypass.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_history <= '1;
      bypass_active <= 1'b1;
    end else begin
      clear_history <= CLEAR_STAGES'({clear_history, bypass});
      bypass_active <= bypass_next & bypass & (&clear_history);
    end
  end

  // Stage a threshold write with its partial squares
  // The square of T = 256 * high + low is split into three 8 x 8 products here and summed on the
  // next edge, because one 16 x 16 multiply does not fit in a clk period.
  assign threshold_write = write & ((req_addr == ADDR_COARSE_THRESHOLD) | (req_addr == ADDR_FINE_THRESHOLD));

  always_ff @(posedge clk) begin
    if (threshold_write) begin
      square_operand <= req_wdata[15:0];
      square_high <= req_wdata[15:8] * req_wdata[15:8];
      square_cross <= req_wdata[15:8] * req_wdata[7:0];
      square_low <= req_wdata[7:0] * req_wdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_pending <= 1'b0;
      fine_pending <= 1'b0;
    end else begin
      coarse_pending <= write & (req_addr == ADDR_COARSE_THRESHOLD);
      fine_pending <= write & (req_addr == ADDR_FINE_THRESHOLD);
    end
  end

  // Update threshold and square together
  assign square = {square_high, 16'd0} + {7'd0, square_cross, 9'd0} + {16'd0, square_low};

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_threshold <= 16'hFFFF;
      coarse_threshold_squared <= 32'hFFFE0001;
    end else if (coarse_pending) begin
      coarse_threshold <= square_operand;
      coarse_threshold_squared <= square;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fine_threshold <= 16'hFFFF;
      fine_threshold_squared <= 32'hFFFE0001;
    end else if (fine_pending) begin
      fine_threshold <= square_operand;
      fine_threshold_squared <= square;
    end
  end

  // Event counters
  // A clear wins over an event in the same cycle.
  assign counter_clear = write & (req_addr == ADDR_COUNTER_CLEAR);

  always_ff @(posedge clk) begin
    if (rst | counter_clear) begin
      coarse_peaks <= '0;
      coarse_drops <= '0;
      fine_peaks <= '0;
      fine_merges <= '0;
      fine_drops <= '0;
    end else begin
      coarse_peaks <= coarse_peaks + 16'(count_coarse_peak);
      coarse_drops <= coarse_drops + 16'(count_coarse_drop);
      fine_peaks <= fine_peaks + 16'(count_fine_peak);
      fine_merges <= fine_merges + 16'(count_fine_merge);
      fine_drops <= fine_drops + 16'(count_fine_drop);
    end
  end

endmodule
