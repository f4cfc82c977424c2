// Bound into every cde_lane, so it reaches inside the design: the project's random-start runs
// compile it, and the sign-off bench, which must see the design through its pins, does not.
module gray_step_check (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       lnk_rst_n,
  input logic       link_clear,
  input logic       count_loaded,
  input logic [2:0] count_gray,
  input logic [2:0] count_last
);

  // armed once a core edge has seen each reset, since a domain that starts random may take any step
  logic core_reset_seen = 1'b0;
  logic link_reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end
    if (!lnk_rst_n) begin
      link_reset_seen <= 1'b1;
    end
    if (core_reset_seen && link_reset_seen && core_rst_n && count_loaded && !link_clear
        && !$onehot0(count_gray ^ count_last)) begin
      $display("BENCH FAIL at %0.3f ns: %m: block count went from %b to %b in one core cycle",
               $realtime, count_last, count_gray);
      $error("block count left its Gray code");
    end
  end

endmodule

bind cde_lane gray_step_check u_gray_step_check (
  .core_clk     (core_clk),
  .core_rst_n   (core_rst_n),
  .lnk_rst_n    (lnk_rst_n),
  .link_clear   (u_block_sync.link_clear),
  .count_loaded (u_block_sync.count_loaded),
  .count_gray   (u_block_sync.count_gray),
  .count_last   (u_block_sync.count_last)
);
