// Framer test: positions, frame tags, flush pacing, the four-cycle watch and sweep errors

`timescale 1ns / 1ps

module framer_tb;

  logic        clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enable = 1'b0;
  logic        head_valid = 1'b0;
  logic [16:0] head_word = '0;
  logic        running = 1'b1;
  logic        fifo_pop;
  logic        step_room = 1'b1;
  logic        step;
  logic [15:0] sample;
  logic [8:0]  e0_position;
  logic        e0_keep;
  logic [3:0]  e0_subsweep;
  logic [8:0]  e1_position;
  logic        e1_keep;
  logic [3:0]  e1_subsweep;
  logic        clear_references;
  logic        in_sweep;
  logic        flushing;
  logic [31:0] sweeps;
  logic [31:0] short_sweeps;
  logic [31:0] long_sweeps;
  logic [31:0] dropped_samples;

  always #3.846 clk = ~clk;
  always #4.000 adc_clk = ~adc_clk;

  framer u_dut (
    .clk,
    .rst_n,
    .enable,
    .engines_busy (1'b0),
    .fifo_valid   (head_valid),
    .fifo_start   (head_word[16]),
    .fifo_sample  (head_word[15:0]),
    .fifo_running (running),
    .fifo_pop,
    .step_room,
    .step,
    .sample,
    .e0_position,
    .e0_keep,
    .e0_subsweep,
    .e1_position,
    .e1_keep,
    .e1_subsweep,
    .clear_references,
    .in_sweep,
    .flushing,
    .sweeps,
    .short_sweeps,
    .long_sweeps,
    .dropped_samples
  );

  // Sample words carry the sweep number in bits 15:13 and the sample number
  // below, so no sample is 0 and a flush step shows as sample 0.
  function automatic logic [16:0] word(input int sweep, input int number, input bit start);
    return {start, 3'(sweep), 13'(number)};
  endfunction

  // Front end at 125 MS/s into a 16-word queue
  logic [16:0] plan [$];
  logic [16:0] queue [$];
  int          plan_gap [$];

  always @(posedge adc_clk) begin
    if (plan.size() != 0) begin
      if (plan_gap[0] != 0) begin
        plan_gap[0]--;
      end else if (queue.size() < 16) begin
        queue.push_back(plan.pop_front());
        void'(plan_gap.pop_front());
      end
    end
  end

  task automatic send_sweep(input int sweep, input int length, input int gap_before);
    for (int number = 0; number < length; number++) begin
      plan.push_back(word(sweep, number, number == 0));
      plan_gap.push_back(number == 0 ? gap_before : 0);
    end
  endtask

  // Step checker
  typedef struct packed {
    bit       is_sample;
    bit [2:0] sweep;
    bit [12:0] number;
  } step_t;

  step_t history [512];
  int    step_total = 0;
  int    flush_run = 0;
  int    frames_kept = 0;
  int    track = -1;
  int    tracked_flushes = 0;
  bit    room_before = 1'b1;
  logic [8:0] e0_before = '0;
  logic [8:0] e1_before = '0;
  int    flush_total = 0;
  int    clears = 0;
  int    edge_count = 0;
  int    inject_cycle = -1;
  int    inject_edge = -1;
  logic [16:0] inject_word;

  function automatic bit frame_whole(input int last_index, output int subsweep);
    step_t last;
    last = history[last_index % 512];
    subsweep = (int'(last.number) - 511) / 256;
    for (int back = 0; back < 512; back++) begin
      step_t entry;
      entry = history[(last_index - back) % 512];
      if (!entry.is_sample || entry.sweep != last.sweep || int'(entry.number) != int'(last.number) - back) return 1'b0;
    end
    return subsweep <= 14;
  endfunction

  always @(posedge clk) begin
    if (step) begin
      step_t entry;
      int subsweep;
      bit whole;
      entry.is_sample = sample != 16'd0;
      entry.sweep = sample[15:13];
      entry.number = sample[12:0];
      history[step_total % 512] = entry;
      if (!room_before) $error("step taken without step room");
      if (entry.is_sample) begin
        if (e0_position != 9'(entry.number)) $error("engine 0 at %0d for sample %0d", e0_position, entry.number);
        if (e1_position != 9'(entry.number - 256)) $error("engine 1 at %0d for sample %0d", e1_position, entry.number);
        if (flush_run != 0 && flush_run != 546) $error("flush of %0d steps", flush_run);
        flush_run = 0;
      end else begin
        if (e0_position != e0_before + 9'd1 || e1_position != e1_before + 9'd1) $error("positions jump in a flush");
        flush_run++;
        flush_total++;
      end
      if (step_total >= 511 && e0_position == 9'd511) begin
        whole = frame_whole(step_total, subsweep);
        if (e0_keep != whole || (whole && e0_subsweep != 4'(subsweep))) begin
          $error("engine 0 tag keep %0d sub-sweep %0d, expected %0d %0d", e0_keep, e0_subsweep, whole, subsweep);
        end
        frames_kept += int'(whole);
      end
      if (step_total >= 511 && e1_position == 9'd511) begin
        whole = frame_whole(step_total, subsweep);
        if (e1_keep != whole || (whole && e1_subsweep != 4'(subsweep))) begin
          $error("engine 1 tag keep %0d sub-sweep %0d, expected %0d %0d", e1_keep, e1_subsweep, whole, subsweep);
        end
        frames_kept += int'(whole);
      end
      if (entry.is_sample && entry.number == 13'd4095) begin
        track = 0;
        tracked_flushes = 0;
        if (inject_cycle >= 0) inject_edge = edge_count + inject_cycle - 2;
      end
      e0_before = e0_position;
      e1_before = e1_position;
      step_total++;
    end

    // Flush pacing against the ideal credit counter, t cycles after the last sample
    if (track >= 0) begin
      int expected;
      if (track > 0 && step && sample == 16'd0) tracked_flushes++;
      expected = (track - 4 < (25 * track) / 26) ? track - 4 : (25 * track) / 26;
      if (expected < 0) expected = 0;
      if (step && sample != 16'd0 && track > 0) begin
        track = -1;
      end else if (!step_room || tracked_flushes == 546) begin
        track = -1;
      end else begin
        if (tracked_flushes != expected) $error("%0d flush steps %0d cycles after the last sample, expected %0d", tracked_flushes, track, expected);
        track++;
      end
    end
    room_before = step_room;
    clears += int'(clear_references);

    // FIFO model, with a start injected a set number of cycles after a sweep's last sample
    if (fifo_pop) begin
      if (!head_valid) $error("pop from an empty FIFO");
      void'(queue.pop_front());
    end
    if (edge_count == inject_edge) begin
      queue.push_front(inject_word);
      inject_cycle = -1;
      inject_edge = -1;
    end
    edge_count++;
    if (!running) queue.delete();
    head_valid <= running && queue.size() != 0;
    head_word <= queue.size() != 0 ? queue[0] : '0;
  end

  task automatic wait_idle();
    do @(posedge clk); while (plan.size() != 0 || queue.size() != 0 || in_sweep || flushing);
    repeat (4) @(posedge clk);
  endtask

  task automatic expect_counts(input int expected_sweeps, input int expected_short, input int expected_long, input int expected_dropped);
    if (sweeps != 32'(expected_sweeps) || short_sweeps != 32'(expected_short) || long_sweeps != 32'(expected_long)
        || dropped_samples != 32'(expected_dropped)) begin
      $error("counters %0d %0d %0d %0d, expected %0d %0d %0d %0d", sweeps, short_sweeps, long_sweeps, dropped_samples,
             expected_sweeps, expected_short, expected_long, expected_dropped);
    end
  endtask

  // Watch a start that reaches the FIFO head a set number of cycles after the last sample
  task automatic watch_case(input int sweep, input int head_cycle, input int expected_flushes);
    int flushes_before;
    flushes_before = flush_total;
    inject_word = word(sweep + 1, 0, 1'b1);
    inject_cycle = head_cycle;
    send_sweep(sweep, 4096, 10);
    wait (inject_cycle < 0);
    for (int number = 1; number < 4096; number++) begin
      plan.push_back(word(sweep + 1, number, 1'b0));
      plan_gap.push_back(0);
    end
    wait_idle();
    if (flush_total - flushes_before != expected_flushes) begin
      $error("%0d flush steps with the start in cycle %0d", flush_total - flushes_before, head_cycle);
    end
    $display("start at the head in cycle %0d after the last sample: %0d flush steps", head_cycle,
             flush_total - flushes_before);
  endtask

  initial begin
    int kept_before;
    #50;
    rst_n = 1'b1;

    // Enable, with samples before the first start dropped and not counted
    repeat (5) @(posedge clk);
    enable = 1'b1;
    repeat (8) @(posedge clk);
    if (clears != 1) $error("no clear of the references on enable");
    for (int number = 0; number < 20; number++) begin
      plan.push_back(word(7, number + 100, 1'b0));
      plan_gap.push_back(0);
    end

    // Two sweeps back to back, the second one long, then a retrace gap
    send_sweep(1, 4096, 0);
    send_sweep(2, 4101, 0);
    wait_idle();
    expect_counts(2, 0, 1, 5);
    $display("back-to-back and long sweep: %0d frames kept", frames_kept);
    if (frames_kept != 30) $error("%0d frames kept, expected 30", frames_kept);

    // Short sweep cut by the next start, which waits through the flush
    kept_before = frames_kept;
    send_sweep(3, 2000, 50);
    send_sweep(4, 4096, 0);
    wait_idle();
    expect_counts(4, 1, 1, 5);
    if (frames_kept - kept_before != 6 + 15) $error("%0d frames kept after a short sweep", frames_kept - kept_before);

    // Four-cycle watch, at its last cycle and one past it
    watch_case(5, 4, 546);
    watch_case(1, 5, 2 * 546);
    expect_counts(8, 1, 1, 5);

    // Output backpressure in a flush
    send_sweep(3, 4096, 10);
    wait (flushing);
    repeat (100) @(negedge clk);
    step_room = 1'b0;
    repeat (300) @(negedge clk);
    step_room = 1'b1;
    wait_idle();

    // Enable falls in a sweep, then rises again
    send_sweep(4, 3000, 10);
    wait (plan.size() < 1000);
    enable = 1'b0;
    repeat (20) @(posedge clk);
    if (!flushing) $error("no flush after enable fell");
    wait_idle();
    expect_counts(10, 2, 1, 5);
    enable = 1'b1;
    @(posedge clk);
    @(posedge clk);
    expect_counts(0, 0, 0, 0);
    repeat (8) @(posedge clk);
    if (clears != 2) $error("no clear of the references on the second enable");

    // The ADC side stops in a sweep
    send_sweep(5, 3000, 10);
    wait (plan.size() < 1000);
    running = 1'b0;
    repeat (40) @(posedge clk);
    running = 1'b1;
    wait_idle();
    send_sweep(6, 4096, 10);
    wait_idle();
    expect_counts(2, 1, 0, 0);

    $display("framer_tb done: %0d steps, %0d frames kept", step_total, frames_kept);
    $finish;
  end

endmodule
