module mde_phase_cordic (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic        step,
  input  logic [17:0] abs_re,
  input  logic [17:0] abs_im,
  input  logic        negative_re,
  input  logic        negative_im,
  input  logic        zero_im,
  output logic [21:0] magnitude,
  output logic [17:0] angle
);

  localparam logic [17:0] HALF_TURN = 18'h20000;
  localparam logic [17:0] EIGHTH_TURN = 18'h08000;

  logic signed [21:0] x;
  logic signed [21:0] y;
  logic [17:0]        z;

  function automatic logic [17:0] arctangent(input logic [3:0] i);
    case (i)
      4'd1:    arctangent = 18'd19344;
      4'd2:    arctangent = 18'd10221;
      4'd3:    arctangent = 18'd5188;
      4'd4:    arctangent = 18'd2604;
      4'd5:    arctangent = 18'd1303;
      4'd6:    arctangent = 18'd652;
      4'd7:    arctangent = 18'd326;
      4'd8:    arctangent = 18'd163;
      4'd9:    arctangent = 18'd81;
      4'd10:   arctangent = 18'd41;
      4'd11:   arctangent = 18'd20;
      default: arctangent = 18'd0;
    endcase
  endfunction

  // first micro-rotation, folded with the half turn into the right half-plane
  logic        first_up;
  logic [17:0] first_angle;
  logic [18:0] sum_abs;
  logic [21:0] im_minus_re;
  logic [21:0] re_minus_im;

  assign first_up = negative_re ? (negative_im || zero_im) : !negative_im;
  assign first_angle = (negative_re ? HALF_TURN : 18'd0) + (first_up ? EIGHTH_TURN : -EIGHTH_TURN);
  assign sum_abs = abs_re + abs_im;
  assign im_minus_re = {2'b00, abs_im, 2'b00} - {2'b00, abs_re, 2'b00};
  assign re_minus_im = {2'b00, abs_re, 2'b00} - {2'b00, abs_im, 2'b00};

  // later micro-rotations
  // The shift count and the angle step are kept here, counted from the load, so
  // that the shared iteration count and the table stay out of the adder paths.
  logic [3:0]         shift_x;
  logic [3:0]         shift_y;
  logic [17:0]        step_angle;
  logic signed [21:0] x_shifted;
  logic signed [21:0] y_shifted;

  assign x_shifted = x >>> shift_x;
  assign y_shifted = y >>> shift_y;

  logic rotation_clk;

  mde_clock_gate u_rotation_gate (
    .clk     (clk),
    .en      (load || step),
    .scan_en (scan_en),
    .gclk    (rotation_clk)
  );

  always_ff @(posedge rotation_clk)
    if (load) begin
      x <= {1'b0, sum_abs, 2'b00};
      y <= first_up ? im_minus_re : re_minus_im;
      z <= first_angle;
    end else if (!y[21]) begin
      x <= x + y_shifted;
      y <= y - x_shifted;
      z <= z + step_angle;
    end else begin
      x <= x - y_shifted;
      y <= y + x_shifted;
      z <= z - step_angle;
    end

  always_ff @(posedge rotation_clk)
    if (load) begin
      shift_x <= 4'd1;
      shift_y <= 4'd1;
      step_angle <= arctangent(4'd1);
    end else begin
      shift_x <= shift_x + 4'd1;
      shift_y <= shift_y + 4'd1;
      step_angle <= arctangent(shift_x + 4'd1);
    end

  assign magnitude = x;
  assign angle = z;

endmodule
