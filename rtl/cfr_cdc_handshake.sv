// Register access clock crossing
module cfr_cdc_handshake (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        fabric_start,
  input  logic        fabric_write,
  input  logic [15:2] fabric_addr,
  input  logic [31:0] fabric_wdata,
  output logic        fabric_ready,
  output logic        fabric_idle,
  output logic        fabric_response,
  output logic        fabric_error,
  output logic [31:0] fabric_rdata,
  input  logic        clk,
  input  logic        rst,
  output logic        core_valid,
  output logic        core_write,
  output logic [15:2] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [31:0] core_rdata
);

  logic        request;
  logic        payload_write;
  logic [15:2] payload_addr;
  logic [31:0] payload_wdata;
  logic        acknowledge_seen;
  logic        ready_seen;
  logic        engaged_seen;
  logic [1:0]  recovery;
  logic        quiet;
  logic        finish;
  logic        abort;
  logic        request_seen;
  logic        quiet_seen;
  logic [2:0]  quiet_cycles;
  logic        engaged;
  logic        ready;
  logic        busy;
  logic        abandoned;
  logic        acknowledge;
  logic        take;
  logic        held_error;
  logic [31:0] held_rdata;

  // Synchronize the core levels
  cfr_sync #(
    .WIDTH(3)
  ) u_sync_fabric (
    .clk(hclk),
    .d  ({ready, acknowledge, engaged}),
    .q  ({ready_seen, acknowledge_seen, engaged_seen})
  );

  // Close the request
  // A seen acknowledge wins over a low ready: the held read data has no reset, so it is still
  // the data of this access after a core reset.
  assign finish = request & acknowledge_seen;
  assign abort = request & ~acknowledge_seen & ~ready_seen;
  assign fabric_idle = ~request & ~acknowledge_seen & ~engaged_seen & (recovery == 2'd0);
  assign fabric_ready = ready_seen;

  // Wait out the synchronizer after a fabric reset
  // A request that rose just before the reset may not show yet in the core's engaged level, and the core may
  // still acknowledge it, so no new request starts for three hclk edges.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      recovery <= 2'd3;
    end else if (recovery != 2'd0) begin
      recovery <= recovery - 2'd1;
    end
  end

  // Tell the core that no request can come
  // With ready seen low the fabric starts no request, so a low request then stays low until the core raises ready.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      quiet <= 1'b0;
    end else begin
      quiet <= ~request & ~ready_seen;
    end
  end

  // Request level
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
      fabric_response <= 1'b0;
    end else begin
      request <= fabric_start | (request & ~finish & ~abort);
      fabric_response <= finish | abort;
    end
  end

  // Hold the payload
  // No reset here, so a fabric reset leaves the payload as the core may still be capturing it.
  // The first reload after a fabric reset comes at the end of the first data phase, two hclk
  // periods after the request fell, and the core sees the fall within four clk periods.
  always_ff @(posedge hclk) begin
    if (fabric_start) begin
      payload_write <= fabric_write;
      payload_addr <= fabric_addr;
      payload_wdata <= fabric_wdata;
    end
  end

  // Capture the core response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      fabric_error <= 1'b0;
      fabric_rdata <= '0;
    end else if (finish) begin
      fabric_error <= held_error;
      fabric_rdata <= held_rdata;
    end else if (abort) begin
      fabric_error <= 1'b1;
    end
  end

  // Synchronize the request
  // No reset, so that a core reset cannot pretend that the request was seen low.
  cfr_sync #(
    .WIDTH(2)
  ) u_sync_core (
    .clk(clk),
    .d  ({request, quiet}),
    .q  ({request_seen, quiet_seen})
  );

  assign take = ready & ~busy & ~acknowledge & request_seen;

  // Count the cycles for which the fabric has been seen quiet
  // A quiet level seen right after a core reset can be older than a ready level that the fabric saw before the
  // reset, so ready waits for eight cycles of it.
  always_ff @(posedge clk) begin
    if (rst || !quiet_seen) begin
      quiet_cycles <= 3'd0;
    end else if (quiet_cycles != 3'd7) begin
      quiet_cycles <= quiet_cycles + 3'd1;
    end
  end

  // Core access state
  // Ready rises once the fabric has been seen quiet after a core reset, so that no request that the fabric raised
  // on an old ready level is taken. An access whose request falls while it is busy still runs to its end, then
  // leaves acknowledge low.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      busy <= 1'b0;
      abandoned <= 1'b0;
      acknowledge <= 1'b0;
      core_valid <= 1'b0;
      engaged <= 1'b1;
    end else begin
      ready <= ready | (quiet_cycles == 3'd7);
      engaged <= request_seen | busy | acknowledge;
      busy <= take | (busy & ~core_done);
      abandoned <= busy & ~core_done & (abandoned | ~request_seen);
      acknowledge <= (busy & core_done & ~abandoned & request_seen) | (acknowledge & request_seen);
      core_valid <= take;
    end
  end

  // Capture the payload
  always_ff @(posedge clk) begin
    if (take) begin
      core_write <= payload_write;
      core_addr <= payload_addr;
      core_wdata <= payload_wdata;
    end
  end

  // Hold the response
  // No reset, so that an acknowledge already on its way to the fabric still carries true data.
  always_ff @(posedge clk) begin
    if (core_done) begin
      held_error <= core_error;
      held_rdata <= core_rdata;
    end
  end

endmodule
