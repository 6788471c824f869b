// Meander-OFDR beat demodulator, top level

// The engine count also comes from a define, because the sign-off design
// description can set defines but no parameters. Two engines by default.
`ifndef MEANDER_NUM_ENGINES
`define MEANDER_NUM_ENGINES 2
`endif

module meander #(
  parameter int NUM_ENGINES = `MEANDER_NUM_ENGINES
) (
  input  logic        core_clk,
  input  logic        adc_clk,
  input  logic        core_rst_n,
  input  logic        adc_rst_n,
  input  logic        axil_rst_n,
  input  logic        axil_phase,

  input  logic [15:0] s_axis_adc_tdata,
  input  logic        s_axis_adc_tuser,
  input  logic        s_axis_adc_tvalid,
  output logic        s_axis_adc_tready,

  output logic [31:0] m_axis_phase_tdata,
  output logic        m_axis_phase_tlast,
  output logic        m_axis_phase_tvalid,
  input  logic        m_axis_phase_tready,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // Scan chains are stitched into the netlist after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [16:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0] scan_out
);

  logic        core_reset_n;
  logic        adc_reset_source_n;
  logic        adc_reset_n;
  logic        axil_reset_core_n;
  logic        axil_reset_n;
  logic        axil_clk;

  logic        fifo_valid;
  logic        fifo_start;
  logic [15:0] fifo_sample;
  logic        fifo_pop;
  logic        fifo_running;

  logic        step;
  logic [15:0] sample;
  logic [8:0]  e0_position;
  logic        e0_keep;
  logic [3:0]  e0_subsweep;
  // Engine 1's inputs are left open when it is not built
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]  e1_position;
  logic        e1_keep;
  logic [3:0]  e1_subsweep;
  logic [1:0]  table_request;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        clear_references;
  logic        step_room;
  logic        in_sweep;
  logic        flushing;
  logic        busy;
  logic        engines_busy;
  logic [31:0] sweeps;
  logic [31:0] short_sweeps;
  logic [31:0] long_sweeps;
  logic [31:0] dropped_samples;

  logic        enable;
  logic [15:0] fade_floor;
  logic [14:0] reference_valid;
  logic        table_write;
  logic [7:0]  table_address;
  logic [15:0] table_write_data;
  logic [1:0]  table_done;

  logic        e0_bin_valid;
  logic [7:0]  e0_bin_index;
  logic [3:0]  e0_bin_subsweep;
  logic [15:0] e0_bin_difference;
  logic        e0_bin_faded;
  logic        e0_bin_reference_valid;
  logic [7:0]  e0_reference_valid;
  logic [15:0] e0_table_read_data;
  logic        e0_busy;

  logic        e1_bin_valid;
  logic [7:0]  e1_bin_index;
  logic [3:0]  e1_bin_subsweep;
  logic [15:0] e1_bin_difference;
  logic        e1_bin_faded;
  logic        e1_bin_reference_valid;
  // Slot 7 of engine 1 would be sub-sweep 15, which is never kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  e1_reference_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] e1_table_read_data;
  logic        e1_busy;

  logic        unwrap_valid;
  logic [31:0] unwrap_data;
  logic        unwrap_last;
  logic        unwrap_busy;
  logic        packer_busy;

  assign scan_out = 17'd0;

  // Resets
  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n)
  );

  // A core reset also clears the FIFO's write side, so the front end is
  // never acknowledged while the core cannot take its samples.
  assign adc_reset_source_n = adc_rst_n & core_rst_n;

  reset_sync u_adc_reset_sync (
    .clk         (adc_clk),
    .async_rst_n (adc_reset_source_n),
    .test_mode   (test_mode),
    .rst_n       (adc_reset_n)
  );

  // The host reset is synchronized on both edges and has no clear of its own,
  // because clearing the AXI4-Lite flops at an arbitrary time would break
  // their timed paths into the core registers. The core reset leaves the
  // host side running, so that an open transfer still gets its response,
  // and the host reset must therefore be asserted at power-up too.
  sync_2ff u_sync_axil_reset (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (axil_rst_n),
    .q     (axil_reset_core_n)
  );

  assign axil_reset_n = test_mode ? axil_rst_n : axil_reset_core_n;

  // Host clock
  clock_gate u_axil_clock_gate (
    .clk         (core_clk),
    .enable      (axil_phase),
    .test_enable (test_mode),
    .gated_clk   (axil_clk)
  );

  // Input
  input_fifo u_input_fifo (
    .adc_clk           (adc_clk),
    .write_rst_n       (adc_reset_n),
    .s_axis_adc_tdata  (s_axis_adc_tdata),
    .s_axis_adc_tuser  (s_axis_adc_tuser),
    .s_axis_adc_tvalid (s_axis_adc_tvalid),
    .s_axis_adc_tready (s_axis_adc_tready),
    .core_clk          (core_clk),
    .read_rst_n        (core_reset_n),
    .fifo_valid        (fifo_valid),
    .fifo_start        (fifo_start),
    .fifo_sample       (fifo_sample),
    .fifo_pop          (fifo_pop),
    .fifo_running      (fifo_running)
  );

  framer u_framer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .enable           (enable),
    .engines_busy     (engines_busy),
    .fifo_valid       (fifo_valid),
    .fifo_start       (fifo_start),
    .fifo_sample      (fifo_sample),
    .fifo_running     (fifo_running),
    .fifo_pop         (fifo_pop),
    .step_room        (step_room),
    .step             (step),
    .sample           (sample),
    .e0_position      (e0_position),
    .e0_keep          (e0_keep),
    .e0_subsweep      (e0_subsweep),
    .e1_position      (e1_position),
    .e1_keep          (e1_keep),
    .e1_subsweep      (e1_subsweep),
    .clear_references (clear_references),
    .in_sweep         (in_sweep),
    .flushing         (flushing),
    .sweeps           (sweeps),
    .short_sweeps     (short_sweeps),
    .long_sweeps      (long_sweeps),
    .dropped_samples  (dropped_samples)
  );

  // Engines
  engine u_engine0 (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_mode           (test_mode),
    .step                (step),
    .sample              (sample),
    .position            (e0_position),
    .keep                (e0_keep),
    .subsweep            (e0_subsweep),
    .fade_floor          (fade_floor),
    .clear_references    (clear_references),
    .table_request       (table_request[0]),
    .table_write         (table_write),
    .table_address       (table_address),
    .table_write_data    (table_write_data),
    .table_read_data     (e0_table_read_data),
    .table_done          (table_done[0]),
    .bin_valid           (e0_bin_valid),
    .bin_index           (e0_bin_index),
    .bin_subsweep        (e0_bin_subsweep),
    .bin_difference      (e0_bin_difference),
    .bin_faded           (e0_bin_faded),
    .bin_reference_valid (e0_bin_reference_valid),
    .reference_valid     (e0_reference_valid),
    .busy                (e0_busy)
  );

  if (NUM_ENGINES == 2) begin : g_engine1
    engine u_engine1 (
      .clk                 (core_clk),
      .rst_n               (core_reset_n),
      .test_mode           (test_mode),
      .step                (step),
      .sample              (sample),
      .position            (e1_position),
      .keep                (e1_keep),
      .subsweep            (e1_subsweep),
      .fade_floor          (fade_floor),
      .clear_references    (clear_references),
      .table_request       (table_request[1]),
      .table_write         (table_write),
      .table_address       (table_address),
      .table_write_data    (table_write_data),
      .table_read_data     (e1_table_read_data),
      .table_done          (table_done[1]),
      .bin_valid           (e1_bin_valid),
      .bin_index           (e1_bin_index),
      .bin_subsweep        (e1_bin_subsweep),
      .bin_difference      (e1_bin_difference),
      .bin_faded           (e1_bin_faded),
      .bin_reference_valid (e1_bin_reference_valid),
      .reference_valid     (e1_reference_valid),
      .busy                (e1_busy)
    );
  end else begin : g_no_engine1
    assign e1_table_read_data = 16'd0;
    assign table_done[1] = 1'b0;
    assign e1_bin_valid = 1'b0;
    assign e1_bin_index = 8'd0;
    assign e1_bin_subsweep = 4'd0;
    assign e1_bin_difference = 16'd0;
    assign e1_bin_faded = 1'b0;
    assign e1_bin_reference_valid = 1'b0;
    assign e1_reference_valid = 8'd0;
    assign e1_busy = 1'b0;
  end

  // Engine 0 holds the even sub-sweeps and engine 1 the odd ones
  for (genvar slot = 0; slot < 8; slot++) begin : g_reference_valid
    assign reference_valid[2 * slot] = e0_reference_valid[slot];
    if (slot < 7) begin : g_odd
      assign reference_valid[2 * slot + 1] = e1_reference_valid[slot];
    end
  end

  // Back end
  unwrap u_unwrap (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_mode           (test_mode),
    .e0_valid            (e0_bin_valid),
    .e0_index            (e0_bin_index),
    .e0_subsweep         (e0_bin_subsweep),
    .e0_difference       (e0_bin_difference),
    .e0_faded            (e0_bin_faded),
    .e0_reference_valid  (e0_bin_reference_valid),
    .e1_valid            (e1_bin_valid),
    .e1_index            (e1_bin_index),
    .e1_subsweep         (e1_bin_subsweep),
    .e1_difference       (e1_bin_difference),
    .e1_faded            (e1_bin_faded),
    .e1_reference_valid  (e1_bin_reference_valid),
    .out_valid           (unwrap_valid),
    .out_data            (unwrap_data),
    .out_last            (unwrap_last),
    .busy                (unwrap_busy)
  );

  packer u_packer (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_mode           (test_mode),
    .in_valid            (unwrap_valid),
    .in_data             (unwrap_data),
    .in_last             (unwrap_last),
    .m_axis_phase_tdata  (m_axis_phase_tdata),
    .m_axis_phase_tlast  (m_axis_phase_tlast),
    .m_axis_phase_tvalid (m_axis_phase_tvalid),
    .m_axis_phase_tready (m_axis_phase_tready),
    .step_room           (step_room),
    .busy                (packer_busy)
  );

  // Status
  assign engines_busy = e0_busy | e1_busy;
  assign busy = in_sweep | flushing | engines_busy | unwrap_busy | packer_busy;

  // Host interface
  registers #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_registers (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .axil_clk           (axil_clk),
    .axil_rst_n         (axil_reset_n),
    .axil_phase         (axil_phase),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .enable             (enable),
    .fade_floor         (fade_floor),
    .busy               (busy),
    .flushing           (flushing),
    .in_sweep           (in_sweep),
    .sweeps             (sweeps),
    .short_sweeps       (short_sweeps),
    .long_sweeps        (long_sweeps),
    .dropped_samples    (dropped_samples),
    .reference_valid    (reference_valid),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .e0_table_read_data (e0_table_read_data),
    .e1_table_read_data (e1_table_read_data),
    .table_done         (table_done)
  );

endmodule
