// Window unit. Each framed sample is scaled by its coefficient from the
// half-window table in u_table, read at the frame position folded about the
// middle of the frame. The sample, its position and the frame tag move on with
// the steps, and leave here four steps after they arrived. The host reads and
// writes the table through the same macro port while no steps run.

module window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        step,
  input  logic [15:0] sample,
  input  logic [8:0]  position,
  input  logic        keep,
  input  logic [3:0]  subsweep,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [15:0] table_write_data,
  output logic [15:0] table_read_data,
  output logic        table_done,
  output logic        busy,
  output logic [15:0] out_sample,
  output logic [8:0]  out_position,
  output logic        out_keep,
  output logic [3:0]  out_subsweep
);

  // Host access: request, macro access, read data capture, done
  logic host_access;
  logic host_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_access <= 1'b0;
      host_capture <= 1'b0;
      table_done <= 1'b0;
    end else begin
      host_access <= table_request;
      host_capture <= host_access;
      table_done <= host_capture;
    end
  end

  assign busy = host_access | host_capture;

  logic step_clk;
  logic table_clk;
  logic table_clock_enable;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (test_mode),
    .gated_clk   (step_clk)
  );

  // Not a root gate, so an OR of flip-flops is early enough here
  assign table_clock_enable = step | table_request | host_access | host_capture;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (table_clk)
  );

  // Table port registers
  logic        table_enable;
  logic        table_write_enable;
  logic [7:0]  table_address_register;
  logic [15:0] table_data_register;
  logic [15:0] table_output;
  logic [15:0] coefficient;
  logic [7:0]  folded_address;

  assign folded_address = position[8] ? ~position[7:0] : position[7:0];

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_enable <= 1'b0;
      table_write_enable <= 1'b0;
    end else begin
      table_enable <= step | table_request;
      table_write_enable <= table_request & table_write;
    end
  end

  always_ff @(posedge table_clk) begin
    if (table_request) begin
      table_address_register <= table_address;
    end else begin
      table_address_register <= folded_address;
    end
    table_data_register <= table_write_data;
    coefficient <= table_output;
  end

  sram_1p_256x16 u_table (
    .clk        (table_clk),
    .enable     (table_enable),
    .write      (table_write_enable),
    .address    (table_address_register),
    .write_data (table_data_register),
    .read_data  (table_output)
  );

  assign table_read_data = coefficient;

  // Sample pipeline, in step with the table read
  logic [15:0] sample_address;
  logic [15:0] sample_read;
  logic [15:0] sample_scale;
  logic [8:0]  position_address;
  logic [8:0]  position_read;
  logic [8:0]  position_scale;
  logic        keep_address;
  logic        keep_read;
  logic        keep_scale;
  logic [3:0]  subsweep_address;
  logic [3:0]  subsweep_read;
  logic [3:0]  subsweep_scale;
  logic signed [32:0] product;

  // Coefficients are unsigned, so they get a zero sign bit
  assign product = $signed(sample_scale) * $signed({1'b0, coefficient}) + 33'sd32768;

  always_ff @(posedge step_clk) begin
    sample_address <= sample;
    sample_read <= sample_address;
    sample_scale <= sample_read;
    out_sample <= product[31:16];
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_address <= 9'd0;
      position_read <= 9'd0;
      position_scale <= 9'd0;
      out_position <= 9'd0;
      keep_address <= 1'b0;
      keep_read <= 1'b0;
      keep_scale <= 1'b0;
      out_keep <= 1'b0;
      subsweep_address <= 4'd0;
      subsweep_read <= 4'd0;
      subsweep_scale <= 4'd0;
      out_subsweep <= 4'd0;
    end else begin
      position_address <= position;
      position_read <= position_address;
      position_scale <= position_read;
      out_position <= position_scale;
      keep_address <= keep;
      keep_read <= keep_address;
      keep_scale <= keep_read;
      out_keep <= keep_scale;
      subsweep_address <= subsweep;
      subsweep_read <= subsweep_address;
      subsweep_scale <= subsweep_read;
      out_subsweep <= subsweep_scale;
    end
  end

endmodule
