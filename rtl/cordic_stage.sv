// One CORDIC vectoring iteration and its register

module cordic_stage #(
  parameter int          SHIFT     = 0,
  parameter logic [15:0] ANGLE     = 16'd0,
  parameter int          TAG_WIDTH = 12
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
  output logic signed [19:0]   out_y,
  output logic [15:0]          out_z
);

  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic               y_negative;

  assign x_shifted = in_x >>> SHIFT;
  assign y_shifted = in_y >>> SHIFT;
  assign y_negative = in_y[19];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= in_tag;
    if (y_negative) begin
      out_x <= in_x - y_shifted;
      out_y <= in_y + x_shifted;
      out_z <= in_z - ANGLE;
    end else begin
      out_x <= in_x + y_shifted;
      out_y <= in_y - x_shifted;
      out_z <= in_z + ANGLE;
    end
  end

endmodule
