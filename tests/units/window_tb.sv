// Unit testbench of the window unit and its table port

`timescale 1ns / 1ps

module window_tb;

  localparam int LATENCY_STEPS = 4;
  localparam int VECTORS = 200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        step = 1'b0;
  logic [15:0] sample = 16'd0;
  logic [8:0]  position = 9'd0;
  logic        keep = 1'b0;
  logic [3:0]  subsweep = 4'd0;
  logic        table_request = 1'b0;
  logic        table_write = 1'b0;
  logic [7:0]  table_address = 8'd0;
  logic [15:0] table_write_data = 16'd0;
  logic [15:0] table_read_data;
  logic        table_done;
  logic        busy;
  logic [15:0] out_sample;
  logic [8:0]  out_position;
  logic        out_keep;
  logic [3:0]  out_subsweep;

  always #3.846 clk = ~clk;

  window dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .step             (step),
    .sample           (sample),
    .position         (position),
    .keep             (keep),
    .subsweep         (subsweep),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .table_done       (table_done),
    .busy             (busy),
    .out_sample       (out_sample),
    .out_position     (out_position),
    .out_keep         (out_keep),
    .out_subsweep     (out_subsweep)
  );

  logic [15:0] vector_fields [VECTORS * 3];
  logic [15:0] table_copy [256];
  string       vectors;

  // Expected outputs, one per step, with the model's result where known
  logic [15:0] expected_sample [$];
  logic [8:0]  expected_position [$];
  logic        expected_keep [$];
  logic [3:0]  expected_subsweep [$];
  logic        expected_known [$];

  int errors = 0;
  int writes = 0;
  int reads_checked = 0;
  int samples_checked = 0;
  int steps_taken = 0;

  function automatic logic [15:0] windowed(input logic [15:0] value, input logic [15:0] coefficient);
    logic signed [32:0] product;
    product = $signed(value) * $signed({1'b0, coefficient}) + 33'sd32768;
    return product[31:16];
  endfunction

  function automatic logic [7:0] folded(input logic [8:0] frame_position);
    return frame_position < 9'd256 ? frame_position[7:0] : 8'(9'd511 - frame_position);
  endfunction

  task automatic host_access(input logic write, input logic [7:0] address, input logic [15:0] data);
    @(negedge clk);
    table_request = 1'b1;
    table_write = write;
    table_address = address;
    table_write_data = data;
    @(negedge clk);
    table_request = 1'b0;
    table_write = 1'bx;
    table_address = 8'hxx;
    table_write_data = 16'hxxxx;
    repeat (2) @(negedge clk);
    if (!table_done) begin
      $error("table_done missing three cycles after the request");
      errors++;
    end
    if (!write) begin
      if (table_read_data !== table_copy[address]) begin
        $error("table read %0d: %h, expected %h", address, table_read_data, table_copy[address]);
        errors++;
      end
      reads_checked++;
    end else begin
      table_copy[address] = data;
      writes++;
    end
    @(negedge clk);
    if (table_done || busy) begin
      $error("table_done or busy held after an access");
      errors++;
    end
  endtask

  // One step, with an optional gap before it
  task automatic take_step(input logic [15:0] value, input logic [8:0] frame_position, input int gap,
                           input logic known);
    repeat (gap) begin
      @(negedge clk);
      step = 1'b0;
    end
    @(negedge clk);
    step = 1'b1;
    sample = value;
    position = frame_position;
    keep = 1'($urandom);
    subsweep = 4'($urandom);
    expected_sample.push_back(windowed(value, table_copy[folded(frame_position)]));
    expected_position.push_back(frame_position);
    expected_keep.push_back(keep);
    expected_subsweep.push_back(subsweep);
    expected_known.push_back(known);
  endtask

  // Steps that push the last samples out before the host changes the table.
  // Their own coefficients are read after the change, so they are not checked.
  task automatic drain_steps();
    repeat (LATENCY_STEPS) begin
      take_step(16'd0, 9'd0, 0, 1'b0);
    end
    @(negedge clk);
    step = 1'b0;
    @(negedge clk);
  endtask

  // Output checks after every step edge
  logic stepped = 1'b0;

  always @(posedge clk) begin
    stepped <= step;
    if (step) begin
      steps_taken <= steps_taken + 1;
    end
  end

  always @(negedge clk) begin
    int source;
    if (rst_n && stepped) begin
      source = steps_taken - LATENCY_STEPS;
      if (source >= 0 && expected_known[source]) begin
        if (out_sample !== expected_sample[source] || out_position !== expected_position[source]
            || out_keep !== expected_keep[source] || out_subsweep !== expected_subsweep[source]) begin
          $error("step %0d: %h %0d %b %0d, expected %h %0d %b %0d", source, out_sample, out_position,
                 out_keep, out_subsweep, expected_sample[source], expected_position[source],
                 expected_keep[source], expected_subsweep[source]);
          errors++;
        end
        samples_checked++;
      end
    end
    if (rst_n && stepped && table_done) begin
      $error("table_done during steps");
      errors++;
    end
  end

  initial begin
    int done_vectors;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "tests/cases/units";
    end
    $readmemh({vectors, "/window.hex"}, vector_fields);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Load a random table and read it back
    for (int address = 0; address < 256; address++) begin
      host_access(1'b1, 8'(address), 16'($urandom));
    end
    for (int address = 0; address < 256; address++) begin
      host_access(1'b0, 8'(address), 16'd0);
    end

    // Frames with random gaps, then random positions
    for (int frame = 0; frame < 3; frame++) begin
      for (int p = 0; p < 512; p++) begin
        take_step(16'($urandom), 9'(p), $urandom_range(99, 0) < 70 ? 0 : int'($urandom_range(5, 1)), 1'b1);
      end
    end
    for (int count = 0; count < 1000; count++) begin
      take_step(16'($urandom), 9'($urandom), $urandom_range(1, 0), 1'b1);
    end
    drain_steps();

    // The model's points, with the coefficient written at a free address
    // and read once from each half of the frame
    done_vectors = 0;
    while (done_vectors < VECTORS) begin
      int batch;
      batch = VECTORS - done_vectors < 128 ? VECTORS - done_vectors : 128;
      for (int index = 0; index < batch; index++) begin
        host_access(1'b1, 8'(index), vector_fields[(done_vectors + index) * 3 + 1]);
      end
      for (int index = 0; index < batch; index++) begin
        take_step(vector_fields[(done_vectors + index) * 3], 9'(index), 0, 1'b1);
        if (expected_sample[expected_sample.size() - 1] !== vector_fields[(done_vectors + index) * 3 + 2]) begin
          $error("window of %h by %h: %h, model %h", vector_fields[(done_vectors + index) * 3],
                 vector_fields[(done_vectors + index) * 3 + 1], expected_sample[expected_sample.size() - 1],
                 vector_fields[(done_vectors + index) * 3 + 2]);
          errors++;
        end
        take_step(vector_fields[(done_vectors + index) * 3], 9'(511 - index), 1, 1'b1);
      end
      drain_steps();
      done_vectors += batch;
    end

    repeat (4) @(negedge clk);
    $display("window_tb: %0d steps, %0d samples checked, %0d table writes, %0d reads checked",
             steps_taken, samples_checked, writes, reads_checked);
    if (errors == 0 && samples_checked > 0) begin
      $display("window_tb: PASS");
    end else begin
      $display("window_tb: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
