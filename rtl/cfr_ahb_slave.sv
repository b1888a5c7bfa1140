// AHB-Lite register slave
module cfr_ahb_slave (
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        fabric_ready,
  input  logic        fabric_idle,
  input  logic        fabric_response,
  input  logic        fabric_error,
  input  logic [31:0] fabric_rdata,
  output logic        fabric_start,
  output logic        fabric_write,
  output logic [15:2] fabric_addr,
  output logic [31:0] fabric_wdata
);

  logic accept;
  logic refuse;
  logic waiting;
  logic in_flight;

  // Decode the address phase
  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready & ahb_hreadyout;
  assign refuse = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | ~fabric_ready;

  // Start the crossing once the handshake is free
  assign fabric_start = waiting & fabric_ready & fabric_idle;

  // Hold the address phase
  always_ff @(posedge hclk) begin
    if (accept) begin
      fabric_addr <= ahb_haddr[15:2];
      fabric_write <= ahb_hwrite;
    end
  end

  // Response state
  // An access that waits to start ends with ERROR as soon as the core drops ready, because the
  // core may stay in reset for any length of time.
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      waiting <= 1'b0;
      in_flight <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (accept) begin
      waiting <= ~refuse;
      in_flight <= 1'b0;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= refuse;
    end else if (waiting) begin
      waiting <= fabric_ready & ~fabric_idle;
      in_flight <= fabric_start;
      ahb_hresp <= ~fabric_ready;
    end else if (in_flight) begin
      in_flight <= ~fabric_response;
      ahb_hreadyout <= fabric_response & ~fabric_error;
      ahb_hresp <= fabric_response & fabric_error;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= ahb_hresp & ~ahb_hreadyout;
    end
  end

  // Pass the data buses
  assign fabric_wdata = ahb_hwdata;
  assign ahb_hrdata = fabric_rdata;

endmodule
