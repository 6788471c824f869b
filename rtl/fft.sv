// Streaming 512-point FFT, a radix-2^2 single-path delay feedback pipeline
// (decimation in frequency). Each of the nine stages pairs the arriving word with
// the one held in its delay line, and the even stages feed a twiddle multiplier.
// Every register here moves on a step only, so the stage controls and twiddle
// indexes follow from the input position, and position p reaches the output
// register at the end of the 523rd step after the step that brought it in.

module fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        step,
  input  logic [8:0]  position,
  input  logic        keep,
  input  logic [3:0]  subsweep,
  input  logic [15:0] in_real,
  output logic        out_valid,
  output logic [7:0]  out_index,
  output logic [3:0]  out_subsweep,
  output logic [15:0] out_real,
  output logic [15:0] out_imag
);

  // Position lag of each stage's input behind the FFT input. Stage s adds its
  // delay of 256 >> (s - 1) words, and a stage that ends in a register before a
  // twiddle multiplier adds three more (that register and the multiplier's two).
  localparam int MULTIPLIER_STEPS = 2;
  localparam int STAGE3_LAG = 256 + 128 + 1 + MULTIPLIER_STEPS;
  localparam int STAGE4_LAG = STAGE3_LAG + 64;
  localparam int STAGE5_LAG = STAGE4_LAG + 32 + 1 + MULTIPLIER_STEPS;
  localparam int STAGE6_LAG = STAGE5_LAG + 16;
  localparam int STAGE7_LAG = STAGE6_LAG + 8 + 1 + MULTIPLIER_STEPS;
  localparam int STAGE8_LAG = STAGE7_LAG + 4;
  localparam int STAGE9_LAG = STAGE8_LAG + 2 + 1 + MULTIPLIER_STEPS;
  localparam int OUTPUT_LAG = STAGE9_LAG + 1 + 1;

  // Position that a point lagging by lag will hold on the next step
  function automatic logic [8:0] next_position(input logic [8:0] current, input int lag);
    return current + 9'(1025 - lag);
  endfunction

  logic step_clk;
  logic delay256_clk;
  logic delay128_clk;
  logic delay64_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (test_mode),
    .gated_clk   (step_clk)
  );

  clock_gate u_delay256_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (test_mode),
    .gated_clk   (delay256_clk)
  );

  clock_gate u_delay128_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (test_mode),
    .gated_clk   (delay128_clk)
  );

  clock_gate u_delay64_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (test_mode),
    .gated_clk   (delay64_clk)
  );

  // Stage controls for the next step
  logic [8:0] stage2_next;
  logic [8:0] stage3_next;
  logic [8:0] stage4_next;
  logic [8:0] stage5_next;
  logic [8:0] stage6_next;
  logic [8:0] stage7_next;
  logic [8:0] stage8_next;
  logic [8:0] stage9_next;
  logic [8:0] output_position;

  assign stage2_next = next_position(position, 256);
  assign stage3_next = next_position(position, STAGE3_LAG);
  assign stage4_next = next_position(position, STAGE4_LAG);
  assign stage5_next = next_position(position, STAGE5_LAG);
  assign stage6_next = next_position(position, STAGE6_LAG);
  assign stage7_next = next_position(position, STAGE7_LAG);
  assign stage8_next = next_position(position, STAGE8_LAG);
  assign stage9_next = next_position(position, STAGE9_LAG);

  // Position of the word that this step loads into the output register
  assign output_position = next_position(position, OUTPUT_LAG);

  logic stage2_half;
  logic stage2_rotate;
  logic stage2_odd;
  logic stage3_half;
  logic stage4_half;
  logic stage4_rotate;
  logic stage5_half;
  logic stage6_half;
  logic stage6_rotate;
  logic stage7_half;
  logic stage8_half;
  logic stage8_rotate;
  logic stage9_half;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_half <= 1'b0;
      stage2_rotate <= 1'b0;
      stage2_odd <= 1'b0;
      stage3_half <= 1'b0;
      stage4_half <= 1'b0;
      stage4_rotate <= 1'b0;
      stage5_half <= 1'b0;
      stage6_half <= 1'b0;
      stage6_rotate <= 1'b0;
      stage7_half <= 1'b0;
      stage8_half <= 1'b0;
      stage8_rotate <= 1'b0;
      stage9_half <= 1'b0;
    end else begin
      stage2_half <= stage2_next[7];
      stage2_rotate <= stage2_next[8];
      stage2_odd <= stage2_next[0];
      stage3_half <= stage3_next[6];
      stage4_half <= stage4_next[5];
      stage4_rotate <= stage4_next[6];
      stage5_half <= stage5_next[4];
      stage6_half <= stage6_next[3];
      stage6_rotate <= stage6_next[4];
      stage7_half <= stage7_next[2];
      stage8_half <= stage8_next[1];
      stage8_rotate <= stage8_next[2];
      stage9_half <= stage9_next[0];
    end
  end

  // Twiddle factors, looked up a step ahead of the words they multiply
  logic [31:0] twiddle512_next;
  logic [31:0] twiddle128_next;
  logic [31:0] twiddle32_next;
  logic [31:0] twiddle8_next;
  logic [31:0] twiddle512;
  logic [31:0] twiddle128;
  logic [31:0] twiddle32;
  logic [31:0] twiddle8;

  fft_twiddle_rom #(.POINTS(512)) u_twiddle512 (
    .index   (next_position(position, STAGE3_LAG - MULTIPLIER_STEPS)),
    .twiddle (twiddle512_next)
  );

  fft_twiddle_rom #(.POINTS(128)) u_twiddle128 (
    .index   (next_position(position, STAGE5_LAG - MULTIPLIER_STEPS)),
    .twiddle (twiddle128_next)
  );

  fft_twiddle_rom #(.POINTS(32)) u_twiddle32 (
    .index   (next_position(position, STAGE7_LAG - MULTIPLIER_STEPS)),
    .twiddle (twiddle32_next)
  );

  fft_twiddle_rom #(.POINTS(8)) u_twiddle8 (
    .index   (next_position(position, STAGE9_LAG - MULTIPLIER_STEPS)),
    .twiddle (twiddle8_next)
  );

  always_ff @(posedge step_clk) begin
    twiddle512 <= twiddle512_next;
    twiddle128 <= twiddle128_next;
    twiddle32 <= twiddle32_next;
    twiddle8 <= twiddle8_next;
  end

  // Stage 1, real only, delay line in u_delay256
  logic [15:0] delay256_write_data;
  logic [7:0]  delay256_write_address;
  logic [7:0]  delay256_read_address;
  logic [31:0] delay256_read_data;
  logic [15:0] stage1_delay;
  logic [31:0] stage1_out;
  logic [31:0] stage1_feedback;

  fft_butterfly u_stage1 (
    .delay_word    ({16'd0, stage1_delay}),
    .input_word    ({16'd0, in_real}),
    .second_half   (position[8]),
    .rotate        (1'b0),
    .out_word      (stage1_out),
    .feedback_word (stage1_feedback)
  );

  // Read data is used two steps after the read, one step in the macro and one
  // in the capture register beside it. The address register is loaded a step
  // ahead of the read, so it takes position + 3 (mod 256).
  always_ff @(posedge delay256_clk) begin
    delay256_write_data <= stage1_feedback[15:0];
    delay256_write_address <= position[7:0];
    delay256_read_address <= position[7:0] + 8'd3;
    stage1_delay <= delay256_read_data[15:0];
  end

  sram_2p_256x32 u_delay256 (
    .clk          (delay256_clk),
    .a_enable     (1'b1),
    .a_write      (1'b1),
    .a_address    (delay256_write_address),
    .a_write_data ({16'd0, delay256_write_data}),
    .a_read_data  (),
    .b_enable     (1'b1),
    .b_write      (1'b0),
    .b_address    (delay256_read_address),
    .b_write_data (32'd0),
    .b_read_data  (delay256_read_data)
  );

  // Stage 2, delay line in u_delay128 with two words per entry. Pairs of
  // words (even position first) are written on odd positions and read on even
  // ones. The write waits one step in the data register so that it never
  // falls on a read.
  logic        delay128_write;
  logic [5:0]  delay128_address;
  logic [63:0] delay128_write_data;
  logic [63:0] delay128_read_data;
  logic [63:0] delay128_pair;
  logic [31:0] delay128_high;
  logic [31:0] stage2_hold;
  logic [31:0] stage2_delay;
  logic [31:0] stage2_out;
  logic [31:0] stage2_feedback;
  logic [31:0] stage2_register;

  assign stage2_delay = stage2_odd ? delay128_high : delay128_pair[31:0];

  fft_butterfly u_stage2 (
    .delay_word    (stage2_delay),
    .input_word    (stage1_out),
    .second_half   (stage2_half),
    .rotate        (stage2_rotate),
    .out_word      (stage2_out),
    .feedback_word (stage2_feedback)
  );

  always_ff @(posedge step_clk) begin
    stage2_hold <= stage2_feedback;
    delay128_high <= delay128_pair[63:32];
    stage2_register <= stage2_out;
  end

  // A pair written on odd position q holds positions q - 3 and q - 2; the read
  // on even position q fetches q + 2 and q + 3 (mod 128) for two steps later.
  always_ff @(posedge delay128_clk) begin
    delay128_write <= stage2_next[0];
    if (stage2_next[0]) begin
      delay128_address <= stage2_next[6:1] - 6'd1;
    end else begin
      delay128_address <= stage2_next[6:1] + 6'd1;
    end
    if (stage2_odd) begin
      delay128_write_data <= {stage2_feedback, stage2_hold};
    end
    delay128_pair <= delay128_read_data;
  end

  sram_1p_64x64 u_delay128 (
    .clk        (delay128_clk),
    .enable     (1'b1),
    .write      (delay128_write),
    .address    (delay128_address),
    .write_data (delay128_write_data),
    .read_data  (delay128_read_data)
  );

  // First twiddle multiplication, N = 512
  logic [31:0] twiddle512_out;

  fft_twiddle_multiplier u_multiplier512 (
    .clk          (step_clk),
    .data_word    (stage2_register),
    .twiddle_word (twiddle512),
    .product_word (twiddle512_out)
  );

  // Stage 3, delay line in 64 entries of u_delay64
  logic [31:0] delay64_write_data;
  logic [5:0]  delay64_write_address;
  logic [5:0]  delay64_read_address;
  logic [31:0] delay64_read_data;
  logic [31:0] stage3_delay;
  logic [31:0] stage3_out;
  logic [31:0] stage3_feedback;
  logic [8:0]  stage3_position;
  logic [8:0]  stage3_read_position;

  fft_butterfly u_stage3 (
    .delay_word    (stage3_delay),
    .input_word    (twiddle512_out),
    .second_half   (stage3_half),
    .rotate        (1'b0),
    .out_word      (stage3_out),
    .feedback_word (stage3_feedback)
  );

  // As in stage 1, the read address runs three positions ahead of the write
  assign stage3_position = next_position(position, STAGE3_LAG + 1);
  assign stage3_read_position = next_position(position, STAGE3_LAG - 2);

  always_ff @(posedge delay64_clk) begin
    delay64_write_data <= stage3_feedback;
    delay64_write_address <= stage3_position[5:0];
    delay64_read_address <= stage3_read_position[5:0];
    stage3_delay <= delay64_read_data;
  end

  sram_2p_256x32 u_delay64 (
    .clk          (delay64_clk),
    .a_enable     (1'b1),
    .a_write      (1'b1),
    .a_address    ({2'b00, delay64_write_address}),
    .a_write_data (delay64_write_data),
    .a_read_data  (),
    .b_enable     (1'b1),
    .b_write      (1'b0),
    .b_address    ({2'b00, delay64_read_address}),
    .b_write_data (32'd0),
    .b_read_data  (delay64_read_data)
  );

  // Stage 4
  logic [31:0] stage4_delay;
  logic [31:0] stage4_out;
  logic [31:0] stage4_feedback;
  logic [31:0] stage4_register;

  fft_butterfly u_stage4 (
    .delay_word    (stage4_delay),
    .input_word    (stage3_out),
    .second_half   (stage4_half),
    .rotate        (stage4_rotate),
    .out_word      (stage4_out),
    .feedback_word (stage4_feedback)
  );

  fft_delay_line #(.DEPTH(32)) u_delay32 (
    .clk      (step_clk),
    .in_word  (stage4_feedback),
    .out_word (stage4_delay)
  );

  always_ff @(posedge step_clk) begin
    stage4_register <= stage4_out;
  end

  // Second twiddle multiplication, N = 128
  logic [31:0] twiddle128_out;

  fft_twiddle_multiplier u_multiplier128 (
    .clk          (step_clk),
    .data_word    (stage4_register),
    .twiddle_word (twiddle128),
    .product_word (twiddle128_out)
  );

  // Stages 5 and 6
  logic [31:0] stage5_delay;
  logic [31:0] stage5_out;
  logic [31:0] stage5_feedback;
  logic [31:0] stage6_delay;
  logic [31:0] stage6_out;
  logic [31:0] stage6_feedback;
  logic [31:0] stage6_register;

  fft_butterfly u_stage5 (
    .delay_word    (stage5_delay),
    .input_word    (twiddle128_out),
    .second_half   (stage5_half),
    .rotate        (1'b0),
    .out_word      (stage5_out),
    .feedback_word (stage5_feedback)
  );

  fft_delay_line #(.DEPTH(16)) u_delay16 (
    .clk      (step_clk),
    .in_word  (stage5_feedback),
    .out_word (stage5_delay)
  );

  fft_butterfly u_stage6 (
    .delay_word    (stage6_delay),
    .input_word    (stage5_out),
    .second_half   (stage6_half),
    .rotate        (stage6_rotate),
    .out_word      (stage6_out),
    .feedback_word (stage6_feedback)
  );

  fft_delay_line #(.DEPTH(8)) u_delay8 (
    .clk      (step_clk),
    .in_word  (stage6_feedback),
    .out_word (stage6_delay)
  );

  always_ff @(posedge step_clk) begin
    stage6_register <= stage6_out;
  end

  // Third twiddle multiplication, N = 32
  logic [31:0] twiddle32_out;

  fft_twiddle_multiplier u_multiplier32 (
    .clk          (step_clk),
    .data_word    (stage6_register),
    .twiddle_word (twiddle32),
    .product_word (twiddle32_out)
  );

  // Stages 7 and 8
  logic [31:0] stage7_delay;
  logic [31:0] stage7_out;
  logic [31:0] stage7_feedback;
  logic [31:0] stage8_delay;
  logic [31:0] stage8_out;
  logic [31:0] stage8_feedback;
  logic [31:0] stage8_register;

  fft_butterfly u_stage7 (
    .delay_word    (stage7_delay),
    .input_word    (twiddle32_out),
    .second_half   (stage7_half),
    .rotate        (1'b0),
    .out_word      (stage7_out),
    .feedback_word (stage7_feedback)
  );

  fft_delay_line #(.DEPTH(4)) u_delay4 (
    .clk      (step_clk),
    .in_word  (stage7_feedback),
    .out_word (stage7_delay)
  );

  fft_butterfly u_stage8 (
    .delay_word    (stage8_delay),
    .input_word    (stage7_out),
    .second_half   (stage8_half),
    .rotate        (stage8_rotate),
    .out_word      (stage8_out),
    .feedback_word (stage8_feedback)
  );

  fft_delay_line #(.DEPTH(2)) u_delay2 (
    .clk      (step_clk),
    .in_word  (stage8_feedback),
    .out_word (stage8_delay)
  );

  always_ff @(posedge step_clk) begin
    stage8_register <= stage8_out;
  end

  // Fourth twiddle multiplication, N = 8
  logic [31:0] twiddle8_out;

  fft_twiddle_multiplier u_multiplier8 (
    .clk          (step_clk),
    .data_word    (stage8_register),
    .twiddle_word (twiddle8),
    .product_word (twiddle8_out)
  );

  // Stage 9 and the output register
  logic [31:0] stage9_delay;
  logic [31:0] stage9_out;
  logic [31:0] stage9_feedback;

  fft_butterfly u_stage9 (
    .delay_word    (stage9_delay),
    .input_word    (twiddle8_out),
    .second_half   (stage9_half),
    .rotate        (1'b0),
    .out_word      (stage9_out),
    .feedback_word (stage9_feedback)
  );

  fft_delay_line #(.DEPTH(1)) u_delay1 (
    .clk      (step_clk),
    .in_word  (stage9_feedback),
    .out_word (stage9_delay)
  );

  always_ff @(posedge step_clk) begin
    out_real <= stage9_out[15:0];
    out_imag <= stage9_out[31:16];
    out_index <= output_position[8:1];
  end

  // Frame tags. A frame's tag is taken with its input position 511 and moves
  // to the output side when the frame before it sends position 511. The
  // pending tag is dropped once moved, so a frame cut short by a position jump
  // cannot reuse it.
  logic       pending_keep;
  logic [3:0] pending_subsweep;
  logic       active_keep;
  logic [3:0] active_subsweep;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_keep <= 1'b0;
      pending_subsweep <= 4'd0;
      active_keep <= 1'b0;
      active_subsweep <= 4'd0;
      out_subsweep <= 4'd0;
    end else begin
      if (position == 9'd511) begin
        pending_keep <= keep;
        pending_subsweep <= subsweep;
      end else if (output_position == 9'd511) begin
        pending_keep <= 1'b0;
      end
      if (output_position == 9'd511) begin
        active_keep <= pending_keep;
        active_subsweep <= pending_subsweep;
      end
      out_subsweep <= active_subsweep;
    end
  end

  // Positive bins sit at even output positions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= step & active_keep & ~output_position[0];
    end
  end

endmodule
