// Packer test: word order, full rate, backpressure and step_room

`timescale 1ns / 1ps

module packer_tb;

  // Words reach the packer 26 and 27 cycles after the step that made them,
  // and the packer needs 5 more cycles to the output handshake.
  localparam int ENGINE0_DELAY = 26;
  localparam int PACKER_LATENCY = 5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic        in_last = 1'b0;
  logic [31:0] m_axis_phase_tdata;
  logic        m_axis_phase_tlast;
  logic        m_axis_phase_tvalid;
  logic        m_axis_phase_tready = 1'b0;
  logic        step_room;
  logic        busy;

  always #3.846 clk = ~clk;

  packer u_dut (
    .clk,
    .rst_n,
    .test_mode (1'b0),
    .in_valid,
    .in_data,
    .in_last,
    .m_axis_phase_tdata,
    .m_axis_phase_tlast,
    .m_axis_phase_tvalid,
    .m_axis_phase_tready,
    .step_room,
    .busy
  );

  typedef struct {
    logic [31:0] data;
    int          cycle;
  } word_t;

  int          cycle = 0;
  bit          stepping = 1'b0;
  bit          irregular = 1'b0;
  bit          check_latency = 1'b0;
  int          steps = 0;
  int          arrival [2] = '{0, 0};
  logic [31:0] due [int];
  word_t       expected [$];
  int          errors = 0;
  int          received = 0;
  int          room_lost = 0;
  logic [32:0] held_word;
  bit          holding = 1'b0;

  // Downstream checks

  function automatic void check_output();
    word_t word;
    if (holding && (!m_axis_phase_tvalid || {m_axis_phase_tlast, m_axis_phase_tdata} != held_word)) begin
      $display("cycle %0d: word changed while held", cycle);
      errors++;
    end
    holding = m_axis_phase_tvalid && !m_axis_phase_tready;
    held_word = {m_axis_phase_tlast, m_axis_phase_tdata};
    if (m_axis_phase_tvalid && m_axis_phase_tready) begin
      word = expected.pop_front();
      received++;
      if (m_axis_phase_tdata != word.data || m_axis_phase_tlast != (word.data[7:0] == 8'hFF)) begin
        $display("word %0d: %h last %0d, expected %h", received, m_axis_phase_tdata, m_axis_phase_tlast, word.data);
        errors++;
      end
      if (check_latency && cycle - word.cycle != PACKER_LATENCY) begin
        $display("word %0d: %0d cycles through the packer", received, cycle - word.cycle);
        errors++;
      end
    end
  endfunction

  // Upstream: steps while step_room allows, a word per engine on every other step

  function automatic logic [31:0] make_word(input int engine);
    logic [7:0] bin;
    bin = {<<{8'(arrival[engine])}};
    arrival[engine] = (arrival[engine] + 1) % 256;
    return {24'($urandom), bin};
  endfunction

  always @(posedge clk) begin
    word_t word;
    cycle++;
    check_output();
    if (stepping && step_room && (!irregular || $urandom % 8 != 0)) begin
      steps++;
      if (steps % 2 == 0) begin
        due[cycle + ENGINE0_DELAY] = make_word(0);
        due[cycle + ENGINE0_DELAY + 1] = make_word(1);
      end
    end
    in_valid <= 1'b0;
    if (due.exists(cycle)) begin
      word.data = due[cycle];
      word.cycle = cycle + 1;
      due.delete(cycle);
      expected.push_back(word);
      in_valid <= 1'b1;
      in_data <= word.data;
      in_last <= word.data[7:0] == 8'hFF;
    end
    if (stepping && !step_room) begin
      room_lost++;
    end
  end

  // Sequence

  initial begin
    #1ms;
    $fatal(1, "packer_tb: timeout with %0d words expected", expected.size());
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Always ready: every word must leave after the same number of cycles
    m_axis_phase_tready <= 1'b1;
    check_latency = 1'b1;
    stepping = 1'b1;
    repeat (2000) @(posedge clk);
    stepping = 1'b0;
    wait (expected.size() == 0 && due.size() == 0);
    check_latency = 1'b0;
    if (room_lost != 0) begin
      $display("step_room fell %0d times while always ready", room_lost);
      errors++;
    end

    // Random backpressure
    irregular = 1'b1;
    stepping = 1'b1;
    repeat (3000) begin
      @(posedge clk);
      m_axis_phase_tready <= $urandom % 3 != 0;
    end

    // A stall longer than the FIFO must stop the steps, not lose words
    room_lost = 0;
    m_axis_phase_tready <= 1'b0;
    repeat (600) @(posedge clk);
    if (room_lost < 300 || u_dut.stored_words < 150) begin
      $display("stall: step_room low for %0d cycles with %0d words stored", room_lost, u_dut.stored_words);
      errors++;
    end
    m_axis_phase_tready <= 1'b1;
    repeat (600) @(posedge clk);
    if (!step_room) begin
      $display("step_room still low after the stall");
      errors++;
    end
    // Drain with random backpressure, which leaves words in the queue
    // after the FIFO has emptied
    stepping = 1'b0;
    while (expected.size() != 0 || due.size() != 0) begin
      @(posedge clk);
      m_axis_phase_tready <= $urandom % 4 == 0;
    end
    repeat (3) @(posedge clk);
    if (busy || m_axis_phase_tvalid) begin
      $display("busy %0d and tvalid %0d after the drain", busy, m_axis_phase_tvalid);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "packer_tb: %0d errors", errors);
    end
    $display("packer_tb: %0d words checked, no errors", received);
    $finish;
  end

endmodule
