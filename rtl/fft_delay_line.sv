// Flip-flop delay line of an FFT stage

module fft_delay_line #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic [31:0] in_word,
  output logic [31:0] out_word
);

  logic [31:0] words [DEPTH];

  always_ff @(posedge clk) begin
    words[0] <= in_word;
    for (int index = 1; index < DEPTH; index++) begin
      words[index] <= words[index - 1];
    end
  end

  assign out_word = words[DEPTH - 1];

endmodule
