// Framer, cuts each sweep into the engines' frames and paces the flush
//
// Every sample taken from the input FIFO is a step, with engine 1's frame
// position running 256 behind engine 0's. After a sweep's 4096th sample we
// watch the FIFO head for four cycles, and unless a sweep start shows up the
// engines get 546 flush steps, paced 25 in 26 cycles by a credit counter. A
// sweep whose input pauses for six cycles ends there as a short one. A frame
// that holds a flush step or samples of two sweeps is tagged not kept.

module framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        engines_busy,
  input  logic        fifo_valid,
  input  logic        fifo_start,
  input  logic [15:0] fifo_sample,
  input  logic        fifo_running,
  output logic        fifo_pop,
  input  logic        step_room,
  output logic        step,
  output logic [15:0] sample,
  output logic [8:0]  e0_position,
  output logic        e0_keep,
  output logic [3:0]  e0_subsweep,
  output logic [8:0]  e1_position,
  output logic        e1_keep,
  output logic [3:0]  e1_subsweep,
  output logic        clear_references,
  output logic        in_sweep,
  output logic        flushing,
  output logic [31:0] sweeps,
  output logic [31:0] short_sweeps,
  output logic [31:0] long_sweeps,
  output logic [31:0] dropped_samples
);

  localparam logic [12:0] LAST_SAMPLE = 13'd4095;
  localparam logic [9:0]  LAST_FLUSH_STEP = 10'd545;
  localparam logic [6:0]  CREDIT_PER_CYCLE = 7'd25;
  localparam logic [6:0]  CREDIT_PER_STEP = 7'd26;
  localparam logic [6:0]  CREDIT_LIMIT = 7'd100;
  localparam logic [2:0]  LAST_PAUSE_CYCLE = 3'd5;

  logic        armed;
  logic        enable_previous;
  logic [1:0]  settle_count;
  logic        sweeping;
  logic [12:0] sample_count;
  logic        watching;
  logic [1:0]  watch_count;
  logic [2:0]  pause_count;
  logic        pause_over;
  logic        complete;
  logic        long_counted;
  logic [9:0]  flush_count;
  logic [6:0]  credit;
  logic [6:0]  credit_sum;
  logic        accepting;
  logic        head_start;
  logic        head_sample;
  logic        cut_short;
  logic        take_sample;
  logic        take_start;
  logic        take_flush;
  logic        sample_step;
  logic        next_step;
  logic        last_sample;
  logic        drop;
  logic        drop_counted;
  logic        watch_hold;
  logic        watch_over;
  logic        arm;
  logic [2:0]  sample_block;
  logic [8:0]  e0_next_position;
  logic [8:0]  e1_next_position;

  // Head of the FIFO
  assign accepting = armed & enable;
  assign head_start = fifo_valid & fifo_start;
  assign head_sample = fifo_valid & ~fifo_start;

  // Step decision
  // The sweep also ends after six cycles without a sample, so that the
  // sub-sweeps already in the engines leave without waiting for more input.
  assign pause_over = sweeping & ~fifo_valid & (pause_count == LAST_PAUSE_CYCLE);
  assign cut_short = sweeping & (~accepting | ~fifo_running | head_start | pause_over);
  assign take_sample = sweeping & ~cut_short & head_sample & step_room;
  assign take_start = accepting & ~sweeping & ~flushing & head_start & step_room;
  assign credit_sum = credit + CREDIT_PER_CYCLE;
  assign take_flush = flushing & (credit_sum >= CREDIT_PER_STEP) & step_room;
  assign sample_step = take_sample | take_start;
  assign next_step = sample_step | take_flush;
  assign last_sample = take_sample & (sample_count == LAST_SAMPLE);

  // Dropped samples
  // A sweep start that comes while the framer waits to arm after ENABLE
  // rises stays at the head until it can be taken.
  assign drop = fifo_valid & (~enable | (~fifo_start & ~sweeping));
  assign drop_counted = drop & accepting & complete;
  assign fifo_pop = sample_step | drop;

  // Sweep end watch
  // A start that waits at the head for step room holds the watch open.
  assign watch_hold = head_start & accepting;
  assign watch_over = watching & ~take_start & ~watch_hold & (watch_count == 2'd3);

  // Enable and settle
  // Arming waits until the engines hold no bin, so that no write-back of the
  // sweep before sets a reference-valid bit after the clear.
  assign arm = enable & ~armed & (settle_count == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_previous <= 1'b0;
      settle_count <= 2'd0;
      armed <= 1'b0;
      clear_references <= 1'b0;
    end else begin
      enable_previous <= enable;
      if (sweeping || watching || flushing || engines_busy) begin
        settle_count <= 2'd0;
      end else if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end
      if (!enable) begin
        armed <= 1'b0;
      end else if (arm) begin
        armed <= 1'b1;
      end
      clear_references <= arm;
    end
  end

  // Sweep state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b0;
      sample_count <= 13'd0;
      complete <= 1'b0;
      long_counted <= 1'b0;
      watching <= 1'b0;
      watch_count <= 2'd0;
      pause_count <= 3'd0;
    end else begin
      if (take_start) begin
        sweeping <= 1'b1;
        sample_count <= 13'd1;
      end else if (take_sample) begin
        sample_count <= sample_count + 13'd1;
      end
      if (last_sample || cut_short) begin
        sweeping <= 1'b0;
      end

      if (!sweeping || fifo_valid) begin
        pause_count <= 3'd0;
      end else begin
        pause_count <= pause_count + 3'd1;
      end

      if (take_start || !accepting || !fifo_running) begin
        complete <= 1'b0;
      end else if (last_sample) begin
        complete <= 1'b1;
      end

      if (take_start) begin
        long_counted <= 1'b0;
      end else if (drop_counted) begin
        long_counted <= 1'b1;
      end

      if (last_sample) begin
        watching <= 1'b1;
        watch_count <= 2'd0;
      end else if (take_start || watch_over) begin
        watching <= 1'b0;
      end else if (watching && !watch_hold) begin
        watch_count <= watch_count + 2'd1;
      end
    end
  end

  // Flush and pacing
  // Credit is capped at four cycles' worth, so a stall of the steps is not
  // followed by a burst.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      flush_count <= 10'd0;
      credit <= 7'd0;
    end else begin
      if (cut_short || watch_over) begin
        flushing <= 1'b1;
        flush_count <= 10'd0;
      end else if (take_flush) begin
        flush_count <= flush_count + 10'd1;
        if (flush_count == LAST_FLUSH_STEP) begin
          flushing <= 1'b0;
        end
      end

      if (sample_step) begin
        credit <= 7'd0;
      end else if (take_flush) begin
        credit <= credit_sum - CREDIT_PER_STEP;
      end else if (credit_sum > CREDIT_LIMIT) begin
        credit <= CREDIT_LIMIT;
      end else begin
        credit <= credit_sum;
      end
    end
  end

  // Step outputs
  assign sample_block = take_start ? 3'd0 : sample_count[11:9];
  assign e0_next_position = take_start ? 9'd0 : e0_position + 9'd1;
  assign e1_next_position = take_start ? 9'd256 : e1_position + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 1'b0;
      sample <= 16'd0;
      e0_position <= 9'd0;
      e0_keep <= 1'b0;
      e0_subsweep <= 4'd0;
      e1_position <= 9'd0;
      e1_keep <= 1'b0;
      e1_subsweep <= 4'd0;
    end else begin
      step <= next_step;
      if (next_step) begin
        sample <= take_flush ? 16'd0 : fifo_sample;
        e0_position <= e0_next_position;
        e1_position <= e1_next_position;

        if (e0_next_position == 9'd0) begin
          e0_keep <= sample_step;
          e0_subsweep <= {sample_block, 1'b0};
        end else begin
          e0_keep <= e0_keep & sample_step;
        end

        // Engine 1's frame that spans a sweep start began as sub-sweep 15
        // or took flush steps, so its keep is already low
        if (e1_next_position == 9'd0) begin
          e1_keep <= sample_step & (sample_block != 3'd7);
          e1_subsweep <= {sample_block, 1'b1};
        end else begin
          e1_keep <= e1_keep & sample_step;
        end
      end
    end
  end

  // Status and counters
  assign in_sweep = sweeping | watching;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeps <= 32'd0;
      short_sweeps <= 32'd0;
      long_sweeps <= 32'd0;
      dropped_samples <= 32'd0;
    end else if (enable && !enable_previous) begin
      sweeps <= 32'd0;
      short_sweeps <= 32'd0;
      long_sweeps <= 32'd0;
      dropped_samples <= 32'd0;
    end else begin
      if (take_start) begin
        sweeps <= sweeps + 32'd1;
      end
      if (cut_short) begin
        short_sweeps <= short_sweeps + 32'd1;
      end
      if (drop_counted && !long_counted) begin
        long_sweeps <= long_sweeps + 32'd1;
      end
      if (drop_counted) begin
        dropped_samples <= dropped_samples + 32'd1;
      end
    end
  end

endmodule
