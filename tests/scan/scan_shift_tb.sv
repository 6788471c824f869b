// Scan shift through every chain of a meander netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int ADC_CHAIN = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int CHECKED_BITS = 512;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real ADC_OFFSET_NS = 13.0;

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  wire [31:0] m_axis_phase_tdata;
  wire m_axis_phase_tlast;
  wire m_axis_phase_tvalid;
  wire s_axis_adc_tready;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;

  // Shift mode holds every reset released, so that the reset bypass keeps the flops free.
  meander dut (
    .core_clk            (core_clk),
    .adc_clk             (adc_clk),
    .core_rst_n          (1'b1),
    .adc_rst_n           (1'b1),
    .axil_rst_n          (1'b1),
    .axil_phase          (1'b1),
    .s_axis_adc_tdata    (16'h0000),
    .s_axis_adc_tuser    (1'b0),
    .s_axis_adc_tvalid   (1'b0),
    .s_axis_adc_tready   (s_axis_adc_tready),
    .m_axis_phase_tdata  (m_axis_phase_tdata),
    .m_axis_phase_tlast  (m_axis_phase_tlast),
    .m_axis_phase_tvalid (m_axis_phase_tvalid),
    .m_axis_phase_tready (1'b0),
    .s_axil_awaddr       (12'h000),
    .s_axil_awvalid      (1'b0),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (32'h0000_0000),
    .s_axil_wstrb        (4'h0),
    .s_axil_wvalid       (1'b0),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (1'b0),
    .s_axil_araddr       (12'h000),
    .s_axil_arvalid      (1'b0),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (1'b0),
    .scan_en             (1'b1),
    .test_mode           (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  int length [CHAINS];
  bit on_adc_clock [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + CHECKED_BITS];
  int failed_chains = 0;

  // Both clocks run at the shift rate
  always #(SHIFT_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(ADC_OFFSET_NS);
    forever #(SHIFT_PERIOD_NS / 2.0) adc_clk = ~adc_clk;
  end

  // One 32-bit Galois LFSR per chain, with its own seed
  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'hA300_0001 : 32'h0);
  endfunction

  // After each edge the bit taken length edges earlier must stand at scan_out.
  task automatic shift_chain(input int chain);
    int received;
    for (int shift = 0; shift < length[chain] + CHECKED_BITS - 1; shift++) begin
      scan_in[chain] = pattern[chain][shift];
      if (on_adc_clock[chain]) begin
        @(posedge adc_clk);
      end
      else begin
        @(posedge core_clk);
      end
      #(SHIFT_PERIOD_NS / 4.0);

      received = shift + 1;
      if (received >= length[chain]) begin
        checked[chain]++;
        if (scan_out[chain] !== pattern[chain][received - length[chain]]) begin
          errors[chain]++;
          if (errors[chain] <= 4) begin
            $display("chain %0d, after %0d bits: scan_out %b, expected %b", chain, received, scan_out[chain],
                     pattern[chain][received - length[chain]]);
          end
        end
      end
    end
  endtask

  initial begin
    logic [31:0] state;
    string result;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d given", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d: length %0d out of range", chain, length[chain]);
      end
      on_adc_clock[chain] = (chain == ADC_CHAIN);

      state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      for (int bit_index = 0; bit_index < length[chain] + CHECKED_BITS; bit_index++) begin
        state = lfsr_next(state);
        pattern[chain][bit_index] = state[0];
      end
    end

    // All chains shift together, each on its own clock
    fork
      begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          fork
            automatic int this_chain = chain;
            shift_chain(this_chain);
          join_none
        end
        wait fork;
      end
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      result = (errors[chain] == 0 && checked[chain] == CHECKED_BITS) ? "ok" : "FAIL";
      $display("chain %2d  %4d flops  %4d bits checked  %4d errors  %s", chain, length[chain], checked[chain],
               errors[chain], result);
      if (result != "ok") begin
        failed_chains++;
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS");
    end
    else begin
      $display("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
