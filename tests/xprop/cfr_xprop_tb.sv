// Reset X-propagation testbench
`timescale 1ns / 1ps

module cfr_xprop_tb;

  // Clocks, asynchronous to each other
  localparam real CLK_PERIOD_NS = 0.941;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_PHASE_NS = 0.37;
  localparam real DRIVE_NS = 0.1;

  // Reset lengths and the first accepted clk edge
  // RESET_CYCLES is the shortest core reset that the design allows, and one hclk edge resets the fabric logic.
  localparam int RESET_CYCLES = 2;
  localparam int FABRIC_RESET_CYCLES = 1;
  localparam int FIRST_ACCEPT_EDGES = 2;

  // Run length and the register read
  // Start the read once the core's ready level has crossed to hclk. Ready rises after eight clk cycles of the
  // fabric's quiet level, which the fabric raises once it has seen ready low, so the read waits 16 hclk edges
  // (Specification, Core reset).
  localparam int RUN_CYCLES = 700;
  localparam int READ_START_HCLK = 16;
  localparam int ACCESS_LIMIT_HCLK = 200;
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [31:0] ID_VALUE = 32'h43465231;
  localparam int PRINT_LIMIT = 10;
  localparam real WATCHDOG_NS = 5000.0;

  logic        clk;
  logic        rst_n;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        hclk;
  logic        ahb_hresetn;
  logic        ahb_hsel;
  logic        ahb_hwrite;
  logic        ahb_hready;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  cfr dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .hclk         (hclk),
    .ahb_hresetn  (ahb_hresetn),
    .ahb_hsel     (ahb_hsel),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hready   (ahb_hready),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Loop hready back, single slave
  assign ahb_hready = ahb_hreadyout;

  // Bench state
  logic [31:0] random_state;
  bit          core_check_on;
  bit          fabric_check_on;
  bit          stream_on;
  bit          read_done;
  int          clk_edges;
  int          hclk_edges;
  int          unknown_count;
  int          valid_outputs;
  int          nonzero_outputs;
  int          accepted_inputs;

  // Generate the clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE_NS);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    $display("XPROP ERROR: watchdog at %0.3f ns, the run did not finish", $realtime);
    $finish;
  end

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Report an unknown output
  task automatic unknown(input string name, input logic [31:0] value, input string clock, input int edge_number);
    if (unknown_count < PRINT_LIMIT) begin
      $display("XPROP X: %s = %h at %s edge %0d (%0.3f ns)", name, value, clock, edge_number, $realtime);
    end
    unknown_count++;
  endtask

  // Check the clk outputs as the next stage samples them
  always @(posedge clk) begin
    clk_edges++;
    if (core_check_on) begin
      if ($isunknown(m_axis_tvalid)) begin
        unknown("m_axis_tvalid", 32'(m_axis_tvalid), "clk", clk_edges);
      end
      if ($isunknown(scan_out)) begin
        unknown("scan_out", 32'(scan_out), "clk", clk_edges);
      end
      if (m_axis_tvalid === 1'b1) begin
        valid_outputs++;
        if ($isunknown(m_axis_tdata)) begin
          unknown("m_axis_tdata", m_axis_tdata, "clk", clk_edges);
        end
        else if (m_axis_tdata != 32'h0) begin
          nonzero_outputs++;
        end
      end
    end
    if (stream_on && s_axis_tvalid) begin
      accepted_inputs++;
    end
  end

  // Check the hclk outputs
  always @(posedge hclk) begin
    hclk_edges++;
    if (fabric_check_on) begin
      if ($isunknown(ahb_hreadyout)) begin
        unknown("ahb_hreadyout", 32'(ahb_hreadyout), "hclk", hclk_edges);
      end
      if ($isunknown(ahb_hresp)) begin
        unknown("ahb_hresp", 32'(ahb_hresp), "hclk", hclk_edges);
      end
    end
  end

  // Drive the stream, about one gap in seven cycles
  task automatic drive_sample();
    s_axis_tvalid = (next_random() % 7) != 0;
    s_axis_tdata = next_random();
  endtask

  // Read one register through the crossing
  task automatic ahb_read(input logic [15:0] address);
    int waited;
    bit error;
    logic [31:0] rdata;

    // Address phase
    @(posedge hclk);
    #(DRIVE_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_haddr = address;
    do begin
      @(posedge hclk);
    end while (ahb_hreadyout !== 1'b1);
    #(DRIVE_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;

    // Data phase
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
      if (waited > ACCESS_LIMIT_HCLK) begin
        $display("XPROP ERROR: read of %04h hung for %0d hclk cycles", address, waited);
        $finish;
      end
    end while (ahb_hreadyout !== 1'b1);
    error = ahb_hresp;
    rdata = ahb_hrdata;
    if (error !== 1'b0) begin
      $display("XPROP ERROR: read of %04h ended with hresp %b, the read came too early to count", address, error);
      $finish;
    end
    if ($isunknown(rdata)) begin
      unknown("ahb_hrdata", rdata, "hclk", hclk_edges);
    end
    else if (rdata != ID_VALUE) begin
      $display("XPROP ERROR: read of %04h returned %h, not the ID %h", address, rdata, ID_VALUE);
      $finish;
    end
    $display("[%0.3f ns] read %04h: OKAY, %h after %0d hclk cycles", $realtime, address, rdata, waited);
    read_done = 1'b1;
  endtask

  initial begin
    random_state = 32'h1234_5678;
    core_check_on = 1'b0;
    fabric_check_on = 1'b0;
    stream_on = 1'b0;
    read_done = 1'b0;
    clk_edges = 0;
    hclk_edges = 0;
    unknown_count = 0;
    valid_outputs = 0;
    nonzero_outputs = 0;
    accepted_inputs = 0;

    // Drive every input to a known value, both resets low
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 32'h0;
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hsize = 3'b010;
    ahb_haddr = 16'h0;
    ahb_hwdata = 32'h0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    $display("cfr_xprop_tb: clk %0.3f ns, hclk %0.3f ns at phase %0.3f ns, rst_n low for %0d clk edges, ahb_hresetn low for %0d hclk edge",
             CLK_PERIOD_NS, HCLK_PERIOD_NS, HCLK_PHASE_NS, RESET_CYCLES, FABRIC_RESET_CYCLES);

    fork
      // Release the fabric reset and read the ID
      begin
        repeat (FABRIC_RESET_CYCLES) begin
          @(posedge hclk);
        end
        #(DRIVE_NS);
        ahb_hresetn = 1'b1;
        fabric_check_on = 1'b1;
        $display("[%0.3f ns] ahb_hresetn released after hclk edge %0d", $realtime, hclk_edges);
        $display("[%0.3f ns] AHB outputs checked from hclk edge %0d, the first that samples ahb_hresetn high",
                 $realtime, hclk_edges + 1);
        repeat (READ_START_HCLK) begin
          @(posedge hclk);
        end
        ahb_read(ADDRESS_ID);
      end

      // Release the core reset and run the stream
      begin
        repeat (RESET_CYCLES) begin
          @(posedge clk);
        end
        #(DRIVE_NS);
        rst_n = 1'b1;
        $display("[%0.3f ns] rst_n released after clk edge %0d", $realtime, clk_edges);

        // Check from the first accepted edge on
        @(posedge clk);
        repeat (FIRST_ACCEPT_EDGES - 1) begin
          @(posedge clk);
        end
        #(DRIVE_NS);
        core_check_on = 1'b1;
        stream_on = 1'b1;
        $display("[%0.3f ns] core outputs checked from clk edge %0d, the first accepted edge", $realtime, clk_edges + 1);
        drive_sample();
        for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
          @(posedge clk);
          #(DRIVE_NS);
          drive_sample();
          if (cycle % 100 == 0) begin
            $display("[%0.3f ns] cycle %0d: %0d samples in, %0d valid outputs, %0d unknown", $realtime, cycle,
                     accepted_inputs, valid_outputs, unknown_count);
          end
        end
      end
    join

    // Verdict
    $display("summary: %0d samples in, %0d valid outputs, %0d nonzero, %0d ID read, %0d unknown output values",
             accepted_inputs, valid_outputs, nonzero_outputs, read_done, unknown_count);
    if (unknown_count > 0) begin
      $display("XPROP FAIL: %0d unknown output values after reset", unknown_count);
    end
    else if (!read_done || nonzero_outputs == 0) begin
      $display("XPROP ERROR: the run did not reach the read or any nonzero output");
    end
    else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
