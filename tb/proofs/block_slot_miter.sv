// the design's and the mutant's unit side by side on the same inputs
module block_slot_miter (
  input logic             core_clk,
  input logic             core_rst_n,
  input logic             link_clear,
  input logic [2:0]       block_count_gray,
  input logic             frame_error_toggle,
  input logic             lnk_clk,
  input logic [3:0]       bank_wen,
  input logic [3:0][4:0]  bank_waddr,
  input logic [3:0][45:0] bank_wmask,
  input logic [3:0][45:0] bank_wdata
);

  logic             sts_frame_error [2];
  logic [3:0][45:0] input_rdata [2];
  logic             work_read_enable [2];
  logic [4:0]       work_read_address [2];
  logic             fetch_input [2];
  logic [1:0]       rotate_pass [2];
  logic [1:0]       rotate_offset [2];
  logic [1:0]       coefficient_pass [2];
  logic [2:0]       coefficient_index [2];
  logic             round_two [2];
  logic             write_valid [2];
  logic [1:0]       write_pass [2];
  logic [2:0]       write_index [2];
  logic             upper_valid [2];
  logic [1:0]       upper_pass [2];
  logic [2:0]       upper_index [2];
  logic             load_first [2];
  logic             load_window [2];
  logic             sts_aligned [2];
  logic             sts_block_dropped [2];

  unit_block_slot golden (
    .core_clk, .core_rst_n, .link_clear, .block_count_gray, .frame_error_toggle,
    .lnk_clk, .bank_wen, .bank_waddr, .bank_wmask, .bank_wdata,
    .sts_frame_error   (sts_frame_error[0]),
    .input_rdata       (input_rdata[0]),
    .work_read_enable  (work_read_enable[0]),
    .work_read_address (work_read_address[0]),
    .fetch_input       (fetch_input[0]),
    .rotate_pass       (rotate_pass[0]),
    .rotate_offset     (rotate_offset[0]),
    .coefficient_pass  (coefficient_pass[0]),
    .coefficient_index (coefficient_index[0]),
    .round_two         (round_two[0]),
    .write_valid       (write_valid[0]),
    .write_pass        (write_pass[0]),
    .write_index       (write_index[0]),
    .upper_valid       (upper_valid[0]),
    .upper_pass        (upper_pass[0]),
    .upper_index       (upper_index[0]),
    .load_first        (load_first[0]),
    .load_window       (load_window[0]),
    .sts_aligned       (sts_aligned[0]),
    .sts_block_dropped (sts_block_dropped[0])
  );

  unit_block_slot mutant (
    .core_clk, .core_rst_n, .link_clear, .block_count_gray, .frame_error_toggle,
    .lnk_clk, .bank_wen, .bank_waddr, .bank_wmask, .bank_wdata,
    .sts_frame_error   (sts_frame_error[1]),
    .input_rdata       (input_rdata[1]),
    .work_read_enable  (work_read_enable[1]),
    .work_read_address (work_read_address[1]),
    .fetch_input       (fetch_input[1]),
    .rotate_pass       (rotate_pass[1]),
    .rotate_offset     (rotate_offset[1]),
    .coefficient_pass  (coefficient_pass[1]),
    .coefficient_index (coefficient_index[1]),
    .round_two         (round_two[1]),
    .write_valid       (write_valid[1]),
    .write_pass        (write_pass[1]),
    .write_index       (write_index[1]),
    .upper_valid       (upper_valid[1]),
    .upper_pass        (upper_pass[1]),
    .upper_index       (upper_index[1]),
    .load_first        (load_first[1]),
    .load_window       (load_window[1]),
    .sts_aligned       (sts_aligned[1]),
    .sts_block_dropped (sts_block_dropped[1])
  );

  // start from reset
  (* gclk *) logic global_clock;
  logic first = 1'b1;

  always_ff @(posedge global_clock) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!core_rst_n);
    end
  end

  // claim
  // The banks are black boxes here, so input_rdata is judged by block_slot_bank_miter from the
  // enable and the address on enabled reads, which are proven here.
  always_comb begin
    assert (sts_frame_error[0] == sts_frame_error[1]);
    assert (work_read_enable[0] == work_read_enable[1]);
    assert (work_read_address[0] == work_read_address[1]);
    assert (fetch_input[0] == fetch_input[1]);
    assert (rotate_pass[0] == rotate_pass[1]);
    assert (rotate_offset[0] == rotate_offset[1]);
    assert (coefficient_pass[0] == coefficient_pass[1]);
    assert (coefficient_index[0] == coefficient_index[1]);
    assert (round_two[0] == round_two[1]);
    assert (write_valid[0] == write_valid[1]);
    assert (write_pass[0] == write_pass[1]);
    assert (write_index[0] == write_index[1]);
    assert (upper_valid[0] == upper_valid[1]);
    assert (upper_pass[0] == upper_pass[1]);
    assert (upper_index[0] == upper_index[1]);
    assert (load_first[0] == load_first[1]);
    assert (load_window[0] == load_window[1]);
    assert (sts_aligned[0] == sts_aligned[1]);
    assert (sts_block_dropped[0] == sts_block_dropped[1]);
  end

  // lemmas
  // The mutant's slot may differ only until the first load after a core reset, which comes in the
  // edge that sets count_loaded and before any block can arrive. Every later reader takes the slot
  // through pending_slot or timer_slot.
  always_comb begin
    if (golden.u_block_sync.count_loaded || golden.u_block_sync.block_arrived) begin
      assert (golden.u_block_sync.block_slot == mutant.u_block_sync.block_slot);
    end
    if (golden.u_sequencer.input_read_enable) begin
      assert (golden.u_sequencer.input_read_address == mutant.u_sequencer.input_read_address);
    end

    assert (golden.u_block_sync.u_count_sync.stage[0] == mutant.u_block_sync.u_count_sync.stage[0]);
    assert (golden.u_block_sync.u_count_sync.stage[1] == mutant.u_block_sync.u_count_sync.stage[1]);
    assert (golden.u_block_sync.u_count_sync.stage[2] == mutant.u_block_sync.u_count_sync.stage[2]);
    assert (golden.u_block_sync.u_error_sync.stage[0] == mutant.u_block_sync.u_error_sync.stage[0]);
    assert (golden.u_block_sync.u_error_sync.stage[1] == mutant.u_block_sync.u_error_sync.stage[1]);
    assert (golden.u_block_sync.settle == mutant.u_block_sync.settle);
    assert (golden.u_block_sync.count_last == mutant.u_block_sync.count_last);
    assert (golden.u_block_sync.count_loaded == mutant.u_block_sync.count_loaded);
    assert (golden.u_block_sync.block_arrived == mutant.u_block_sync.block_arrived);
    assert (golden.u_block_sync.error_last == mutant.u_block_sync.error_last);
    assert (golden.u_block_sync.error_edge == mutant.u_block_sync.error_edge);

    assert (golden.u_sequencer.phase == mutant.u_sequencer.phase);
    assert (golden.u_sequencer.aligned == mutant.u_sequencer.aligned);
    assert (golden.u_sequencer.pending == mutant.u_sequencer.pending);
    assert (golden.u_sequencer.pending_slot == mutant.u_sequencer.pending_slot);
    assert (golden.u_sequencer.timer_active == mutant.u_sequencer.timer_active);
    assert (golden.u_sequencer.timer_step == mutant.u_sequencer.timer_step);
    assert (golden.u_sequencer.timer_slot == mutant.u_sequencer.timer_slot);
    assert (golden.u_sequencer.input_read_enable == mutant.u_sequencer.input_read_enable);
    assert (golden.u_sequencer.stage_valid == mutant.u_sequencer.stage_valid);
    assert (golden.u_sequencer.stage_pass == mutant.u_sequencer.stage_pass);
    assert (golden.u_sequencer.stage_index == mutant.u_sequencer.stage_index);
  end


  // states that the proof must reach, so that it is not met by assumptions that exclude them
  always_comb begin
    cover (golden.u_block_sync.block_slot != mutant.u_block_sync.block_slot && golden.u_block_sync.settle == 2'd3);
    cover (golden.u_sequencer.input_read_enable && golden.u_sequencer.input_read_address[4:3] == 2'd2);
  end

endmodule

// the input bank's read register, which must depend on the read address only on an enabled read
module block_slot_bank_miter (
  input logic        wclk,
  input logic        wen,
  input logic [4:0]  waddr,
  input logic [45:0] wmask,
  input logic [45:0] wdata,
  input logic        rclk,
  input logic        ren,
  input logic [4:0]  raddr [2]
);

  logic [45:0] rdata [2];

  cde_regfile_32x46 golden (
    .wclk, .wen, .waddr, .wmask, .wdata, .rclk, .ren,
    .raddr (raddr[0]),
    .rdata (rdata[0])
  );

  cde_regfile_32x46 mutant (
    .wclk, .wen, .waddr, .wmask, .wdata, .rclk, .ren,
    .raddr (raddr[1]),
    .rdata (rdata[1])
  );

  // start with equal contents
  (* gclk *) logic global_clock;
  logic first = 1'b1;

  always_ff @(posedge global_clock) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (rdata[0] == rdata[1]);
    end
    if (ren) begin
      assume (raddr[0] == raddr[1]);
    end
  end

  for (genvar word = 0; word < 32; word++) begin : g_word
    always_comb begin
      if (first) begin
        assume (golden.u_bank.memory[word] == mutant.u_bank.memory[word]);
      end
      assert (golden.u_bank.memory[word] == mutant.u_bank.memory[word]);
    end
  end

  // claim
  always_comb begin
    assert (rdata[0] == rdata[1]);
  end

  // states that the proof must reach
  always_comb begin
    cover (!ren && raddr[0] != raddr[1] && rdata[0] != 46'd0);
  end

endmodule

config block_slot_proof;
  design work.block_slot_miter;
  default liblist work;
  instance block_slot_miter.golden liblist golden;
  instance block_slot_miter.mutant liblist mutant;
endconfig

config block_slot_bank_proof;
  design work.block_slot_bank_miter;
  default liblist golden;
endconfig
