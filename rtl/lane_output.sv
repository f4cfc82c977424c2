module lane_output #(
  parameter int W = 10
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic                write,
  input  logic [2:0]          column,
  input  logic signed [W-1:0] sample_real [6],
  input  logic signed [W-1:0] sample_imag [6],
  output logic                lo_valid,
  output logic [127:0]        lo_data
);

  localparam logic signed [W-1:0] LARGEST = W'(127);
  localparam logic signed [W-1:0] SMALLEST = W'(-128);

  logic [7:0][15:0] reorder [6];
  logic             sending;
  logic [2:0]       beat;
  logic [127:0]     beat_data;

  function automatic logic [7:0] limit(input logic signed [W-1:0] value);
    if (value > LARGEST) begin
      return 8'h7f;
    end
    if (value < SMALLEST) begin
      return 8'h80;
    end
    return 8'(value);
  endfunction

  // reorder registers, sample 8p + q in row p - 2 and column q
  always_ff @(posedge clk) begin
    if (write) begin
      for (int row = 0; row < 6; row++) begin
        reorder[row][column] <= {limit(sample_imag[row]), limit(sample_real[row])};
      end
    end
  end

  // six beats after the last column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      beat <= 3'd0;
      lo_valid <= 1'b0;
    end else if (clear) begin
      sending <= 1'b0;
      beat <= 3'd0;
      lo_valid <= 1'b0;
    end else begin
      if (write && column == 3'd7) begin
        sending <= 1'b1;
        beat <= 3'd0;
      end else if (sending && beat == 3'd5) begin
        sending <= 1'b0;
        beat <= 3'd0;
      end else if (sending) begin
        beat <= beat + 3'd1;
      end
      lo_valid <= sending;
    end
  end

  // the beat index rests at 0, so lo_data follows row 0 while lo_valid is 0
  always_comb begin
    beat_data = reorder[0];
    for (int row = 1; row < 6; row++) begin
      if (beat == 3'(row)) begin
        beat_data = reorder[row];
      end
    end
  end

  always_ff @(posedge clk) begin
    lo_data <= beat_data;
  end

endmodule
