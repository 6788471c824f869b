// Phase unit test: CORDIC results, fade flag and reference store over four sweeps

`timescale 1ns / 1ps

module phase_tb;

  localparam int SWEEPS = 4;
  localparam int SUBSWEEP_COUNT = 3;
  localparam int SUBSWEEPS [SUBSWEEP_COUNT] = '{0, 7, 14};
  localparam logic [15:0] FADE_FLOOR = 16'd3000;
  localparam int ANGLES [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [7:0]  in_index = '0;
  logic [3:0]  in_subsweep = '0;
  logic [15:0] in_real = '0;
  logic [15:0] in_imag = '0;
  logic        clear_references = 1'b0;
  logic        out_valid;
  logic [7:0]  out_index;
  logic [3:0]  out_subsweep;
  logic [15:0] out_difference;
  logic        out_faded;
  logic        out_reference_valid;
  logic [7:0]  reference_valid;
  logic        busy;

  always #3.846 clk = ~clk;

  phase_unit u_dut (
    .clk,
    .rst_n,
    .test_mode  (1'b0),
    .in_valid,
    .in_index,
    .in_subsweep,
    .in_real,
    .in_imag,
    .fade_floor (FADE_FLOOR),
    .clear_references,
    .out_valid,
    .out_index,
    .out_subsweep,
    .out_difference,
    .out_faded,
    .out_reference_valid,
    .reference_valid,
    .busy
  );

  // Reference CORDIC

  function automatic void reference_cordic(input int re, input int im, output int phase, output int magnitude);
    int x;
    int y;
    int z;
    int next_x;
    x = re * 4;
    y = im * 4;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        next_x = x + (y >>> i);
        y = y - (x >>> i);
        z = z + ANGLES[i];
      end else begin
        next_x = x - (y >>> i);
        y = y + (x >>> i);
        z = z - ANGLES[i];
      end
      x = next_x;
    end
    phase = z & 16'hFFFF;
    magnitude = x >>> 3;
  endfunction

  // Expected results

  typedef struct {
    int index;
    int subsweep;
    int phase;
    int magnitude;
    bit reference_valid;
    int difference;
  } bin_t;

  bin_t expected_cordic [$];
  bin_t expected_output [$];
  int   previous_phase [16][256];
  bit   slot_done [8];
  int   errors = 0;
  int   checked = 0;
  int   vector_file = 0;
  int   store_reads = 0;
  int   store_writes = 0;

  // Bin source

  // With +vectors=FILE the bins come from lines "real imag phase magnitude",
  // and the file's results are checked as well as our own.
  task automatic next_bin(input int index, output int re, output int im, output int file_phase, output int file_magnitude);
    int corner_real [8] = '{-32768, -32768, 32767, 0, -1, 0, -32768, 1};
    int corner_imag [8] = '{-32768, 32767, -32768, 0, 0, -1, 0, 0};
    file_phase = -1;
    file_magnitude = -1;
    if (vector_file != 0 && $fscanf(vector_file, "%d %d %d %d", re, im, file_phase, file_magnitude) == 4) begin
      return;
    end
    if (index < 8) begin
      re = corner_real[index];
      im = corner_imag[index];
    end else begin
      re = $signed(16'($urandom)) >>> ($urandom % 12);
      im = $signed(16'($urandom)) >>> ($urandom % 12);
    end
  endtask

  task automatic send_subsweep(input int subsweep, input int clear_index);
    int re;
    int im;
    int file_phase;
    int file_magnitude;
    int gap;
    bit reference_valid;
    bin_t bin;
    reference_valid = slot_done[subsweep / 2];
    for (int index = 0; index < 256; index++) begin
      next_bin(index, re, im, file_phase, file_magnitude);
      bin.index = index;
      bin.subsweep = subsweep;
      reference_cordic(re, im, bin.phase, bin.magnitude);
      if (file_phase >= 0 && (file_phase != bin.phase || file_magnitude != bin.magnitude)) begin
        $display("vector %0d %0d: file gives %0d %0d, reference %0d %0d", re, im, file_phase, file_magnitude, bin.phase, bin.magnitude);
        errors++;
      end
      bin.reference_valid = reference_valid;
      bin.difference = (bin.phase - previous_phase[subsweep][index]) & 16'hFFFF;
      previous_phase[subsweep][index] = bin.phase;
      expected_cordic.push_back(bin);
      expected_output.push_back(bin);
      in_valid <= 1'b1;
      in_index <= 8'(index);
      in_subsweep <= 4'(subsweep);
      in_real <= 16'(re);
      in_imag <= 16'(im);
      if (index == clear_index) begin
        clear_references <= 1'b1;
        slot_done = '{default: 1'b0};
      end
      @(posedge clk);
      in_valid <= 1'b0;
      clear_references <= 1'b0;
      in_real <= 16'($urandom);
      in_imag <= 16'($urandom);
      gap = ($urandom % 6 == 0) ? 1 + $urandom % 40 : 1;
      repeat (gap) @(posedge clk);
    end
  endtask

  // Checks

  always @(posedge clk) begin
    bin_t bin;
    if (u_dut.result_valid) begin
      bin = expected_cordic.pop_front();
      if (u_dut.result_phase != 16'(bin.phase) || u_dut.result_magnitude != 16'(bin.magnitude)) begin
        $display("cordic bin %0d: phase %0d magnitude %0d, expected %0d %0d", bin.index, u_dut.result_phase, u_dut.result_magnitude, bin.phase, bin.magnitude);
        errors++;
      end
    end
    if (out_valid) begin
      bin = expected_output.pop_front();
      checked++;
      if (out_index != 8'(bin.index) || out_subsweep != 4'(bin.subsweep) || out_reference_valid != bin.reference_valid || out_faded != (bin.magnitude < FADE_FLOOR)) begin
        $display("bin %0d of sub-sweep %0d: index %0d sub-sweep %0d reference %0d faded %0d", bin.index, bin.subsweep, out_index, out_subsweep, out_reference_valid, out_faded);
        errors++;
      end
      if (bin.reference_valid && out_difference != 16'(bin.difference)) begin
        $display("bin %0d of sub-sweep %0d: difference %0d, expected %0d", bin.index, bin.subsweep, out_difference, bin.difference);
        errors++;
      end
    end
    if (u_dut.store_enable) begin
      if (u_dut.store_write) begin
        store_writes++;
      end else begin
        store_reads++;
      end
    end
  end

  // Sequence

  initial begin
    #2ms;
    $fatal(1, "phase_tb: timeout with %0d bins expected", expected_output.size());
  end

  initial begin
    string vector_path;
    if ($value$plusargs("vectors=%s", vector_path)) begin
      vector_file = $fopen(vector_path, "r");
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      // The third sweep clears the references halfway through its first
      // sub-sweep, which keeps the bit it had at bin 0.
      for (int s = 0; s < SUBSWEEP_COUNT; s++) begin
        send_subsweep(SUBSWEEPS[s], (sweep == 2 && s == 0) ? 128 : -1);
      end
      wait (!busy);
      @(posedge clk);
      for (int s = 0; s < SUBSWEEP_COUNT; s++) begin
        slot_done[SUBSWEEPS[s] / 2] = 1'b1;
      end
      for (int slot = 0; slot < 8; slot++) begin
        if (reference_valid[slot] != slot_done[slot]) begin
          $display("sweep %0d: reference-valid bit %0d is %0d", sweep, slot, reference_valid[slot]);
          errors++;
        end
      end
    end
    if (store_reads != SWEEPS * SUBSWEEP_COUNT * 64 || store_writes != store_reads) begin
      $display("store: %0d reads and %0d writes", store_reads, store_writes);
      errors++;
    end
    if (checked != SWEEPS * SUBSWEEP_COUNT * 256 || expected_output.size() != 0) begin
      $display("%0d bins out, %0d still expected", checked, expected_output.size());
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "phase_tb: %0d errors", errors);
    end
    $display("phase_tb: %0d bins checked, no errors", checked);
    $finish;
  end

endmodule
