// Input FIFO, adc_clk to core_clk
//
// Sixteen words of {tuser, tdata} cross on Gray pointers, and the core side
// reads the head straight out of the write side's register array. After a
// reset of either side the read side stops first: the write side clears its
// pointer only once it sees the read side stopped, and raises running again
// after the cleared pointer has settled, so the read side never follows a
// pointer that moved under it.

module input_fifo (
  input  logic        adc_clk,
  input  logic        write_rst_n,
  input  logic [15:0] s_axis_adc_tdata,
  input  logic        s_axis_adc_tuser,
  input  logic        s_axis_adc_tvalid,
  output logic        s_axis_adc_tready,
  input  logic        core_clk,
  input  logic        read_rst_n,
  output logic        fifo_valid,
  output logic        fifo_start,
  output logic [15:0] fifo_sample,
  input  logic        fifo_pop,
  output logic        fifo_running
);

  logic        input_valid;
  logic [16:0] input_word;
  logic [16:0] entries [16];
  logic [4:0]  write_binary;
  logic [4:0]  write_binary_next;
  logic [4:0]  write_gray;
  logic [4:0]  read_binary;
  logic [4:0]  read_binary_next;
  logic [4:0]  read_gray;
  logic [4:0]  read_gray_seen;
  logic [4:0]  read_binary_seen;
  logic [4:0]  write_gray_seen;
  logic [4:0]  write_gray_view;
  logic [4:0]  used;
  logic        room_for_one;
  logic        room_for_two;
  logic        running;
  logic        running_seen;
  logic        stopped;
  logic        stopped_seen;
  logic        clearing;
  logic [1:0]  settle_count;

  // Pin registers
  always_ff @(posedge adc_clk) begin
    input_word <= {s_axis_adc_tuser, s_axis_adc_tdata};
  end

  always_ff @(posedge adc_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= s_axis_adc_tvalid & s_axis_adc_tready;
    end
  end

  // Storage
  always_ff @(posedge adc_clk) begin
    if (input_valid) begin
      entries[write_binary[3:0]] <= input_word;
    end
  end

  // Write pointer
  // The pointer has no asynchronous reset, because clearing it at once would
  // show the read side a jump. It is cleared only while the read side is
  // stopped.
  assign clearing = ~running & stopped_seen;
  assign write_binary_next = write_binary + 5'd1;

  always_ff @(posedge adc_clk) begin
    if (clearing) begin
      write_binary <= 5'd0;
      write_gray <= 5'd0;
    end else if (input_valid) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Restart handshake, write side
  sync_2ff u_sync_stopped (
    .clk   (adc_clk),
    .rst_n (write_rst_n),
    .d     (stopped),
    .q     (stopped_seen)
  );

  always_ff @(posedge adc_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      settle_count <= 2'd0;
      running <= 1'b0;
    end else begin
      if (!clearing) begin
        settle_count <= 2'd0;
      end else if (settle_count != 2'd2) begin
        settle_count <= settle_count + 2'd1;
      end
      if (clearing && settle_count == 2'd2) begin
        running <= 1'b1;
      end
    end
  end

  // Room and TREADY
  for (genvar index = 0; index < 5; index++) begin : g_read_gray
    sync_2ff u_sync_read_gray (
      .clk   (adc_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[index]),
      .q     (read_gray_seen[index])
    );
  end

  for (genvar index = 0; index < 5; index++) begin : g_read_binary
    assign read_binary_seen[index] = ^read_gray_seen[4:index];
  end

  // The pin's handshake only selects between two precomputed room checks,
  // to keep the ADC input budget.
  assign used = write_binary + {4'd0, input_valid} - read_binary_seen;
  assign room_for_one = used < 5'd16;
  assign room_for_two = used < 5'd15;

  always_ff @(posedge adc_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      s_axis_adc_tready <= 1'b0;
    end else if (s_axis_adc_tvalid && s_axis_adc_tready) begin
      s_axis_adc_tready <= running & ~stopped_seen & room_for_two;
    end else begin
      s_axis_adc_tready <= running & ~stopped_seen & room_for_one;
    end
  end

  // Restart handshake, read side
  sync_2ff u_sync_running (
    .clk   (core_clk),
    .rst_n (read_rst_n),
    .d     (running),
    .q     (running_seen)
  );

  for (genvar index = 0; index < 5; index++) begin : g_write_gray
    sync_2ff u_sync_write_gray (
      .clk   (core_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[index]),
      .q     (write_gray_seen[index])
    );
  end

  // Read pointer
  // The write pointer is taken into the view only while running is seen. A
  // pointer move caused by a write-side reset reaches the view at the earliest
  // in the cycle in which running is seen low, so it is never read.
  assign read_binary_next = read_binary + 5'd1;

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_view <= 5'd0;
      stopped <= 1'b1;
      read_binary <= 5'd0;
      read_gray <= 5'd0;
    end else begin
      if (running_seen) begin
        write_gray_view <= write_gray_seen;
      end
      if (!running_seen) begin
        stopped <= 1'b1;
        read_binary <= 5'd0;
        read_gray <= 5'd0;
      end else begin
        stopped <= 1'b0;
        if (fifo_pop) begin
          read_binary <= read_binary_next;
          read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
      end
    end
  end

  // Head of the queue
  assign fifo_running = running_seen & ~stopped;
  assign fifo_valid = fifo_running & (read_gray != write_gray_view);
  assign fifo_start = entries[read_binary[3:0]][16];
  assign fifo_sample = entries[read_binary[3:0]][15:0];

endmodule
