// Four-state reset check of meander, for the RTL and for netlists

`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD_NS = 7.692;
  localparam real ADC_PERIOD_NS = 8.0;
  localparam real ADC_OFFSET_NS = 1.337;
  localparam real DRIVE_NS = 1.0;
  localparam int RESET_CYCLES = 12;
  localparam int SETTLE_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int HOST_TIMEOUT = 64;
  localparam int MAX_ERRORS = 8;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_FADE_FLOOR = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4F46_4452;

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

  int error_count = 0;
  int checked_cycles = 0;
  bit checking = 1'b0;

  task automatic fail(input string message);
    error_count++;
    $error("%0.3f ns: %s", $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      $display("FOUR-STATE FAIL");
      $finish;
    end
  endtask

  // Clocks
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(ADC_OFFSET_NS);
    forever #(ADC_PERIOD_NS / 2.0) adc_clk = ~adc_clk;
  end

  // axil_phase is high in the core cycle before each host clock edge.
  always @(posedge core_clk) begin
    #(DRIVE_NS / 2.0);
    axil_phase = ~axil_phase;
  end

  task automatic host_edge();
    do begin
      @(posedge core_clk);
    end while (axil_phase !== 1'b1);
    #(DRIVE_NS);
  endtask

  // Outputs, sampled on the falling edge before the edge that uses them
  wire [7:0] control = {s_axis_adc_tready, m_axis_phase_tvalid, m_axis_phase_tlast, s_axil_awready,
                        s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid};
  logic sampled_awready;
  logic sampled_bvalid;
  logic sampled_arready;
  logic sampled_rvalid;
  logic [31:0] sampled_rdata;
  logic [1:0] sampled_rresp;
  logic [1:0] sampled_bresp;

  function automatic string control_text(input logic [7:0] value);
    return $sformatf({"s_axis_adc_tready=%b m_axis_phase_tvalid=%b m_axis_phase_tlast=%b ",
                      "s_axil_awready=%b s_axil_wready=%b s_axil_bvalid=%b s_axil_arready=%b s_axil_rvalid=%b"},
                     value[7], value[6], value[5], value[4], value[3], value[2], value[1], value[0]);
  endfunction

  always @(negedge core_clk) begin
    sampled_awready = s_axil_awready;
    sampled_bvalid = s_axil_bvalid;
    sampled_arready = s_axil_arready;
    sampled_rvalid = s_axil_rvalid;
    sampled_rdata = s_axil_rdata;
    sampled_rresp = s_axil_rresp;
    sampled_bresp = s_axil_bresp;
    if (checking) begin
      checked_cycles++;
      if ($isunknown(control)) begin
        fail({"unknown control output: ", control_text(control)});
      end
    end
  end

  // Host transfers
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int waited;
    host_edge();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      host_edge();
      waited++;
    end while (sampled_arready !== 1'b1 && waited < HOST_TIMEOUT);
    s_axil_arvalid = 1'b0;
    do begin
      host_edge();
      waited++;
    end while (sampled_rvalid !== 1'b1 && waited < HOST_TIMEOUT);
    if (waited >= HOST_TIMEOUT) begin
      fail($sformatf("read of 0x%03h not answered", address));
    end
    data = sampled_rdata;
    if ($isunknown(sampled_rdata) || $isunknown(sampled_rresp)) begin
      fail($sformatf("read of 0x%03h: unknown data %h or response %b", address, sampled_rdata, sampled_rresp));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int waited;
    host_edge();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    do begin
      host_edge();
      waited++;
    end while (sampled_awready !== 1'b1 && waited < HOST_TIMEOUT);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    do begin
      host_edge();
      waited++;
    end while (sampled_bvalid !== 1'b1 && waited < HOST_TIMEOUT);
    if (waited >= HOST_TIMEOUT) begin
      fail($sformatf("write of 0x%03h not answered", address));
    end
    if ($isunknown(sampled_bresp)) begin
      fail($sformatf("write of 0x%03h: unknown response %b", address, sampled_bresp));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("register 0x%03h reads %h, expected %h", address, data, expected));
    end
  endtask

  // Reset with the clocks running, from a start in which every register is unknown
  initial begin
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge core_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;
    adc_rst_n = 1'b1;
    axil_rst_n = 1'b1;

    repeat (IDLE_CYCLES) @(posedge core_clk);
    if (s_axis_adc_tready !== 1'b1) begin
      fail("s_axis_adc_tready does not rise after reset");
    end

    expect_register(ADDRESS_ID, ID_VALUE);
    expect_register(ADDRESS_STATUS, 32'h0);
    expect_register(ADDRESS_CTRL, 32'h0);
    write_register(ADDRESS_FADE_FLOOR, 32'h0000_1234);
    expect_register(ADDRESS_FADE_FLOOR, 32'h0000_1234);

    repeat (IDLE_CYCLES / 4) @(posedge core_clk);
    $display("%0d cycles checked, %0d errors", checked_cycles, error_count);
    if (error_count == 0) begin
      $display("FOUR-STATE PASS");
    end
    else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
