module lane_block_sync (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       link_clear,
  input  logic [2:0] block_count_gray,
  input  logic       frame_error_toggle,
  output logic       block_arrived,
  output logic [1:0] block_slot,
  output logic       frame_error_pulse
);

  // crossings
  // one stage more for the count than for the link clear, so the clear of a
  // link reset always arrives before the count drops
  logic [2:0] count_gray;
  logic       error_toggle;

  cde_sync #(
    .WIDTH  (3),
    .STAGES (3)
  ) u_count_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (block_count_gray),
    .q     (count_gray)
  );

  cde_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_error_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (frame_error_toggle),
    .q     (error_toggle)
  );

  // settling after a core reset
  // the synchronizers leave reset holding zero, so nothing is compared until
  // three edges have filled every stage with link values
  logic [1:0] settle;
  logic       settled;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle <= 2'd0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  assign settled = (settle == 2'd3);

  // block detection
  logic [1:0] count_binary;
  logic [2:0] count_last;
  logic       count_loaded;

  assign count_binary[1] = count_gray[2] ^ count_gray[1];
  assign count_binary[0] = count_gray[2] ^ count_gray[1] ^ count_gray[0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_last <= 3'd0;
      count_loaded <= 1'b0;
      block_arrived <= 1'b0;
      block_slot <= 2'd0;
    end else begin
      count_last <= count_gray;
      if (link_clear) begin
        count_loaded <= 1'b0;
        block_arrived <= 1'b0;
      end else begin
        count_loaded <= settled;
        block_arrived <= settled && count_loaded && (count_gray != count_last);
      end
      if (settled) begin
        block_slot <= count_binary - 2'd1;
      end
    end
  end

  // frame errors
  // held back one edge and masked by the link clear, which crosses in as many
  // stages as the toggle
  logic error_last;
  logic error_edge;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_last <= 1'b0;
      error_edge <= 1'b0;
      frame_error_pulse <= 1'b0;
    end else begin
      error_last <= error_toggle;
      error_edge <= settled && (error_toggle != error_last);
      frame_error_pulse <= error_edge && !link_clear;
    end
  end

endmodule
