// Packer. Words wait in a 256-word SRAM FIFO and leave through a four-entry
// queue of registers whose head drives the phase stream. A read starts only
// while the queue has room for it and for every read still in flight, which
// hides the read latency while the stream is ready. step_room holds the steps
// back while the FIFO could not take every word still on its way to it.

module packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_last,
  output logic [31:0] m_axis_phase_tdata,
  output logic        m_axis_phase_tlast,
  output logic        m_axis_phase_tvalid,
  input  logic        m_axis_phase_tready,
  output logic        step_room,
  output logic        busy
);

  // A step gives at most one word per engine, and a word reaches the FIFO
  // at most 32 cycles after its bin leaves the FFT. We allow 4 more cycles
  // for step_room to reach the framer and take effect.
  localparam int PIPELINE_CYCLES = 32;
  localparam int IN_FLIGHT_WORDS = 2 * (PIPELINE_CYCLES + 4);
  localparam int DEPTH = 256;
  localparam int QUEUE_DEPTH = 4;

  logic active;
  logic packer_clk;
  logic fifo_active;
  logic fifo_clk;

  // Input register

  // The input register runs on the unit clock, because a word gives no
  // warning a cycle ahead that a gate could use.
  logic        input_valid;
  logic [31:0] input_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= in_data;
  end

  // The word carries its bin number, so TLAST is taken from bin 255 in the
  // queue rather than stored beside the word.
  last_is_bin_255 : assert property (
    @(posedge clk) disable iff (!rst_n)
    !in_valid || in_last == (in_data[7:0] == 8'hFF)
  );

  // Pointers

  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [8:0] stored_words;
  logic       fifo_empty;
  logic       issue_read;
  logic       read_enable;
  logic       landing;
  logic [2:0] queue_used;
  logic [QUEUE_DEPTH-1:0] queue_valid;

  assign stored_words = write_pointer - read_pointer;
  assign fifo_empty = stored_words == 9'd0;
  assign queue_used = 3'(queue_valid[0]) + 3'(queue_valid[1]) + 3'(queue_valid[2]) + 3'(queue_valid[3]);
  assign issue_read = !fifo_empty && queue_used + 3'(read_enable) + 3'(landing) < 3'(QUEUE_DEPTH);

  always_ff @(posedge packer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      landing <= 1'b0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (issue_read) begin
        read_pointer <= read_pointer + 9'd1;
      end
      landing <= read_enable;
    end
  end

  no_overflow : assert property (
    @(posedge clk) disable iff (!rst_n)
    !input_valid || stored_words < 9'(DEPTH)
  );

  // FIFO

  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic [31:0] unused_read_data;

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      write_enable <= input_valid;
      read_enable <= issue_read;
    end
  end

  always_ff @(posedge fifo_clk) begin
    write_address <= write_pointer[7:0];
    write_data <= input_data;
    read_address <= read_pointer[7:0];
  end

  sram_2p_256x32 u_fifo (
    .clk          (fifo_clk),
    .a_enable     (read_enable),
    .a_write      (1'b0),
    .a_address    (read_address),
    .a_write_data (32'd0),
    .a_read_data  (read_data),
    .b_enable     (write_enable),
    .b_write      (1'b1),
    .b_address    (write_address),
    .b_write_data (write_data),
    .b_read_data  (unused_read_data)
  );

  fifo_clock_open : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(read_enable || write_enable) || fifo_active
  );

  // Output queue

  // Entry 0 is the output register. The read data lands straight in the
  // first free entry after the shift.
  logic [31:0] queue_data [QUEUE_DEPTH];
  logic        queue_last [QUEUE_DEPTH];
  logic        pop;
  logic [QUEUE_DEPTH-1:0] shifted_valid;
  logic [QUEUE_DEPTH-1:0] push_here;

  assign pop = queue_valid[0] && m_axis_phase_tready;

  assign shifted_valid = pop ? {1'b0, queue_valid[QUEUE_DEPTH-1:1]} : queue_valid;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (i == 0) begin
        push_here[i] = landing && !shifted_valid[0];
      end else begin
        push_here[i] = landing && !shifted_valid[i] && shifted_valid[i-1];
      end
    end
  end

  // TLAST is reset with the valid bits, so that no control output is unknown
  // after reset.
  always_ff @(posedge packer_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_last[i] <= 1'b0;
      end
    end else begin
      queue_valid <= shifted_valid | push_here;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (push_here[i]) begin
          queue_last[i] <= read_data[7:0] == 8'hFF;
        end else if (pop && i < QUEUE_DEPTH - 1) begin
          queue_last[i] <= queue_last[i+1];
        end
      end
    end
  end

  always_ff @(posedge packer_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push_here[i]) begin
        queue_data[i] <= read_data;
      end else if (pop && i < QUEUE_DEPTH - 1) begin
        queue_data[i] <= queue_data[i+1];
      end
    end
  end

  assign m_axis_phase_tdata = queue_data[0];
  assign m_axis_phase_tlast = queue_last[0];
  assign m_axis_phase_tvalid = queue_valid[0];

  // Room for steps

  logic [9:0] occupied;

  assign occupied = 10'(stored_words) + 10'(input_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_room <= 1'b1;
    end else begin
      step_room <= (occupied <= 10'(DEPTH - IN_FLIGHT_WORDS));
    end
  end

  // Clock gates

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      fifo_active <= 1'b0;
    end else begin
      active <= in_valid || input_valid || !fifo_empty || read_enable || landing || queue_valid[0];
      fifo_active <= in_valid || input_valid || !fifo_empty || write_enable || read_enable;
    end
  end

  clock_gate u_packer_gate (
    .clk,
    .enable      (active),
    .test_enable (test_mode),
    .gated_clk   (packer_clk)
  );

  clock_gate u_fifo_gate (
    .clk,
    .enable      (fifo_active),
    .test_enable (test_mode),
    .gated_clk   (fifo_clk)
  );

  assign busy = active;

endmodule
