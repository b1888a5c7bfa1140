// Crest factor reduction engine
module cfr #(
  parameter int FINE_ALLOCATORS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int TABLES = 2 + FINE_ALLOCATORS;

  // Align every pulse centre with its peak
  // The coarse combine sits 147 samples behind the input (ingress 1, detection to subtraction 18,
  // half pulse 128) and the fine combine 58 behind it (detection to subtraction 26, half pulse 32).
  // The egress and output registers then give a latency of 206 samples.
  localparam int COARSE_DELAY = 145;
  localparam int FINE_DELAY = 57;
  localparam logic [7:0] COARSE_FORCE_STEPS = 8'd146;
  localparam logic [7:0] OUTPUT_FORCE_STEPS = 8'd206;

  // Index the sample enable leaves
  localparam int EN_DETECT = 0;
  localparam int EN_COARSE_DELAY = 1;
  localparam int EN_COARSE_ROOT = 2;
  localparam int EN_COARSE_WEIGHT = 3;
  localparam int EN_COARSE_ASSIGN = 4;
  localparam int EN_COARSE_ALLOC = 5;
  localparam int EN_COARSE_COMBINE = 7;
  localparam int EN_INTERP = 8;
  localparam int EN_FINE_DETECT = 9;
  localparam int EN_FINE_ROOT = 10;
  localparam int EN_FINE_WEIGHT = 11;
  localparam int EN_FINE_DELAY = 12;
  localparam int EN_FINE_ASSIGN = 13;
  localparam int EN_FINE_COMBINE = 14;
  localparam int EN_OUTPUT = 15;
  localparam int EN_FINE_ALLOC = 16;
  localparam int EN_LEAVES = 16 + FINE_ALLOCATORS;

  // Index the core reset leaves, by region from west to east
  localparam int RST_DETECT = 0;
  localparam int RST_COARSE_DELAY = 1;
  localparam int RST_COARSE_ROOT = 2;
  localparam int RST_COARSE_WEIGHT = 3;
  localparam int RST_COARSE_ASSIGN = 4;
  localparam int RST_REGS = 5;
  localparam int RST_LOADER = 6;
  localparam int RST_HANDSHAKE = 7;
  localparam int RST_COARSE_ALLOC = 8;
  localparam int RST_COARSE_COMBINE = 10;
  localparam int RST_INTERP = 11;
  localparam int RST_FINE_DETECT = 12;
  localparam int RST_FINE_ROOT = 13;
  localparam int RST_FINE_WEIGHT = 14;
  localparam int RST_FINE_DELAY = 15;
  localparam int RST_FINE_ASSIGN = 16;
  localparam int RST_FINE_COMBINE = 17;
  localparam int RST_OUTPUT = 18;
  localparam int RST_FINE_ALLOC = 19;
  localparam int RST_LEAVES = 19 + FINE_ALLOCATORS;
  localparam int RST_REGIONS = 4;

  function automatic int reset_region(input int leaf);
    if (leaf < RST_COARSE_ALLOC) begin
      return 0;
    end
    if (leaf < RST_INTERP) begin
      return 1;
    end
    if (leaf < RST_FINE_ASSIGN) begin
      return 2;
    end
    return 3;
  endfunction

  // Synchronize the core reset
  logic core_reset;

  cfr_reset_sync u_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .reset(core_reset)
  );

  // Distribute the core reset
  logic [RST_REGIONS-1:0] reset_branch;
  logic [RST_LEAVES-1:0]  rst_leaf;

  for (genvar region = 0; region < RST_REGIONS; region++) begin : g_reset_branch
    (* keep *)
    always_ff @(posedge clk) begin
      reset_branch[region] <= core_reset;
    end
  end

  for (genvar leaf = 0; leaf < RST_LEAVES; leaf++) begin : g_reset_leaf
    (* keep *)
    always_ff @(posedge clk) begin
      rst_leaf[leaf] <= reset_branch[reset_region(leaf)];
    end
  end

  // Ingress, enable tree and output register
  logic [EN_LEAVES-1:0] en_leaf;
  logic [31:0]          sample;
  logic [31:0]          result;
  logic                 output_force;

  cfr_ingress #(
    .LEAVES(EN_LEAVES)
  ) u_ingress (
    .clk          (clk),
    .rst          (core_reset),
    .scan_en      (scan_en),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .en_leaf      (en_leaf),
    .sample       (sample),
    .out_en       (en_leaf[EN_OUTPUT]),
    .in_result    (result),
    .force_zero   (output_force),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid)
  );

  // Fabric side of the register access
  logic        fabric_ready;
  logic        fabric_idle;
  logic        fabric_response;
  logic        fabric_error;
  logic [31:0] fabric_rdata;
  logic        fabric_start;
  logic        fabric_write;
  logic [15:2] fabric_addr;
  logic [31:0] fabric_wdata;

  cfr_ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .fabric_ready   (fabric_ready),
    .fabric_idle    (fabric_idle),
    .fabric_response(fabric_response),
    .fabric_error   (fabric_error),
    .fabric_rdata   (fabric_rdata),
    .fabric_start   (fabric_start),
    .fabric_write   (fabric_write),
    .fabric_addr    (fabric_addr),
    .fabric_wdata   (fabric_wdata)
  );

  // Clock crossing
  logic        core_valid;
  logic        core_write;
  logic [15:2] core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic        core_error;
  logic [31:0] core_rdata;

  cfr_cdc_handshake u_handshake (
    .hclk           (hclk),
    .hresetn        (ahb_hresetn),
    .fabric_start   (fabric_start),
    .fabric_write   (fabric_write),
    .fabric_addr    (fabric_addr),
    .fabric_wdata   (fabric_wdata),
    .fabric_ready   (fabric_ready),
    .fabric_idle    (fabric_idle),
    .fabric_response(fabric_response),
    .fabric_error   (fabric_error),
    .fabric_rdata   (fabric_rdata),
    .clk            (clk),
    .rst            (rst_leaf[RST_HANDSHAKE]),
    .core_valid     (core_valid),
    .core_write     (core_write),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_done      (core_done),
    .core_error     (core_error),
    .core_rdata     (core_rdata)
  );

  // Registers
  logic                       table_request;
  logic                       table_write;
  logic [TABLES-1:0]          table_select;
  logic [7:0]                 table_addr;
  logic [31:0]                table_wdata;
  logic                       table_done;
  logic                       table_error;
  logic [31:0]                table_rdata;
  logic                       bypass;
  logic                       bypass_active;
  logic                       allocator_clear;
  logic [15:0]                coarse_threshold;
  logic [31:0]                coarse_threshold_squared;
  logic [15:0]                fine_threshold;
  logic [31:0]                fine_threshold_squared;
  logic                       count_coarse_peak;
  logic                       count_coarse_drop;
  logic                       count_fine_peak;
  logic                       count_fine_merge;
  logic                       count_fine_drop;
  logic [1:0]                 coarse_busy;
  logic [FINE_ALLOCATORS-1:0] fine_busy;

  cfr_regs #(
    .FINE_ALLOCATORS(FINE_ALLOCATORS),
    .CLEAR_STAGES   (2)
  ) u_regs (
    .clk                     (clk),
    .rst                     (rst_leaf[RST_REGS]),
    .req_valid               (core_valid),
    .req_write               (core_write),
    .req_addr                (core_addr),
    .req_wdata               (core_wdata),
    .resp_valid              (core_done),
    .resp_error              (core_error),
    .resp_rdata              (core_rdata),
    .table_request           (table_request),
    .table_write             (table_write),
    .table_select            (table_select),
    .table_addr              (table_addr),
    .table_wdata             (table_wdata),
    .table_done              (table_done),
    .table_error             (table_error),
    .table_rdata             (table_rdata),
    .bypass                  (bypass),
    .bypass_active           (bypass_active),
    .allocator_clear         (allocator_clear),
    .coarse_threshold        (coarse_threshold),
    .coarse_threshold_squared(coarse_threshold_squared),
    .fine_threshold          (fine_threshold),
    .fine_threshold_squared  (fine_threshold_squared),
    .count_coarse_peak       (count_coarse_peak),
    .count_coarse_drop       (count_coarse_drop),
    .count_fine_peak         (count_fine_peak),
    .count_fine_merge        (count_fine_merge),
    .count_fine_drop         (count_fine_drop),
    .coarse_busy             (coarse_busy),
    .fine_busy               (fine_busy)
  );

  // Table loader and its bus
  logic [TABLES-1:0]    load_valid;
  logic                 load_write;
  logic [7:0]           load_addr;
  logic [31:0]          load_wdata;
  logic [32*TABLES-1:0] load_rdata;

  cfr_table_loader #(
    .FINE_ALLOCATORS(FINE_ALLOCATORS),
    .LOAD_STAGES    (3),
    .READ_LATENCY   (3)
  ) u_table_loader (
    .clk           (clk),
    .rst           (rst_leaf[RST_LOADER]),
    .bypass_active (bypass_active),
    .request       (table_request),
    .request_write (table_write),
    .request_select(table_select),
    .request_addr  (table_addr),
    .request_wdata (table_wdata),
    .done          (table_done),
    .error         (table_error),
    .rdata         (table_rdata),
    .load_valid    (load_valid),
    .load_write    (load_write),
    .load_addr     (load_addr),
    .load_wdata    (load_wdata),
    .load_rdata    (load_rdata)
  );

  // Copy bypass to the assignment units
  // One register here against two on the clear, so a peak assigned just after bypass falls
  // always finds its allocator released.
  logic coarse_bypass;
  logic fine_bypass;

  (* keep *)
  always_ff @(posedge clk) begin
    coarse_bypass <= bypass;
    fine_bypass <= bypass;
  end

  // Distribute the bypass clear and the table ownership
  // Both pass two registers, as the register block expects for bypass_active.
  logic [1:0]        clear_branch;
  logic [1:0]        owner_branch;
  logic [TABLES-1:0] clear_leaf;
  logic [TABLES-1:0] owner_leaf;

  for (genvar branch = 0; branch < 2; branch++) begin : g_clear_branch
    (* keep *)
    always_ff @(posedge clk) begin
      clear_branch[branch] <= allocator_clear;
      owner_branch[branch] <= bypass_active;
    end
  end

  for (genvar table_index = 0; table_index < TABLES; table_index++) begin : g_clear_leaf
    (* keep *)
    always_ff @(posedge clk) begin
      clear_leaf[table_index] <= clear_branch[table_index < 2 ? 0 : 1];
      owner_leaf[table_index] <= owner_branch[table_index < 2 ? 0 : 1];
    end
  end

  // Coarse detection
  logic        peak_valid;
  logic [31:0] peak_power;
  logic [31:0] peak_sample;
  logic [15:0] peak_threshold;

  cfr_coarse_detect u_coarse_detect (
    .clk              (clk),
    .en               (en_leaf[EN_DETECT]),
    .rst              (rst_leaf[RST_DETECT]),
    .scan_en          (scan_en),
    .in_sample        (sample),
    .threshold        (coarse_threshold),
    .threshold_squared(coarse_threshold_squared),
    .peak_valid       (peak_valid),
    .peak_power       (peak_power),
    .peak_sample      (peak_sample),
    .peak_threshold   (peak_threshold)
  );

  // Coarse weight
  logic        coarse_root_valid;
  logic [15:0] coarse_root;
  logic [3:0]  coarse_shift;
  logic [31:0] coarse_root_sample;
  logic [15:0] coarse_root_threshold;
  logic        coarse_weight_valid;
  logic [23:0] coarse_weight;

  cfr_rsqrt #(
    .TAG_WIDTH(1)
  ) u_coarse_rsqrt (
    .clk          (clk),
    .en           (en_leaf[EN_COARSE_ROOT]),
    .rst          (rst_leaf[RST_COARSE_ROOT]),
    .scan_en      (scan_en),
    .in_valid     (peak_valid),
    .in_power     (peak_power),
    .in_sample    (peak_sample),
    .in_threshold (peak_threshold),
    .in_tag       (1'b0),
    .out_valid    (coarse_root_valid),
    .out_root     (coarse_root),
    .out_shift    (coarse_shift),
    .out_sample   (coarse_root_sample),
    .out_threshold(coarse_root_threshold),
    .out_tag      ()
  );

  cfr_weight #(
    .TAG_WIDTH(1)
  ) u_coarse_weight (
    .clk         (clk),
    .en          (en_leaf[EN_COARSE_WEIGHT]),
    .rst         (rst_leaf[RST_COARSE_WEIGHT]),
    .scan_en     (scan_en),
    .in_valid    (coarse_root_valid),
    .in_root     (coarse_root),
    .in_shift    (coarse_shift),
    .in_sample   (coarse_root_sample),
    .in_threshold(coarse_root_threshold),
    .in_tag      (1'b0),
    .out_valid   (coarse_weight_valid),
    .out_weight  (coarse_weight),
    .out_tag     ()
  );

  // Coarse assignment
  logic [1:0]  coarse_start;
  logic [23:0] coarse_start_weight;

  cfr_coarse_assign u_coarse_assign (
    .clk         (clk),
    .en          (en_leaf[EN_COARSE_ASSIGN]),
    .rst         (rst_leaf[RST_COARSE_ASSIGN]),
    .scan_en     (scan_en),
    .bypass      (coarse_bypass),
    .in_valid    (coarse_weight_valid),
    .in_weight   (coarse_weight),
    .start       (coarse_start),
    .start_weight(coarse_start_weight),
    .count_peak  (count_coarse_peak),
    .count_drop  (count_coarse_drop)
  );

  // Coarse allocators and their tables
  logic [63:0] coarse_products;

  for (genvar unit = 0; unit < 2; unit++) begin : g_coarse
    logic        mem_ce;
    logic        mem_we;
    logic [7:0]  mem_addr;
    logic [31:0] mem_wdata;
    logic [31:0] mem_rdata;

    cfr_pulse_alloc #(
      .FINE(0)
    ) u_alloc (
      .clk         (clk),
      .en          (en_leaf[EN_COARSE_ALLOC + unit]),
      .rst         (rst_leaf[RST_COARSE_ALLOC + unit]),
      .clear       (clear_leaf[unit]),
      .scan_en     (scan_en),
      .start       (coarse_start[unit]),
      .start_weight(coarse_start_weight),
      .start_phase (2'b00),
      .start_late  (1'b0),
      .table_owner (owner_leaf[unit]),
      .load_valid  (load_valid[unit]),
      .load_write  (load_write),
      .load_addr   (load_addr),
      .load_wdata  (load_wdata),
      .load_rdata  (load_rdata[32*unit +: 32]),
      .mem_ce      (mem_ce),
      .mem_we      (mem_we),
      .mem_addr    (mem_addr),
      .mem_wdata   (mem_wdata),
      .mem_rdata   (mem_rdata),
      .out_product (coarse_products[32*unit +: 32]),
      .busy        (coarse_busy[unit])
    );

    cfr_sram_sp256x32 u_table (
      .clk  (clk),
      .ce   (mem_ce),
      .we   (mem_we),
      .addr (mem_addr),
      .wdata(mem_wdata),
      .rdata(mem_rdata)
    );
  end

  // Coarse delay line
  logic [31:0] coarse_delayed;

  cfr_delay_line #(
    .DEPTH_WORDS(128),
    .ADDR_WIDTH (7),
    .DELAY      (COARSE_DELAY)
  ) u_coarse_delay (
    .clk       (clk),
    .en        (en_leaf[EN_COARSE_DELAY]),
    .rst       (rst_leaf[RST_COARSE_DELAY]),
    .scan_en   (scan_en),
    .in_sample (sample),
    .out_sample(coarse_delayed)
  );

  // Hold the coarse result at zero until sample 0 reaches the coarse combine
  logic       coarse_force_clk;
  logic [7:0] coarse_force_count;
  logic       coarse_force;

  cfr_clock_gate u_gate_coarse_force (
    .clk        (clk),
    .enable     ((en_leaf[EN_COARSE_COMBINE] & coarse_force) | rst_leaf[RST_COARSE_COMBINE]),
    .test_enable(scan_en),
    .gated_clk  (coarse_force_clk)
  );

  always_ff @(posedge coarse_force_clk) begin
    if (rst_leaf[RST_COARSE_COMBINE]) begin
      coarse_force_count <= '0;
      coarse_force <= 1'b1;
    end else begin
      coarse_force_count <= coarse_force_count + 8'd1;
      coarse_force <= coarse_force_count != COARSE_FORCE_STEPS - 8'd1;
    end
  end

  // Coarse combine
  logic [31:0] coarse_result;

  cfr_combine #(
    .TERMS(2)
  ) u_coarse_combine (
    .clk        (clk),
    .en         (en_leaf[EN_COARSE_COMBINE]),
    .rst        (rst_leaf[RST_COARSE_COMBINE]),
    .scan_en    (scan_en),
    .in_sample  (coarse_delayed),
    .in_products(coarse_products),
    .force_zero (coarse_force),
    .out_sample (coarse_result)
  );

  // Interpolation and fine detection
  logic [127:0] points;
  logic         report_valid;
  logic [31:0]  report_power;
  logic [31:0]  report_sample;
  logic [15:0]  report_threshold;
  logic [9:0]   report_position;
  logic         report_older;

  cfr_interp u_interp (
    .clk       (clk),
    .en        (en_leaf[EN_INTERP]),
    .rst       (rst_leaf[RST_INTERP]),
    .scan_en   (scan_en),
    .in_sample (coarse_result),
    .out_points(points)
  );

  cfr_fine_detect u_fine_detect (
    .clk              (clk),
    .en               (en_leaf[EN_FINE_DETECT]),
    .rst              (rst_leaf[RST_FINE_DETECT]),
    .scan_en          (scan_en),
    .in_points        (points),
    .threshold        (fine_threshold),
    .threshold_squared(fine_threshold_squared),
    .report_valid     (report_valid),
    .report_power     (report_power),
    .report_sample    (report_sample),
    .report_threshold (report_threshold),
    .report_position  (report_position),
    .report_older     (report_older)
  );

  // Fine weight, with the report's position and slot carried alongside
  logic        fine_root_valid;
  logic [15:0] fine_root;
  logic [3:0]  fine_shift;
  logic [31:0] fine_root_sample;
  logic [15:0] fine_root_threshold;
  logic [10:0] fine_root_tag;
  logic        fine_weight_valid;
  logic [23:0] fine_weight;
  logic [10:0] fine_weight_tag;

  cfr_rsqrt #(
    .TAG_WIDTH(11)
  ) u_fine_rsqrt (
    .clk          (clk),
    .en           (en_leaf[EN_FINE_ROOT]),
    .rst          (rst_leaf[RST_FINE_ROOT]),
    .scan_en      (scan_en),
    .in_valid     (report_valid),
    .in_power     (report_power),
    .in_sample    (report_sample),
    .in_threshold (report_threshold),
    .in_tag       ({report_older, report_position}),
    .out_valid    (fine_root_valid),
    .out_root     (fine_root),
    .out_shift    (fine_shift),
    .out_sample   (fine_root_sample),
    .out_threshold(fine_root_threshold),
    .out_tag      (fine_root_tag)
  );

  cfr_weight #(
    .TAG_WIDTH(11)
  ) u_fine_weight (
    .clk         (clk),
    .en          (en_leaf[EN_FINE_WEIGHT]),
    .rst         (rst_leaf[RST_FINE_WEIGHT]),
    .scan_en     (scan_en),
    .in_valid    (fine_root_valid),
    .in_root     (fine_root),
    .in_shift    (fine_shift),
    .in_sample   (fine_root_sample),
    .in_threshold(fine_root_threshold),
    .in_tag      (fine_root_tag),
    .out_valid   (fine_weight_valid),
    .out_weight  (fine_weight),
    .out_tag     (fine_weight_tag)
  );

  // Fine assignment
  logic [FINE_ALLOCATORS-1:0] fine_start;
  logic [23:0]                fine_start_weight;
  logic [1:0]                 fine_start_phase;
  logic                       fine_start_late;

  cfr_fine_assign #(
    .ALLOCATORS(FINE_ALLOCATORS)
  ) u_fine_assign (
    .clk         (clk),
    .en          (en_leaf[EN_FINE_ASSIGN]),
    .rst         (rst_leaf[RST_FINE_ASSIGN]),
    .scan_en     (scan_en),
    .bypass      (fine_bypass),
    .in_valid    (fine_weight_valid),
    .in_weight   (fine_weight),
    .in_position (fine_weight_tag[9:0]),
    .in_older    (fine_weight_tag[10]),
    .start       (fine_start),
    .start_weight(fine_start_weight),
    .start_phase (fine_start_phase),
    .start_late  (fine_start_late),
    .count_peak  (count_fine_peak),
    .count_merge (count_fine_merge),
    .count_drop  (count_fine_drop)
  );

  // Fine allocators and their tables
  logic [32*FINE_ALLOCATORS-1:0] fine_products;

  for (genvar unit = 0; unit < FINE_ALLOCATORS; unit++) begin : g_fine
    logic        mem_ce;
    logic        mem_we;
    logic [7:0]  mem_addr;
    logic [31:0] mem_wdata;
    logic [31:0] mem_rdata;

    cfr_pulse_alloc #(
      .FINE(1)
    ) u_alloc (
      .clk         (clk),
      .en          (en_leaf[EN_FINE_ALLOC + unit]),
      .rst         (rst_leaf[RST_FINE_ALLOC + unit]),
      .clear       (clear_leaf[2 + unit]),
      .scan_en     (scan_en),
      .start       (fine_start[unit]),
      .start_weight(fine_start_weight),
      .start_phase (fine_start_phase),
      .start_late  (fine_start_late),
      .table_owner (owner_leaf[2 + unit]),
      .load_valid  (load_valid[2 + unit]),
      .load_write  (load_write),
      .load_addr   (load_addr),
      .load_wdata  (load_wdata),
      .load_rdata  (load_rdata[32*(2 + unit) +: 32]),
      .mem_ce      (mem_ce),
      .mem_we      (mem_we),
      .mem_addr    (mem_addr),
      .mem_wdata   (mem_wdata),
      .mem_rdata   (mem_rdata),
      .out_product (fine_products[32*unit +: 32]),
      .busy        (fine_busy[unit])
    );

    cfr_sram_sp256x32 u_table (
      .clk  (clk),
      .ce   (mem_ce),
      .we   (mem_we),
      .addr (mem_addr),
      .wdata(mem_wdata),
      .rdata(mem_rdata)
    );
  end

  // Fine delay line
  logic [31:0] fine_delayed;

  cfr_delay_line #(
    .DEPTH_WORDS(64),
    .ADDR_WIDTH (6),
    .DELAY      (FINE_DELAY)
  ) u_fine_delay (
    .clk       (clk),
    .en        (en_leaf[EN_FINE_DELAY]),
    .rst       (rst_leaf[RST_FINE_DELAY]),
    .scan_en   (scan_en),
    .in_sample (coarse_result),
    .out_sample(fine_delayed)
  );

  // Fine combine
  cfr_combine #(
    .TERMS(FINE_ALLOCATORS)
  ) u_fine_combine (
    .clk        (clk),
    .en         (en_leaf[EN_FINE_COMBINE]),
    .rst        (rst_leaf[RST_FINE_COMBINE]),
    .scan_en    (scan_en),
    .in_sample  (fine_delayed),
    .in_products(fine_products),
    .force_zero (1'b0),
    .out_sample (result)
  );

  // Hold the output at zero until sample 0 reaches the output register
  logic       output_force_clk;
  logic [7:0] output_force_count;

  cfr_clock_gate u_gate_output_force (
    .clk        (clk),
    .enable     ((en_leaf[EN_OUTPUT] & output_force) | rst_leaf[RST_OUTPUT]),
    .test_enable(scan_en),
    .gated_clk  (output_force_clk)
  );

  always_ff @(posedge output_force_clk) begin
    if (rst_leaf[RST_OUTPUT]) begin
      output_force_count <= '0;
      output_force <= 1'b1;
    end else begin
      output_force_count <= output_force_count + 8'd1;
      output_force <= output_force_count != OUTPUT_FORCE_STEPS - 8'd1;
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
