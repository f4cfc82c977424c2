module lane_butterfly #(
  parameter int W = 10
) (
  input  logic                clk,
  input  logic                inverse,
  input  logic signed [W-1:0] x_real [8],
  input  logic signed [W-1:0] x_imag [8],
  output logic signed [W+3:0] y_real [8],
  output logic signed [W+3:0] y_imag [8]
);

  // stage 1 nodes
  logic signed [W:0]   diff1_real;
  logic signed [W:0]   diff1_imag;
  logic signed [W:0]   diff3_real;
  logic signed [W:0]   diff3_imag;
  logic signed [W:0]   sum_real [4];
  logic signed [W:0]   sum_imag [4];
  logic signed [W:0]   diff0_real;
  logic signed [W:0]   diff0_imag;
  logic signed [W:0]   diff2_real;
  logic signed [W:0]   diff2_imag;
  logic signed [W+1:0] odd1_real;
  logic signed [W+1:0] odd1_imag;
  logic signed [W+1:0] odd3_real;
  logic signed [W+1:0] odd3_imag;
  logic                inverse_1;

  // stage 2 nodes
  logic signed [W:0]   even_real [4];
  logic signed [W:0]   even_imag [4];
  logic signed [W:0]   odd0_real;
  logic signed [W:0]   odd0_imag;
  logic signed [W:0]   odd2_real;
  logic signed [W:0]   odd2_imag;
  logic signed [W+1:0] turned1_real;
  logic signed [W+1:0] turned1_imag;
  logic signed [W+1:0] turned3_real;
  logic signed [W+1:0] turned3_imag;
  logic                inverse_2;

  // stage 3 nodes
  logic signed [W+1:0] p_real [4];
  logic signed [W+1:0] p_imag [4];
  logic signed [W+1:0] q0_real;
  logic signed [W+1:0] q0_imag;
  logic signed [W+1:0] q2_real;
  logic signed [W+1:0] q2_imag;
  logic signed [W+2:0] q1_real;
  logic signed [W+2:0] q1_imag;
  logic signed [W+2:0] q3_real;
  logic signed [W+2:0] q3_imag;

  // r(v) = (181 v + 128) >> 8
  function automatic logic signed [W+1:0] root_half(input logic signed [W+1:0] value);
    logic signed [W+9:0] scaled;
    scaled = (W+10)'(value) * (W+10)'(181) + (W+10)'(128);
    return (W+2)'(scaled >>> 8);
  endfunction

  // stage 1, with the signed operands of t1 and t3 formed ahead
  assign diff1_real = (W+1)'(x_real[1]) - (W+1)'(x_real[5]);
  assign diff1_imag = (W+1)'(x_imag[1]) - (W+1)'(x_imag[5]);
  assign diff3_real = (W+1)'(x_real[3]) - (W+1)'(x_real[7]);
  assign diff3_imag = (W+1)'(x_imag[3]) - (W+1)'(x_imag[7]);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      sum_real[i] <= (W+1)'(x_real[i]) + (W+1)'(x_real[i+4]);
      sum_imag[i] <= (W+1)'(x_imag[i]) + (W+1)'(x_imag[i+4]);
    end
    diff0_real <= (W+1)'(x_real[0]) - (W+1)'(x_real[4]);
    diff0_imag <= (W+1)'(x_imag[0]) - (W+1)'(x_imag[4]);
    diff2_real <= (W+1)'(x_real[2]) - (W+1)'(x_real[6]);
    diff2_imag <= (W+1)'(x_imag[2]) - (W+1)'(x_imag[6]);
    if (inverse) begin
      odd1_real <= (W+2)'(diff1_real) - (W+2)'(diff1_imag);
      odd1_imag <= (W+2)'(diff1_real) + (W+2)'(diff1_imag);
      odd3_real <= -((W+2)'(diff3_real) + (W+2)'(diff3_imag));
      odd3_imag <= (W+2)'(diff3_real) - (W+2)'(diff3_imag);
    end else begin
      odd1_real <= (W+2)'(diff1_real) + (W+2)'(diff1_imag);
      odd1_imag <= (W+2)'(diff1_imag) - (W+2)'(diff1_real);
      odd3_real <= (W+2)'(diff3_imag) - (W+2)'(diff3_real);
      odd3_imag <= -((W+2)'(diff3_real) + (W+2)'(diff3_imag));
    end
    inverse_1 <= inverse;
  end

  // stage 2, where t2 of v2 is left to the adders of stage 3
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      even_real[i] <= sum_real[i];
      even_imag[i] <= sum_imag[i];
    end
    odd0_real <= diff0_real;
    odd0_imag <= diff0_imag;
    odd2_real <= diff2_real;
    odd2_imag <= diff2_imag;
    turned1_real <= root_half(odd1_real);
    turned1_imag <= root_half(odd1_imag);
    turned3_real <= root_half(odd3_real);
    turned3_imag <= root_half(odd3_imag);
    inverse_2 <= inverse_1;
  end

  // stage 3, p and q
  always_ff @(posedge clk) begin
    p_real[0] <= (W+2)'(even_real[0]) + (W+2)'(even_real[2]);
    p_imag[0] <= (W+2)'(even_imag[0]) + (W+2)'(even_imag[2]);
    p_real[1] <= (W+2)'(even_real[1]) + (W+2)'(even_real[3]);
    p_imag[1] <= (W+2)'(even_imag[1]) + (W+2)'(even_imag[3]);
    p_real[2] <= (W+2)'(even_real[0]) - (W+2)'(even_real[2]);
    p_imag[2] <= (W+2)'(even_imag[0]) - (W+2)'(even_imag[2]);
    q1_real <= (W+3)'(turned1_real) + (W+3)'(turned3_real);
    q1_imag <= (W+3)'(turned1_imag) + (W+3)'(turned3_imag);
    if (inverse_2) begin
      p_real[3] <= (W+2)'(even_imag[3]) - (W+2)'(even_imag[1]);
      p_imag[3] <= (W+2)'(even_real[1]) - (W+2)'(even_real[3]);
      q0_real <= (W+2)'(odd0_real) - (W+2)'(odd2_imag);
      q0_imag <= (W+2)'(odd0_imag) + (W+2)'(odd2_real);
      q2_real <= (W+2)'(odd0_real) + (W+2)'(odd2_imag);
      q2_imag <= (W+2)'(odd0_imag) - (W+2)'(odd2_real);
      q3_real <= (W+3)'(turned3_imag) - (W+3)'(turned1_imag);
      q3_imag <= (W+3)'(turned1_real) - (W+3)'(turned3_real);
    end else begin
      p_real[3] <= (W+2)'(even_imag[1]) - (W+2)'(even_imag[3]);
      p_imag[3] <= (W+2)'(even_real[3]) - (W+2)'(even_real[1]);
      q0_real <= (W+2)'(odd0_real) + (W+2)'(odd2_imag);
      q0_imag <= (W+2)'(odd0_imag) - (W+2)'(odd2_real);
      q2_real <= (W+2)'(odd0_real) - (W+2)'(odd2_imag);
      q2_imag <= (W+2)'(odd0_imag) + (W+2)'(odd2_real);
      q3_real <= (W+3)'(turned1_imag) - (W+3)'(turned3_imag);
      q3_imag <= (W+3)'(turned3_real) - (W+3)'(turned1_real);
    end
  end

  // stage 4, outputs X
  always_ff @(posedge clk) begin
    y_real[0] <= (W+4)'(p_real[0]) + (W+4)'(p_real[1]);
    y_imag[0] <= (W+4)'(p_imag[0]) + (W+4)'(p_imag[1]);
    y_real[4] <= (W+4)'(p_real[0]) - (W+4)'(p_real[1]);
    y_imag[4] <= (W+4)'(p_imag[0]) - (W+4)'(p_imag[1]);
    y_real[2] <= (W+4)'(p_real[2]) + (W+4)'(p_real[3]);
    y_imag[2] <= (W+4)'(p_imag[2]) + (W+4)'(p_imag[3]);
    y_real[6] <= (W+4)'(p_real[2]) - (W+4)'(p_real[3]);
    y_imag[6] <= (W+4)'(p_imag[2]) - (W+4)'(p_imag[3]);
    y_real[1] <= (W+4)'(q0_real) + (W+4)'(q1_real);
    y_imag[1] <= (W+4)'(q0_imag) + (W+4)'(q1_imag);
    y_real[5] <= (W+4)'(q0_real) - (W+4)'(q1_real);
    y_imag[5] <= (W+4)'(q0_imag) - (W+4)'(q1_imag);
    y_real[3] <= (W+4)'(q2_real) + (W+4)'(q3_real);
    y_imag[3] <= (W+4)'(q2_imag) + (W+4)'(q3_imag);
    y_real[7] <= (W+4)'(q2_real) - (W+4)'(q3_real);
    y_imag[7] <= (W+4)'(q2_imag) - (W+4)'(q3_imag);
  end

endmodule
