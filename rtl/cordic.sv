// Sixteen pipelined CORDIC vectoring iterations, one register each

module cordic #(
  parameter int TAG_WIDTH = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [19:0]   in_x,
  input  logic signed [19:0]   in_y,
  input  logic [15:0]          in_z,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [19:0]   out_x,
  output logic [15:0]          out_z,
  output logic                 busy
);

  localparam int ITERATIONS = 16;

  // round(65536 atan(2^-i) / 2 pi)
  localparam logic [15:0] ANGLES [ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  logic                 valid [ITERATIONS+1];
  logic [TAG_WIDTH-1:0] tag   [ITERATIONS+1];
  logic signed [19:0]   x     [ITERATIONS+1];
  logic signed [19:0]   y     [ITERATIONS+1];
  logic [15:0]          z     [ITERATIONS+1];
  logic [ITERATIONS-1:0] stage_valid;

  assign valid[0] = in_valid;
  assign tag[0] = in_tag;
  assign x[0] = in_x;
  assign y[0] = in_y;
  assign z[0] = in_z;

  for (genvar i = 0; i < ITERATIONS; i++) begin : g_stage
    cordic_stage #(
      .SHIFT     (i),
      .ANGLE     (ANGLES[i]),
      .TAG_WIDTH (TAG_WIDTH)
    ) u_stage (
      .clk,
      .rst_n,
      .in_valid  (valid[i]),
      .in_tag    (tag[i]),
      .in_x      (x[i]),
      .in_y      (y[i]),
      .in_z      (z[i]),
      .out_valid (valid[i+1]),
      .out_tag   (tag[i+1]),
      .out_x     (x[i+1]),
      .out_y     (y[i+1]),
      .out_z     (z[i+1])
    );

    assign stage_valid[i] = valid[i+1];
  end

  assign out_valid = valid[ITERATIONS];
  assign out_tag = tag[ITERATIONS];
  assign out_x = x[ITERATIONS];
  assign out_z = z[ITERATIONS];
  assign busy = |stage_valid;

endmodule
