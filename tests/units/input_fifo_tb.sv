// Input FIFO test: order, full and empty, and each reset alone in mid-traffic

`timescale 1ns / 1ps

module input_fifo_tb;

  localparam int WORDS = 6000;

  logic        adc_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        adc_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        adc_reset_n;
  logic        core_reset_n;
  logic [15:0] tdata = '0;
  logic        tuser = 1'b0;
  logic        tvalid = 1'b0;
  logic        tready;
  logic        fifo_valid;
  logic        fifo_start;
  logic [15:0] fifo_sample;
  logic        fifo_pop;
  logic        fifo_running;
  logic        reader_ready = 1'b0;
  int          offer_percent = 90;
  int          read_percent = 95;
  bit          core_clock_held = 1'b0;

  always #4.000 adc_clk = ~adc_clk;
  always #3.846 core_clk = ~core_clk & ~core_clock_held;

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (1'b0),
    .rst_n       (core_reset_n)
  );

  reset_sync u_adc_reset_sync (
    .clk         (adc_clk),
    .async_rst_n (adc_rst_n & core_rst_n),
    .test_mode   (1'b0),
    .rst_n       (adc_reset_n)
  );

  input_fifo u_dut (
    .adc_clk           (adc_clk),
    .write_rst_n       (adc_reset_n),
    .s_axis_adc_tdata  (tdata),
    .s_axis_adc_tuser  (tuser),
    .s_axis_adc_tvalid (tvalid),
    .s_axis_adc_tready (tready),
    .core_clk          (core_clk),
    .read_rst_n        (core_reset_n),
    .fifo_valid,
    .fifo_start,
    .fifo_sample,
    .fifo_pop,
    .fifo_running
  );

  assign fifo_pop = fifo_valid & reader_ready;

  // Words sent and not yet read, with their handshake times
  logic [16:0] pending [$];
  realtime     sent_at [$];
  int          sent = 0;
  int          received = 0;
  int          lost = 0;
  int          received_since_reset = 0;
  real         latency_min = 1.0e9;
  real         latency_max = 0.0;

  // Writer
  always @(posedge adc_clk) begin
    if (tvalid && tready) begin
      pending.push_back({tuser, tdata});
      sent_at.push_back($realtime);
      sent++;
      tdata <= tdata + 16'd1;
    end
    if (!tvalid || tready) begin
      tvalid <= ($urandom_range(99) < offer_percent) && (sent < WORDS);
      tuser <= ($urandom_range(63) == 0);
    end
  end

  // Reader
  always @(negedge core_clk) begin
    reader_ready <= $urandom_range(99) < read_percent;
  end

  always @(posedge core_clk) begin
    if (fifo_pop) begin
      real latency;
      if (pending.size() == 0) begin
        $error("read with nothing sent: %h", {fifo_start, fifo_sample});
      end else begin
        if ({fifo_start, fifo_sample} != pending[0]) begin
          $error("read %h, expected %h", {fifo_start, fifo_sample}, pending[0]);
        end
        latency = ($realtime - sent_at[0]) / 7.692;
        if (read_percent == 100 && latency < latency_min) latency_min = latency;
        if (read_percent == 100 && latency > latency_max) latency_max = latency;
        void'(pending.pop_front());
        void'(sent_at.pop_front());
      end
      received++;
      received_since_reset++;
    end
    // Words still queued when the read side stops are dropped by design
    if (!fifo_running && pending.size() != 0) begin
      lost += pending.size();
      pending.delete();
      sent_at.delete();
    end
  end

  // TREADY must be low whenever either reset port is low
  always @(posedge adc_clk or posedge core_clk) begin
    #0.1;
    if ((!adc_rst_n || !core_rst_n) && tready) begin
      $error("tready high during a reset");
    end
  end

  task automatic pulse_reset(input int which, input realtime width);
    if (which == 0) begin
      adc_rst_n = 1'b0;
      #0.05;
      if (tready) $error("tready did not fall with adc_rst_n");
      #(width);
      adc_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b0;
      #0.05;
      if (tready) $error("tready did not fall with core_rst_n");
      #(width);
      core_rst_n = 1'b1;
    end
    read_percent = 95;
    received_since_reset = 0;
    #2000;
    if (received_since_reset == 0 && !core_clock_held) $error("no word read after reset %0d", which);
    $display("reset %s for %0.2f ns: %0d words read after it in 2 us", which == 0 ? "adc_rst_n" : "core_rst_n",
             width, received_since_reset);
  endtask

  initial begin
    #100;
    adc_rst_n = 1'b1;
    core_rst_n = 1'b1;

    // Latency with the reader always ready and a slow writer
    read_percent = 100;
    offer_percent = 30;
    #3000;
    $display("latency from handshake to pop: %0.2f to %0.2f core cycles", latency_min, latency_max);

    // Full and empty under random traffic
    read_percent = 95;
    offer_percent = 90;
    #4000;
    read_percent = 0;
    #500;
    if (tready) $error("tready high with the FIFO full");
    if (pending.size() != 16) $error("%0d words held, expected 16", pending.size());
    read_percent = 95;
    #3000;

    // Each reset alone in mid-traffic, then a short glitch on each
    pulse_reset(0, 37.0);
    pulse_reset(1, 45.0);
    read_percent = 0;
    #300;
    pulse_reset(0, 20.0);
    pulse_reset(0, 0.7);
    pulse_reset(1, 0.9);

    // An ADC reset while the core clock is held: the write side must wait
    // for the read side to stop before it clears its pointer
    wait (!core_clk);
    core_clock_held = 1'b1;
    pulse_reset(0, 10.0);
    core_clock_held = 1'b0;
    #2000;

    // Drain
    offer_percent = 90;
    wait (sent == WORDS);
    #2000;
    if (pending.size() != 0) $error("%0d words never read", pending.size());
    if (received + lost != sent) $error("sent %0d, read %0d, dropped at resets %0d", sent, received, lost);
    $display("sent %0d, read %0d, dropped at resets %0d", sent, received, lost);
    $display("input_fifo_tb done");
    $finish;
  end

endmodule
