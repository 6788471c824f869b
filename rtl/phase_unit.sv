// Phase unit. Each positive bin goes through a 16-iteration CORDIC, which gives
// its phase and magnitude, and leaves with the difference to the phase that the
// same bin had one sweep earlier. The reference store holds four phases per
// word. We read a group's word when its first bin enters the CORDIC and keep it
// in one of four registers, put each new phase into its lane as the bin
// leaves, and write the word back after the group's fourth bin.

module phase_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [7:0]  in_index,
  input  logic [3:0]  in_subsweep,
  input  logic [15:0] in_real,
  input  logic [15:0] in_imag,
  input  logic [15:0] fade_floor,
  input  logic        clear_references,
  output logic        out_valid,
  output logic [7:0]  out_index,
  output logic [3:0]  out_subsweep,
  output logic [15:0] out_difference,
  output logic        out_faded,
  output logic        out_reference_valid,
  output logic [7:0]  reference_valid,
  output logic        busy
);

  logic datapath_active;
  logic datapath_clk;
  logic store_active;
  logic store_clk;

  // Entry register with pre-rotation by pi

  // The entry register runs on the unit clock, because a bin gives no warning
  // a cycle ahead that the datapath gate could use.
  logic               entry_valid;
  logic [7:0]         entry_index;
  logic [3:0]         entry_subsweep;
  logic signed [19:0] entry_x;
  logic signed [19:0] entry_y;
  logic [15:0]        entry_z;
  logic signed [19:0] scaled_real;
  logic signed [19:0] scaled_imag;

  assign scaled_real = {{2{in_real[15]}}, in_real, 2'b00};
  assign scaled_imag = {{2{in_imag[15]}}, in_imag, 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry_index <= in_index;
      entry_subsweep <= in_subsweep;
      if (in_real[15]) begin
        entry_x <= -scaled_real;
        entry_y <= -scaled_imag;
        entry_z <= 16'h8000;
      end else begin
        entry_x <= scaled_real;
        entry_y <= scaled_imag;
        entry_z <= 16'h0000;
      end
    end
  end

  // CORDIC

  logic               result_valid;
  logic [7:0]         result_index;
  logic [3:0]         result_subsweep;
  logic signed [19:0] result_x;
  logic [15:0]        result_phase;
  logic               cordic_busy;

  cordic #(
    .TAG_WIDTH (12)
  ) u_cordic (
    .clk       (datapath_clk),
    .rst_n,
    .in_valid  (entry_valid),
    .in_tag    ({entry_subsweep, entry_index}),
    .in_x      (entry_x),
    .in_y      (entry_y),
    .in_z      (entry_z),
    .out_valid (result_valid),
    .out_tag   ({result_subsweep, result_index}),
    .out_x     (result_x),
    .out_z     (result_phase),
    .busy      (cordic_busy)
  );

  // Fade, reference lane and difference

  logic [15:0] result_magnitude;
  logic        result_faded;
  logic [2:0]  result_slot;
  logic [1:0]  result_entry;
  logic [1:0]  result_lane;
  logic        result_reference_valid;
  logic        subsweep_reference_valid;
  logic [15:0] reference_phase;
  logic [63:0] held_word [4];
  logic [63:0] result_word;

  assign result_magnitude = result_x[18:3];
  assign result_faded = result_magnitude < fade_floor;
  assign result_slot = result_subsweep[3:1];
  assign result_entry = result_index[3:2];
  assign result_lane = result_index[1:0];
  assign result_word = held_word[result_entry];
  assign reference_phase = result_word[{result_lane, 4'b0000} +: 16];

  // A sub-sweep keeps the reference-valid bit that its slot had at bin 0, so
  // a clear or a write-back while it runs does not change how its bins are
  // marked.
  assign result_reference_valid = (result_index == 8'd0) ? reference_valid[result_slot] : subsweep_reference_valid;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      subsweep_reference_valid <= 1'b0;
    end else if (result_valid && result_index == 8'd0) begin
      subsweep_reference_valid <= reference_valid[result_slot];
    end
  end

  // Output register

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_reference_valid <= 1'b0;
    end else begin
      out_valid <= result_valid;
      out_reference_valid <= result_reference_valid;
    end
  end

  always_ff @(posedge datapath_clk) begin
    out_index <= result_index;
    out_subsweep <= result_subsweep;
    out_faded <= result_faded;
    if (result_reference_valid) begin
      out_difference <= result_phase - reference_phase;
    end else begin
      out_difference <= 16'd0;
    end
  end

  // Store requests

  logic       read_request;
  logic       write_request;
  logic       read_pending;
  logic       write_pending;
  logic [8:0] read_address;
  logic [8:0] write_address;
  logic       issue_read;
  logic       issue_write;

  assign read_request = entry_valid && entry_index[1:0] == 2'd0;
  assign write_request = result_valid && result_lane == 2'd3;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      if (read_request) begin
        read_pending <= 1'b1;
      end else if (issue_read) begin
        read_pending <= 1'b0;
      end
      if (write_request) begin
        write_pending <= 1'b1;
      end else if (issue_write) begin
        write_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (read_request) begin
      read_address <= {entry_subsweep[3:1], entry_index[7:2]};
    end
    if (write_request) begin
      write_address <= {result_slot, result_index[7:2]};
    end
  end

  // Reference store

  logic        store_enable;
  logic        store_write;
  logic [8:0]  store_address;
  logic [63:0] store_write_data;
  logic [63:0] store_read_data;
  logic        store_reading;

  assign store_reading = store_enable && !store_write;
  assign issue_read = read_pending && !store_reading;
  assign issue_write = write_pending && !read_pending && !store_reading;

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_enable <= 1'b0;
      store_write <= 1'b0;
    end else begin
      store_enable <= issue_read || issue_write;
      store_write <= issue_write;
    end
  end

  always_ff @(posedge store_clk) begin
    if (issue_read) begin
      store_address <= read_address;
    end else if (issue_write) begin
      store_address <= write_address;
      store_write_data <= held_word[write_address[1:0]];
    end
  end

  sram_1p_512x64 u_reference (
    .clk        (store_clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_write_data),
    .read_data  (store_read_data)
  );

  // Held words

  logic       read_launched;
  logic       capture_valid;
  logic [1:0] capture_entry;
  logic       lane_update;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_launched <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_launched <= store_reading;
      capture_valid <= read_launched;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (store_reading) begin
      capture_entry <= store_address[1:0];
    end
  end

  // Every bin puts its new phase into its lane, faded or not.
  assign lane_update = result_valid;

  always_ff @(posedge datapath_clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (capture_valid && capture_entry == 2'(entry)) begin
        held_word[entry] <= store_read_data;
      end else if (lane_update && result_entry == 2'(entry)) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (result_lane == 2'(lane)) begin
            held_word[entry][16*lane +: 16] <= result_phase;
          end
        end
      end
    end
  end

  // The store's read data arrives 6.4 ns after its clock, so it is captured
  // on the second edge after the read and the store is idle on the edge
  // between. The multicycle path of 2 from u_reference in the constraints
  // rests on these checks. Their history is kept in flops that the reset
  // clears, because the engine clock may not tick in a reset, and $past
  // would then reach back to a read that the reset cancelled. Nothing else
  // reads these flops, so synthesis removes them.
  logic read_one_edge_ago;
  logic read_two_edges_ago;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_one_edge_ago <= 1'b0;
      read_two_edges_ago <= 1'b0;
    end else begin
      read_one_edge_ago <= store_reading;
      read_two_edges_ago <= read_one_edge_ago;
    end
  end

  reference_idle_after_read : assert property (
    @(posedge clk) disable iff (!rst_n)
    !read_one_edge_ago || !store_enable && !capture_valid
  );

  reference_capture_edge : assert property (
    @(posedge clk) disable iff (!rst_n)
    capture_valid == read_two_edges_ago
  );

  reference_clock_open : assert property (
    @(posedge clk) disable iff (!rst_n)
    !store_enable || store_active
  );

  // Reference-valid bits

  logic writeback_last;

  assign writeback_last = store_enable && store_write && store_address[5:0] == 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_valid <= 8'd0;
    end else if (clear_references) begin
      reference_valid <= 8'd0;
    end else if (writeback_last) begin
      reference_valid[store_address[8:6]] <= 1'b1;
    end
  end

  // Clock gates

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_active <= 1'b0;
      store_active <= 1'b0;
    end else begin
      datapath_active <= in_valid || entry_valid || cordic_busy || read_pending || write_pending || store_enable || read_launched;
      store_active <= read_request || write_request || read_pending || write_pending;
    end
  end

  clock_gate u_datapath_gate (
    .clk,
    .enable      (datapath_active),
    .test_enable (test_mode),
    .gated_clk   (datapath_clk)
  );

  clock_gate u_store_gate (
    .clk,
    .enable      (store_active),
    .test_enable (test_mode),
    .gated_clk   (store_clk)
  );

  assign busy = datapath_active;

endmodule
