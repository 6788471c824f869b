// Top-level testbench of meander, one scenario per +test= run

`timescale 1ns/1ps

module meander_tb;

  // Latency of the design, measured on the RTL
  localparam int LATENCY_CYCLES = 584;
  localparam int LATENCY_TOLERANCE = 2;
  localparam int LATENCY_TAIL_EXTRA = 14;
  localparam int LATENCY_LIMIT = 650;

  // CONFIG contents of this revision
  localparam int ENGINES = 2;
  localparam int REVISION = 0;

  // Timing of the bench
  localparam real ADC_PERIOD_NS = 8.0;
  localparam real ADC_OFFSET_NS = 1.337;
  localparam real DRIVE_NS = 1.0;
  localparam real RESET_SKEW_NS = 2.1;
  localparam real IDLE_WINDOW_NS = 3000.0;
  localparam real WATCHDOG_NS = 2.0e6;
  localparam int HOST_TIMEOUT = 64;
  localparam int DRAIN_TIMEOUT = 30000;
  localparam int MAX_ERRORS = 8;

  // Case file sizes and codes
  localparam int STIMULUS_DEPTH = 32768;
  localparam int BLOCK_LENGTH = 257;
  localparam int MAX_BLOCKS = 96;
  localparam int MAX_SWEEPS = 16;
  localparam int PARAMETER_DEPTH = 64;

  localparam logic [3:0] OP_SAMPLE = 4'h0;
  localparam logic [3:0] OP_GAP = 4'h1;
  localparam logic [3:0] OP_MARK = 4'h2;
  localparam logic [3:0] OP_WAIT = 4'h3;
  localparam logic [3:0] OP_END = 4'hF;

  localparam int P_BLOCKS = 0;
  localparam int P_STIMULUS = 1;
  localparam int P_END_SWEEPS = 3;
  localparam int P_END_SHORT = 4;
  localparam int P_END_LONG = 5;
  localparam int P_END_DROPPED = 6;
  localparam int P_END_REFERENCE = 7;
  localparam int P_WAIT_REFERENCE = 16;
  localparam int P_WAIT_FLOOR = 32;
  localparam int P_WAIT_SHORT = 48;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_CTRL = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_FADE_FLOOR = 12'h010;
  localparam logic [11:0] ADDRESS_SWEEPS = 12'h014;
  localparam logic [11:0] ADDRESS_SHORT_SWEEPS = 12'h018;
  localparam logic [11:0] ADDRESS_LONG_SWEEPS = 12'h01C;
  localparam logic [11:0] ADDRESS_DROPPED_SAMPLES = 12'h020;
  localparam logic [11:0] ADDRESS_REFERENCE_VALID = 12'h024;
  localparam logic [11:0] ADDRESS_WINDOW0 = 12'h400;
  localparam logic [11:0] ADDRESS_WINDOW1 = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4F46_4452;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // Ports
  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic adc_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic axil_phase = 1'b0;

  logic [15:0] s_axis_adc_tdata = '0;
  logic s_axis_adc_tuser = 1'b0;
  logic s_axis_adc_tvalid = 1'b0;
  wire s_axis_adc_tready;

  wire [31:0] m_axis_phase_tdata;
  wire m_axis_phase_tlast;
  wire m_axis_phase_tvalid;
  logic m_axis_phase_tready = 1'b1;

  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b1;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  meander dut (
    .core_clk            (core_clk),
    .adc_clk             (adc_clk),
    .core_rst_n          (core_rst_n),
    .adc_rst_n           (adc_rst_n),
    .axil_rst_n          (axil_rst_n),
    .axil_phase          (axil_phase),
    .s_axis_adc_tdata    (s_axis_adc_tdata),
    .s_axis_adc_tuser    (s_axis_adc_tuser),
    .s_axis_adc_tvalid   (s_axis_adc_tvalid),
    .s_axis_adc_tready   (s_axis_adc_tready),
    .m_axis_phase_tdata  (m_axis_phase_tdata),
    .m_axis_phase_tlast  (m_axis_phase_tlast),
    .m_axis_phase_tvalid (m_axis_phase_tvalid),
    .m_axis_phase_tready (m_axis_phase_tready),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Run state
  string test_name = "";
  real core_period_ns = 7.692;
  int error_count = 0;
  bit run_complete = 1'b0;
  bit cases_loaded = 1'b0;
  bit driver_start = 1'b0;

  // A process may run on for a while after $finish, so errors past the
  // limit are counted but not printed.
  task automatic fail(input string message);
    error_count++;
    if (error_count > MAX_ERRORS) begin
      return;
    end
    $display("ERROR [%0.3f ns] %s: %s", $realtime, test_name, message);
    if (error_count >= MAX_ERRORS) begin
      $display("%s: stopped after %0d errors", test_name, error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 7.692;
    end
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The ADC clock starts at an odd offset so that its edges drift past the core's.
  initial begin
    #(ADC_OFFSET_NS);
    forever #(ADC_PERIOD_NS / 2.0) adc_clk = ~adc_clk;
  end

  // axil_phase is high in every other core cycle, the one before each host edge.
  always @(posedge core_clk) begin
    #(DRIVE_NS / 2.0);
    axil_phase = ~axil_phase;
  end

  // Outputs are sampled on the falling edge, half a cycle before the edge that uses them.
  logic sampled_phase_tvalid = 1'b0;
  logic sampled_phase_tlast = 1'b0;
  logic [31:0] sampled_phase_tdata = '0;
  logic sampled_awready = 1'b0;
  logic sampled_wready = 1'b0;
  logic sampled_arready = 1'b0;
  logic sampled_bvalid = 1'b0;
  logic [1:0] sampled_bresp = '0;
  logic sampled_rvalid = 1'b0;
  logic [1:0] sampled_rresp = '0;
  logic [31:0] sampled_rdata = '0;
  logic sampled_adc_tready = 1'b0;

  always @(negedge core_clk) begin
    sampled_phase_tvalid = m_axis_phase_tvalid;
    sampled_phase_tlast = m_axis_phase_tlast;
    sampled_phase_tdata = m_axis_phase_tdata;
    sampled_awready = s_axil_awready;
    sampled_wready = s_axil_wready;
    sampled_arready = s_axil_arready;
    sampled_bvalid = s_axil_bvalid;
    sampled_bresp = s_axil_bresp;
    sampled_rvalid = s_axil_rvalid;
    sampled_rresp = s_axil_rresp;
    sampled_rdata = s_axil_rdata;
  end

  always @(negedge adc_clk) begin
    sampled_adc_tready = s_axis_adc_tready;
  end

  // Case files
  logic [31:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [31:0] expected [0:MAX_BLOCKS*BLOCK_LENGTH-1];
  logic [31:0] parameters [0:PARAMETER_DEPTH-1];
  logic [15:0] window0 [0:255];
  logic [15:0] window1 [0:255];

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // Expected sub-sweeps, listed by sub-sweep number in sweep order.
  // Mode 0 must arrive whole, mode 1 may be cut short by a core reset.
  // Fixed lists stand in for an array of queues, which Verilator 5.046 mishandles.
  int block_order [15][MAX_BLOCKS];
  int block_head [15];
  int block_tail [15];
  int block_sweep [MAX_BLOCKS];
  int block_subsweep [MAX_BLOCKS];
  int block_mode [MAX_BLOCKS];
  int block_received [MAX_BLOCKS];
  int block_count = 0;
  int whole_blocks = 0;
  logic [14:0] whole_mask [MAX_SWEEPS];

  task automatic load_cases();
    string folder;
    string path;
    logic [31:0] header;
    int sweep;
    folder = {"tests/cases/", test_name};
    foreach (whole_mask[s]) begin
      whole_mask[s] = '0;
    end
    foreach (block_head[j]) begin
      block_head[j] = 0;
      block_tail[j] = 0;
    end
    path = {folder, "/stimulus.hex"};
    if (!file_exists(path)) begin
      fail({"missing case file ", path});
      return;
    end
    $readmemh(path, stimulus);
    path = {folder, "/expected.hex"};
    if (!file_exists(path)) begin
      fail({"missing case file ", path});
      return;
    end
    $readmemh(path, expected);
    path = {folder, "/parameters.hex"};
    if (!file_exists(path)) begin
      fail({"missing case file ", path});
      return;
    end
    $readmemh(path, parameters);
    path = {folder, "/window0.hex"};
    if (!file_exists(path)) begin
      fail({"missing case file ", path});
      return;
    end
    $readmemh(path, window0);
    path = {folder, "/window1.hex"};
    if (!file_exists(path)) begin
      fail({"missing case file ", path});
      return;
    end
    $readmemh(path, window1);

    block_count = int'(parameters[P_BLOCKS]);
    if (block_count < 1 || block_count > MAX_BLOCKS) begin
      fail($sformatf("case has %0d sub-sweeps, outside 1 to %0d", block_count, MAX_BLOCKS));
      return;
    end
    if (parameters[P_STIMULUS] < 1 || parameters[P_STIMULUS] > STIMULUS_DEPTH
        || stimulus[parameters[P_STIMULUS] - 1][31:28] !== OP_END) begin
      fail("stimulus does not end where its length says");
      return;
    end
    for (int block = 0; block < block_count; block++) begin
      header = expected[block * BLOCK_LENGTH];
      sweep = int'(header[23:8]);
      if (header[31:28] !== 4'hB || header[3:0] > 4'd14 || sweep >= MAX_SWEEPS) begin
        fail($sformatf("bad header %08h for expected sub-sweep %0d", header, block));
        return;
      end
      block_sweep[block] = sweep;
      block_subsweep[block] = int'(header[3:0]);
      block_mode[block] = int'(header[27:24]);
      block_received[block] = 0;
      block_order[block_subsweep[block]][block_tail[block_subsweep[block]]] = block;
      block_tail[block_subsweep[block]]++;
      if (block_mode[block] == 0) begin
        whole_mask[sweep][block_subsweep[block]] = 1'b1;
        whole_blocks++;
      end
    end
    cases_loaded = 1'b1;
  endtask

  // Output checking
  longint core_cycle = 0;
  longint last_sample_cycle [MAX_SWEEPS][15];
  bit check_latency = 1'b1;
  logic [14:0] untimed [MAX_SWEEPS];
  int timed_blocks = 0;
  longint word_cycle [MAX_BLOCKS][256];
  bit expect_quiet = 1'b0;
  int latency_max = 0;
  int latency_min = 0;
  int latency_count = 0;
  int checked_words = 0;
  int finished_blocks = 0;
  int cut_words = 0;
  real last_word_ns = 0.0;
  bit partner_pending = 1'b0;
  int paired_words = 0;
  int partner_sweep = 0;
  int partner_subsweep = 0;
  int partner_arrival = 0;
  bit stream_held = 1'b0;
  logic [31:0] held_data = '0;
  logic held_last = 1'b0;

  initial begin
    foreach (last_sample_cycle[s, j]) begin
      last_sample_cycle[s][j] = -1;
    end
    foreach (untimed[s]) begin
      untimed[s] = '0;
    end
    foreach (word_cycle[block, position]) begin
      word_cycle[block][position] = -1;
    end
  end

  // Output stalls in a flush
  // A stall starts as bin 255 of sub-sweep 12 of its sweep leaves, so that it
  // starts at the same point of the flush every time.
  localparam int FLUSH_STALLS = 2;
  localparam int FLUSH_STALL_FIRST = 400;
  localparam int FLUSH_STALL_OTHER = 460;
  localparam int STALLED_SUBSWEEP = 12;
  int flush_stall_sweep [FLUSH_STALLS] = '{-1, -1};
  int flush_stall_cycles [FLUSH_STALLS] = '{0, 0};
  longint flush_stall_end [FLUSH_STALLS] = '{-1, -1};
  longint stall_until = 0;

  task automatic start_flush_stall(input int sweep);
    for (int stall = 0; stall < FLUSH_STALLS; stall++) begin
      if (flush_stall_sweep[stall] == sweep) begin
        stall_until = core_cycle + flush_stall_cycles[stall];
        flush_stall_end[stall] = stall_until;
        for (int j = STALLED_SUBSWEEP + 1; j < 15; j++) begin
          untimed[sweep][j] = 1'b1;
        end
      end
    end
  endtask

  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      bitrev8[i] = value[7 - i];
    end
  endfunction

  // On a step where both engines give a bin, engine 0's arrival a is followed by
  // engine 1's arrival a + 128, which belongs to the odd sub-sweep next to it.
  function automatic bit partner_of(input int sweep, input int subsweep, input int arrival,
                                    output int partner, output int partner_at);
    partner = (arrival < 128) ? subsweep - 1 : subsweep + 1;
    partner_at = (arrival + 128) % 256;
    if (partner < 0 || partner > 14) begin
      return 1'b0;
    end
    return whole_mask[sweep][subsweep] && whole_mask[sweep][partner];
  endfunction

  task automatic check_order(input int sweep, input int subsweep, input int arrival);
    int partner;
    int partner_at;
    bit paired;
    paired = partner_of(sweep, subsweep, arrival, partner, partner_at);
    if (partner_pending) begin
      if (sweep != partner_sweep || subsweep != partner_subsweep || arrival != partner_arrival) begin
        fail($sformatf("order: engine 1 word sweep %0d sub-sweep %0d arrival %0d expected next, got sweep %0d sub-sweep %0d arrival %0d",
                       partner_sweep, partner_subsweep, partner_arrival, sweep, subsweep, arrival));
      end
      else begin
        paired_words++;
      end
      partner_pending = 1'b0;
    end
    else if (subsweep % 2 == 1 && paired) begin
      fail($sformatf("order: sweep %0d sub-sweep %0d arrival %0d came without engine 0's sub-sweep %0d arrival %0d just before it",
                     sweep, subsweep, arrival, partner, partner_at));
    end
    if (subsweep % 2 == 0 && paired) begin
      partner_pending = 1'b1;
      partner_sweep = sweep;
      partner_subsweep = partner;
      partner_arrival = partner_at;
    end
  endtask

  int sweep_samples [MAX_SWEEPS];
  int late_sweep [$];
  int late_subsweep [$];
  int late_latency [$];

  task automatic check_block_latency(input int sweep, input int subsweep);
    int latency;
    if (!check_latency || untimed[sweep][subsweep]) begin
      return;
    end
    timed_blocks++;
    if (last_sample_cycle[sweep][subsweep] < 0) begin
      fail($sformatf("sweep %0d sub-sweep %0d left before its last sample was taken", sweep, subsweep));
      return;
    end
    latency = int'(core_cycle - last_sample_cycle[sweep][subsweep]);
    if (latency_count == 0 || latency > latency_max) begin
      latency_max = latency;
    end
    if (latency_count == 0 || latency < latency_min) begin
      latency_min = latency;
    end
    latency_count++;
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("sweep %0d sub-sweep %0d latency %0d cycles, limit %0d", sweep, subsweep, latency, LATENCY_LIMIT));
    end
    else if (latency < LATENCY_CYCLES - LATENCY_TOLERANCE
             || latency > LATENCY_CYCLES + LATENCY_TOLERANCE + LATENCY_TAIL_EXTRA) begin
      fail($sformatf("sweep %0d sub-sweep %0d latency %0d cycles, expected %0d within %0d",
                     sweep, subsweep, latency, LATENCY_CYCLES, LATENCY_TOLERANCE));
    end
    else if (latency > LATENCY_CYCLES + LATENCY_TOLERANCE) begin
      late_sweep.push_back(sweep);
      late_subsweep.push_back(subsweep);
      late_latency.push_back(latency);
    end
  endtask

  // A sweep's last three complete sub-sweeps may take up to 600 cycles, as
  // their last steps wait for what follows the sweep (specification,
  // "Throughput and latency"). Whether a sub-sweep is among them is known
  // only once its sweep has ended, so these are checked at the end.
  task automatic check_late_blocks();
    foreach (late_sweep[i]) begin
      if (sweep_samples[late_sweep[i]] >= 256 * late_subsweep[i] + 1280) begin
        fail($sformatf("sweep %0d sub-sweep %0d latency %0d cycles, expected %0d within %0d, as it is not among the last three of its %0d-sample sweep",
                       late_sweep[i], late_subsweep[i], late_latency[i], LATENCY_CYCLES, LATENCY_TOLERANCE,
                       sweep_samples[late_sweep[i]]));
      end
    end
    if (late_sweep.size() > 0) begin
      $display("%s: %0d sub-sweeps more than %0d cycles late, each among its sweep's last three",
               test_name, late_sweep.size(), LATENCY_TOLERANCE);
    end
  endtask

  task automatic take_word(input logic [31:0] word, input logic last);
    int subsweep;
    int block;
    int position;
    int sweep;
    logic [31:0] want;
    if ($isunknown(word)) begin
      fail($sformatf("unknown bits in output word %08h", word));
      return;
    end
    subsweep = int'(word[11:8]);
    if (subsweep > 14 || block_head[subsweep] == block_tail[subsweep]) begin
      fail($sformatf("unexpected word %08h (sub-sweep %0d bin %0d)", word, subsweep, word[7:0]));
      return;
    end
    block = block_order[subsweep][block_head[subsweep]];
    position = block_received[block];
    sweep = block_sweep[block];
    want = expected[block * BLOCK_LENGTH + 1 + position];
    if (word !== want) begin
      fail($sformatf("sweep %0d sub-sweep %0d bin %0d (arrival %0d): expected %08h, got %08h",
                     sweep, subsweep, want[7:0], position, want, word));
    end
    if (last !== (position == 255)) begin
      fail($sformatf("sweep %0d sub-sweep %0d bin %0d: tlast %b", sweep, subsweep, want[7:0], last));
    end
    check_order(sweep, subsweep, position);
    word_cycle[block][position] = core_cycle;
    block_received[block]++;
    checked_words++;
    if (block_mode[block] != 0) begin
      cut_words++;
    end
    last_word_ns = $realtime;
    if (position == 255) begin
      block_head[subsweep]++;
      finished_blocks++;
      check_block_latency(sweep, subsweep);
      if (subsweep == STALLED_SUBSWEEP) begin
        start_flush_stall(sweep);
      end
    end
  endtask

  // Drop what a core reset has cut off: every expected sub-sweep of the given sweep and earlier.
  task automatic discard_through(input int last_sweep);
    int block;
    for (int j = 0; j < 15; j++) begin
      while (block_head[j] != block_tail[j] && block_sweep[block_order[j][block_head[j]]] <= last_sweep) begin
        block = block_order[j][block_head[j]];
        if (block_mode[block] == 0) begin
          fail($sformatf("sweep %0d sub-sweep %0d: %0d of 256 words before the reset",
                         block_sweep[block], j, block_received[block]));
        end
        block_head[j]++;
      end
    end
    partner_pending = 1'b0;
  endtask

  function automatic bit words_pending(input int last_sweep);
    for (int j = 0; j < 15; j++) begin
      if (block_head[j] != block_tail[j] && block_sweep[block_order[j][block_head[j]]] <= last_sweep) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Output monitor
  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      stream_held = 1'b0;
    end
    else begin
      if (stream_held && (sampled_phase_tvalid !== 1'b1 || sampled_phase_tdata !== held_data
                          || sampled_phase_tlast !== held_last)) begin
        fail($sformatf("phase stream changed while held: %08h became %08h", held_data, sampled_phase_tdata));
      end
      stream_held = 1'b0;
      if (sampled_phase_tvalid === 1'b1) begin
        if (expect_quiet) begin
          fail($sformatf("word %08h while the block should be idle", sampled_phase_tdata));
        end
        if (m_axis_phase_tready) begin
          take_word(sampled_phase_tdata, sampled_phase_tlast);
        end
        else begin
          stream_held = 1'b1;
          held_data = sampled_phase_tdata;
          held_last = sampled_phase_tlast;
        end
      end
      else if (sampled_phase_tvalid !== 1'b0) begin
        fail("m_axis_phase_tvalid unknown");
      end
    end
  end

  // Output ready
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  int ready_mode = READY_ALWAYS;
  bit ready_hold = 1'b0;
  int ready_percent = 60;

  always @(posedge core_clk) begin
    #(DRIVE_NS);
    if (ready_hold || core_cycle < stall_until) begin
      m_axis_phase_tready = 1'b0;
    end
    else if (ready_mode == READY_RANDOM) begin
      m_axis_phase_tready = ($urandom_range(99) < ready_percent);
    end
    else begin
      m_axis_phase_tready = 1'b1;
    end
  end

  // ADC driver
  int stimulus_index = 0;
  int gap_left = 0;
  int mark_id = 0;
  int waiting_id = 0;
  int release_id = 0;
  bit adc_abort = 1'b0;
  bit stimulus_done = 1'b0;
  bit adc_taken = 1'b0;
  bit adc_fetching = 1'b0;
  int adc_sweep = -1;
  int adc_position = 0;
  longint offered_cycles = 0;
  longint accepted_samples = 0;
  longint refused_cycles = 0;
  int load_sweep = -1;
  real load_start_ns = 0.0;
  real load_end_ns = 0.0;

  task automatic note_sample(input logic first);
    int frame_end;
    if (first) begin
      adc_sweep++;
      adc_position = 0;
    end
    else begin
      adc_position++;
    end
    if (adc_sweep < 0 || adc_sweep >= MAX_SWEEPS) begin
      return;
    end
    sweep_samples[adc_sweep] = adc_position + 1;
    frame_end = adc_position - 511;
    if (frame_end >= 0 && frame_end % 256 == 0 && frame_end / 256 <= 14) begin
      last_sample_cycle[adc_sweep][frame_end / 256] = core_cycle;
    end
    if (adc_sweep == load_sweep && adc_position == 1024) begin
      load_start_ns = $realtime;
    end
    if (adc_sweep == load_sweep && adc_position == 3072) begin
      load_end_ns = $realtime;
    end
  endtask

  task automatic fetch_stimulus();
    logic [31:0] operation;
    adc_fetching = 1'b1;
    while (adc_fetching) begin
      operation = stimulus[stimulus_index];
      case (operation[31:28])
        OP_SAMPLE: begin
          s_axis_adc_tdata = operation[15:0];
          s_axis_adc_tuser = operation[16];
          s_axis_adc_tvalid = 1'b1;
          stimulus_index++;
          adc_fetching = 1'b0;
        end
        OP_GAP: begin
          gap_left = int'(operation[27:0]) - 1;
          stimulus_index++;
          adc_fetching = 1'b0;
        end
        OP_MARK: begin
          mark_id = int'(operation[27:0]);
          stimulus_index++;
        end
        OP_WAIT: begin
          if (release_id >= int'(operation[27:0])) begin
            waiting_id = 0;
            stimulus_index++;
          end
          else begin
            waiting_id = int'(operation[27:0]);
            adc_fetching = 1'b0;
          end
        end
        OP_END: begin
          stimulus_done = 1'b1;
          adc_fetching = 1'b0;
        end
        default: begin
          fail($sformatf("bad stimulus word %08h at %0d", operation, stimulus_index));
          stimulus_done = 1'b1;
          adc_fetching = 1'b0;
        end
      endcase
    end
  endtask

  initial begin
    while (!driver_start) begin
      @(posedge adc_clk);
    end
    forever begin
      @(posedge adc_clk);
      adc_taken = 1'b0;
      if (s_axis_adc_tvalid) begin
        offered_cycles++;
        if (sampled_adc_tready === 1'b1 && core_rst_n && adc_rst_n) begin
          adc_taken = 1'b1;
          accepted_samples++;
          note_sample(s_axis_adc_tuser);
        end
        else begin
          refused_cycles++;
        end
      end
      #(DRIVE_NS);
      if (adc_taken) begin
        s_axis_adc_tvalid = 1'b0;
      end
      if (adc_abort) begin
        s_axis_adc_tvalid = 1'b0;
        gap_left = 0;
        while (stimulus[stimulus_index][31:28] != OP_WAIT && stimulus[stimulus_index][31:28] != OP_END) begin
          stimulus_index++;
        end
        adc_abort = 1'b0;
      end
      if (!s_axis_adc_tvalid && !stimulus_done) begin
        if (gap_left > 0) begin
          gap_left--;
        end
        else begin
          fetch_stimulus();
        end
      end
    end
  end

  // Host side of AXI4-Lite, on the edges where axil_phase was high
  int host_edges = 0;
  int write_takes = 0;
  int read_takes = 0;
  int write_take_edge = 0;
  int read_take_edge = 0;
  int outstanding = 0;
  logic [1:0] write_responses [$];
  logic [33:0] read_responses [$];
  bit bvalid_held = 1'b0;
  logic [1:0] held_bresp = '0;
  bit rvalid_held = 1'b0;
  logic [33:0] held_read = '0;

  // Core edges since core_rst_n fell, 0 while it is high
  int core_reset_edges = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_reset_edges = 0;
    end
    else begin
      core_reset_edges++;
    end
  end

  // Only the host reset may drop an open transfer. A transfer offered in the
  // first four core cycles of a core reset may still be taken, because the
  // host side sees the core reset through a synchronizer (specification,
  // "Resets"), but none later.
  always @(posedge core_clk) begin
    if (axil_phase) begin
      host_edges++;
      if (!axil_rst_n) begin
        bvalid_held = 1'b0;
        rvalid_held = 1'b0;
      end
      else begin
        if (bvalid_held && (sampled_bvalid !== 1'b1 || sampled_bresp !== held_bresp)) begin
          fail("write response changed while held");
        end
        if (rvalid_held && (sampled_rvalid !== 1'b1 || {sampled_rresp, sampled_rdata} !== held_read)) begin
          fail("read response changed while held");
        end
        bvalid_held = 1'b0;
        rvalid_held = 1'b0;

        if (s_axil_awvalid && s_axil_wvalid && sampled_awready !== sampled_wready) begin
          fail("awready and wready differ on a write");
        end
        if ((s_axil_awvalid && !s_axil_wvalid && sampled_awready === 1'b1)
            || (s_axil_wvalid && !s_axil_awvalid && sampled_wready === 1'b1)) begin
          fail("write address and data taken apart");
        end
        if (core_reset_edges > 4 && ((s_axil_awvalid && s_axil_wvalid && sampled_awready === 1'b1)
                                     || (s_axil_arvalid && sampled_arready === 1'b1))) begin
          fail("transfer taken while the core is in reset");
        end
        if (s_axil_awvalid && s_axil_wvalid && sampled_awready === 1'b1 && sampled_wready === 1'b1) begin
          if (outstanding != 0) begin
            fail("write taken before the last response was accepted");
          end
          write_takes++;
          write_take_edge = host_edges;
          outstanding++;
        end
        if (s_axil_arvalid && sampled_arready === 1'b1) begin
          if (outstanding != 0) begin
            fail("read taken before the last response was accepted");
          end
          read_takes++;
          read_take_edge = host_edges;
          outstanding++;
        end

        if (sampled_bvalid === 1'b1) begin
          if (s_axil_bready) begin
            if (outstanding == 0) begin
              fail("write response without a transfer");
            end
            else begin
              outstanding--;
            end
            write_responses.push_back(sampled_bresp);
          end
          else begin
            bvalid_held = 1'b1;
            held_bresp = sampled_bresp;
          end
        end
        if (sampled_rvalid === 1'b1) begin
          if (s_axil_rready) begin
            if (outstanding == 0) begin
              fail("read response without a transfer");
            end
            else begin
              outstanding--;
            end
            read_responses.push_back({sampled_rresp, sampled_rdata});
          end
          else begin
            rvalid_held = 1'b1;
            held_read = {sampled_rresp, sampled_rdata};
          end
        end
      end
    end
  end

  // Waits here poll on a clock edge. A wait on an expression would give every
  // inlined call its own trigger and slow the simulation down many times.
  task automatic host_edge();
    do begin
      @(posedge core_clk);
    end while (axil_phase !== 1'b1);
    #(DRIVE_NS);
  endtask

  task automatic core_edges(input int count);
    repeat (count) @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  task automatic write_issue(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int takes;
    int waited;
    host_edge();
    takes = write_takes;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    do begin
      host_edge();
      waited++;
    end while (write_takes == takes && waited < HOST_TIMEOUT);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (write_takes == takes) begin
      fail($sformatf("write to %03h not taken", address));
    end
  endtask

  task automatic write_finish(input logic [11:0] address, output logic [1:0] response);
    int waited;
    waited = 0;
    while (write_responses.size() == 0 && waited < HOST_TIMEOUT) begin
      host_edge();
      waited++;
    end
    if (write_responses.size() == 0) begin
      fail($sformatf("no response to the write to %03h", address));
      response = 2'bxx;
    end
    else begin
      response = write_responses.pop_front();
    end
  endtask

  task automatic read_issue(input logic [11:0] address, input bit at_once = 1'b0);
    int takes;
    int waited;
    if (!at_once) begin
      host_edge();
    end
    takes = read_takes;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      host_edge();
      waited++;
    end while (read_takes == takes && waited < HOST_TIMEOUT);
    s_axil_arvalid = 1'b0;
    if (read_takes == takes) begin
      fail($sformatf("read of %03h not taken", address));
    end
  endtask

  task automatic read_finish(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    logic [33:0] entry;
    waited = 0;
    while (read_responses.size() == 0 && waited < HOST_TIMEOUT) begin
      host_edge();
      waited++;
    end
    if (read_responses.size() == 0) begin
      fail($sformatf("no response to the read of %03h", address));
      data = 'x;
      response = 2'bxx;
    end
    else begin
      entry = read_responses.pop_front();
      data = entry[31:0];
      response = entry[33:32];
    end
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    write_issue(address, data, strobe);
    write_finish(address, response);
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    read_issue(address);
    read_finish(address, data, response);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input logic [1:0] want = OKAY);
    logic [1:0] response;
    axil_write(address, data, strobe, response);
    if (response !== want) begin
      fail($sformatf("write %08h to %03h: response %b, expected %b", data, address, response, want));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] want,
                                 input logic [31:0] mask = 32'hFFFF_FFFF, input logic [1:0] want_response = OKAY);
    logic [31:0] data;
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== want_response) begin
      fail($sformatf("read of %03h: response %b, expected %b", address, response, want_response));
    end
    if ((data & mask) !== (want & mask)) begin
      fail($sformatf("read of %03h: %08h, expected %08h (mask %08h)", address, data, want, mask));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of %03h: response %b", address, response));
    end
  endtask

  // A read and a write offered on the same edge: the read must be taken first.
  task automatic read_write_together(input logic [11:0] write_address, input logic [31:0] write_data,
                                     input logic [11:0] read_address, input logic [31:0] want_read);
    int writes;
    int reads;
    int waited;
    int read_edge;
    int write_edge;
    logic [31:0] data;
    logic [1:0] response;
    host_edge();
    writes = write_takes;
    reads = read_takes;
    s_axil_awaddr = write_address;
    s_axil_wdata = write_data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = read_address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    read_edge = 0;
    write_edge = 0;
    while ((s_axil_arvalid || s_axil_awvalid) && waited < 4 * HOST_TIMEOUT) begin
      host_edge();
      waited++;
      if (s_axil_arvalid && read_takes != reads) begin
        s_axil_arvalid = 1'b0;
        read_edge = read_take_edge;
      end
      if (s_axil_awvalid && write_takes != writes) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        write_edge = write_take_edge;
      end
    end
    if (s_axil_arvalid || s_axil_awvalid) begin
      s_axil_arvalid = 1'b0;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      fail("read and write offered together: not both taken");
      return;
    end
    if (read_edge >= write_edge) begin
      fail($sformatf("read and write offered together: write taken on edge %0d, read on %0d", write_edge, read_edge));
    end
    read_finish(read_address, data, response);
    if (response !== OKAY || data !== want_read) begin
      fail($sformatf("read beside a write to %03h: %08h (%b), expected the old %08h",
                     write_address, data, response, want_read));
    end
    write_finish(write_address, response);
    if (response !== OKAY) begin
      fail($sformatf("write beside a read to %03h: response %b", write_address, response));
    end
  endtask

  task automatic load_windows();
    for (int i = 0; i < 256; i++) begin
      write_register(ADDRESS_WINDOW0 + 12'(4 * i), {16'h0000, window0[i]});
      write_register(ADDRESS_WINDOW1 + 12'(4 * i), {16'h0000, window1[i]});
    end
  endtask

  task automatic wait_status_idle();
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      read_register(ADDRESS_STATUS, status);
      reads++;
    end while (status[0] !== 1'b0 && reads < 200);
    if (status[0] !== 1'b0) begin
      fail("STATUS.BUSY stays high after the last word");
    end
  endtask

  // Wait until every word of the sweeps sent so far has left.
  task automatic drain(input bit poll_status = 1'b1);
    int waited;
    waited = 0;
    while (words_pending(adc_sweep) && waited < DRAIN_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    #(DRIVE_NS);
    if (words_pending(adc_sweep)) begin
      fail($sformatf("sweep %0d: words still missing after %0d cycles", adc_sweep, DRAIN_TIMEOUT));
    end
    if (poll_status) begin
      wait_status_idle();
    end
  endtask

  task automatic expect_counters();
    expect_register(ADDRESS_SWEEPS, parameters[P_END_SWEEPS]);
    expect_register(ADDRESS_SHORT_SWEEPS, parameters[P_END_SHORT]);
    expect_register(ADDRESS_LONG_SWEEPS, parameters[P_END_LONG]);
    expect_register(ADDRESS_DROPPED_SAMPLES, parameters[P_END_DROPPED]);
    expect_register(ADDRESS_REFERENCE_VALID, parameters[P_END_REFERENCE], 32'h0000_7FFF);
  endtask

  task automatic wait_mark(input int id);
    int waited;
    waited = 0;
    while (mark_id < id && waited < DRAIN_TIMEOUT * 4) begin
      @(posedge adc_clk);
      waited++;
    end
    if (mark_id < id) begin
      fail($sformatf("stimulus mark %0d never reached", id));
    end
  endtask

  // Settings at a pause of the stimulus
  task automatic standard_pause(input int id, input bit do_drain = 1'b1);
    logic [31:0] entry;
    if (do_drain && id > 1) begin
      drain();
    end
    entry = parameters[P_WAIT_REFERENCE + id];
    if (entry[31]) begin
      expect_register(ADDRESS_REFERENCE_VALID, {17'h0, entry[14:0]}, 32'h0000_7FFF);
    end
    entry = parameters[P_WAIT_SHORT + id];
    if (entry[31]) begin
      expect_register(ADDRESS_SHORT_SWEEPS, {1'b0, entry[30:0]});
    end
    entry = parameters[P_WAIT_FLOOR + id];
    if (entry[31]) begin
      write_register(ADDRESS_FADE_FLOOR, {16'h0000, entry[15:0]});
      expect_register(ADDRESS_FADE_FLOOR, {16'h0000, entry[15:0]});
    end
  endtask

  task automatic release_pause(input int id);
    release_id = id;
    while (waiting_id == id && !stimulus_done) begin
      @(posedge adc_clk);
    end
  endtask

  // Feed the stimulus, acting at each pause, until it ends.
  task automatic run_stimulus();
    int id;
    forever begin
      while (waiting_id == 0 && !stimulus_done) begin
        @(posedge adc_clk);
      end
      if (waiting_id == 0) begin
        break;
      end
      id = waiting_id;
      pause_hook(id);
      release_pause(id);
    end
  endtask

  task automatic pause_hook(input int id);
    case (test_name)
      "reset_core": begin
        if (id == 2) begin
          reset_core_restart();
        end
        else begin
          standard_pause(id);
        end
      end
      "reset_adc": begin
        if (id == 2) begin
          reset_adc_release();
        end
        else begin
          standard_pause(id);
        end
      end
      "backpressure": begin
        standard_pause(id);
        if (id == 2) begin
          ready_mode = READY_ALWAYS;
        end
      end
      "tables": begin
        if (id == 1) begin
          tables_enabled_access();
        end
        else if (id == 2) begin
          tables_after_sweep();
        end
        else if (id == 3) begin
          standard_pause(id);
          write_register(ADDRESS_CTRL, 32'h1);
        end
        else begin
          reenable_in_flush();
        end
      end
      "first_sweep": begin
        standard_pause(id);
        if (id == 3) begin
          expect_register(ADDRESS_CTRL, 32'h0);
          expect_register(ADDRESS_SWEEPS, 32'd3);
          write_register(ADDRESS_CTRL, 32'h1);
          expect_register(ADDRESS_REFERENCE_VALID, 32'h0, 32'h0000_7FFF);
          expect_register(ADDRESS_SWEEPS, 32'h0);
          expect_register(ADDRESS_SHORT_SWEEPS, 32'h0);
        end
      end
      default: begin
        standard_pause(id);
      end
    endcase
  endtask

  task automatic power_on();
    int waited;
    core_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    core_edges(8);
    #(RESET_SKEW_NS - DRIVE_NS);
    core_rst_n = 1'b1;
    adc_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    waited = 0;
    while (s_axis_adc_tready !== 1'b1 && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (s_axis_adc_tready !== 1'b1) begin
      fail("s_axis_adc_tready does not rise after reset");
    end
  endtask

  task automatic start_sweeps();
    load_windows();
    write_register(ADDRESS_CTRL, 32'h1);
  endtask

  // Runs

  task automatic run_workload();
    real idle_start_ns;
    real idle_end_ns;
    load_sweep = 2;
    start_sweeps();
    run_stimulus();
    drain(1'b0);

    // The idle window opens ten cycles after the last word and has no host access.
    idle_start_ns = last_word_ns + 10.0 * core_period_ns;
    if ($realtime < idle_start_ns) begin
      #(idle_start_ns - $realtime);
    end
    else begin
      idle_start_ns = $realtime;
    end
    expect_quiet = 1'b1;
    #(IDLE_WINDOW_NS);
    expect_quiet = 1'b0;
    idle_end_ns = $realtime;
    expect_register(ADDRESS_STATUS, 32'h0, 32'h0000_0007);
    expect_counters();

    if (load_end_ns <= load_start_ns) begin
      fail("load window not recorded");
    end
    $display("FIGURE load_start_ns %0d", longint'(load_start_ns));
    $display("FIGURE load_end_ns %0d", longint'(load_end_ns));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start_ns + 0.5));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end_ns));
  endtask

  task automatic run_back_to_back();
    start_sweeps();
    run_stimulus();
    drain();
    expect_counters();
  endtask

  // Status is read early in the first sweep, before the engines give a
  // result, in mid-sweep and mid-flush, then the output must stay quiet.
  task automatic run_idle();
    start_sweeps();
    fork
      begin
        run_stimulus();
      end
      begin
        wait_mark(1);
        expect_register(ADDRESS_STATUS, 32'h5, 32'h0000_0007);
        wait_mark(2);
        expect_register(ADDRESS_STATUS, 32'h5, 32'h0000_0007);
        wait_mark(3);
        core_edges(200);
        expect_register(ADDRESS_STATUS, 32'h3, 32'h0000_0003);
      end
    join
    drain(1'b0);
    core_edges(10);
    expect_quiet = 1'b1;
    #(IDLE_WINDOW_NS);
    expect_register(ADDRESS_STATUS, 32'h0, 32'h0000_0007);
    expect_quiet = 1'b0;
    expect_counters();
  endtask

  // While the core is in reset the ADC and phase streams are idle, and the
  // host side takes nothing new. A response that was standing must stay.
  task automatic expect_core_reset_outputs(input string when, input bit ready_too = 1'b1);
    if (s_axis_adc_tready !== 1'b0 || m_axis_phase_tvalid !== 1'b0
        || (ready_too && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0))) begin
      fail($sformatf("%s core reset: tready %b awready %b wready %b arready %b tvalid %b",
                     when, s_axis_adc_tready, s_axil_awready, s_axil_wready, s_axil_arready,
                     m_axis_phase_tvalid));
    end
  endtask

  longint refused_after_reset = 0;

  task automatic reset_core_in_sweep();
    int waited;
    logic [31:0] data;
    logic [1:0] response;
    wait_mark(1);

    // A write of the unchanged floor waits for its response when the reset hits.
    s_axil_bready = 1'b0;
    write_issue(ADDRESS_FADE_FLOOR, {16'h0000, parameters[P_WAIT_FLOOR + 1][15:0]}, 4'hF);
    waited = 0;
    while (sampled_bvalid !== 1'b1 && waited < HOST_TIMEOUT) begin
      host_edge();
      waited++;
    end
    if (sampled_bvalid !== 1'b1) begin
      fail("no write response to hold before the core reset");
    end

    // Five more cycles put the reset two engine edges after a reference
    // read, so that the phase unit's capture checks must hold across a
    // reset that cancels a read.
    repeat (5) @(posedge core_clk);
    @(posedge core_clk);
    #(RESET_SKEW_NS);
    core_rst_n = 1'b0;
    discard_through(adc_sweep);
    #(0.2);
    expect_core_reset_outputs("at", 1'b0);
    repeat (16) begin
      @(negedge core_clk);
      expect_core_reset_outputs("during");
      if (s_axil_bvalid !== 1'b1) begin
        fail("the standing write response fell in the core reset");
      end
      @(negedge adc_clk);
      if (s_axis_adc_tready !== 1'b0) begin
        fail("s_axis_adc_tready high during the core reset");
      end
    end

    // The host takes the response in the reset.
    s_axil_bready = 1'b1;
    write_finish(ADDRESS_FADE_FLOOR, response);
    if (response !== OKAY) begin
      fail($sformatf("write response held over the core reset: %b", response));
    end
    expect_core_reset_outputs("after the response in the");

    // A read of CTRL is offered in the first cycle after the reset.
    host_edge();
    core_rst_n = 1'b1;
    fork
      measure_core_restart();
    join_none
    read_issue(ADDRESS_CTRL, 1'b1);
    read_finish(ADDRESS_CTRL, data, response);
    if (response !== OKAY || data !== 32'h0) begin
      fail($sformatf("CTRL after the core reset: %08h (%b)", data, response));
    end
    expect_register(ADDRESS_FADE_FLOOR, 32'h0);
    expect_register(ADDRESS_SWEEPS, 32'h0);
    expect_register(ADDRESS_REFERENCE_VALID, 32'h0, 32'h0000_7FFF);
    waited = 0;
    while (s_axis_adc_tready !== 1'b1 && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (s_axis_adc_tready !== 1'b1) begin
      fail("s_axis_adc_tready stays low after the core reset");
    end
    repeat (2) @(posedge adc_clk);
    #(DRIVE_NS);
    refused_after_reset = refused_cycles;
  endtask

  // Core cycles from the release of core_rst_n to the first cycle with
  // s_axil_arready high
  int core_restart_cycles = -1;

  task automatic measure_core_restart();
    int cycles = 0;
    do begin
      @(negedge core_clk);
      cycles++;
    end while (s_axil_arready !== 1'b1 && cycles < 200);
    core_restart_cycles = cycles;
  endtask

  task automatic reset_core_restart();
    if (refused_cycles != refused_after_reset) begin
      fail("samples held off while the engines were disabled");
    end
    drain(1'b0);
    for (int i = 0; i < 256; i += 17) begin
      expect_register(ADDRESS_WINDOW0 + 12'(4 * i), {16'h0000, window0[i]});
      expect_register(ADDRESS_WINDOW1 + 12'(4 * i), {16'h0000, window1[i]});
    end
    standard_pause(2, 1'b0);
    write_register(ADDRESS_CTRL, 32'h1);
  endtask

  // A core reset alone, with the host's bus left running. The ready outputs
  // may stay high for up to four core edges into the reset, and a standing
  // response must stay until the host takes it.
  task automatic core_reset_for(input int cycles, input bit read_standing, input bit write_standing);
    @(posedge core_clk);
    #(RESET_SKEW_NS);
    core_rst_n = 1'b0;
    repeat (cycles) begin
      @(negedge core_clk);
      expect_core_reset_outputs("during", core_reset_edges >= 4);
      if (read_standing && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== ID_VALUE)) begin
        fail($sformatf("standing read response in the core reset: rvalid %b rdata %08h", s_axil_rvalid, s_axil_rdata));
      end
      if (write_standing && s_axil_bvalid !== 1'b1) begin
        fail("standing write response fell in the core reset");
      end
    end
    @(posedge core_clk);
    #(RESET_SKEW_NS);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_standing(input bit read);
    int waited = 0;
    while ((read ? sampled_rvalid : sampled_bvalid) !== 1'b1 && waited < HOST_TIMEOUT) begin
      host_edge();
      waited++;
    end
    if ((read ? sampled_rvalid : sampled_bvalid) !== 1'b1) begin
      fail("no response to hold over the core reset");
    end
  endtask

  // Every transfer that was taken gets its response. One overtaken by the
  // core reset before its response is formed gets SLVERR, or OKAY with what
  // the register held at its response edge.
  int overtaken_okay = 0;
  int overtaken_slverr = 0;

  task automatic expect_overtaken(input string what, input logic [31:0] data, input logic [1:0] response,
                                  input logic [31:0] want);
    if (response === SLVERR && data === 32'h0) begin
      overtaken_slverr++;
    end
    else if (response === OKAY && data === want) begin
      overtaken_okay++;
    end
    else begin
      fail($sformatf("%s overtaken by a core reset: %08h (%b), expected %08h or SLVERR", what, data, response, want));
    end
  endtask

  task automatic reset_core_open_transfers();
    int lengths [3] = '{5, 13, 25};
    logic [31:0] data;
    logic [1:0] response;
    foreach (lengths[i]) begin
      s_axil_rready = 1'b0;
      read_issue(ADDRESS_ID);
      wait_standing(1'b1);
      core_reset_for(lengths[i], 1'b1, 1'b0);
      core_edges(3);
      s_axil_rready = 1'b1;
      read_finish(ADDRESS_ID, data, response);
      if (response !== OKAY || data !== ID_VALUE) begin
        fail($sformatf("read of ID held over a %0d-cycle core reset: %08h (%b)", lengths[i], data, response));
      end

      s_axil_bready = 1'b0;
      write_issue(ADDRESS_FADE_FLOOR, 32'h0000_1234, 4'hF);
      wait_standing(1'b0);
      core_reset_for(lengths[i], 1'b0, 1'b1);
      core_edges(3);
      s_axil_bready = 1'b1;
      write_finish(ADDRESS_FADE_FLOOR, response);
      if (response !== OKAY) begin
        fail($sformatf("write held over a %0d-cycle core reset: response %b", lengths[i], response));
      end
      expect_register(ADDRESS_FADE_FLOOR, 32'h0);
    end

    // The reset falls 0 to 5 core cycles after the address handshake.
    for (int delay = 0; delay < 6; delay++) begin
      read_issue(ADDRESS_ID);
      repeat (delay) @(posedge core_clk);
      core_reset_for(13, 1'b0, 1'b0);
      read_finish(ADDRESS_ID, data, response);
      expect_overtaken("read of ID", data, response, ID_VALUE);

      write_issue(ADDRESS_FADE_FLOOR, 32'h0000_1234, 4'hF);
      repeat (delay) @(posedge core_clk);
      core_reset_for(13, 1'b0, 1'b0);
      write_finish(ADDRESS_FADE_FLOOR, response);
      expect_overtaken("write of FADE_FLOOR", 32'h0, response, 32'h0);
      expect_register(ADDRESS_FADE_FLOOR, 32'h0);

      read_issue(ADDRESS_WINDOW0 + 12'(4 * 5));
      repeat (delay) @(posedge core_clk);
      core_reset_for(13, 1'b0, 1'b0);
      read_finish(ADDRESS_WINDOW0 + 12'(4 * 5), data, response);
      expect_overtaken("read of window 0 entry 5", data, response, {16'h0000, window0[5]});
    end

    // A read offered through a whole reset is taken only after it.
    fork
      core_reset_for(25, 1'b0, 1'b0);
      begin
        core_edges(6);
        read_issue(ADDRESS_ID);
      end
    join
    read_finish(ADDRESS_ID, data, response);
    if (response !== OKAY || data !== ID_VALUE) begin
      fail($sformatf("read of ID offered through a core reset: %08h (%b)", data, response));
    end
    $display("%s: transfers overtaken by a core reset: %0d answered OKAY, %0d SLVERR",
             test_name, overtaken_okay, overtaken_slverr);
    if (overtaken_slverr == 0) begin
      fail("no transfer overtaken by a core reset was answered SLVERR");
    end
  endtask

  task automatic run_reset_core();
    start_sweeps();
    fork
      run_stimulus();
      reset_core_in_sweep();
    join
    drain();
    expect_counters();
    reset_core_open_transfers();
    $display("%s: s_axil_arready rose %0d core cycles after the reset", test_name, core_restart_cycles);
    // The release comes just after a host edge. The core reset's
    // synchronizer releases the core on the second core edge, the host
    // reset's synchronizer, which the core reset holds, on the fourth, and
    // arready rises on the next host edge, the sixth core edge, so it is
    // first seen high in the seventh cycle (specification, "Resets").
    if (core_restart_cycles < 7) begin
      fail($sformatf("s_axil_arready rose %0d core cycles after the core reset, before its synchronizers let go",
                     core_restart_cycles));
    end
  endtask

  bit adc_reset_checked = 1'b0;

  task automatic reset_adc_in_sweep();
    wait_mark(1);
    @(posedge adc_clk);
    #(RESET_SKEW_NS);
    adc_rst_n = 1'b0;
    adc_abort = 1'b1;
    #(0.2);
    if (s_axis_adc_tready !== 1'b0) begin
      fail("s_axis_adc_tready not low at once on the ADC reset");
    end
    repeat (8) begin
      @(negedge adc_clk);
      if (s_axis_adc_tready !== 1'b0) begin
        fail("s_axis_adc_tready high during the ADC reset");
      end
    end
    adc_reset_checked = 1'b1;
  endtask

  // The reset ends and the next sweep's first sample is offered in the same ADC cycle.
  task automatic reset_adc_release();
    do begin
      @(posedge adc_clk);
    end while (!adc_reset_checked || adc_abort);
    #(DRIVE_NS / 2.0);
    adc_rst_n = 1'b1;
    release_id = 2;
    fork
      measure_adc_restart();
    join_none
  endtask

  // ADC cycles from the release of adc_rst_n to the first cycle with
  // s_axis_adc_tready high
  int adc_restart_cycles = -1;

  task automatic measure_adc_restart();
    int cycles = 0;
    do begin
      @(negedge adc_clk);
      cycles++;
    end while (s_axis_adc_tready !== 1'b1 && cycles < 200);
    adc_restart_cycles = cycles;
  endtask

  task automatic run_reset_adc();
    start_sweeps();
    fork
      run_stimulus();
      reset_adc_in_sweep();
    join
    drain();
    expect_counters();
    $display("%s: s_axis_adc_tready rose %0d ADC cycles after the reset", test_name, adc_restart_cycles);
    // The write side may take samples only after its reset synchronizer
    // and the read side have run again (specification, "Resets"). From the
    // release, 2 ADC edges pass in the reset synchronizer, 2 until the
    // write side sees the read side stopped and 3 to clear and settle its
    // pointer; running rises on the seventh. The read side sees it on its
    // second core edge and ends its stop on the third, 15.4 to 23.1 ns after
    // that ADC edge, and the write side sees the end 2 ADC edges after the
    // next ADC edge, so tready rises on the 11th or 12th ADC edge and is
    // first seen low-high at the 12th or 13th ADC cycle.
    if (adc_restart_cycles < 12) begin
      fail($sformatf("s_axis_adc_tready rose %0d ADC cycles after the ADC reset, before its reset synchronizer and the read side let it",
                     adc_restart_cycles));
    end
  endtask

  task automatic reset_axil_in_sweep();
    int waited;
    logic [31:0] data;
    logic [1:0] response;
    logic [15:0] floor;
    floor = parameters[P_WAIT_FLOOR + 1][15:0];
    wait_mark(1);

    // A read waits for its response when the reset hits.
    s_axil_rready = 1'b0;
    read_issue(ADDRESS_SWEEPS);
    waited = 0;
    while (sampled_rvalid !== 1'b1 && waited < HOST_TIMEOUT) begin
      host_edge();
      waited++;
    end
    if (sampled_rvalid !== 1'b1) begin
      fail("no read response to hold before the host reset");
    end
    @(posedge core_clk);
    #(RESET_SKEW_NS);
    axil_rst_n = 1'b0;
    core_edges(3);

    // A write offered during the reset must not be taken.
    host_edge();
    s_axil_awaddr = ADDRESS_FADE_FLOOR;
    s_axil_wdata = {16'h0000, ~floor};
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    repeat (12) begin
      @(negedge core_clk);
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0
          || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) begin
        fail($sformatf("host reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end
    end
    host_edge();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    outstanding = 0;
    write_responses.delete();
    read_responses.delete();
    s_axil_rready = 1'b1;
    core_edges(2);

    // A read of FADE_FLOOR is offered in the first cycle after the reset.
    host_edge();
    axil_rst_n = 1'b1;
    read_issue(ADDRESS_FADE_FLOOR, 1'b1);
    read_finish(ADDRESS_FADE_FLOOR, data, response);
    if (response !== OKAY || data !== {16'h0000, floor}) begin
      fail($sformatf("FADE_FLOOR after the host reset: %08h (%b), expected %08h", data, response, floor));
    end
    expect_register(ADDRESS_CTRL, 32'h1);
    expect_register(ADDRESS_SWEEPS, 32'd2);
  endtask

  // Bus values just ahead of each host edge, for the standing-write runs
  logic host_edge_bvalid [$];

  always @(posedge core_clk) begin
    if (axil_phase === 1'b1) begin
      host_edge_bvalid.push_back(s_axil_bvalid);
    end
  end

  // A host reset that clears a write's response before the core takes the
  // write up cancels it (specification, "Resets": a transaction in progress
  // is dropped). The core takes a write up on the first host edge after its
  // response rises, and acts only if the response still stands there. The
  // reset is asserted 0 to 7 core cycles after the write's handshake, so that
  // it takes effect before the response, between the response and the
  // take-up, and after the take-up. Each floor written differs from the one
  // before, and FADE_FLOOR must hold the new one exactly when the response
  // stood at a host edge.
  task automatic reset_axil_standing_writes();
    logic [31:0] data;
    logic [1:0] response;
    logic [15:0] floor;
    logic [15:0] written;
    bit stood;
    bit cancelled = 1'b0;
    bit taken = 1'b0;
    string outcome = "";
    axil_read(ADDRESS_FADE_FLOOR, data, response);
    floor = data[15:0];
    for (int offset = 0; offset < 8; offset++) begin
      written = 16'h5A00 + 16'(offset);
      s_axil_bready = 1'b0;
      write_issue(ADDRESS_FADE_FLOOR, {16'h0000, written}, 4'hF);
      host_edge_bvalid.delete();
      repeat (offset) @(posedge core_clk);
      #(RESET_SKEW_NS);
      axil_rst_n = 1'b0;
      core_edges(12);
      stood = 1'b0;
      foreach (host_edge_bvalid[i]) begin
        if (host_edge_bvalid[i] === 1'b1) begin
          stood = 1'b1;
        end
      end
      outstanding = 0;
      write_responses.delete();
      read_responses.delete();
      s_axil_bready = 1'b1;
      host_edge();
      axil_rst_n = 1'b1;
      core_edges(4);
      axil_read(ADDRESS_FADE_FLOOR, data, response);
      if (stood) begin
        taken = 1'b1;
        floor = written;
      end
      else begin
        cancelled = 1'b1;
      end
      if (stood) begin
        outcome = {outcome, $sformatf(" %0d:taken", offset)};
      end
      else begin
        outcome = {outcome, $sformatf(" %0d:cancelled", offset)};
      end
      if (response !== OKAY || data !== {16'h0000, floor}) begin
        fail($sformatf("host reset %0d core cycles after a write of %04h, response standing at a host edge %0d: FADE_FLOOR %08h (%b), expected %04h",
                       offset, written, stood, data, response, floor));
      end
    end
    $display("%s: standing writes before a host reset: %s", test_name, outcome);
    if (!taken || !cancelled) begin
      fail($sformatf("standing writes: %s taken, %s cancelled by the host reset",
                     taken ? "some" : "none", cancelled ? "some" : "none"));
    end
  endtask

  task automatic run_reset_axil();
    start_sweeps();
    fork
      run_stimulus();
      reset_axil_in_sweep();
    join
    drain();
    expect_counters();
    reset_axil_standing_writes();
  endtask

  function automatic int find_block(input int sweep, input int subsweep);
    for (int block = 0; block < block_count; block++) begin
      if (block_sweep[block] == sweep && block_subsweep[block] == subsweep) begin
        return block;
      end
    end
    return -1;
  endfunction

  // A longer stall must delay every later word by exactly the extra cycles.
  // The words of the stalled sweep that leave after the stall, and those of
  // sub-sweeps 0 to 12 of the sweep whose start waited for the flush, must
  // leave at the same offset from the end of each stall, within the latency
  // tolerance, since the waiting sweep's samples are timed by the ADC clock.
  int stall_compared = 0;
  int stall_offset_min = 0;
  int stall_offset_max = 0;

  task automatic compare_stalled_block(input int stall, input int next, input int subsweep);
    int first;
    int other;
    int difference;
    longint offset_first;
    longint offset_other;
    bit after_first;
    bit after_other;
    first = find_block(flush_stall_sweep[0] + next, subsweep);
    other = find_block(flush_stall_sweep[stall] + next, subsweep);
    if (first < 0 || other < 0) begin
      fail($sformatf("flush stall %0d: sub-sweep %0d not expected after both stalls", stall, subsweep));
      return;
    end
    for (int position = 0; position < 256; position++) begin
      after_first = word_cycle[first][position] > flush_stall_end[0];
      after_other = word_cycle[other][position] > flush_stall_end[stall];
      if (after_first != after_other) begin
        fail($sformatf("flush stall %0d: sweep %0d sub-sweep %0d arrival %0d left %s the stall, but %s the first one",
                       stall, block_sweep[other], subsweep, position, after_other ? "after" : "before",
                       after_first ? "after" : "before"));
        continue;
      end
      if (!after_other) begin
        continue;
      end
      offset_first = word_cycle[first][position] - flush_stall_end[0];
      offset_other = word_cycle[other][position] - flush_stall_end[stall];
      difference = int'(offset_other - offset_first);
      if (stall_compared == 0 || difference < stall_offset_min) begin
        stall_offset_min = difference;
      end
      if (stall_compared == 0 || difference > stall_offset_max) begin
        stall_offset_max = difference;
      end
      stall_compared++;
      if (difference > LATENCY_TOLERANCE || difference < -LATENCY_TOLERANCE) begin
        fail($sformatf("flush stall %0d: sweep %0d sub-sweep %0d arrival %0d left %0d cycles after a %0d-cycle stall, expected %0d as after the %0d-cycle stall",
                       stall, block_sweep[other], subsweep, position, offset_other,
                       flush_stall_cycles[stall], offset_first, flush_stall_cycles[0]));
      end
    end
  endtask

  task automatic compare_flush_stalls();
    for (int stall = 1; stall < FLUSH_STALLS; stall++) begin
      if (flush_stall_end[0] < 0 || flush_stall_end[stall] < 0) begin
        fail($sformatf("flush stall %0d: sub-sweep %0d of sweep %0d or %0d never left",
                       stall, STALLED_SUBSWEEP, flush_stall_sweep[0], flush_stall_sweep[stall]));
        continue;
      end
      stall_compared = 0;
      stall_offset_min = 0;
      stall_offset_max = 0;

      // The stalled sweep's last sub-sweeps, then the waiting sweep's first ones
      for (int j = STALLED_SUBSWEEP + 1; j < 15; j++) begin
        compare_stalled_block(stall, 0, j);
      end
      for (int j = 0; j <= STALLED_SUBSWEEP; j++) begin
        compare_stalled_block(stall, 1, j);
      end
      $display("%s: flush stalls of %0d and %0d cycles, %0d later words compared, offsets differ by %0d to %0d cycles",
               test_name, flush_stall_cycles[0], flush_stall_cycles[stall], stall_compared,
               stall_offset_min, stall_offset_max);
    end
  endtask

  // Long output stalls mid-sweep and mid-flush, random ready elsewhere. The
  // last three sweeps run with the output always ready, apart from a stall
  // in the flush of two of them, and their latency is checked.
  task automatic run_backpressure();
    longint refused;
    for (int sweep = 0; sweep < 3; sweep++) begin
      untimed[sweep] = '1;
    end
    flush_stall_sweep = '{3, 4};
    flush_stall_cycles = '{FLUSH_STALL_FIRST, FLUSH_STALL_OTHER};
    start_sweeps();
    ready_mode = READY_RANDOM;
    fork
      run_stimulus();
      begin
        wait_mark(1);
        refused = refused_cycles;
        ready_hold = 1'b1;
        core_edges(400);
        ready_hold = 1'b0;
        if (refused_cycles == refused) begin
          fail("s_axis_adc_tready never fell during 400 cycles of output stall");
        end
        wait_mark(2);
        core_edges(30);
        ready_hold = 1'b1;
        core_edges(350);
        ready_hold = 1'b0;
      end
    join
    drain();
    expect_counters();
    compare_flush_stalls();
  endtask

  task automatic tables_registers();
    logic [31:0] data;
    logic [1:0] response;
    int reads;
    logic [11:0] unmapped [5] = '{12'h028, 12'h0FC, 12'h3FC, 12'hC00, 12'hFFC};

    // Reset values
    expect_register(ADDRESS_ID, ID_VALUE);
    expect_register(ADDRESS_CONFIG, 32'(ENGINES) | (32'(REVISION) << 8));
    expect_register(ADDRESS_CTRL, 32'h0);
    expect_register(ADDRESS_STATUS, 32'h0);
    expect_register(ADDRESS_FADE_FLOOR, 32'h0);
    expect_register(ADDRESS_SWEEPS, 32'h0);
    expect_register(ADDRESS_SHORT_SWEEPS, 32'h0);
    expect_register(ADDRESS_LONG_SWEEPS, 32'h0);
    expect_register(ADDRESS_DROPPED_SAMPLES, 32'h0);
    expect_register(ADDRESS_REFERENCE_VALID, 32'h0);

    // Both tables, with junk in the unused bits
    for (int i = 0; i < 256; i++) begin
      write_register(ADDRESS_WINDOW0 + 12'(4 * i), {16'hA5C3 ^ 16'(i), window0[i]});
      write_register(ADDRESS_WINDOW1 + 12'(4 * i), {16'h3C5A ^ 16'(i), window1[i]});
    end
    for (int i = 0; i < 256; i++) begin
      expect_register(ADDRESS_WINDOW0 + 12'(4 * i), {16'h0000, window0[i]});
      expect_register(ADDRESS_WINDOW1 + 12'(4 * i), {16'h0000, window1[i]});
    end

    // Byte strobes on table entries
    write_register(ADDRESS_WINDOW1 + 12'(4 * 77), 32'h1234_5678, 4'b0010);
    expect_register(ADDRESS_WINDOW1 + 12'(4 * 77), {16'h0000, 8'h56, window1[77][7:0]});
    write_register(ADDRESS_WINDOW0 + 12'(4 * 200), 32'h1234_5678, 4'b0001);
    expect_register(ADDRESS_WINDOW0 + 12'(4 * 200), {16'h0000, window0[200][15:8], 8'h78});
    write_register(ADDRESS_WINDOW0 + 12'(4 * 200), 32'hFFFF_FFFF, 4'b1100);
    expect_register(ADDRESS_WINDOW0 + 12'(4 * 200), {16'h0000, window0[200][15:8], 8'h78});
    write_register(ADDRESS_WINDOW1 + 12'(4 * 77), {16'h0000, window1[77]});
    write_register(ADDRESS_WINDOW0 + 12'(4 * 200), {16'h0000, window0[200]});

    // Read-write registers and their strobes
    write_register(ADDRESS_FADE_FLOOR, 32'hFFFF_FFFF);
    expect_register(ADDRESS_FADE_FLOOR, 32'h0000_FFFF);
    write_register(ADDRESS_FADE_FLOOR, 32'h1234_5678, 4'b0001);
    expect_register(ADDRESS_FADE_FLOOR, 32'h0000_FF78);
    write_register(ADDRESS_FADE_FLOOR, 32'h1234_5678, 4'b0010);
    expect_register(ADDRESS_FADE_FLOOR, 32'h0000_5678);
    write_register(ADDRESS_FADE_FLOOR, 32'hFFFF_FFFF, 4'b1100);
    expect_register(ADDRESS_FADE_FLOOR, 32'h0000_5678);
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFE);
    expect_register(ADDRESS_CTRL, 32'h0);
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFF, 4'b1110);
    expect_register(ADDRESS_CTRL, 32'h0);

    // Read-only registers ignore writes
    write_register(ADDRESS_ID, 32'h0);
    write_register(ADDRESS_CONFIG, 32'hFFFF_FFFF);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    write_register(ADDRESS_SWEEPS, 32'hFFFF_FFFF);
    write_register(ADDRESS_SHORT_SWEEPS, 32'hFFFF_FFFF);
    write_register(ADDRESS_LONG_SWEEPS, 32'hFFFF_FFFF);
    write_register(ADDRESS_DROPPED_SAMPLES, 32'hFFFF_FFFF);
    write_register(ADDRESS_REFERENCE_VALID, 32'hFFFF_FFFF);
    expect_register(ADDRESS_ID, ID_VALUE);
    expect_register(ADDRESS_CONFIG, 32'(ENGINES) | (32'(REVISION) << 8));
    expect_register(ADDRESS_STATUS, 32'h0);
    expect_register(ADDRESS_SWEEPS, 32'h0);
    expect_register(ADDRESS_SHORT_SWEEPS, 32'h0);
    expect_register(ADDRESS_LONG_SWEEPS, 32'h0);
    expect_register(ADDRESS_DROPPED_SAMPLES, 32'h0);
    expect_register(ADDRESS_REFERENCE_VALID, 32'h0);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 32'h0, 32'hFFFF_FFFF, DECERR);
      write_register(unmapped[i], 32'hFFFF_FFFF, 4'hF, DECERR);
    end

    // A read and a write waiting together, on one register and on two
    write_register(ADDRESS_FADE_FLOOR, 32'h0000_1111);
    read_write_together(ADDRESS_FADE_FLOOR, 32'h0000_2222, ADDRESS_FADE_FLOOR, 32'h0000_1111);
    expect_register(ADDRESS_FADE_FLOOR, 32'h0000_2222);
    read_write_together(ADDRESS_WINDOW0 + 12'(4 * 5), 32'h0000_BEEF, ADDRESS_WINDOW0 + 12'(4 * 5),
                        {16'h0000, window0[5]});
    expect_register(ADDRESS_WINDOW0 + 12'(4 * 5), 32'h0000_BEEF);
    read_write_together(ADDRESS_WINDOW0 + 12'(4 * 5), {16'h0000, window0[5]}, ADDRESS_FADE_FLOOR, 32'h0000_2222);
    expect_register(ADDRESS_WINDOW0 + 12'(4 * 5), {16'h0000, window0[5]});

    // A read waits while a write response is held.
    s_axil_bready = 1'b0;
    write_issue(ADDRESS_FADE_FLOOR, 32'h0000_3333, 4'hF);
    reads = read_takes;
    fork
      read_issue(ADDRESS_FADE_FLOOR);
      begin
        repeat (6) host_edge();
        if (read_takes != reads) begin
          fail("read taken while a write response was held");
        end
        s_axil_bready = 1'b1;
      end
    join
    write_finish(ADDRESS_FADE_FLOOR, response);
    if (response !== OKAY) begin
      fail($sformatf("held write: response %b", response));
    end
    read_finish(ADDRESS_FADE_FLOOR, data, response);
    if (response !== OKAY || data !== 32'h0000_3333) begin
      fail($sformatf("read after a held write: %08h (%b)", data, response));
    end
  endtask

  // Table accesses are refused while the engines are enabled.
  task automatic tables_enabled_access();
    logic [31:0] data;
    logic [1:0] response;
    standard_pause(1);
    write_register(ADDRESS_CTRL, 32'h1);
    write_register(ADDRESS_WINDOW0 + 12'(4 * 10), {16'h0000, ~window0[10]}, 4'hF, SLVERR);
    axil_read(ADDRESS_WINDOW1 + 12'(4 * 20), data, response);
    if (response !== SLVERR || data !== 32'h0) begin
      fail($sformatf("table read while enabled: %08h (%b)", data, response));
    end
  endtask

  // CTRL falls in mid-sweep, and the flush still refuses table access.
  task automatic tables_disable_in_sweep();
    logic [31:0] data;
    logic [1:0] response;
    wait_mark(1);
    write_register(ADDRESS_CTRL, 32'h0);
    write_register(ADDRESS_WINDOW0 + 12'(4 * 11), {16'h0000, ~window0[11]}, 4'hF, SLVERR);
    axil_read(ADDRESS_WINDOW1 + 12'(4 * 21), data, response);
    if (response !== SLVERR || data !== 32'h0) begin
      fail($sformatf("table read while flushing: %08h (%b)", data, response));
    end
    expect_register(ADDRESS_STATUS, 32'h1, 32'h0000_0001);
  endtask

  task automatic tables_after_sweep();
    drain();
    expect_register(ADDRESS_WINDOW0 + 12'(4 * 10), {16'h0000, window0[10]});
    expect_register(ADDRESS_WINDOW0 + 12'(4 * 11), {16'h0000, window0[11]});
    expect_register(ADDRESS_WINDOW1 + 12'(4 * 20), {16'h0000, window1[20]});
    expect_register(ADDRESS_WINDOW1 + 12'(4 * 21), {16'h0000, window1[21]});
  endtask

  task automatic run_tables();
    tables_registers();
    fork
      run_stimulus();
      tables_disable_in_sweep();
    join
    drain();
    expect_counters();
  endtask

  // A sweep start that meets a flush must be held off at the input.
  task automatic expect_held_start();
    if (refused_cycles == 0) begin
      fail("no sweep start was held off during a flush");
    end
  endtask

  task automatic run_first_sweep();
    start_sweeps();
    fork
      run_stimulus();
      begin
        wait_mark(1);
        write_register(ADDRESS_CTRL, 32'h0);
      end
    join
    drain();
    expect_counters();
    expect_held_start();
  endtask

  // CTRL.ENABLE falls after a short sweep has ended and rises again while
  // its flush runs. The next sweep start must wait at the input until the
  // framer has armed, and no sweep may be lost.
  task automatic reenable_in_flush();
    logic [31:0] status;
    write_register(ADDRESS_CTRL, 32'h0);
    expect_register(ADDRESS_STATUS, 32'h3, 32'h0000_0007);
    write_register(ADDRESS_CTRL, 32'h1);
    read_register(ADDRESS_STATUS, status);
    if (status[1] !== 1'b1) begin
      fail($sformatf("the flush ended before CTRL.ENABLE rose again, STATUS %08h", status));
    end
  endtask

  task automatic run_plain();
    start_sweeps();
    run_stimulus();
    drain();
    expect_counters();
  endtask

  // Throughput over every cycle in which a sample was offered
  task automatic check_throughput(input bit print);
    longint permille;
    if (offered_cycles == 0) begin
      fail("no sample offered");
      return;
    end
    permille = (accepted_samples * 1000) / offered_cycles;
    if (print) begin
      $display("FIGURE throughput_permille %0d", permille);
    end
    if (permille != 1000) begin
      fail($sformatf("throughput %0d per 1000: %0d of %0d offered samples taken",
                     permille, accepted_samples, offered_cycles));
    end
  endtask

  task automatic finish_run();
    int missing;
    for (int j = 0; j < 15; j++) begin
      for (int i = block_head[j]; i < block_tail[j]; i++) begin
        if (block_mode[block_order[j][i]] == 0) begin
          fail($sformatf("sweep %0d sub-sweep %0d: %0d of 256 words arrived",
                         block_sweep[block_order[j][i]], j, block_received[block_order[j][i]]));
        end
      end
    end
    missing = whole_blocks * 256 + cut_words - checked_words;
    if (cases_loaded && (missing != 0 || checked_words == 0)) begin
      fail($sformatf("%0d words checked, %0d expected", checked_words, whole_blocks * 256 + cut_words));
    end
    if (check_latency && latency_count > 0) begin
      $display("%s: latency %0d to %0d cycles over %0d sub-sweeps", test_name, latency_min, latency_max, latency_count);
    end
    check_late_blocks();
    if (check_latency && latency_count != timed_blocks) begin
      fail($sformatf("latency measured on %0d of %0d sub-sweeps", latency_count, timed_blocks));
    end
    $display("%s: %0d words in %0d sub-sweeps checked, %0d of them in engine pairs, %0d samples taken, %0d errors",
             test_name, checked_words, finished_blocks, 2 * paired_words, accepted_samples, error_count);
    if (error_count == 0 && run_complete) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    load_cases();
    power_on();
    driver_start = cases_loaded;
    if (cases_loaded) begin
      case (test_name)
        "workload": begin
          run_workload();
          check_throughput(1'b1);
          if (latency_count > 0) begin
            $display("FIGURE latency_cycles %0d", latency_max);
          end
        end
        "back_to_back": begin
          run_back_to_back();
          check_throughput(1'b0);
        end
        "idle": begin
          run_idle();
          check_throughput(1'b0);
        end
        "reset_core": run_reset_core();
        "reset_adc": run_reset_adc();
        "reset_axil": begin
          run_reset_axil();
          check_throughput(1'b0);
        end
        "backpressure": run_backpressure();
        "tables": begin
          run_tables();
          expect_held_start();
        end
        "first_sweep": run_first_sweep();
        "short_long": begin
          run_plain();
          expect_held_start();
        end
        "fade": begin
          run_plain();
          check_throughput(1'b0);
        end
        default: fail({"unknown run ", test_name});
      endcase
      run_complete = (error_count == 0);
    end
    finish_run();
  end

endmodule
