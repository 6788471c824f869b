// Unwrap unit. Both engines' bins share one store of unwrapped phases, one
// word per bin. We delay engine 1 by a cycle so that the two never meet, read
// the bin's word, add the wrapped step from its low half to the new
// difference, and write the sum back. A bin without a reference writes zero and
// reads nothing.

module unwrap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        e0_valid,
  input  logic [7:0]  e0_index,
  input  logic [3:0]  e0_subsweep,
  input  logic [15:0] e0_difference,
  input  logic        e0_faded,
  input  logic        e0_reference_valid,
  input  logic        e1_valid,
  input  logic [7:0]  e1_index,
  input  logic [3:0]  e1_subsweep,
  input  logic [15:0] e1_difference,
  input  logic        e1_faded,
  input  logic        e1_reference_valid,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_last,
  output logic        busy
);

  logic active;
  logic unwrap_clk;
  logic store_active;
  logic store_clk;

  // Engine 1 delay and merge

  // Both input stages run on the unit clock, because a bin gives no warning
  // a cycle ahead that a gate could use.
  logic        late_valid;
  logic [7:0]  late_index;
  logic [3:0]  late_subsweep;
  logic [15:0] late_difference;
  logic        late_faded;
  logic        late_reference_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    late_index <= e1_index;
    late_subsweep <= e1_subsweep;
    late_difference <= e1_difference;
    late_faded <= e1_faded;
    late_reference_valid <= e1_reference_valid;
  end

  logic        bin_valid;
  logic [7:0]  bin_number;
  logic [3:0]  bin_subsweep;
  logic [15:0] bin_difference;
  logic        bin_faded;
  logic        bin_reference_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= e0_valid || late_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (e0_valid) begin
      bin_number <= {<<{e0_index}};
      bin_subsweep <= e0_subsweep;
      bin_difference <= e0_difference;
      bin_faded <= e0_faded;
      bin_reference_valid <= e0_reference_valid;
    end else begin
      bin_number <= {<<{late_index}};
      bin_subsweep <= late_subsweep;
      bin_difference <= late_difference;
      bin_faded <= late_faded;
      bin_reference_valid <= late_reference_valid;
    end
  end

  engines_apart : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(e0_valid && $past(e1_valid))
  );

  // Read request

  logic       read_enable;
  logic [7:0] read_address;

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= bin_valid && bin_reference_valid;
    end
  end

  always_ff @(posedge store_clk) begin
    read_address <= bin_number;
  end

  // Bin delay to the read data

  typedef struct packed {
    logic [7:0]  number;
    logic [3:0]  subsweep;
    logic [15:0] difference;
    logic        faded;
    logic        reference_valid;
  } bin_t;

  logic [2:0] stage_valid;
  bin_t       stage [3];

  always_ff @(posedge unwrap_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 3'b000;
    end else begin
      stage_valid <= {stage_valid[1:0], bin_valid};
    end
  end

  always_ff @(posedge unwrap_clk) begin
    stage[0] <= '{bin_number, bin_subsweep, bin_difference, bin_faded, bin_reference_valid};
    stage[1] <= stage[0];
    stage[2] <= stage[1];
  end

  // Read data register

  logic [31:0] store_read_data;
  logic [31:0] stored;

  always_ff @(posedge unwrap_clk) begin
    stored <= store_read_data;
  end

  // Update

  // The new word's low half is the difference itself, so only the turn count
  // needs arithmetic. We take the wrap direction from the sign and borrow of
  // one 16-bit subtraction and pick a precomputed turn count, which keeps the
  // path to the store's write register short.
  logic        current_valid;
  logic        current_faded;
  logic        current_reference_valid;
  logic [16:0] low_difference;
  logic        step_negative;
  logic        borrow;
  logic [15:0] turns_up;
  logic [15:0] turns_down;
  logic [15:0] turns;
  logic [31:0] updated;

  assign current_valid = stage_valid[2];
  assign current_faded = stage[2].faded;
  assign current_reference_valid = stage[2].reference_valid;
  assign low_difference = {1'b0, stage[2].difference} - {1'b0, stored[15:0]};
  assign step_negative = low_difference[15];
  assign borrow = low_difference[16];
  assign turns_up = stored[31:16] + 16'd1;
  assign turns_down = stored[31:16] - 16'd1;

  always_comb begin
    if (!step_negative && borrow) begin
      turns = turns_up;
    end else if (step_negative && !borrow) begin
      turns = turns_down;
    end else begin
      turns = stored[31:16];
    end
  end

  always_comb begin
    if (current_reference_valid) begin
      updated = {turns, stage[2].difference};
    end else begin
      updated = 32'd0;
    end
  end

  // Write request and output word

  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= current_valid;
    end
  end

  always_ff @(posedge store_clk) begin
    write_address <= stage[2].number;
    write_data <= updated;
  end

  always_ff @(posedge unwrap_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= current_valid;
    end
  end

  always_ff @(posedge unwrap_clk) begin
    out_data <= {updated[17:0], current_faded, !current_reference_valid, stage[2].subsweep, stage[2].number};
    out_last <= stage[2].number == 8'hFF;
  end

  // Store

  logic [31:0] unused_read_data;

  sram_2p_256x32 u_store (
    .clk          (store_clk),
    .a_enable     (read_enable),
    .a_write      (1'b0),
    .a_address    (read_address),
    .a_write_data (32'd0),
    .a_read_data  (store_read_data),
    .b_enable     (write_enable),
    .b_write      (1'b1),
    .b_address    (write_address),
    .b_write_data (write_data),
    .b_read_data  (unused_read_data)
  );

  // Clock gates

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      store_active <= 1'b0;
    end else begin
      active <= e0_valid || e1_valid || late_valid || bin_valid || (|stage_valid);
      store_active <= e0_valid || late_valid || bin_valid || stage_valid[1] || stage_valid[2];
    end
  end

  clock_gate u_unwrap_gate (
    .clk,
    .enable      (active),
    .test_enable (test_mode),
    .gated_clk   (unwrap_clk)
  );

  clock_gate u_store_gate (
    .clk,
    .enable      (store_active),
    .test_enable (test_mode),
    .gated_clk   (store_clk)
  );

  store_clock_open : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(read_enable || write_enable) || store_active
  );

  assign busy = active;

endmodule
