// Radix-2 butterfly of one delay feedback stage, with the optional -j on b

module fft_butterfly (
  input  logic [31:0] delay_word,
  input  logic [31:0] input_word,
  input  logic        second_half,
  input  logic        rotate,
  output logic [31:0] out_word,
  output logic [31:0] feedback_word
);

  logic signed [16:0] a_real;
  logic signed [16:0] a_imag;
  logic signed [16:0] b_real;
  logic signed [16:0] b_imag;
  logic signed [16:0] t_real;
  logic signed [16:0] t_imag;
  logic signed [16:0] sum_real;
  logic signed [16:0] sum_imag;
  logic signed [16:0] difference_real;
  logic signed [16:0] difference_imag;

  assign a_real = 17'($signed(delay_word[15:0]));
  assign a_imag = 17'($signed(delay_word[31:16]));
  assign b_real = 17'($signed(input_word[15:0]));
  assign b_imag = 17'($signed(input_word[31:16]));

  // -j b = (b_imag, -b_real)
  assign t_real = rotate ? b_imag : b_real;
  assign t_imag = rotate ? -b_real : b_imag;

  assign sum_real = a_real + t_real;
  assign sum_imag = a_imag + t_imag;
  assign difference_real = a_real - t_real;
  assign difference_imag = a_imag - t_imag;

  // The halved results always fit in 16 bits
  assign out_word = second_half ? {sum_imag[16:1], sum_real[16:1]} : delay_word;
  assign feedback_word = second_half ? {difference_imag[16:1], difference_real[16:1]} : input_word;

endmodule
