module lane_twiddle (
  input  logic               clk,
  input  logic [1:0]         pass,
  input  logic [2:0]         index,
  input  logic [7:0][15:0]   row_bins,
  output logic signed [9:0]  coefficient_real [8],
  output logic signed [9:0]  coefficient_imag [8]
);

  localparam logic [1:0] PASS_1 = 2'd0;
  localparam logic [1:0] PASS_2 = 2'd1;
  localparam logic [1:0] PASS_3 = 2'd2;

  // tc(m) = round(256 cos(2 pi m / 64)) for m = 0 to 63, evaluated in double precision.
  // The value nearest to a rounding tie is 236.513 (m = 4), so every entry is exact.
  localparam logic signed [9:0] COSINE [64] = '{
    10'sd256, 10'sd255, 10'sd251, 10'sd245, 10'sd237, 10'sd226, 10'sd213, 10'sd198,
    10'sd181, 10'sd162, 10'sd142, 10'sd121, 10'sd98, 10'sd74, 10'sd50, 10'sd25,
    10'sd0, -10'sd25, -10'sd50, -10'sd74, -10'sd98, -10'sd121, -10'sd142, -10'sd162,
    -10'sd181, -10'sd198, -10'sd213, -10'sd226, -10'sd237, -10'sd245, -10'sd251, -10'sd255,
    -10'sd256, -10'sd255, -10'sd251, -10'sd245, -10'sd237, -10'sd226, -10'sd213, -10'sd198,
    -10'sd181, -10'sd162, -10'sd142, -10'sd121, -10'sd98, -10'sd74, -10'sd50, -10'sd25,
    10'sd0, 10'sd25, 10'sd50, 10'sd74, 10'sd98, 10'sd121, 10'sd142, 10'sd162,
    10'sd181, 10'sd198, 10'sd213, 10'sd226, 10'sd237, 10'sd245, 10'sd251, 10'sd255
  };

  logic signed [9:0] next_real [8];
  logic signed [9:0] next_imag [8];
  logic [5:0]        angle [8];

  // m = i times the column or row index, never above 49
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      angle[i] = 6'(i * 32'(index));
    end
  end

  // coefficient of each multiplier for the coming product stage, ts(m) = tc(m - 16)
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      case (pass)
        PASS_1: begin
          next_real[i] = COSINE[angle[i]];
          next_imag[i] = -COSINE[angle[i] - 6'd16];
        end
        PASS_2: begin
          next_real[i] = {row_bins[i][7], row_bins[i][7:0], 1'b0};
          next_imag[i] = {row_bins[i][15], row_bins[i][15:8], 1'b0};
        end
        PASS_3: begin
          next_real[i] = COSINE[angle[i]];
          next_imag[i] = COSINE[angle[i] - 6'd16];
        end
        default: begin
          next_real[i] = 10'sd256;
          next_imag[i] = 10'sd0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      coefficient_real[i] <= next_real[i];
      coefficient_imag[i] <= next_imag[i];
    end
  end

endmodule
