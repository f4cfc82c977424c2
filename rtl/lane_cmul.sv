module lane_cmul #(
  parameter int W = 10,
  parameter int DATA_WIDTH = W + 4
) (
  input  logic                         clk,
  input  logic signed [DATA_WIDTH-1:0] x_real,
  input  logic signed [DATA_WIDTH-1:0] x_imag,
  input  logic signed [9:0]            coefficient_real,
  input  logic signed [9:0]            coefficient_imag,
  input  logic                         round_two,
  input  logic                         shift_two,
  output logic signed [W-1:0]          y_real,
  output logic signed [W-1:0]          y_imag
);

  // coefficients never exceed 256 in magnitude
  localparam int PRODUCT_WIDTH = DATA_WIDTH + 9;
  localparam int SUM_WIDTH = DATA_WIDTH + 10;
  localparam int ROUNDED_WIDTH = DATA_WIDTH + 1;

  localparam logic signed [SUM_WIDTH-1:0] HALF_AT_ONE = SUM_WIDTH'(256);
  localparam logic signed [SUM_WIDTH-1:0] HALF_AT_TWO = SUM_WIDTH'(512);
  localparam logic signed [ROUNDED_WIDTH-1:0] LARGEST = ROUNDED_WIDTH'((1 << (W - 1)) - 1);
  localparam logic signed [ROUNDED_WIDTH-1:0] SMALLEST = ROUNDED_WIDTH'(-(1 << (W - 1)));

  logic signed [PRODUCT_WIDTH-1:0] real_by_real;
  logic signed [PRODUCT_WIDTH-1:0] imag_by_imag;
  logic signed [PRODUCT_WIDTH-1:0] real_by_imag;
  logic signed [PRODUCT_WIDTH-1:0] imag_by_real;
  logic signed [SUM_WIDTH-1:0]     half;
  logic signed [SUM_WIDTH-1:0]     sum_real;
  logic signed [SUM_WIDTH-1:0]     sum_imag;
  logic signed [ROUNDED_WIDTH-1:0] rounded_real;
  logic signed [ROUNDED_WIDTH-1:0] rounded_imag;
  logic signed [ROUNDED_WIDTH-1:0] scaled_real;
  logic signed [ROUNDED_WIDTH-1:0] scaled_imag;

  function automatic logic signed [W-1:0] saturate(input logic signed [ROUNDED_WIDTH-1:0] value);
    if (value > LARGEST) begin
      return W'(LARGEST);
    end
    if (value < SMALLEST) begin
      return W'(SMALLEST);
    end
    return W'(value);
  endfunction

  // products
  always_ff @(posedge clk) begin
    real_by_real <= PRODUCT_WIDTH'(x_real) * PRODUCT_WIDTH'(coefficient_real);
    imag_by_imag <= PRODUCT_WIDTH'(x_imag) * PRODUCT_WIDTH'(coefficient_imag);
    real_by_imag <= PRODUCT_WIDTH'(x_real) * PRODUCT_WIDTH'(coefficient_imag);
    imag_by_real <= PRODUCT_WIDTH'(x_imag) * PRODUCT_WIDTH'(coefficient_real);
  end

  // sums with the rounding half of 2 ^ (8 + s)
  assign half = round_two ? HALF_AT_TWO : HALF_AT_ONE;
  assign sum_real = SUM_WIDTH'(real_by_real) - SUM_WIDTH'(imag_by_imag) + half;
  assign sum_imag = SUM_WIDTH'(real_by_imag) + SUM_WIDTH'(imag_by_real) + half;

  // the low nine bits are dropped for both shifts
  always_ff @(posedge clk) begin
    rounded_real <= ROUNDED_WIDTH'(sum_real >>> 9);
    rounded_imag <= ROUNDED_WIDTH'(sum_imag >>> 9);
  end

  // shift and limit
  assign scaled_real = shift_two ? rounded_real >>> 1 : rounded_real;
  assign scaled_imag = shift_two ? rounded_imag >>> 1 : rounded_imag;
  assign y_real = saturate(scaled_real);
  assign y_imag = saturate(scaled_imag);

endmodule
