// CFR top-level testbench
module cfr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Specification constants
  // The first sample after a core reset is captured this many clk edges after the first edge that samples rst_n high.
  localparam int LATENCY_SAMPLES = 206;
  localparam int FIRST_ACCEPT_CYCLES = 2;
  localparam int MIN_RESET_CYCLES = 2;
  localparam int EPOCH_SWITCH_CYCLE = FIRST_ACCEPT_CYCLES > 2 ? 2 : FIRST_ACCEPT_CYCLES - 1;
  localparam logic [31:0] ID_VALUE = 32'h43465231;
  localparam logic [31:0] FILLER_SAMPLE = 32'h7FFF8001;

  // Register addresses
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_COARSE_THRESHOLD = 16'h000C;
  localparam logic [15:0] ADDRESS_FINE_THRESHOLD = 16'h0010;

  // Test whose commands the bench builds itself
  // The cases under tests/cases are the model generator's own output, and the generator has no such test.
  localparam string HANDSHAKE_TEST = "reset_handshake";

  // Command and result codes
  localparam logic [3:0] OP_SAMPLE = 4'd0;
  localparam logic [3:0] OP_STOP = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_READ = 4'd3;
  localparam logic [3:0] OP_CORE_RESET = 4'd4;
  localparam logic [3:0] OP_FABRIC_RESET = 4'd5;
  localparam logic [3:0] OP_SCENARIO = 4'd6;
  localparam logic [3:0] OP_END = 4'd15;
  localparam logic [3:0] KIND_OUTPUT = 4'd0;
  localparam logic [3:0] KIND_BOUNDARY = 4'd1;

  // Fill for lines that a case file does not have
  localparam logic [63:0] EMPTY_WORD = 64'hF000_0000_0000_0000;

  // Bench limits
  localparam int STIMULUS_DEPTH = 1 << 19;
  localparam int EXPECTED_DEPTH = 1 << 19;
  localparam int HISTORY_DEPTH = 1024;
  localparam int DRAIN_CYCLES = 32;
  localparam int READY_SETTLE_HCLK = 32;
  localparam int ACCESS_LIMIT_HCLK = 2000;
  localparam int POLL_LIMIT = 64;
  localparam int LOST_LIMIT = 32;
  localparam int MISMATCH_PRINT_LIMIT = 10;
  localparam int PROBE_SAMPLES = LATENCY_SAMPLES + 64;
  localparam real STALL_LIMIT_NS = 20000.0;
  localparam real HCLK_PERIOD_NS = 2.5;

  // Handshake reset sweeps
  // The write's address phase comes CORE_LEAD_HCLK hclk cycles after the sweep point, so that rst_n can fall
  // before it as well as after it. Each round starts one hclk cycle later, which moves the phase of clk.
  localparam int SWEEP_ROUNDS = 4;
  localparam int BYPASS_RESET_CYCLES = 6;
  localparam int CORE_LEAD_HCLK = 3;
  localparam int CORE_SWEEP_CLK = 16;
  localparam int FABRIC_SWEEP_HCLK = 8;
  localparam logic [15:0] SWEEP_THRESHOLD = 16'h5A3C;

  // A response needs the request's two synchronizer flops, an edge in the core, the acknowledge's two synchronizer
  // flops and the response register, so no access that crosses can end OKAY after fewer wait states than this.
  localparam int MIN_CROSSING_WAIT_STATES = 4;

  // Inputs change this long after a clock edge, because Verilator runs a non-blocking assignment in an initial block
  // as a blocking one and would race the design's flops.
  localparam real DRIVE_NS = 0.1;

  // Ports
  logic clk;
  logic rst_n;
  logic [31:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic hclk;
  logic ahb_hresetn;
  logic ahb_hsel;
  logic ahb_hwrite;
  logic ahb_hready;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  cfr dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hready(ahb_hready),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Loop hready back, single slave
  assign ahb_hready = ahb_hreadyout;

  // Run settings
  string test_name;
  real period_ns;
  real hclk_phase_ns;
  real watchdog_us;
  int unsigned seed;

  // Case data
  logic [63:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [63:0] expected [0:EXPECTED_DEPTH-1];

  // Bench state
  logic [31:0] random_state;
  int failures;
  string first_failure;
  real last_progress_ns;
  bit monitor_enabled;
  int quiet_edges;
  bit reset_tail;
  bit probe_mode;
  bit force_valid_next;
  bit release_busy;
  bit stream_on;
  bit bypass_state;
  real core_assert_ns;
  real core_release_ns;
  int stream_idle_cycles;

  // Stream counters
  longint stream_cycles;
  longint stream_valid_cycles;
  longint total_accepted;
  longint drained_inputs;
  longint drained_outputs;

  // Epoch counters
  int epoch;
  int epoch_inputs;
  int epoch_outputs;
  int expected_pointer;
  logic [31:0] input_history [0:HISTORY_DEPTH-1];

  // Output check counters
  longint outputs_matched;
  longint outputs_mismatched;
  longint outputs_ignored;

  // Latency measurement
  int marker_index;
  logic [31:0] marker_data;
  bit marker_in_bypass;
  bit epoch_latency_done;
  int latency_measured;
  int latency_count;

  // AHB master state
  bit ahb_error_first;
  int access_count;
  int access_errors;
  int last_wait_states;

  // Report a failure and keep running
  function automatic void fail(input string reason);
    failures++;
    if (failures == 1) begin
      first_failure = reason;
    end
    $display("[%0t] FAIL: %s", $realtime, reason);
  endfunction

  // Stop the run at once
  task automatic fail_now(input string reason);
    fail(reason);
    bench_fail();
  endtask

  task automatic bench_fail();
    $display("%0d failures", failures);
    $display("BENCH FAIL: %s", first_failure);
    $error("%s", first_failure);
    $finish;
  endtask

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void progress();
    last_progress_ns = $realtime;
  endfunction

  // Clocks
  task automatic run_clk();
    int period_ps;
    int high_ps;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b0;
    end
  endtask

  task automatic run_hclk();
    #(hclk_phase_ns);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
    end
  endtask

  // Watchdog
  task automatic run_watchdog();
    forever begin
      #1000.0;
      if ($realtime - last_progress_ns > STALL_LIMIT_NS) begin
        fail_now($sformatf("watchdog: no progress for %0.0f ns", STALL_LIMIT_NS));
      end
      if ($realtime > watchdog_us * 1000.0) begin
        fail_now($sformatf("watchdog: run longer than %0.0f us", watchdog_us));
      end
    end
  endtask

  // Step to just after an edge
  task automatic clk_step();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic hclk_step();
    @(posedge hclk);
    #(DRIVE_NS);
  endtask

  // Output monitor
  always @(posedge clk) begin
    if (s_axis_tvalid) begin
      stream_idle_cycles = 0;
    end
    else if (stream_idle_cycles < 1000000) begin
      stream_idle_cycles++;
    end
    if (monitor_enabled && m_axis_tvalid) begin
      check_output(m_axis_tdata);
    end
    if (quiet_edges > 0) begin
      quiet_edges--;
    end
  end

  function automatic void report_mismatch(input int index, input logic [31:0] expected_value, input logic [31:0] actual_value);
    outputs_mismatched++;
    if (outputs_mismatched <= MISMATCH_PRINT_LIMIT) begin
      fail($sformatf("epoch %0d output %0d (sample %0d): expected %08h, got %08h",
                     epoch, index, index - LATENCY_SAMPLES, expected_value, actual_value));
    end
    else begin
      failures++;
    end
  endfunction

  function automatic void check_output(input logic [31:0] data);
    logic [63:0] word;
    logic [31:0] want;
    int index;
    index = epoch_outputs;

    // Reject outputs that no input explains
    if (quiet_edges > 0) begin
      fail($sformatf("output %08h while the core leaves reset", data));
      return;
    end
    if (stream_idle_cycles > DRAIN_CYCLES) begin
      fail($sformatf("output %08h with the stream stopped for %0d cycles", data, stream_idle_cycles));
    end

    // Compare with the expected list
    if (probe_mode) begin
      want = 32'h0;
      if (index >= LATENCY_SAMPLES && index - LATENCY_SAMPLES < HISTORY_DEPTH) begin
        want = input_history[index - LATENCY_SAMPLES];
      end
      if (data === want) begin
        outputs_matched++;
      end
      else begin
        report_mismatch(index, want, data);
      end
    end
    else begin
      word = expected[expected_pointer];
      if (word[63:60] == KIND_OUTPUT) begin
        expected_pointer++;
        if (data === word[31:0]) begin
          outputs_matched++;
        end
        else begin
          report_mismatch(index, word[31:0], data);
        end
      end
      else if (reset_tail) begin
        outputs_ignored++;
      end
      else begin
        fail($sformatf("epoch %0d output %0d: %08h beyond the expected list", epoch, index, data));
      end
    end

    if (!reset_tail && index >= epoch_inputs) begin
      fail($sformatf("epoch %0d output %0d with only %0d samples accepted", epoch, index, epoch_inputs));
    end
    epoch_outputs++;

    // Measure latency from the bypass marker
    if (!epoch_latency_done && data != 32'h0 && !reset_tail) begin
      epoch_latency_done = 1'b1;
      if (marker_index < 0) begin
        $display("[%0t] epoch %0d: nonzero output %0d before any nonzero input, no latency marker", $realtime, epoch, index);
      end
      else if (!(marker_in_bypass && bypass_state)) begin
        $display("[%0t] epoch %0d: bypass ended before the marker returned, latency not measured", $realtime, epoch);
      end
      else if (data !== marker_data) begin
        fail($sformatf("latency marker: output %0d is %08h, marker input %0d was %08h",
                       index, data, marker_index, marker_data));
      end
      else begin
        record_latency(index - marker_index);
      end
    end
  endfunction

  function automatic void record_latency(input int samples);
    $display("[%0t] epoch %0d: latency %0d samples", $realtime, epoch, samples);
    if (latency_count == 0) begin
      latency_measured = samples;
    end
    else if (samples != latency_measured) begin
      fail($sformatf("latency changed from %0d to %0d samples", latency_measured, samples));
    end
    if (samples != LATENCY_SAMPLES) begin
      fail($sformatf("latency %0d samples, specified %0d", samples, LATENCY_SAMPLES));
    end
    latency_count++;
  endfunction

  function automatic void skip_boundaries();
    while (expected[expected_pointer][63:60] == KIND_BOUNDARY) begin
      expected_pointer++;
    end
  endfunction

  // Skip the list of an ended epoch
  function automatic void begin_epoch(input bit stream_running);
    int lost;
    lost = 0;
    if (epoch_inputs > 0 || epoch_outputs > 0) begin
      while (expected[expected_pointer][63:60] == KIND_OUTPUT) begin
        expected_pointer++;
        lost++;
      end
    end
    skip_boundaries();

    if (stream_running) begin
      if (lost > LOST_LIMIT) begin
        fail($sformatf("epoch %0d: %0d outputs lost at the core reset", epoch, lost));
      end
    end
    else begin
      if (lost > 0) begin
        fail($sformatf("epoch %0d: %0d expected outputs missing before the core reset", epoch, lost));
      end
      count_drained();
    end
    if (epoch_inputs > 0 || epoch_outputs > 0) begin
      $display("[%0t] epoch %0d ended: %0d samples, %0d outputs, %0d lost in flight", $realtime, epoch, epoch_inputs,
               epoch_outputs, lost);
    end

    epoch++;
    epoch_inputs = 0;
    epoch_outputs = 0;
    marker_index = -1;
    epoch_latency_done = 1'b0;
    bypass_state = 1'b1;
  endfunction

  function automatic void count_drained();
    if (epoch_outputs != epoch_inputs) begin
      fail($sformatf("epoch %0d: %0d outputs for %0d accepted samples", epoch, epoch_outputs, epoch_inputs));
    end
    drained_inputs += epoch_inputs;
    drained_outputs += epoch_outputs;
  endfunction

  // Stream driver
  task automatic stream_stop(input int cycles);
    stream_on = 1'b0;
    repeat (cycles) begin
      clk_step();
      s_axis_tvalid = 1'b0;
      s_axis_tdata = next_random();
    end
  endtask

  function automatic bit gap_allowed();
    // Keep the accepted share at or above 37 of 40 stream cycles
    return 40 * stream_valid_cycles >= 37 * stream_cycles;
  endfunction

  task automatic send_sample(input logic [31:0] data, input bit back_to_back);
    bit sent;
    sent = 1'b0;
    while (!sent) begin
      clk_step();
      stream_cycles++;
      if (!force_valid_next && !back_to_back && gap_allowed() && next_random() < 32'h8000_0000) begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = next_random();
      end
      else begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = data;
        sent = 1'b1;
      end
    end
    force_valid_next = 1'b0;
    stream_on = 1'b1;
    stream_valid_cycles++;
    accept_sample(data);
  endtask

  function automatic void accept_sample(input logic [31:0] data);
    if (marker_index < 0 && data != 32'h0) begin
      marker_index = epoch_inputs;
      marker_data = data;
      marker_in_bypass = bypass_state;
    end
    if (epoch_inputs < HISTORY_DEPTH) begin
      input_history[epoch_inputs] = data;
    end
    epoch_inputs++;
    total_accepted++;
    progress();
    if (total_accepted % 16384 == 0) begin
      $display("[%0t] %0d samples accepted, %0d outputs matched", $realtime, total_accepted, outputs_matched);
    end
  endfunction

  // Core reset
  task automatic core_reset(input int cycles, input bit stream_running);
    core_reset_assert(cycles, stream_running);
    core_reset_release(cycles, stream_running);
  endtask

  task automatic core_reset_assert(input int cycles, input bit stream_running);
    reset_tail = 1'b1;

    // Assert rst_n
    clk_step();
    rst_n = 1'b0;
    core_assert_ns = $realtime;
    drive_filler(stream_running);
    repeat (cycles) begin
      clk_step();
      drive_filler(stream_running);
    end
    rst_n = 1'b1;
    core_release_ns = $realtime;
  endtask

  task automatic core_reset_release(input int cycles, input bit stream_running);
    // Hold samples back until the first accepted cycle
    for (int cycle = 0; cycle < FIRST_ACCEPT_CYCLES; cycle++) begin
      if (cycle > 0) begin
        clk_step();
        drive_filler(stream_running);
      end

      // Close the epoch once the old outputs have stopped
      if (cycle == EPOCH_SWITCH_CYCLE) begin
        reset_tail = 1'b0;
        begin_epoch(stream_running);
        if (cycles >= MIN_RESET_CYCLES) begin
          quiet_edges = FIRST_ACCEPT_CYCLES - 1;
        end
      end
    end
    force_valid_next = stream_running;
    release_busy = 1'b0;
    progress();
  endtask

  function automatic void drive_filler(input bit stream_running);
    s_axis_tvalid = stream_running;
    s_axis_tdata = stream_running ? FILLER_SAMPLE : next_random();
  endfunction

  // Fabric reset
  task automatic fabric_reset(input int cycles);
    hclk_step();
    ahb_hresetn = 1'b0;
    ahb_idle();
    repeat (cycles) begin
      hclk_step();
    end
    ahb_hresetn = 1'b1;
    ahb_error_first = 1'b0;
  endtask

  // AHB master
  function automatic void ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = 16'(next_random());
    ahb_hwdata = next_random();
  endfunction

  // Drive an address phase at the current edge and wait until it is taken
  task automatic ahb_address(input bit write, input logic [15:0] address, input logic [2:0] size,
                             input logic [31:0] wdata);
    int waited;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
    ahb_hwdata = ~wdata;
    ahb_error_first = 1'b0;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
      if (waited > ACCESS_LIMIT_HCLK) begin
        fail_now($sformatf("AHB address phase to %04h never taken", address));
      end
    end while (!ahb_hreadyout);
    if (ahb_hresp) begin
      fail($sformatf("AHB ERROR response outside a data phase at %04h", address));
    end
    #(DRIVE_NS);

    // Start the data phase
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'(next_random());
    ahb_hwdata = write ? wdata : next_random();
  endtask

  // Advance the data phase by one hclk cycle
  task automatic ahb_poll(output bit done, output bit error, output logic [31:0] rdata);
    @(posedge hclk);
    done = 1'b0;
    error = 1'b0;
    rdata = ahb_hrdata;
    if (ahb_error_first && !(ahb_hresp && ahb_hreadyout)) begin
      fail("AHB ERROR response is not two cycles long");
    end
    if (ahb_hreadyout) begin
      done = 1'b1;
      error = ahb_hresp;
      if (ahb_hresp && !ahb_error_first) begin
        fail("AHB ERROR response without its first cycle");
      end
      ahb_error_first = 1'b0;
    end
    else begin
      ahb_error_first = ahb_hresp;
    end
  endtask

  task automatic ahb_finish(input logic [15:0] address, output bit error, output logic [31:0] rdata);
    bit done;
    int waited;
    waited = 0;
    done = 1'b0;
    while (!done) begin
      ahb_poll(done, error, rdata);
      waited++;
      if (waited > ACCESS_LIMIT_HCLK) begin
        fail_now($sformatf("AHB access to %04h hung", address));
      end
    end
    access_count++;
    access_errors += error;
    last_wait_states = waited - 1;
    progress();
  endtask

  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output bit error, output logic [31:0] rdata);
    hclk_step();
    ahb_address(write, address, size, wdata);
    ahb_finish(address, error, rdata);
    if (write && !error && address == ADDRESS_CONTROL) begin
      bypass_state = wdata[0];
    end
  endtask

  function automatic string response_name(input bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  // Wait until the core can be ready after its last reset
  task automatic ready_settle();
    while ($realtime < core_release_ns + READY_SETTLE_HCLK * HCLK_PERIOD_NS) begin
      @(posedge hclk);
    end
  endtask

  // Read ID until the core answers
  task automatic poll_id(input string context_name);
    bit error;
    logic [31:0] rdata;
    int polls;
    polls = 0;
    do begin
      ahb_access(1'b0, ADDRESS_ID, 32'h0, 3'b010, error, rdata);
      polls++;
      if (!error && rdata !== ID_VALUE) begin
        fail($sformatf("%s: ID read OKAY with %08h", context_name, rdata));
      end
      if (polls > POLL_LIMIT) begin
        fail_now($sformatf("%s: core not ready after %0d ID reads", context_name, POLL_LIMIT));
      end
    end while (error);
    $display("[%0t] %s: ID read OKAY after %0d ERROR responses", $realtime, context_name, polls - 1);
  endtask

  // Bits that a register returns after a write
  function automatic logic [31:0] readback_mask(input logic [15:0] address);
    if (address == ADDRESS_CONTROL) begin
      return 32'h0000_0001;
    end
    if (address == ADDRESS_COARSE_THRESHOLD || address == ADDRESS_FINE_THRESHOLD) begin
      return 32'h0000_FFFF;
    end
    return 32'hFFFF_FFFF;
  endfunction

  // Scenario 1: fabric reset under a waiting read, then write at once
  task automatic scenario_fabric_reset(input logic [15:0] address, input logic [31:0] data);
    bit done;
    bit error;
    logic [31:0] rdata;
    logic [15:0] next_address;
    next_address = address + 16'd4;
    $display("[%0t] scenario 1: fabric reset during a read of %04h, then write %08h to %04h", $realtime, address, data,
             next_address);

    // Wait for a wait state of the read
    hclk_step();
    ahb_address(1'b0, address, 3'b010, 32'h0);
    ahb_poll(done, error, rdata);
    if (done) begin
      fail($sformatf("scenario 1: read of %04h ended without a wait state", address));
    end

    // Abandon it under a two-cycle fabric reset
    #(DRIVE_NS);
    ahb_hresetn = 1'b0;
    ahb_idle();
    repeat (2) begin
      hclk_step();
    end
    ahb_hresetn = 1'b1;

    // Write in the first cycle out of reset
    ahb_address(1'b1, next_address, 3'b010, data);
    ahb_finish(next_address, error, rdata);
    if (error) begin
      fail($sformatf("scenario 1: write to %04h after the fabric reset ended with ERROR", next_address));
    end
    else if (next_address == ADDRESS_CONTROL) begin
      bypass_state = data[0];
    end

    // Read it back
    ahb_access(1'b0, next_address, 32'h0, 3'b010, error, rdata);
    if (error || rdata !== (data & readback_mask(next_address))) begin
      fail($sformatf("scenario 1: read back %04h gave %s %08h, expected %08h", next_address, response_name(error),
                     rdata, data & readback_mask(next_address)));
    end
  endtask

  // Scenario 2: short core reset under a waiting write
  task automatic scenario_core_reset(input logic [15:0] address, input logic [31:0] data);
    bit done;
    bit error;
    logic [31:0] rdata;
    $display("[%0t] scenario 2: core reset of %0d cycles during a write of %08h to %04h", $realtime,
             MIN_RESET_CYCLES, data, address);
    stream_stop(DRAIN_CYCLES);

    // Wait for a wait state of the write
    hclk_step();
    ahb_address(1'b1, address, 3'b010, data);
    ahb_poll(done, error, rdata);
    if (done) begin
      fail($sformatf("scenario 2: write to %04h ended without a wait state", address));
    end
    else begin
      fork
        core_reset(MIN_RESET_CYCLES, 1'b0);
        ahb_finish(address, error, rdata);
      join
    end
    $display("[%0t] scenario 2: write ended with %s", $realtime, response_name(error));

    // Poll until the core is ready again
    poll_id("scenario 2");
  endtask

  // Scenario 3: sweep core and fabric resets across one access
  task automatic scenario_reset_sweep(input logic [31:0] data);
    bit done;
    bit error;
    logic [31:0] rdata;
    logic [15:0] old_value;
    logic [15:0] new_value;
    int completed;
    $display("[%0t] scenario 3: reset sweep", $realtime);
    stream_stop(DRAIN_CYCLES);

    // Core reset 0 to 15 clk cycles into an ID read
    for (int offset = 0; offset < 16; offset++) begin
      hclk_step();
      ahb_address(1'b0, ADDRESS_ID, 3'b010, 32'h0);
      fork
        begin
          repeat (offset) begin
            @(posedge clk);
          end
          core_reset(MIN_RESET_CYCLES, 1'b0);
        end
        ahb_finish(ADDRESS_ID, error, rdata);
      join
      if (!error && rdata !== ID_VALUE) begin
        fail($sformatf("scenario 3: ID read with a core reset at %0d cycles returned %08h", offset, rdata));
      end
      $display("[%0t] scenario 3: core reset at clk offset %2d, ID read %s", $realtime, offset, response_name(error));
      poll_id($sformatf("scenario 3 core offset %0d", offset));
    end

    // Fabric reset 0 to 15 hclk cycles into a threshold write
    ahb_access(1'b0, ADDRESS_COARSE_THRESHOLD, 32'h0, 3'b010, error, rdata);
    if (error) begin
      fail("scenario 3: COARSE_THRESHOLD read ended with ERROR");
    end
    old_value = rdata[15:0];
    for (int offset = 0; offset < 16; offset++) begin
      new_value = data[15:0] + 16'(offset) + 16'd1;
      if (new_value == old_value) begin
        new_value = new_value ^ 16'h8000;
      end
      hclk_step();
      ahb_address(1'b1, ADDRESS_COARSE_THRESHOLD, 3'b010, {16'h0, new_value});
      completed = 0;
      for (int cycle = 0; cycle < offset; cycle++) begin
        if (completed == 0) begin
          ahb_poll(done, error, rdata);
          if (done) begin
            completed = error ? 2 : 1;
          end
        end
        else begin
          @(posedge hclk);
        end
      end

      // Abandon the write under a two-cycle fabric reset
      #(DRIVE_NS);
      ahb_hresetn = 1'b0;
      ahb_idle();
      repeat (2) begin
        hclk_step();
      end
      ahb_hresetn = 1'b1;
      ahb_error_first = 1'b0;

      // Read back in the first cycle out of reset
      ahb_address(1'b0, ADDRESS_COARSE_THRESHOLD, 3'b010, 32'h0);
      ahb_finish(ADDRESS_COARSE_THRESHOLD, error, rdata);
      if (error) begin
        fail($sformatf("scenario 3: COARSE_THRESHOLD read after a fabric reset at %0d ended with ERROR", offset));
      end
      else if (rdata !== {16'h0, old_value} && rdata !== {16'h0, new_value}) begin
        fail($sformatf("scenario 3: COARSE_THRESHOLD is %08h after a fabric reset at %0d, write of %04h over %04h",
                       rdata, offset, new_value, old_value));
      end
      else if (completed == 1 && rdata[15:0] != new_value) begin
        fail($sformatf("scenario 3: write of %04h ended OKAY but COARSE_THRESHOLD is %04h", new_value, rdata[15:0]));
      end
      $display("[%0t] scenario 3: fabric reset at hclk offset %2d, write %s, register %s", $realtime, offset,
               completed == 0 ? "abandoned" : response_name(completed == 2),
               rdata[15:0] == new_value ? "written" : "kept");
      old_value = rdata[15:0];
    end

    // Leave a known threshold
    ahb_access(1'b1, ADDRESS_COARSE_THRESHOLD, data, 3'b010, error, rdata);
    ahb_access(1'b0, ADDRESS_COARSE_THRESHOLD, 32'h0, 3'b010, error, rdata);
    if (error || rdata !== {16'h0, data[15:0]}) begin
      fail($sformatf("scenario 3: final COARSE_THRESHOLD read %s %08h, expected %08h", response_name(error), rdata,
                     {16'h0, data[15:0]}));
    end
  endtask

  // Scenario 4: core reset of six cycles while a write that clears BYPASS waits in the crossing
  task automatic scenario_core_reset_bypass_clear();
    bit error;
    bit write_error;
    bit must_error;
    logic [31:0] rdata;
    real address_ns;
    real first_low_ns;
    string timing;
    int waited;
    int caught;
    $display("[%0t] scenario 4: core reset of %0d cycles around a write of 0 to CONTROL", $realtime,
             BYPASS_RESET_CYCLES);
    stream_stop(DRAIN_CYCLES);
    caught = 0;
    for (int round = 0; round < SWEEP_ROUNDS; round++) begin
      for (int offset = 0; offset < CORE_SWEEP_CLK; offset++) begin
        repeat (round + 1) begin
          hclk_step();
        end

        // Lower rst_n offset clk edges into the sweep, with the write's address phase CORE_LEAD_HCLK edges in
        address_ns = 0.0;
        fork
          begin
            repeat (offset) begin
              @(posedge clk);
            end
            core_reset(BYPASS_RESET_CYCLES, 1'b0);
          end
          begin
            repeat (CORE_LEAD_HCLK - 1) begin
              hclk_step();
            end
            ahb_address(1'b1, ADDRESS_CONTROL, 3'b010, 32'h0);
            address_ns = $realtime - DRIVE_NS;
            ahb_finish(ADDRESS_CONTROL, write_error, rdata);
            waited = last_wait_states;
          end
        join
        timing = $sformatf("rst_n low from %0.3f to %0.3f ns of the address phase", core_assert_ns - address_ns,
                           core_release_ns - address_ns);

        // Require ERROR where the request reaches the core inside its reset
        // rst_n drops just after a clk edge, so the next edge samples it low. The core's registers see the reset
        // four edges after that. The request rises one hclk edge after the address phase and needs two
        // synchronizer edges before the core can act on it.
        first_low_ns = core_assert_ns - DRIVE_NS + period_ns;
        must_error = address_ns + HCLK_PERIOD_NS >= first_low_ns + 3.0 * period_ns + 0.001
                     && address_ns < core_release_ns;
        if (must_error && !write_error) begin
          fail($sformatf("scenario 4: write to CONTROL ended OKAY, %s", timing));
        end
        if (must_error && write_error && waited > 1) begin
          caught++;
        end

        // Check that the write has no effect after the reset
        poll_id($sformatf("scenario 4 round %0d offset %0d", round, offset));
        ahb_access(1'b0, ADDRESS_CONTROL, 32'h0, 3'b010, error, rdata);
        if (error || rdata !== 32'h1) begin
          fail($sformatf("scenario 4: CONTROL reads %s %08h after the reset, write ended %s, %s", response_name(error),
                         rdata, response_name(write_error), timing));
        end
        $display("[%0t] scenario 4: %s, write %s after %0d wait states%s", $realtime, timing,
                 response_name(write_error), waited, must_error ? ", ERROR required" : "");
      end
    end

    // Require the sweep to have held a raised request in the core reset
    if (caught == 0) begin
      fail("scenario 4: no write waited in the crossing through the core reset");
    end
    $display("[%0t] scenario 4: %0d writes waited through the core reset and ended with ERROR", $realtime, caught);
  endtask

  // Scenario 5: fabric reset at one hclk edge of read A's data phase, with B in the first cycle after it
  task automatic scenario_fabric_reset_acknowledge();
    bit done;
    bit error;
    bit write;
    logic [31:0] rdata;
    logic [15:0] value;
    logic [15:0] fine_value;
    logic [15:0] address;
    string kind_name [2];
    string timing;
    int completed;
    int waited;
    $display("[%0t] scenario 5: one-edge fabric reset during an ID read, then a read or write at once", $realtime);
    stream_stop(DRAIN_CYCLES);
    kind_name[0] = "read";
    kind_name[1] = "write";

    // Give B's registers known values unlike ID
    ahb_access(1'b1, ADDRESS_COARSE_THRESHOLD, {16'h0, SWEEP_THRESHOLD}, 3'b010, error, rdata);
    if (error) begin
      fail("scenario 5: COARSE_THRESHOLD write ended with ERROR");
    end
    ahb_access(1'b0, ADDRESS_FINE_THRESHOLD, 32'h0, 3'b010, error, rdata);
    if (error) begin
      fail("scenario 5: FINE_THRESHOLD read ended with ERROR");
    end
    fine_value = rdata[15:0];

    for (int round = 0; round < SWEEP_ROUNDS; round++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int reset_edge = 1; reset_edge <= FABRIC_SWEEP_HCLK; reset_edge++) begin
          write = kind == 1;
          address = write ? ADDRESS_FINE_THRESHOLD : ADDRESS_COARSE_THRESHOLD;
          value = write ? fine_value + 16'(16 * round + reset_edge) : SWEEP_THRESHOLD;
          repeat (round + 1) begin
            hclk_step();
          end

          // Read A, and follow its data phase up to the edge before the reset
          ahb_address(1'b0, ADDRESS_ID, 3'b010, 32'h0);
          completed = 0;
          for (int cycle = 1; cycle < reset_edge; cycle++) begin
            if (completed == 0) begin
              ahb_poll(done, error, rdata);
              if (done) begin
                completed = error ? 2 : 1;
              end
            end
            else begin
              @(posedge hclk);
            end
          end

          // Hold ahb_hresetn low for one edge, then start B at once
          #(DRIVE_NS);
          ahb_hresetn = 1'b0;
          ahb_idle();
          hclk_step();
          ahb_hresetn = 1'b1;
          ahb_error_first = 1'b0;
          ahb_address(write, address, 3'b010, {16'h0, value});
          ahb_finish(address, error, rdata);
          waited = last_wait_states;

          // Check B's response
          timing = $sformatf("%s B of %04h after a reset at edge %0d of A's data phase", kind_name[kind], address,
                             reset_edge);
          if (error) begin
            fail($sformatf("scenario 5: %s ended with ERROR", timing));
          end
          else if (waited < MIN_CROSSING_WAIT_STATES) begin
            fail($sformatf("scenario 5: %s ended OKAY after %0d wait states, before the core can have performed it",
                           timing, waited));
          end
          if (!write && !error && rdata === ID_VALUE) begin
            fail($sformatf("scenario 5: %s returned A's data %08h", timing, rdata));
          end
          else if (!write && !error && rdata !== {16'h0, value}) begin
            fail($sformatf("scenario 5: %s returned %08h, expected %08h", timing, rdata, {16'h0, value}));
          end

          // Read a written value back at once
          if (write) begin
            ahb_access(1'b0, address, 32'h0, 3'b010, error, rdata);
            if (error || rdata !== {16'h0, value}) begin
              fail($sformatf("scenario 5: %s reads back %s %08h, expected %08h", timing, response_name(error), rdata,
                             {16'h0, value}));
            end
            fine_value = rdata[15:0];
          end
          $display("[%0t] scenario 5: %s, A %s, B %s after %0d wait states", $realtime, timing,
                   completed == 0 ? "abandoned" : response_name(completed == 2), response_name(error), waited);
        end
      end
    end
  endtask

  // Measure latency on a bypass stream of the bench's own
  task automatic latency_probe();
    $display("[%0t] no latency marker in this case, probing with %0d bypass samples", $realtime, PROBE_SAMPLES);
    stream_stop(DRAIN_CYCLES);
    core_reset(8, 1'b0);
    probe_mode = 1'b1;
    for (int index = 0; index < PROBE_SAMPLES; index++) begin
      send_sample(next_random() | 32'h0001_0001, 1'b0);
    end
    stream_stop(2 * DRAIN_CYCLES);
    count_drained();
    probe_mode = 1'b0;
  endtask

  // Register access command
  task automatic register_command(input logic [63:0] command, input bit at_once);
    bit write;
    bit error;
    bit expect_error;
    logic [15:0] address;
    logic [31:0] rdata;
    write = command[63:60] == OP_WRITE;
    address = command[47:32];
    expect_error = command[52];
    if (!at_once) begin
      hclk_step();
    end
    ahb_address(write, address, command[58:56], command[31:0]);
    ahb_finish(address, error, rdata);
    if (write && !error && address == ADDRESS_CONTROL) begin
      bypass_state = command[0];
    end
    if (error != expect_error) begin
      fail($sformatf("%s %04h ended with %s, expected %s", write ? "write" : "read", address, response_name(error),
                     response_name(expect_error)));
    end
    else if (!write && !error && !command[51] && rdata !== command[31:0]) begin
      fail($sformatf("read %04h returned %08h, expected %08h", address, rdata, command[31:0]));
    end
  endtask

  function automatic string command_group(input logic [3:0] op);
    if (op == OP_SAMPLE) begin
      return "sample";
    end
    if (op == OP_WRITE || op == OP_READ) begin
      return "register";
    end
    return "other";
  endfunction

  // Main sequence
  initial begin
    string stimulus_path;
    string expected_path;
    int file;
    int command_index;
    int group_count;
    int group_errors;
    string group;
    logic [63:0] command;
    logic [3:0] op;
    logic [3:0] next_op;
    logic [3:0] previous_op;

    // Read plusargs
    test_name = "workload";
    period_ns = 0.941;
    hclk_phase_ns = 0.613;
    watchdog_us = 2000.0;
    seed = 32'h1D5E_A5E7;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("hclk_phase_ns=%f", hclk_phase_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed == 0 ? 32'h1 : seed;
    $timeformat(-9, 3, " ns", 0);

    // Idle inputs
    clk = 1'b0;
    hclk = 1'b0;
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

    // Clear bench state
    failures = 0;
    first_failure = "";
    monitor_enabled = 1'b0;
    quiet_edges = 0;
    reset_tail = 1'b0;
    probe_mode = 1'b0;
    force_valid_next = 1'b0;
    release_busy = 1'b0;
    stream_on = 1'b0;
    bypass_state = 1'b1;
    stream_idle_cycles = 0;
    stream_cycles = 0;
    stream_valid_cycles = 0;
    total_accepted = 0;
    drained_inputs = 0;
    drained_outputs = 0;
    epoch = 0;
    epoch_inputs = 0;
    epoch_outputs = 0;
    expected_pointer = 0;
    outputs_matched = 0;
    outputs_mismatched = 0;
    outputs_ignored = 0;
    marker_index = -1;
    epoch_latency_done = 1'b0;
    latency_measured = 0;
    latency_count = 0;
    ahb_error_first = 1'b0;
    access_count = 0;
    access_errors = 0;
    last_wait_states = 0;
    core_assert_ns = 0.0;
    core_release_ns = 0.0;
    progress();

    // Load the case
    stimulus_path = {"tests/cases/", test_name, "/stimulus.hex"};
    expected_path = {"tests/cases/", test_name, "/expected.hex"};
    for (int index = 0; index < STIMULUS_DEPTH; index++) begin
      stimulus[index] = EMPTY_WORD;
    end
    for (int index = 0; index < EXPECTED_DEPTH; index++) begin
      expected[index] = EMPTY_WORD;
    end
    if (test_name == HANDSHAKE_TEST) begin
      stimulus[0] = {OP_SCENARIO, 52'h0, 8'd4};
      stimulus[1] = {OP_SCENARIO, 52'h0, 8'd5};
      stimulus[2] = {OP_END, 60'h0};
      $display("test %s: commands built by the bench, no outputs expected", test_name);
    end
    else begin
      file = $fopen(stimulus_path, "r");
      if (file == 0) begin
        fail_now($sformatf("cannot open %s", stimulus_path));
      end
      $fclose(file);
      $readmemh(stimulus_path, stimulus);
      file = $fopen(expected_path, "r");
      if (file != 0) begin
        $fclose(file);
        $readmemh(expected_path, expected);
      end
      else begin
        $display("no %s, no outputs expected from the case", expected_path);
      end
    end
    $display("cfr_tb: test %s, clk %0.3f ns, hclk %0.3f ns at phase %0.3f ns, seed %08h", test_name, period_ns,
             HCLK_PERIOD_NS, hclk_phase_ns, seed);

    // Start clocks and watchdog
    fork
      run_clk();
      run_hclk();
      run_watchdog();
    join_none

    // Reset both domains
    repeat (4) begin
      hclk_step();
    end
    ahb_hresetn = 1'b1;
    repeat (16) begin
      clk_step();
    end
    rst_n = 1'b1;
    core_release_ns = $realtime;
    skip_boundaries();
    repeat (FIRST_ACCEPT_CYCLES) begin
      @(posedge clk);
    end
    monitor_enabled = 1'b1;
    ready_settle();
    $display("[%0t] reset done", $realtime);

    // Execute the commands
    group = "";
    group_count = 0;
    group_errors = 0;
    previous_op = OP_END;
    command_index = 0;
    forever begin
      command = stimulus[command_index];
      op = command[63:60];
      next_op = stimulus[command_index + 1][63:60];

      // Report a finished group of like commands
      if (command_group(op) != group) begin
        if (group == "register") begin
          $display("[%0t] %0d register accesses done, %0d with ERROR", $realtime, group_count,
                   access_errors - group_errors);
        end
        else if (group == "sample") begin
          $display("[%0t] %0d samples sent, epoch %0d, %0d samples in all, %0d outputs matched", $realtime,
                   group_count, epoch, total_accepted, outputs_matched);
        end
        group = command_group(op);
        group_count = 0;
        group_errors = access_errors;
      end
      group_count++;
      if (op != OP_SAMPLE) begin
        force_valid_next = 1'b0;
        progress();
      end

      // Let a core reset finish before the stream moves again
      if (op != OP_WRITE && op != OP_READ) begin
        wait (!release_busy);
      end

      if (op == OP_END) begin
        break;
      end
      case (op)
        OP_SAMPLE: begin
          send_sample(command[31:0], command[32]);
        end
        OP_STOP: begin
          for (int unsigned count = 0; count < command[31:0]; count++) begin
            stream_stop(1);
            if (count % 1000 == 0) begin
              progress();
            end
          end
        end
        OP_WRITE, OP_READ: begin
          if (stream_on) begin
            stream_stop(1);
          end
          register_command(command, previous_op == OP_FABRIC_RESET);
        end
        OP_CORE_RESET: begin
          $display("[%0t] core reset for %0d cycles, stream %s", $realtime, command[15:0],
                   command[16] ? "running" : "stopped");
          if (command[15:0] < MIN_RESET_CYCLES) begin
            $display("note: core reset shorter than the minimum of %0d cycles", MIN_RESET_CYCLES);
          end
          if (!command[16]) begin
            stream_stop(DRAIN_CYCLES);
          end
          core_reset_assert(command[15:0], command[16]);

          // Start a following access in the first hclk cycle after rst_n rises
          release_busy = 1'b1;
          if (!command[16] && (next_op == OP_WRITE || next_op == OP_READ)) begin
            fork
              core_reset_release(command[15:0], command[16]);
            join_none
          end
          else begin
            core_reset_release(command[15:0], command[16]);
          end
        end
        OP_FABRIC_RESET: begin
          $display("[%0t] fabric reset for %0d hclk cycles", $realtime, command[15:0]);
          if (stream_on) begin
            stream_stop(1);
          end
          fabric_reset(command[15:0]);
        end
        OP_SCENARIO: begin
          stream_stop(1);
          ready_settle();
          case (command[7:0])
            8'd1: scenario_fabric_reset(command[47:32], command[31:0]);
            8'd2: scenario_core_reset(command[47:32], command[31:0]);
            8'd3: scenario_reset_sweep(command[31:0]);
            8'd4: scenario_core_reset_bypass_clear();
            8'd5: scenario_fabric_reset_acknowledge();
            default: fail($sformatf("unknown scenario %0d", command[7:0]));
          endcase
        end
        default: begin
          fail_now($sformatf("unknown command %016h at line %0d of the stimulus", command, command_index));
        end
      endcase
      previous_op = op;
      command_index++;
      if (command_index + 1 >= STIMULUS_DEPTH) begin
        fail_now("stimulus has no END");
      end
    end

    // Drain and close the last epoch
    stream_stop(2 * DRAIN_CYCLES);
    skip_boundaries();
    if (expected[expected_pointer][63:60] == KIND_OUTPUT) begin
      int missing;
      missing = 0;
      while (expected[expected_pointer + missing][63:60] == KIND_OUTPUT) begin
        missing++;
      end
      fail($sformatf("epoch %0d: %0d expected outputs never appeared", epoch, missing));
    end
    else if (expected[expected_pointer] !== EMPTY_WORD) begin
      fail($sformatf("expected.hex word %0d is %016h", expected_pointer, expected[expected_pointer]));
    end
    count_drained();
    $display("[%0t] end of case: %0d commands, %0d samples, %0d outputs matched, %0d mismatched, %0d dropped by resets",
             $realtime, command_index, total_accepted, outputs_matched, outputs_mismatched, outputs_ignored);
    $display("[%0t] %0d register accesses, %0d with ERROR", $realtime, access_count, access_errors);

    // Measure latency here if the case could not
    if (latency_count == 0) begin
      latency_probe();
    end
    if (latency_count == 0) begin
      fail("latency not measured");
    end
    $display("latency %0d samples", latency_measured);

    // Report the figures
    // Every run reports its latency, so that the limit and the spread hold over all runs.
    if (latency_count > 0) begin
      $display("FIGURE latency_samples %0d", latency_measured);
    end
    if (test_name == "workload") begin
      $display("FIGURE throughput_ppm %0d", drained_inputs == 0 ? 0 : (drained_outputs * 1000000) / drained_inputs);
      $display("FIGURE input_duty_ppm %0d", stream_cycles == 0 ? 0 : (stream_valid_cycles * 1000000) / stream_cycles);
    end

    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      bench_fail();
    end
  end

endmodule
