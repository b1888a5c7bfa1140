// Interface probes: wait states, the access after setting BYPASS, and write outcomes over the clock ratio
//
// +probe=wait_states  At the nominal clocks, sweeps the phase of hclk against clk and counts the wait states of
//                     register, table and core-ERROR accesses, each after an access of each kind with a gap of 0 to
//                     4 idle cycles. Each count must be 6 or 7 (register, core ERROR) or 9 or 10 (table).
// +probe=clock_ratio  For each hclk period from 2 to 9 clk periods, each phase of hclk and each gap k, runs two
//                     short core resets A and B, with B starting k clk edges after the core raised ready after A,
//                     and a COARSE_THRESHOLD write whose address phase falls on the first hclk edge after the
//                     fabric has seen that ready. A write that ends with ERROR must have no effect up to four clk
//                     periods, and the probe must see such a write performed above six, where the case exists.
// +probe=bypass_set   For each hclk period from 2 to 4 clk periods and each phase, writes 0 and then 1 to CONTROL
//                     and issues a STATUS read or a table access in the last cycle of the write that sets BYPASS.
//                     The read must find BYPASS_ACTIVE at 1 and the table access must end OKAY.
module cfr_probe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_NS = 0.941;
  localparam real NOMINAL_HCLK_NS = 2.5;
  localparam real DRIVE_NS = 0.1;
  localparam int ACCESS_LIMIT = 2000;
  localparam int POLL_LIMIT = 64;
  localparam logic [31:0] ID_VALUE = 32'h43465231;
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_COARSE_THRESHOLD = 16'h000C;
  localparam logic [15:0] ADDRESS_UNMAPPED = 16'h0040;
  localparam logic [15:0] ADDRESS_TABLE = 16'h1000;
  localparam logic [31:0] WRITTEN = 32'h0000_5A3C;
  localparam logic [31:0] RESET_THRESHOLD = 32'h0000_FFFF;

  // Ratio sweep
  // Above REACHED_FROM clk periods the case must show at least once, which shows that the probe reaches it.
  localparam int RATIOS = 19;
  localparam real RATIO[RATIOS] = '{2.0, 2.25, 2.5, NOMINAL_HCLK_NS / CLK_NS, 2.75, 3.0, 3.25, 3.5, 3.75, 4.0, 4.5,
                                    5.0, 5.5, 6.0, 6.5, 7.0, 7.5, 8.0, 9.0};
  localparam real RATED_LIMIT = 4.0;
  localparam real REACHED_FROM = 6.0;
  localparam int RATIO_PHASES = 32;
  localparam int GAPS = 16;
  localparam int BYPASS_RATIOS = 7;
  localparam real BYPASS_RATIO[BYPASS_RATIOS] = '{2.0, 2.5, NOMINAL_HCLK_NS / CLK_NS, 3.0, 3.5, 3.75, 4.0};
  localparam int BYPASS_PHASES = 32;

  // Wait-state sweep
  localparam int WAIT_PHASES = 64;
  localparam int GAPS_AFTER = 5;
  localparam int KINDS = 3;
  localparam int MAX_WAITS = 32;
  localparam string KIND_NAME[KINDS] = '{"register", "table", "core_error"};
  // Wait states simulated at the nominal clocks, as the Interface gives them: this many or one more
  localparam int FEWEST_WAITS[KINDS] = '{6, 9, 6};

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic ahb_hwrite = 1'b0;
  logic ahb_hready = 1'b1;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic [7:0] scan_out;

  real hclk_ns = NOMINAL_HCLK_NS;
  real hclk_shift_ns = 0.0;
  int failures = 0;

  cfr dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_axis_tdata (32'h0),
    .s_axis_tvalid(1'b0),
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
    .scan_en      (1'b0),
    .scan_in      (8'h0),
    .scan_out     (scan_out)
  );

  // Clocks
  // A shift delays the next hclk edge once, which moves the phase of hclk against clk.
  initial forever begin
    #(CLK_NS / 2.0);
    clk = ~clk;
  end

  initial forever begin
    #(hclk_ns / 2.0);
    hclk = ~hclk;
    if (!hclk && hclk_shift_ns > 0.0) begin
      #(hclk_shift_ns);
      hclk_shift_ns = 0.0;
    end
  end

  // Handshake levels
  wire core_ready = dut.u_handshake.ready;
  wire fabric_ready_seen = dut.u_handshake.ready_seen;

  // AHB master
  task automatic address_phase(input bit write, input logic [15:0] address);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'b010;
  endtask

  task automatic idle_phase();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // Finish a data phase whose address phase was taken at the last edge; wait states count the cycles with
  // hreadyout low before the end of an OKAY or before the first cycle of an ERROR.
  task automatic data_phase(input logic [31:0] wdata, input bit next_valid, input bit next_write,
                            input logic [15:0] next_address, output bit error, output logic [31:0] rdata,
                            output int waits);
    int cycles;
    ahb_hwdata = wdata;
    if (next_valid) begin
      address_phase(next_write, next_address);
    end else begin
      idle_phase();
    end
    waits = 0;
    cycles = 0;
    forever begin
      @(posedge hclk);
      cycles++;
      if (cycles > ACCESS_LIMIT) begin
        $display("PROBE FAIL: access to %04h hung", ahb_haddr);
        $finish;
      end
      if (!ahb_hreadyout && ahb_hresp) begin
        error = 1'b1;
        @(posedge hclk);
        break;
      end
      if (ahb_hreadyout) begin
        error = ahb_hresp;
        break;
      end
      waits++;
    end
    rdata = ahb_hrdata;
    #(DRIVE_NS);
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata, output bit error,
                        output logic [31:0] rdata, output int waits);
    @(posedge hclk);
    #(DRIVE_NS);
    address_phase(write, address);
    do @(posedge hclk); while (!ahb_hreadyout);
    #(DRIVE_NS);
    data_phase(wdata, 1'b0, 1'b0, 16'h0, error, rdata, waits);
  endtask

  // Both resets from power-up, then wait until the fabric sees the core ready
  task automatic clean_start();
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    idle_phase();
    repeat (4) @(posedge hclk);
    #(DRIVE_NS);
    ahb_hresetn = 1'b1;
    repeat (2) @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    do @(posedge hclk); while (!fabric_ready_seen);
    repeat (4) @(posedge hclk);
  endtask

  task automatic core_reset_pulse();
    @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
  endtask

  task automatic read_id_until_okay(output bit ready);
    bit error;
    logic [31:0] rdata;
    int waits;
    ready = 1'b0;
    for (int poll = 0; poll < POLL_LIMIT && !ready; poll++) begin
      access(1'b0, ADDRESS_ID, 32'h0, error, rdata, waits);
      ready = !error && rdata == ID_VALUE;
    end
  endtask

  // Wait states
  // The count of an access depends on how soon after the previous access it is issued, so each access is timed
  // after one of each kind, with a gap of 0 (address phase in the last cycle of the previous access) to 4 idle
  // cycles, at phases of hclk against clk spread over the clk period.
  int histogram[KINDS][KINDS][GAPS_AFTER][MAX_WAITS + 1];

  function automatic int kind_of(input logic [15:0] address);
    if (address == ADDRESS_UNMAPPED) return 2;
    if (address >= ADDRESS_TABLE) return 1;
    return 0;
  endfunction

  task automatic check_response(input logic [15:0] address, input bit error);
    if (error != (kind_of(address) == 2)) begin
      $display("FAIL: access to %04h ended with %s", address, error ? "ERROR" : "OKAY");
      failures++;
    end
  endtask

  task automatic probe_wait_states();
    logic [15:0] addresses[KINDS][2];
    bit error;
    logic [31:0] rdata;
    int waits;
    addresses = '{'{ADDRESS_ID, ADDRESS_COARSE_THRESHOLD}, '{ADDRESS_TABLE + 16'h0010, ADDRESS_TABLE + 16'h0010},
                  '{ADDRESS_UNMAPPED, ADDRESS_UNMAPPED}};
    hclk_ns = NOMINAL_HCLK_NS;
    clean_start();
    for (int phase = 0; phase < WAIT_PHASES; phase++) begin
      for (int previous = 0; previous < KINDS; previous++) begin
        for (int next = 0; next < KINDS; next++) begin
          for (int gap = 0; gap < GAPS_AFTER; gap++) begin
            bit previous_write;
            bit next_write;
            previous_write = (phase + gap) % 2;
            next_write = (phase + gap + next) % 2;
            hclk_shift_ns = CLK_NS * real'(phase % 7 + 1) / 8.0;
            repeat (8) @(posedge hclk);
            #(DRIVE_NS);
            address_phase(previous_write, addresses[previous][previous_write]);
            do @(posedge hclk); while (!ahb_hreadyout);
            #(DRIVE_NS);
            data_phase(32'h0001_0000 * phase + gap, gap == 0, next_write, addresses[next][next_write], error,
                       rdata, waits);
            check_response(addresses[previous][previous_write], error);
            if (gap > 0) begin
              repeat (gap - 1) @(posedge hclk);
              #(DRIVE_NS);
              address_phase(next_write, addresses[next][next_write]);
              @(posedge hclk);
              #(DRIVE_NS);
            end
            data_phase(32'h0002_0000 * phase + gap, 1'b0, 1'b0, 16'h0, error, rdata, waits);
            check_response(addresses[next][next_write], error);
            histogram[next][previous][gap][waits > MAX_WAITS ? MAX_WAITS : waits]++;
            if (waits < FEWEST_WAITS[next] || waits > FEWEST_WAITS[next] + 1) begin
              $display("FAULT %s access after %s, gap %0d: %0d wait states, outside %0d or %0d", KIND_NAME[next],
                       KIND_NAME[previous], gap, waits, FEWEST_WAITS[next], FEWEST_WAITS[next] + 1);
              failures++;
            end
          end
        end
      end
    end
    for (int next = 0; next < KINDS; next++) begin
      for (int previous = 0; previous < KINDS; previous++) begin
        for (int gap = 0; gap < GAPS_AFTER; gap++) begin
          string line;
          int total;
          line = "";
          total = 0;
          for (int waits_index = 0; waits_index <= MAX_WAITS; waits_index++) begin
            if (histogram[next][previous][gap][waits_index] > 0) begin
              line = {line, $sformatf(" %0d:%0d", waits_index, histogram[next][previous][gap][waits_index])};
              total += histogram[next][previous][gap][waits_index];
            end
          end
          $display("FIGURE wait_states %s after %s gap %0d accesses %0d waits:count%s", KIND_NAME[next],
                   KIND_NAME[previous], gap, total, line);
        end
      end
    end
  endtask

  // Clock ratio
  task automatic probe_clock_ratio();
    int faults[RATIOS];
    int errors[RATIOS];
    int refused[RATIOS];
    int reached;
    reached = 0;
    for (int ratio = 0; ratio < RATIOS; ratio++) begin
      hclk_ns = RATIO[ratio] * CLK_NS;
      faults[ratio] = 0;
      errors[ratio] = 0;
      refused[ratio] = 0;
      for (int phase = 0; phase < RATIO_PHASES; phase++) begin
        for (int gap = 0; gap < GAPS; gap++) begin
          bit error;
          bit ready;
          bit seen_low;
          logic [31:0] rdata;
          int waits;
          hclk_shift_ns = hclk_ns * real'(phase) / real'(RATIO_PHASES) + CLK_NS * real'(gap) / 5.0;
          clean_start();
          fork
            begin
              // Resets A and B
              core_reset_pulse();
              @(posedge core_ready);
              repeat (gap) @(posedge clk);
              core_reset_pulse();
            end
            begin
              // The write: the fabric sees A's low ready, then its ready
              // The bench reads the design's flops just after each edge, so the address phase is driven in the
              // hclk cycle in which the fabric's synchronized ready is first 1 and is taken at the next edge.
              seen_low = 1'b0;
              do begin
                @(posedge hclk);
                #(DRIVE_NS);
                seen_low |= !fabric_ready_seen;
              end while (!(seen_low && fabric_ready_seen));
              address_phase(1'b1, ADDRESS_COARSE_THRESHOLD);
              @(posedge hclk);
              #(DRIVE_NS);
              data_phase(WRITTEN, 1'b0, 1'b0, 16'h0, error, rdata, waits);
            end
          join
          repeat (8) @(posedge hclk);
          read_id_until_okay(ready);
          if (!ready) begin
            $display("PROBE FAIL: ratio %.3f phase %0d gap %0d: core not ready after %0d ID reads", RATIO[ratio],
                     phase, gap, POLL_LIMIT);
            $finish;
          end
          access(1'b0, ADDRESS_COARSE_THRESHOLD, 32'h0, ready, rdata, waits);
          if (ready) begin
            $display("PROBE FAIL: threshold read ended with ERROR");
            $finish;
          end
          errors[ratio] += error;
          if (error && rdata == WRITTEN) begin
            faults[ratio]++;
            $display("FAULT ratio %.3f phase %0d gap %0d: write ended with ERROR and was performed", RATIO[ratio],
                     phase, gap);
          end
          if (!error && rdata != WRITTEN && rdata != RESET_THRESHOLD) begin
            faults[ratio]++;
            $display("FAULT ratio %.3f phase %0d gap %0d: write ended OKAY and reads %08h", RATIO[ratio], phase,
                     gap, rdata);
          end
        end
      end
      $display("FIGURE clock_ratio %.3f cases %0d error_responses %0d faults %0d", RATIO[ratio],
               RATIO_PHASES * GAPS, errors[ratio], faults[ratio]);
      if (RATIO[ratio] <= RATED_LIMIT && faults[ratio] > 0) begin
        failures++;
      end
      if (RATIO[ratio] > REACHED_FROM) begin
        reached += faults[ratio];
      end
    end
    if (reached == 0) begin
      $display("FAIL: no fault above %.1f clk periods, so the probe did not reach the case", REACHED_FROM);
      failures++;
    end
  endtask

  // The access right after setting BYPASS
  task automatic probe_bypass_set();
    for (int ratio = 0; ratio < BYPASS_RATIOS; ratio++) begin
      int status_reads;
      int status_active;
      int table_accesses;
      int table_okay;
      status_reads = 0;
      status_active = 0;
      table_accesses = 0;
      table_okay = 0;
      hclk_ns = BYPASS_RATIO[ratio] * CLK_NS;
      clean_start();
      for (int phase = 0; phase < BYPASS_PHASES; phase++) begin
        for (int next = 0; next < 3; next++) begin
          bit error;
          bit next_write;
          logic [15:0] next_address;
          logic [31:0] rdata;
          int waits;
          hclk_shift_ns = hclk_ns * real'(phase) / real'(BYPASS_PHASES);
          next_write = next == 2;
          next_address = next == 0 ? ADDRESS_STATUS : ADDRESS_TABLE + 16'(4 * phase);
          access(1'b1, ADDRESS_CONTROL, 32'h0, error, rdata, waits);
          if (error) begin
            $display("PROBE FAIL: CONTROL write of 0 ended with ERROR");
            $finish;
          end
          repeat (phase % 5) @(posedge hclk);
          @(posedge hclk);
          #(DRIVE_NS);
          address_phase(1'b1, ADDRESS_CONTROL);
          do @(posedge hclk); while (!ahb_hreadyout);
          #(DRIVE_NS);
          data_phase(32'h1, 1'b1, next_write, next_address, error, rdata, waits);
          if (error) begin
            $display("PROBE FAIL: CONTROL write of 1 ended with ERROR");
            $finish;
          end
          data_phase(32'h0003_0000 + phase, 1'b0, 1'b0, 16'h0, error, rdata, waits);
          if (next == 0) begin
            status_reads++;
            status_active += !error && rdata[0];
            if (error || !rdata[0]) begin
              $display("FAULT ratio %.3f phase %0d: STATUS read after setting BYPASS ended %s with %08h",
                       BYPASS_RATIO[ratio], phase, error ? "ERROR" : "OKAY", rdata);
            end
          end else begin
            table_accesses++;
            table_okay += !error;
            if (error) begin
              $display("FAULT ratio %.3f phase %0d: table %s after setting BYPASS ended with ERROR",
                       BYPASS_RATIO[ratio], phase, next_write ? "write" : "read");
            end
          end
        end
      end
      $display("FIGURE bypass_set %.3f status_reads %0d active %0d table_accesses %0d okay %0d", BYPASS_RATIO[ratio],
               status_reads, status_active, table_accesses, table_okay);
      failures += (status_reads - status_active) + (table_accesses - table_okay);
    end
  endtask

  initial begin
    string probe;
    if (!$value$plusargs("probe=%s", probe)) begin
      $display("PROBE FAIL: no +probe=");
      $finish;
    end
    if (probe == "wait_states") begin
      probe_wait_states();
    end else if (probe == "clock_ratio") begin
      probe_clock_ratio();
    end else if (probe == "bypass_set") begin
      probe_bypass_set();
    end else begin
      $display("PROBE FAIL: unknown probe %s", probe);
      $finish;
    end
    $display("PROBE %s %s (%0d failures)", probe, failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end

endmodule
