// Fine peak assignment
module cfr_fine_assign #(
  parameter int ALLOCATORS = 3
) (
  input  logic                  clk,
  input  logic                  en,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  bypass,
  input  logic                  in_valid,
  input  logic [23:0]           in_weight,
  input  logic [9:0]            in_position,
  input  logic                  in_older,
  output logic [ALLOCATORS-1:0] start,
  output logic [23:0]           start_weight,
  output logic [1:0]            start_phase,
  output logic                  start_late,
  output logic                  count_peak,
  output logic                  count_merge,
  output logic                  count_drop
);

  // The record stays live for 64 steps after a start, the last step at which a later report can still fall
  // inside the pulse span. Expiring it then also keeps the modulo-256 distance from wrapping.
  localparam logic [6:0] SPAN = 7'd64;

  logic                       clear;
  logic                       bank_enable;
  logic [ALLOCATORS-1:0][9:0] held_position;
  logic [ALLOCATORS-1:0][6:0] span;
  logic [ALLOCATORS-1:0]      live;
  logic [ALLOCATORS-1:0]      live_next;
  logic [9:0]                 held_position_next [ALLOCATORS];
  logic [6:0]                 span_next [ALLOCATORS];
  logic [7:0]                 distance [ALLOCATORS];
  logic [ALLOCATORS-1:0]      busy;
  logic [ALLOCATORS-1:0]      same;
  logic [ALLOCATORS-1:0]      free;
  logic [ALLOCATORS-1:0]      lowest_free;
  logic [ALLOCATORS-1:0]      start_next;
  logic                       previous_dropped;
  logic [9:0]                 previous_position;
  logic                       report;
  logic                       merge;
  logic                       repeat_drop;
  logic                       any_free;
  logic                       assign_ready;
  logic                       dropped;
  logic                       count_peak_next;
  logic                       count_merge_next;
  logic                       count_drop_next;
  logic                       decision_clk;

  // Clear every record in reset and bypass, stream running or not
  assign clear = rst | bypass;
  assign bank_enable = en | clear;

  // Compare the report with every allocator
  for (genvar a = 0; a < ALLOCATORS; a++) begin : g_compare
    assign distance[a] = in_position[9:2] - held_position[a][9:2];
    assign busy[a] = live[a] & (distance[a][7:6] == 2'b00);
    assign same[a] = live[a] & (in_position == held_position[a]);
  end

  // Decide merge, repeat, start or drop
  assign report = in_valid & ~bypass;
  assign merge = |same;
  assign repeat_drop = previous_dropped & (in_position == previous_position);
  assign free = ~busy;
  assign lowest_free = free & (~free + 1'b1);
  assign any_free = |free;
  assign assign_ready = report & ~merge & ~repeat_drop;
  assign start_next = assign_ready ? lowest_free : '0;
  assign dropped = report & ~merge & (repeat_drop | ~any_free);

  // Update the allocator records
  for (genvar a = 0; a < ALLOCATORS; a++) begin : g_record
    logic record_clk;

    assign held_position_next[a] = start_next[a] ? in_position : held_position[a];
    assign span_next[a] = start_next[a] ? SPAN : span[a] - {6'd0, live[a]};
    assign live_next[a] = start_next[a] | (span[a] > 7'd1);

    cfr_clock_gate u_record_gate (
      .clk        (clk),
      .enable     (bank_enable),
      .test_enable(scan_en),
      .gated_clk  (record_clk)
    );

    always_ff @(posedge record_clk) begin
      held_position[a] <= clear ? '0 : held_position_next[a];
      span[a] <= clear ? '0 : span_next[a];
      live[a] <= clear ? '0 : live_next[a];
    end
  end

  // Register the decision and the previous report
  cfr_clock_gate u_decision_gate (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    start <= clear ? '0 : start_next;
    start_weight <= clear ? '0 : in_weight;
    start_phase <= clear ? '0 : in_position[1:0];
    start_late <= clear ? '0 : ~in_older;
    previous_dropped <= clear ? '0 : dropped;
    previous_position <= clear ? '0 : in_position;
  end

  // Pulse the counters once per step
  assign count_peak_next = en & assign_ready & any_free;
  assign count_merge_next = en & report & merge;
  assign count_drop_next = en & report & ~merge & ~repeat_drop & ~any_free;

  always_ff @(posedge clk) begin
    count_peak <= rst ? '0 : count_peak_next;
    count_merge <= rst ? '0 : count_merge_next;
    count_drop <= rst ? '0 : count_drop_next;
  end

endmodule
