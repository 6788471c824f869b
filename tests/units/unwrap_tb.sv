// Unwrap unit test: both engines' bins over five rounds of all 256 bins

`timescale 1ns / 1ps

module unwrap_tb;

  localparam int ROUNDS = 5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        e0_valid = 1'b0;
  logic [7:0]  e0_index = '0;
  logic [3:0]  e0_subsweep = '0;
  logic [15:0] e0_difference = '0;
  logic        e0_faded = 1'b0;
  logic        e0_reference_valid = 1'b0;
  logic        e1_valid = 1'b0;
  logic [7:0]  e1_index = '0;
  logic [3:0]  e1_subsweep = '0;
  logic [15:0] e1_difference = '0;
  logic        e1_faded = 1'b0;
  logic        e1_reference_valid = 1'b0;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_last;
  logic        busy;

  always #3.846 clk = ~clk;

  unwrap u_dut (
    .clk,
    .rst_n,
    .test_mode (1'b0),
    .e0_valid,
    .e0_index,
    .e0_subsweep,
    .e0_difference,
    .e0_faded,
    .e0_reference_valid,
    .e1_valid,
    .e1_index,
    .e1_subsweep,
    .e1_difference,
    .e1_faded,
    .e1_reference_valid,
    .out_valid,
    .out_data,
    .out_last,
    .busy
  );

  // Model

  logic [31:0] unwrapped [256];
  logic [31:0] expected [$];
  int          errors = 0;
  int          checked = 0;

  function automatic logic [31:0] expected_word(input int index, input int subsweep, input logic [15:0] difference, input bit faded, input bit reference_valid);
    logic [7:0]  bin;
    logic [15:0] step;
    bin = {<<{8'(index)}};
    if (reference_valid) begin
      step = difference - unwrapped[bin][15:0];
      unwrapped[bin] = unwrapped[bin] + {{16{step[15]}}, step};
    end else begin
      unwrapped[bin] = 32'd0;
    end
    return {unwrapped[bin][17:0], faded, !reference_valid, 4'(subsweep), bin};
  endfunction

  always @(posedge clk) begin
    logic [31:0] word;
    if (out_valid) begin
      word = expected.pop_front();
      checked++;
      if (out_data != word || out_last != (word[7:0] == 8'hFF)) begin
        $display("word %0d: %h last %0d, expected %h", checked, out_data, out_last, word);
        errors++;
      end
    end
  end

  // Bins

  // Engine 0 gives arrival index a while engine 1 gives a + 128, on the same
  // cycle. The first round has no references, so every word is written.
  initial begin
    #1ms;
    $fatal(1, "unwrap_tb: timeout with %0d words expected", expected.size());
  end

  initial begin
    bit          first_valid;
    bit          second_valid;
    bit          engine1_on;
    logic [15:0] difference;
    bit          faded;
    int          gap;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    for (int round = 0; round < ROUNDS; round++) begin
      first_valid = round > 0 && $urandom % 5 != 0;
      second_valid = round > 0 && $urandom % 5 != 0;
      engine1_on = round < 2 || $urandom % 4 != 0;
      for (int slot = 0; slot < 256; slot++) begin
        difference = 16'($urandom);
        faded = $urandom % 8 == 0;
        expected.push_back(expected_word(slot, 2 * round, difference, faded, first_valid));
        e0_valid <= 1'b1;
        e0_index <= 8'(slot);
        e0_subsweep <= 4'(2 * round);
        e0_difference <= difference;
        e0_faded <= faded;
        e0_reference_valid <= first_valid;
        if (engine1_on) begin
          difference = 16'($urandom);
          faded = $urandom % 8 == 0;
          expected.push_back(expected_word((slot + 128) % 256, 2 * round + 1, difference, faded, second_valid));
          e1_valid <= 1'b1;
          e1_index <= 8'((slot + 128) % 256);
          e1_subsweep <= 4'(2 * round + 1);
          e1_difference <= difference;
          e1_faded <= faded;
          e1_reference_valid <= second_valid;
        end
        @(posedge clk);
        e0_valid <= 1'b0;
        e1_valid <= 1'b0;
        e0_difference <= 16'($urandom);
        e1_difference <= 16'($urandom);
        gap = ($urandom % 5 == 0) ? 1 + $urandom % 20 : 1;
        repeat (gap) @(posedge clk);
      end
    end
    wait (!busy);
    repeat (2) @(posedge clk);
    if (expected.size() != 0 || checked < ROUNDS * 256) begin
      $display("%0d words out, %0d still expected", checked, expected.size());
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "unwrap_tb: %0d errors", errors);
    end
    $display("unwrap_tb: %0d words checked, no errors", checked);
    $finish;
  end

endmodule
