// Twiddle multiplication with Q2.14 rounding, two steps from input to output

module fft_twiddle_multiplier (
  input  logic        clk,
  input  logic [31:0] data_word,
  input  logic [31:0] twiddle_word,
  output logic [31:0] product_word
);

  logic signed [15:0] data_real;
  logic signed [15:0] data_imag;
  logic signed [15:0] twiddle_real;
  logic signed [15:0] twiddle_imag;

  assign data_real = data_word[15:0];
  assign data_imag = data_word[31:16];
  assign twiddle_real = twiddle_word[15:0];
  assign twiddle_imag = twiddle_word[31:16];

  // Products
  // A twiddle part never exceeds 16384 in magnitude, so every product fits
  // in 31 bits, -32768 * -16384 included.
  logic signed [30:0] real_by_real;
  logic signed [30:0] imag_by_imag;
  logic signed [30:0] real_by_imag;
  logic signed [30:0] imag_by_real;

  always_ff @(posedge clk) begin
    real_by_real <= 31'(data_real * twiddle_real);
    imag_by_imag <= 31'(data_imag * twiddle_imag);
    real_by_imag <= 31'(data_real * twiddle_imag);
    imag_by_real <= 31'(data_imag * twiddle_real);
  end

  // Sums with rounding
  logic signed [31:0] sum_real;
  logic signed [31:0] sum_imag;
  logic signed [17:0] scaled_real;
  logic signed [17:0] scaled_imag;

  assign sum_real = 32'(real_by_real) - 32'(imag_by_imag) + 32'sd8192;
  assign sum_imag = 32'(real_by_imag) + 32'(imag_by_real) + 32'sd8192;
  assign scaled_real = sum_real[31:14];
  assign scaled_imag = sum_imag[31:14];

  // Saturation
  logic [15:0] product_real;
  logic [15:0] product_imag;

  always_comb begin
    if (scaled_real > 18'sd32767) begin
      product_real = 16'h7FFF;
    end else if (scaled_real < -18'sd32768) begin
      product_real = 16'h8000;
    end else begin
      product_real = scaled_real[15:0];
    end
  end

  always_comb begin
    if (scaled_imag > 18'sd32767) begin
      product_imag = 16'h7FFF;
    end else if (scaled_imag < -18'sd32768) begin
      product_imag = 16'h8000;
    end else begin
      product_imag = scaled_imag[15:0];
    end
  end

  always_ff @(posedge clk) begin
    product_word <= {product_imag, product_real};
  end

endmodule
