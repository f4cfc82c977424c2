module top_merge (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic [3:0]       lane_valid,
  input  logic [3:0][127:0] lane_data,
  output logic             out_valid,
  output logic [127:0]     out_data,
  output logic             collision
);

  // input registers
  // the winner is decided ahead of them so that registers drive the wide selects
  logic [3:0]        lane_winner;
  logic [3:0]        beat_winner;
  logic              beat_several;
  logic [3:0][127:0] beat_data;

  assign lane_winner[0] = lane_valid[0];
  assign lane_winner[1] = lane_valid[1] && !lane_valid[0];
  assign lane_winner[2] = lane_valid[2] && (lane_valid[1:0] == 2'b00);
  assign lane_winner[3] = lane_valid[3] && (lane_valid[2:0] == 3'b000);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_winner <= 4'd0;
      beat_several <= 1'b0;
    end else begin
      beat_winner <= lane_winner;
      beat_several <= (lane_valid & (lane_valid - 4'd1)) != 4'd0;
    end
  end

  // loaded in every cycle to keep lo_valid off 128 enables behind the lane pins
  always_ff @(posedge core_clk) begin
    beat_data <= lane_data;
  end

  // lowest valid lane wins
  logic [127:0] winner_data;

  always_comb begin
    winner_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      winner_data = winner_data | ({128{beat_winner[lane]}} & beat_data[lane]);
    end
  end

  // output registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      collision <= 1'b0;
    end else begin
      out_valid <= beat_winner != 4'd0;
      collision <= beat_several;
    end
  end

  always_ff @(posedge core_clk) begin
    out_data <= winner_data;
  end

endmodule
