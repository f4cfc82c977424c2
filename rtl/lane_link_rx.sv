module lane_link_rx (
  input  logic                  lnk_clk,
  input  logic                  lnk_rst_n,
  input  logic [31:0]           lnk_data,
  input  logic                  lnk_frame,
  output logic [3:0]            bank_wen,
  output logic [3:0][4:0]       bank_waddr,
  output logic [3:0][45:0]      bank_wmask,
  output logic [3:0][45:0]      bank_wdata,
  output logic [2:0]            block_count_gray,
  output logic                  frame_error_toggle
);

  // capture registers, kept to the 66 flops at the link pins
  logic [31:0] rise_data;
  logic        rise_frame;
  logic [31:0] fall_data;
  logic        fall_frame;

  always_ff @(posedge lnk_clk) begin
    rise_data <= lnk_data;
  end

  always_ff @(posedge lnk_clk or negedge lnk_rst_n) begin
    if (!lnk_rst_n) begin
      rise_frame <= 1'b0;
    end else begin
      rise_frame <= lnk_frame;
    end
  end

  always_ff @(negedge lnk_clk) begin
    fall_data <= lnk_data;
  end

  always_ff @(negedge lnk_clk or negedge lnk_rst_n) begin
    if (!lnk_rst_n) begin
      fall_frame <= 1'b0;
    end else begin
      fall_frame <= lnk_frame;
    end
  end

  // framing
  // each falling edge settles the frame bits of the previous falling edge and
  // of the rising edge just captured. the bit of its own edge is seen a cycle
  // later, so the 32nd edge completes its block even if it carries a frame
  logic       block_active;
  logic [3:0] block_cycle;
  logic [2:0] block_count;
  logic       block_continues;
  logic       block_active_next;
  logic [3:0] block_cycle_next;
  logic       block_complete;
  logic       frame_error;
  logic [2:0] block_count_next;

  assign block_continues = block_active && (block_cycle != 4'd15) && !fall_frame;
  assign frame_error = fall_frame || (rise_frame && block_continues);
  assign block_active_next = rise_frame || block_continues;
  assign block_cycle_next = rise_frame ? 4'd0 : block_cycle + 4'd1;
  assign block_complete = block_active_next && (block_cycle_next == 4'd15);
  assign block_count_next = block_count + 3'd1;

  always_ff @(negedge lnk_clk or negedge lnk_rst_n) begin
    if (!lnk_rst_n) begin
      block_active <= 1'b0;
      block_cycle <= 4'd0;
      block_count <= 3'd0;
      block_count_gray <= 3'd0;
      frame_error_toggle <= 1'b0;
    end else begin
      block_active <= block_active_next;
      block_cycle <= block_cycle_next;
      if (block_complete) begin
        block_count <= block_count_next;
        block_count_gray <= block_count_next ^ (block_count_next >> 1);
      end
      if (frame_error) begin
        frame_error_toggle <= ~frame_error_toggle;
      end
    end
  end

  // bank write controls
  // launched on the falling edge, a half-cycle path to the bank write ports
  logic            write_enable;
  logic            write_high;
  logic            write_low;
  logic [3:0][4:0] write_address;

  always_ff @(negedge lnk_clk or negedge lnk_rst_n) begin
    if (!lnk_rst_n) begin
      write_enable <= 1'b0;
      write_high <= 1'b0;
      write_low <= 1'b1;
      write_address <= '0;
    end else begin
      write_enable <= block_active_next;
      write_high <= block_cycle_next[3];
      write_low <= !block_cycle_next[3];
      for (int bank = 0; bank < 4; bank++) begin
        write_address[bank] <= {block_count[1:0], block_cycle_next[0], 2'(bank) - block_cycle_next[2:1]};
      end
    end
  end

  // bank k takes sample (k - a) mod 4 of the cycle, which is also its address mod 4
  logic [3:0][15:0] cycle_sample;
  logic [3:0][15:0] bank_sample;

  assign cycle_sample[0] = rise_data[15:0];
  assign cycle_sample[1] = rise_data[31:16];
  assign cycle_sample[2] = fall_data[15:0];
  assign cycle_sample[3] = fall_data[31:16];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_sample[bank] = cycle_sample[write_address[bank][1:0]];
    assign bank_wen[bank] = write_enable;
    assign bank_waddr[bank] = write_address[bank];
    assign bank_wmask[bank] = {{23{write_high}}, {23{write_low}}};
    assign bank_wdata[bank] = {7'd0, bank_sample[bank], 7'd0, bank_sample[bank]};
  end

endmodule
