// Pulse table loader
module cfr_table_loader #(
  parameter int FINE_ALLOCATORS = 3,
  parameter int LOAD_STAGES = 3,
  parameter int READ_LATENCY = 3,
  localparam int TABLES = 2 + FINE_ALLOCATORS
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  bypass_active,
  input  logic                  request,
  input  logic                  request_write,
  input  logic [TABLES-1:0]     request_select,
  input  logic [7:0]            request_addr,
  input  logic [31:0]           request_wdata,
  output logic                  done,
  output logic                  error,
  output logic [31:0]           rdata,
  output logic [TABLES-1:0]     load_valid,
  output logic                  load_write,
  output logic [7:0]            load_addr,
  output logic [31:0]           load_wdata,
  input  logic [32*TABLES-1:0]  load_rdata
);

  // The stage registers are packed arrays, so that each flop keeps one name from the RTL to the netlist.
  logic [LOAD_STAGES-1:0][TABLES-1:0] stage_valid;
  logic [LOAD_STAGES-1:0]             stage_write;
  logic [LOAD_STAGES-1:0][7:0]        stage_addr;
  logic [LOAD_STAGES-1:0][31:0]       stage_wdata;
  logic [TABLES-1:0]                  held_select;
  logic [READ_LATENCY-1:0]            read_wait;
  logic [LOAD_STAGES-1:0]             return_valid;
  logic [LOAD_STAGES-1:0][31:0]       return_data;
  logic [31:0]       selected_rdata;
  logic              refused;

  // Run the load bus east
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < LOAD_STAGES; s++) begin
        stage_valid[s] <= '0;
      end
    end else begin
      stage_valid[0] <= request_select & {TABLES{request & bypass_active}};
      for (int s = 1; s < LOAD_STAGES; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_write[0] <= request_write;
    stage_addr[0] <= request_addr;
    stage_wdata[0] <= request_wdata;
    for (int s = 1; s < LOAD_STAGES; s++) begin
      stage_write[s] <= stage_write[s - 1];
      stage_addr[s] <= stage_addr[s - 1];
      stage_wdata[s] <= stage_wdata[s - 1];
    end
  end

  assign load_valid = stage_valid[LOAD_STAGES - 1];
  assign load_write = stage_write[LOAD_STAGES - 1];
  assign load_addr = stage_addr[LOAD_STAGES - 1];
  assign load_wdata = stage_wdata[LOAD_STAGES - 1];

  // Remember the table
  always_ff @(posedge clk) begin
    if (request) begin
      held_select <= request_select;
    end
  end

  // Wait for the allocator read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_wait <= '0;
    end else begin
      read_wait <= READ_LATENCY'({read_wait, |load_valid});
    end
  end

  // Select the table word
  always_comb begin
    selected_rdata = '0;
    for (int i = 0; i < TABLES; i++) begin
      selected_rdata = selected_rdata | (load_rdata[32 * i +: 32] & {32{held_select[i]}});
    end
  end

  // Run the read data back west
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < LOAD_STAGES; s++) begin
        return_valid[s] <= 1'b0;
      end
    end else begin
      return_valid[0] <= read_wait[READ_LATENCY - 1];
      for (int s = 1; s < LOAD_STAGES; s++) begin
        return_valid[s] <= return_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_wait[READ_LATENCY - 1]) begin
      return_data[0] <= selected_rdata;
    end
    for (int s = 1; s < LOAD_STAGES; s++) begin
      if (return_valid[s - 1]) begin
        return_data[s] <= return_data[s - 1];
      end
    end
  end

  // Refuse a table access outside bypass
  always_ff @(posedge clk) begin
    if (rst) begin
      refused <= 1'b0;
    end else begin
      refused <= request & ~bypass_active;
    end
  end

  assign done = return_valid[LOAD_STAGES - 1] | refused;
  assign error = refused;
  assign rdata = return_data[LOAD_STAGES - 1];

endmodule
