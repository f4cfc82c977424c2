// the design's and the mutant's unit side by side on the same inputs
module gray_count_miter (
  input logic        lnk_clk,
  input logic        lnk_rst_n,
  input logic [31:0] lnk_data,
  input logic        lnk_frame,
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        link_clear
);

  logic [3:0]       bank_wen [2];
  logic [3:0][4:0]  bank_waddr [2];
  logic [3:0][45:0] bank_wmask [2];
  logic [3:0][45:0] bank_wdata [2];
  logic             block_arrived [2];
  logic [1:0]       block_slot [2];
  logic             frame_error_pulse [2];

  unit_link_count golden (
    .lnk_clk, .lnk_rst_n, .lnk_data, .lnk_frame, .core_clk, .core_rst_n, .link_clear,
    .bank_wen          (bank_wen[0]),
    .bank_waddr        (bank_waddr[0]),
    .bank_wmask        (bank_wmask[0]),
    .bank_wdata        (bank_wdata[0]),
    .block_arrived     (block_arrived[0]),
    .block_slot        (block_slot[0]),
    .frame_error_pulse (frame_error_pulse[0])
  );

  unit_link_count mutant (
    .lnk_clk, .lnk_rst_n, .lnk_data, .lnk_frame, .core_clk, .core_rst_n, .link_clear,
    .bank_wen          (bank_wen[1]),
    .bank_waddr        (bank_waddr[1]),
    .bank_wmask        (bank_wmask[1]),
    .bank_wdata        (bank_wdata[1]),
    .block_arrived     (block_arrived[1]),
    .block_slot        (block_slot[1]),
    .frame_error_pulse (frame_error_pulse[1])
  );

  // start from reset, with the registers that have none equal in both
  (* gclk *) logic global_clock;
  logic first = 1'b1;

  always_ff @(posedge global_clock) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!lnk_rst_n && !core_rst_n);
      assume (golden.u_link_rx.rise_data == mutant.u_link_rx.rise_data);
      assume (golden.u_link_rx.fall_data == mutant.u_link_rx.fall_data);
    end
  end

  // claim
  always_comb begin
    assert (bank_wen[0] == bank_wen[1]);
    assert (bank_waddr[0] == bank_waddr[1]);
    assert (bank_wmask[0] == bank_wmask[1]);
    assert (bank_wdata[0] == bank_wdata[1]);
    assert (block_arrived[0] == block_arrived[1]);
    assert (block_slot[0] == block_slot[1]);
    assert (frame_error_pulse[0] == frame_error_pulse[1]);
  end

  // The mutant counts c ^ {c[0], 2'b00} where the design counts c, a map that keeps the two low
  // bits and is its own inverse, so every count and Gray code of the mutant follows from the design's.
  function automatic logic [2:0] mutant_count(input logic [2:0] count);
    return count ^ {count[0], 2'b00};
  endfunction

  function automatic logic [2:0] mutant_gray(input logic [2:0] gray);
    logic [2:0] count;
    count = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
    count = mutant_count(count);
    return count ^ (count >> 1);
  endfunction

  // lemmas
  always_comb begin
    assert (mutant.u_link_rx.block_count == mutant_count(golden.u_link_rx.block_count));
    assert (mutant.u_link_rx.block_count_gray == mutant_gray(golden.u_link_rx.block_count_gray));
    assert (mutant.u_block_sync.u_count_sync.stage[0] == mutant_gray(golden.u_block_sync.u_count_sync.stage[0]));
    assert (mutant.u_block_sync.u_count_sync.stage[1] == mutant_gray(golden.u_block_sync.u_count_sync.stage[1]));
    assert (mutant.u_block_sync.u_count_sync.stage[2] == mutant_gray(golden.u_block_sync.u_count_sync.stage[2]));
    assert (mutant.u_block_sync.count_last == mutant_gray(golden.u_block_sync.count_last));

    assert (golden.u_link_rx.rise_data == mutant.u_link_rx.rise_data);
    assert (golden.u_link_rx.fall_data == mutant.u_link_rx.fall_data);
    assert (golden.u_link_rx.rise_frame == mutant.u_link_rx.rise_frame);
    assert (golden.u_link_rx.fall_frame == mutant.u_link_rx.fall_frame);
    assert (golden.u_link_rx.block_active == mutant.u_link_rx.block_active);
    assert (golden.u_link_rx.block_cycle == mutant.u_link_rx.block_cycle);
    assert (golden.u_link_rx.frame_error_toggle == mutant.u_link_rx.frame_error_toggle);
    assert (golden.u_link_rx.write_enable == mutant.u_link_rx.write_enable);
    assert (golden.u_link_rx.write_high == mutant.u_link_rx.write_high);
    assert (golden.u_link_rx.write_low == mutant.u_link_rx.write_low);
    assert (golden.u_link_rx.write_address == mutant.u_link_rx.write_address);
    assert (golden.u_block_sync.u_error_sync.stage[0] == mutant.u_block_sync.u_error_sync.stage[0]);
    assert (golden.u_block_sync.u_error_sync.stage[1] == mutant.u_block_sync.u_error_sync.stage[1]);
    assert (golden.u_block_sync.settle == mutant.u_block_sync.settle);
    assert (golden.u_block_sync.count_loaded == mutant.u_block_sync.count_loaded);
    assert (golden.u_block_sync.error_last == mutant.u_block_sync.error_last);
    assert (golden.u_block_sync.error_edge == mutant.u_block_sync.error_edge);
  end


  // states that the proof must reach, so that it is not met by assumptions that exclude them
  always_comb begin
    cover (mutant.u_link_rx.block_count == 3'd5 && block_arrived[0]);
  end

endmodule

config gray_count_proof;
  design work.gray_count_miter;
  default liblist work;
  instance gray_count_miter.golden liblist golden;
  instance gray_count_miter.mutant liblist mutant;
endconfig
