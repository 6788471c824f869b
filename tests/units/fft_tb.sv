// Unit testbench of the FFT against the model's vectors

`timescale 1ns / 1ps

module fft_tb;

  localparam int FRAMES = 11;
  localparam int LATENCY_STEPS = 523;
  localparam int FLUSH_STEPS = 546;
  localparam int TWIDDLE_LINES = 680;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        step = 1'b0;
  logic [8:0]  position = 9'd0;
  logic        keep = 1'b0;
  logic [3:0]  subsweep = 4'd0;
  logic [15:0] in_real = 16'd0;
  logic        out_valid;
  logic [7:0]  out_index;
  logic [3:0]  out_subsweep;
  logic [15:0] out_real;
  logic [15:0] out_imag;

  always #3.846 clk = ~clk;

  fft dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .step         (step),
    .position     (position),
    .keep         (keep),
    .subsweep     (subsweep),
    .in_real      (in_real),
    .out_valid    (out_valid),
    .out_index    (out_index),
    .out_subsweep (out_subsweep),
    .out_real     (out_real),
    .out_imag     (out_imag)
  );

  // Vectors
  logic [15:0] frame_input [FRAMES * 512];
  logic [15:0] frame_output [FRAMES * 1024];
  logic [15:0] twiddle_lines [TWIDDLE_LINES * 4];
  string       vectors;

  // Step schedule. Each step records the vector frame it belongs to (-1 for
  // samples that are not checked) and whether that frame is kept.
  int          schedule_frame [$];
  int          schedule_position [$];
  logic [15:0] schedule_sample [$];
  logic        schedule_keep [$];
  logic [3:0]  schedule_subsweep [$];

  int errors = 0;
  int words_checked = 0;
  int bins_checked = 0;
  int idle_checked = 0;
  int twiddles_checked = 0;
  int frames_kept = 0;
  int frames_dropped = 0;
  int gap_cycles = 0;

  // A complete frame from the vectors, continuing the position count
  task automatic add_frame(input int frame, input logic frame_keep, input logic [3:0] frame_subsweep);
    for (int p = 0; p < 512; p++) begin
      schedule_frame.push_back(frame);
      schedule_position.push_back(p);
      schedule_sample.push_back(frame_input[frame * 512 + p]);
      schedule_keep.push_back(frame_keep);
      schedule_subsweep.push_back(frame_subsweep);
    end
    if (frame_keep) begin
      frames_kept++;
    end else begin
      frames_dropped++;
    end
  endtask

  // Unchecked steps from a start position, with random or zero samples
  task automatic add_filler(input int start, input int count, input logic zero);
    for (int index = 0; index < count; index++) begin
      schedule_frame.push_back(-1);
      schedule_position.push_back((start + index) % 512);
      schedule_sample.push_back(zero ? 16'd0 : 16'($urandom));
      schedule_keep.push_back(1'b0);
      schedule_subsweep.push_back(4'($urandom));
    end
  endtask

  function automatic int random_frame();
    return int'($urandom_range(FRAMES - 1, 0));
  endfunction

  // Twiddle tables, in the order a block's elements reach the multiplier
  logic [8:0]  rom_index;
  logic [31:0] rom512;
  logic [31:0] rom128;
  logic [31:0] rom32;
  logic [31:0] rom8;

  fft_twiddle_rom #(.POINTS(512)) u_rom512 (.index(rom_index), .twiddle(rom512));
  fft_twiddle_rom #(.POINTS(128)) u_rom128 (.index(rom_index), .twiddle(rom128));
  fft_twiddle_rom #(.POINTS(32)) u_rom32 (.index(rom_index), .twiddle(rom32));
  fft_twiddle_rom #(.POINTS(8)) u_rom8 (.index(rom_index), .twiddle(rom8));

  task automatic check_twiddles();
    int line;
    logic [31:0] expected;
    logic [31:0] actual;
    line = 0;
    for (int size = 512; size >= 8; size = size / 4) begin
      for (int index = 0; index < size; index++) begin
        rom_index = 9'(index);
        #1;
        case (size)
          512: actual = rom512;
          128: actual = rom128;
          32: actual = rom32;
          default: actual = rom8;
        endcase
        if (int'(twiddle_lines[line * 4]) != size) begin
          $error("twiddle vectors out of order at line %0d", line);
          errors++;
        end
        expected = {twiddle_lines[line * 4 + 3], twiddle_lines[line * 4 + 2]};
        if (actual !== expected) begin
          $error("twiddle N=%0d position %0d: %h, expected %h", size, index, actual, expected);
          errors++;
        end
        twiddles_checked++;
        line++;
      end
    end
  endtask

  // Output checks, in the cycle after every clock edge
  int   steps_taken = 0;
  logic stepped = 1'b0;

  always @(posedge clk) begin
    stepped <= step;
    if (step) begin
      steps_taken <= steps_taken + 1;
    end
  end

  always @(negedge clk) begin
    if (rst_n && stepped) begin
      check_output(steps_taken - 1 - LATENCY_STEPS);
    end else if (rst_n && out_valid) begin
      $error("out_valid high without a step");
      errors++;
    end
  end

  task automatic check_output(input int source);
    int frame;
    int p;
    logic expect_valid;
    if (source < 0 || source >= schedule_frame.size()) begin
      if (out_valid) begin
        $error("out_valid for step %0d outside the schedule", source);
        errors++;
      end
      return;
    end
    frame = schedule_frame[source];
    p = schedule_position[source];
    expect_valid = frame >= 0 && schedule_keep[source] && p % 2 == 0;
    if (out_valid !== expect_valid) begin
      $error("step %0d position %0d: out_valid %b, expected %b", source, p, out_valid, expect_valid);
      errors++;
    end
    if (frame < 0) begin
      idle_checked++;
      return;
    end
    if (out_real !== frame_output[(frame * 512 + p) * 2] || out_imag !== frame_output[(frame * 512 + p) * 2 + 1]) begin
      $error("frame %0d position %0d: %h %h, expected %h %h", frame, p, out_real, out_imag,
             frame_output[(frame * 512 + p) * 2], frame_output[(frame * 512 + p) * 2 + 1]);
      errors++;
    end
    words_checked++;
    if (expect_valid) begin
      if (out_index !== 8'(p / 2) || out_subsweep !== schedule_subsweep[source]) begin
        $error("frame %0d position %0d: index %0d sub-sweep %0d, expected %0d %0d", frame, p,
               out_index, out_subsweep, p / 2, schedule_subsweep[source]);
        errors++;
      end
      bins_checked++;
    end
  endtask

  // Random gaps between steps, mostly none
  task automatic wait_gap();
    int roll;
    int gap;
    roll = int'($urandom_range(99, 0));
    if (roll < 55) begin
      gap = 0;
    end else if (roll < 90) begin
      gap = int'($urandom_range(3, 1));
    end else begin
      gap = int'($urandom_range(40, 4));
    end
    repeat (gap) begin
      @(negedge clk);
      step = 1'b0;
      gap_cycles++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "tests/cases/units";
    end
    $readmemh({vectors, "/fft_in.hex"}, frame_input);
    $readmemh({vectors, "/fft_out.hex"}, frame_output);
    $readmemh({vectors, "/twiddle.hex"}, twiddle_lines);

    check_twiddles();

    // Every vector frame back to back, then random ones, some not kept
    for (int frame = 0; frame < FRAMES; frame++) begin
      add_frame(frame, 1'b1, 4'(frame));
    end
    for (int count = 0; count < 12; count++) begin
      add_frame(random_frame(), $urandom_range(3, 0) != 0, 4'($urandom_range(14, 0)));
    end

    // A short sweep: part of a frame, then a flush that continues the count
    add_filler(0, 300, 1'b0);
    add_filler(300, FLUSH_STEPS, 1'b1);

    // Reload as engine 1 is after a sweep start: half a frame of samples
    // that belongs to no kept frame, then kept frames
    add_filler(256, 256, 1'b0);
    for (int count = 0; count < 4; count++) begin
      add_frame(random_frame(), 1'b1, 4'(2 * count + 1));
    end
    add_filler(0, FLUSH_STEPS, 1'b1);

    // Reload to 0 and end with a final flush
    for (int count = 0; count < 3; count++) begin
      add_frame(random_frame(), 1'b1, 4'(2 * count));
    end
    add_filler(0, FLUSH_STEPS, 1'b1);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int index = 0; index < schedule_frame.size(); index++) begin
      wait_gap();
      @(negedge clk);
      step = 1'b1;
      position = 9'(schedule_position[index]);
      in_real = schedule_sample[index];
      // The tag only counts at position 511, so it is random elsewhere
      if (schedule_position[index] == 511) begin
        keep = schedule_keep[index];
        subsweep = schedule_subsweep[index];
      end else begin
        keep = 1'($urandom);
        subsweep = 4'($urandom);
      end
    end
    @(negedge clk);
    step = 1'b0;
    repeat (5) @(negedge clk);

    $display("fft_tb: %0d steps, %0d gap cycles, %0d frames kept, %0d not kept",
             steps_taken, gap_cycles, frames_kept, frames_dropped);
    $display("fft_tb: %0d words and %0d bins checked, %0d unchecked words without out_valid, %0d twiddles",
             words_checked, bins_checked, idle_checked, twiddles_checked);
    if (errors == 0 && bins_checked > 0) begin
      $display("fft_tb: PASS");
    end else begin
      $display("fft_tb: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
