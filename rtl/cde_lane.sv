module cde_lane #(
  parameter int W = 10
) (
  input  logic         lnk_clk,
  input  logic         lnk_rst_n,
  input  logic [31:0]  lnk_data,
  input  logic         lnk_frame,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfb_valid,
  input  logic [1:0]   cfb_index,
  input  logic [255:0] cfb_data,
  output logic         lo_valid,
  output logic [127:0] lo_data,
  output logic         sts_aligned,
  output logic         sts_frame_error,
  output logic         sts_block_dropped,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam logic [1:0] PASS_2 = 2'd1;
  localparam logic [1:0] PASS_3 = 2'd2;
  localparam logic [1:0] PASS_4 = 2'd3;
  localparam int PAD = 23 - 2 * W;

  logic                core_reset_n;
  logic                link_reset_n;
  logic                link_running;
  logic                link_clear;

  logic [3:0]          bank_wen;
  logic [3:0][4:0]     bank_waddr;
  logic [3:0][45:0]    bank_wmask;
  logic [3:0][45:0]    bank_wdata;
  logic [2:0]          block_count_gray;
  logic                frame_error_toggle;
  logic                block_arrived;
  logic [1:0]          block_slot;

  logic                input_read_enable;
  logic [4:0]          input_read_address;
  logic [3:0][45:0]    input_rdata;
  logic                work_read_enable;
  logic [4:0]          work_read_address;
  logic [3:0][45:0]    work_rdata;
  logic [3:0]          work_write_enable;
  logic [3:0][4:0]     work_write_address;
  logic [3:0][4*W-1:0] work_write_value;
  logic [3:0][45:0]    work_wdata;

  logic                fetch_input;
  logic [1:0]          rotate_pass;
  logic [1:0]          rotate_offset;
  logic [1:0]          coefficient_pass;
  logic [2:0]          coefficient_index;
  logic                round_two;
  logic                write_valid;
  logic [1:0]          write_pass;
  logic [2:0]          write_index;
  logic                upper_valid;
  logic [1:0]          upper_pass;
  logic [2:0]          upper_index;
  logic                load_first;
  logic                load_window;

  logic [2*W-1:0]      fetched [4][2];
  logic [1:0]          rotation;
  logic [1:0]          source_bank [8];
  logic                source_half [8];
  logic signed [W-1:0] butterfly_real [8];
  logic signed [W-1:0] butterfly_imag [8];
  logic                butterfly_inverse;
  logic signed [W+3:0] transform_real [8];
  logic signed [W+3:0] transform_imag [8];

  logic [7:0][15:0]    row_bins;
  logic signed [9:0]   coefficient_real [8];
  logic signed [9:0]   coefficient_imag [8];
  logic signed [W-1:0] result_real [8];
  logic signed [W-1:0] result_imag [8];
  logic [2*W-1:0]      result [8];
  logic [2*W-1:0]      held [8];
  logic [2*W-1:0]      held_twice [4];
  logic                straight;
  logic                lower;
  logic                upper;
  logic [1:0]          lower_word [4];
  logic [1:0]          upper_word [4];

  // resets and the link reset seen from the core
  cde_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  cde_reset_sync u_link_reset (
    .clk       (lnk_clk),
    .rst_in_n  (lnk_rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_reset_n)
  );

  cde_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_link_clear_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (lnk_rst_n),
    .q     (link_running)
  );

  assign link_clear = !link_running;

  // link side
  lane_link_rx u_link_rx (
    .lnk_clk            (lnk_clk),
    .lnk_rst_n          (link_reset_n),
    .lnk_data           (lnk_data),
    .lnk_frame          (lnk_frame),
    .bank_wen           (bank_wen),
    .bank_waddr         (bank_waddr),
    .bank_wmask         (bank_wmask),
    .bank_wdata         (bank_wdata),
    .block_count_gray   (block_count_gray),
    .frame_error_toggle (frame_error_toggle)
  );

  lane_block_sync u_block_sync (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .link_clear         (link_clear),
    .block_count_gray   (block_count_gray),
    .frame_error_toggle (frame_error_toggle),
    .block_arrived      (block_arrived),
    .block_slot         (block_slot),
    .frame_error_pulse  (sts_frame_error)
  );

  // input banks
  cde_regfile_32x46 u_input_bank0 (
    .wclk  (lnk_clk),
    .wen   (bank_wen[0]),
    .waddr (bank_waddr[0]),
    .wmask (bank_wmask[0]),
    .wdata (bank_wdata[0]),
    .rclk  (core_clk),
    .ren   (input_read_enable),
    .raddr (input_read_address),
    .rdata (input_rdata[0])
  );

  cde_regfile_32x46 u_input_bank1 (
    .wclk  (lnk_clk),
    .wen   (bank_wen[1]),
    .waddr (bank_waddr[1]),
    .wmask (bank_wmask[1]),
    .wdata (bank_wdata[1]),
    .rclk  (core_clk),
    .ren   (input_read_enable),
    .raddr (input_read_address),
    .rdata (input_rdata[1])
  );

  cde_regfile_32x46 u_input_bank2 (
    .wclk  (lnk_clk),
    .wen   (bank_wen[2]),
    .waddr (bank_waddr[2]),
    .wmask (bank_wmask[2]),
    .wdata (bank_wdata[2]),
    .rclk  (core_clk),
    .ren   (input_read_enable),
    .raddr (input_read_address),
    .rdata (input_rdata[2])
  );

  cde_regfile_32x46 u_input_bank3 (
    .wclk  (lnk_clk),
    .wen   (bank_wen[3]),
    .waddr (bank_waddr[3]),
    .wmask (bank_wmask[3]),
    .wdata (bank_wdata[3]),
    .rclk  (core_clk),
    .ren   (input_read_enable),
    .raddr (input_read_address),
    .rdata (input_rdata[3])
  );

  // working banks, written with whole words only
  for (genvar bank = 0; bank < 4; bank++) begin : g_work_data
    assign work_wdata[bank] = {{PAD{1'b0}}, work_write_value[bank][4*W-1:2*W], {PAD{1'b0}}, work_write_value[bank][2*W-1:0]};
  end

  cde_regfile_32x46 u_work_bank0 (
    .wclk  (core_clk),
    .wen   (work_write_enable[0]),
    .waddr (work_write_address[0]),
    .wmask ({46{1'b1}}),
    .wdata (work_wdata[0]),
    .rclk  (core_clk),
    .ren   (work_read_enable),
    .raddr (work_read_address),
    .rdata (work_rdata[0])
  );

  cde_regfile_32x46 u_work_bank1 (
    .wclk  (core_clk),
    .wen   (work_write_enable[1]),
    .waddr (work_write_address[1]),
    .wmask ({46{1'b1}}),
    .wdata (work_wdata[1]),
    .rclk  (core_clk),
    .ren   (work_read_enable),
    .raddr (work_read_address),
    .rdata (work_rdata[1])
  );

  cde_regfile_32x46 u_work_bank2 (
    .wclk  (core_clk),
    .wen   (work_write_enable[2]),
    .waddr (work_write_address[2]),
    .wmask ({46{1'b1}}),
    .wdata (work_wdata[2]),
    .rclk  (core_clk),
    .ren   (work_read_enable),
    .raddr (work_read_address),
    .rdata (work_rdata[2])
  );

  cde_regfile_32x46 u_work_bank3 (
    .wclk  (core_clk),
    .wen   (work_write_enable[3]),
    .waddr (work_write_address[3]),
    .wmask ({46{1'b1}}),
    .wdata (work_wdata[3]),
    .rclk  (core_clk),
    .ren   (work_read_enable),
    .raddr (work_read_address),
    .rdata (work_rdata[3])
  );

  // schedule and control
  lane_sequencer u_sequencer (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .clear              (link_clear),
    .block_arrived      (block_arrived),
    .block_slot         (block_slot),
    .input_read_enable  (input_read_enable),
    .input_read_address (input_read_address),
    .work_read_enable   (work_read_enable),
    .work_read_address  (work_read_address),
    .fetch_input        (fetch_input),
    .rotate_pass        (rotate_pass),
    .rotate_offset      (rotate_offset),
    .coefficient_pass   (coefficient_pass),
    .coefficient_index  (coefficient_index),
    .round_two          (round_two),
    .write_valid        (write_valid),
    .write_pass         (write_pass),
    .write_index        (write_index),
    .upper_valid        (upper_valid),
    .upper_pass         (upper_pass),
    .upper_index        (upper_index),
    .load_first         (load_first),
    .load_window        (load_window),
    .sts_aligned        (sts_aligned),
    .sts_block_dropped  (sts_block_dropped)
  );

  // bank outputs, input samples sign-extended to W bits
  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int half = 0; half < 2; half++) begin
        if (fetch_input) begin
          fetched[bank][half] <= {W'($signed(input_rdata[bank][23*half+8 +: 8])), W'($signed(input_rdata[bank][23*half +: 8]))};
        end else begin
          fetched[bank][half] <= work_rdata[bank][23*half +: 2*W];
        end
      end
    end
  end

  // rotation into the butterfly inputs
  assign rotation = rotate_pass == PASS_3 ? 2'd0 : rotate_offset;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (rotate_pass[0]) begin
        source_bank[i] = 2'(i / 2) + rotation;
        source_half[i] = 1'(i % 2);
      end else begin
        source_bank[i] = 2'(i) + rotation;
        source_half[i] = 1'(i / 4);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 8; i++) begin
      butterfly_real[i] <= fetched[source_bank[i]][source_half[i]][W-1:0];
      butterfly_imag[i] <= fetched[source_bank[i]][source_half[i]][2*W-1:W];
    end
    butterfly_inverse <= rotate_pass[1];
  end

  lane_butterfly #(
    .W (W)
  ) u_butterfly (
    .clk     (core_clk),
    .inverse (butterfly_inverse),
    .x_real  (butterfly_real),
    .x_imag  (butterfly_imag),
    .y_real  (transform_real),
    .y_imag  (transform_imag)
  );

  // coefficients
  lane_coef_store u_coef_store (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .cfb_valid   (cfb_valid),
    .cfb_index   (cfb_index),
    .cfb_data    (cfb_data),
    .load_first  (load_first),
    .load_window (load_window),
    .row         (coefficient_index),
    .row_bins    (row_bins)
  );

  lane_twiddle u_twiddle (
    .clk              (core_clk),
    .pass             (coefficient_pass),
    .index            (coefficient_index),
    .row_bins         (row_bins),
    .coefficient_real (coefficient_real),
    .coefficient_imag (coefficient_imag)
  );

  // multipliers, fed with W + 4 bits from the odd butterfly outputs, which can reach 4.83 x 2^W
  for (genvar i = 0; i < 8; i++) begin : g_multiplier
    localparam int DATA_WIDTH = i % 2 == 1 ? W + 4 : W + 3;

    lane_cmul #(
      .W          (W),
      .DATA_WIDTH (DATA_WIDTH)
    ) u_cmul (
      .clk              (core_clk),
      .x_real           (transform_real[i][DATA_WIDTH-1:0]),
      .x_imag           (transform_imag[i][DATA_WIDTH-1:0]),
      .coefficient_real (coefficient_real[i]),
      .coefficient_imag (coefficient_imag[i]),
      .round_two        (round_two),
      .shift_two        (write_pass[0]),
      .y_real           (result_real[i]),
      .y_imag           (result_imag[i])
    );

    assign result[i] = {result_imag[i], result_real[i]};
  end

  // working bank writes, where the transposes pair two consecutive butterflies
  assign straight = write_valid && write_pass == PASS_2;
  assign lower = write_valid && !write_pass[0] && write_index[0];
  assign upper = upper_valid && !upper_pass[0] && upper_index[0];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      lower_word[bank] = 2'(bank) - write_index[2:1];
      upper_word[bank] = 2'(bank) - upper_index[2:1];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 8; i++) begin
      held[i] <= result[i];
    end
    for (int i = 0; i < 4; i++) begin
      held_twice[i] <= held[i+4];
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      work_write_enable <= 4'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        work_write_enable[bank] <= straight || lower || upper;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (straight) begin
        work_write_address[bank] <= {write_pass, write_index};
        work_write_value[bank] <= {result[bank+4], result[bank]};
      end else if (upper) begin
        work_write_address[bank] <= {upper_pass, 1'b1, upper_word[bank]};
        work_write_value[bank] <= {held[4+32'(upper_word[bank])], held_twice[upper_word[bank]]};
      end else begin
        work_write_address[bank] <= {write_pass, 1'b0, lower_word[bank]};
        work_write_value[bank] <= {result[3'(lower_word[bank])], held[3'(lower_word[bank])]};
      end
    end
  end

  // output reorder and beats
  lane_output #(
    .W (W)
  ) u_output (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .clear       (link_clear),
    .write       (write_valid && write_pass == PASS_4),
    .column      (write_index),
    .sample_real (result_real[2:7]),
    .sample_imag (result_imag[2:7]),
    .lo_valid    (lo_valid),
    .lo_data     (lo_data)
  );

  // scan chains are stitched in the layout
  assign scan_out = 2'b00;

endmodule
