// One engine: window, FFT and phase unit behind a root clock gate

module engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        step,
  input  logic [15:0] sample,
  input  logic [8:0]  position,
  input  logic        keep,
  input  logic [3:0]  subsweep,
  input  logic [15:0] fade_floor,
  input  logic        clear_references,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [15:0] table_write_data,
  output logic [15:0] table_read_data,
  output logic        table_done,
  output logic        bin_valid,
  output logic [7:0]  bin_index,
  output logic [3:0]  bin_subsweep,
  output logic [15:0] bin_difference,
  output logic        bin_faded,
  output logic        bin_reference_valid,
  output logic [7:0]  reference_valid,
  output logic        busy
);

  logic engine_clk;
  logic clock_hold;
  logic table_request_held;
  logic clear_references_held;
  logic window_busy;
  logic fft_valid;
  logic phase_busy;

  // Host requests wait one cycle here while the hold flop opens the root gate,
  // so that the gate's enable stays a plain OR of two flip-flops. The table
  // fields must therefore hold until table_done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_hold <= 1'b0;
      table_request_held <= 1'b0;
      clear_references_held <= 1'b0;
    end else begin
      clock_hold <= step | table_request | table_request_held | clear_references
                    | window_busy | fft_valid | phase_busy | bin_valid;
      table_request_held <= table_request;
      clear_references_held <= clear_references;
    end
  end

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (step | clock_hold),
    .test_enable (test_mode),
    .gated_clk   (engine_clk)
  );

  assign busy = table_request_held | window_busy | fft_valid | phase_busy;

  // Window
  logic [15:0] windowed_sample;
  logic [8:0]  windowed_position;
  logic        windowed_keep;
  logic [3:0]  windowed_subsweep;

  window u_window (
    .clk              (engine_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .step             (step),
    .sample           (sample),
    .position         (position),
    .keep             (keep),
    .subsweep         (subsweep),
    .table_request    (table_request_held),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .table_done       (table_done),
    .busy             (window_busy),
    .out_sample       (windowed_sample),
    .out_position     (windowed_position),
    .out_keep         (windowed_keep),
    .out_subsweep     (windowed_subsweep)
  );

  // FFT
  logic [7:0]  fft_index;
  logic [3:0]  fft_subsweep;
  logic [15:0] fft_real;
  logic [15:0] fft_imag;

  fft u_fft (
    .clk          (engine_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .step         (step),
    .position     (windowed_position),
    .keep         (windowed_keep),
    .subsweep     (windowed_subsweep),
    .in_real      (windowed_sample),
    .out_valid    (fft_valid),
    .out_index    (fft_index),
    .out_subsweep (fft_subsweep),
    .out_real     (fft_real),
    .out_imag     (fft_imag)
  );

  // Phase unit
  phase_unit u_phase (
    .clk                 (engine_clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .in_valid            (fft_valid),
    .in_index            (fft_index),
    .in_subsweep         (fft_subsweep),
    .in_real             (fft_real),
    .in_imag             (fft_imag),
    .fade_floor          (fade_floor),
    .clear_references    (clear_references_held),
    .out_valid           (bin_valid),
    .out_index           (bin_index),
    .out_subsweep        (bin_subsweep),
    .out_difference      (bin_difference),
    .out_faded           (bin_faded),
    .out_reference_valid (bin_reference_valid),
    .reference_valid     (reference_valid),
    .busy                (phase_busy)
  );

endmodule
