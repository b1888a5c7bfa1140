// Sample delay line
module cfr_delay_line #(
  parameter int DEPTH_WORDS = 128,
  parameter int ADDR_WIDTH = 7,
  parameter int DELAY = 143
) (
  input  logic        clk,
  input  logic        en,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [31:0] in_sample,
  output logic [31:0] out_sample
);

  // A word read at an odd step leaves as two samples two and three steps later, so the memory
  // gives 2 * SPAN + 5 samples and registers ahead of it give the rest.
  localparam int SPAN = ((DELAY - 5) / 2 < DEPTH_WORDS - 1) ? (DELAY - 5) / 2 : DEPTH_WORDS - 1;
  localparam int EXTRA = DELAY - 5 - 2 * SPAN;
  localparam logic [ADDR_WIDTH-1:0] READ_START = ADDR_WIDTH'(DEPTH_WORDS - SPAN);

  logic bank_enable;

  assign bank_enable = en | rst;

  // Make up the remaining delay
  logic [31:0] head;

  if (EXTRA > 0) begin : g_extra
    logic [31:0] extra [EXTRA];

    for (genvar stage = 0; stage < EXTRA; stage++) begin : g_stage
      logic extra_clk;

      cfr_clock_gate u_gate_extra (
        .clk        (clk),
        .enable     (bank_enable),
        .test_enable(scan_en),
        .gated_clk  (extra_clk)
      );

      if (stage == 0) begin : g_first
        always_ff @(posedge extra_clk) begin
          extra[stage] <= rst ? '0 : in_sample;
        end
      end else begin : g_next
        always_ff @(posedge extra_clk) begin
          extra[stage] <= rst ? '0 : extra[stage - 1];
        end
      end
    end

    assign head = extra[EXTRA - 1];
  end else begin : g_direct
    assign head = in_sample;
  end

  // Pair the samples for one write
  logic        pair_clk;
  logic [31:0] newer;
  logic [31:0] older;

  cfr_clock_gate u_gate_pair (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    newer <= rst ? '0 : head;
    older <= rst ? '0 : newer;
  end

  // Step the phase and both addresses
  logic                  address_clk;
  logic                  phase;
  logic [ADDR_WIDTH-1:0] write_addr;
  logic [ADDR_WIDTH-1:0] read_addr;

  cfr_clock_gate u_gate_address (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (rst) begin
      phase <= 1'b0;
      write_addr <= '0;
      read_addr <= READ_START;
    end else begin
      phase <= ~phase;
      write_addr <= write_addr + ADDR_WIDTH'(phase);
      read_addr <= read_addr + ADDR_WIDTH'(phase);
    end
  end

  // Write and read one word on odd steps
  logic        access;
  logic [63:0] read_data;

  assign access = en & phase;

  if (DEPTH_WORDS == 128) begin : g_deep
    cfr_sram_tp128x64 u_sram (
      .clk         (clk),
      .write_enable(access),
      .write_addr  (write_addr),
      .write_data  ({newer, older}),
      .read_enable (access),
      .read_addr   (read_addr),
      .read_data   (read_data)
    );
  end else begin : g_shallow
    cfr_sram_tp64x64 u_sram (
      .clk         (clk),
      .write_enable(access),
      .write_addr  (write_addr),
      .write_data  ({newer, older}),
      .read_enable (access),
      .read_addr   (read_addr),
      .read_data   (read_data)
    );
  end

  // Capture the word in the cycle after the read
  // The capture runs on its own enable, not on the sample enable, so that it never depends on the
  // macro output holding through a gap in the stream. The register takes the macro output with
  // no logic in between, so it has no reset.
  logic        read_done;
  logic        word_clk;
  logic [63:0] word;

  always_ff @(posedge clk) begin
    read_done <= access;
  end

  cfr_clock_gate u_gate_word (
    .clk        (clk),
    .enable     (read_done),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= read_data;
  end

  // Send the older sample, then the newer
  // The newer half is copied at every step. It is only used on the even step that follows an
  // odd one, before the next read can replace the word.
  logic        output_clk;
  logic [31:0] held_newer;

  cfr_clock_gate u_gate_output (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      out_sample <= '0;
      held_newer <= '0;
    end else begin
      out_sample <= phase ? word[31:0] : held_newer;
      held_newer <= word[63:32];
    end
  end

endmodule
