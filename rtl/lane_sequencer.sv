module lane_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       block_arrived,
  input  logic [1:0] block_slot,
  output logic       input_read_enable,
  output logic [4:0] input_read_address,
  output logic       work_read_enable,
  output logic [4:0] work_read_address,
  output logic       fetch_input,
  output logic [1:0] rotate_pass,
  output logic [1:0] rotate_offset,
  output logic [1:0] coefficient_pass,
  output logic [2:0] coefficient_index,
  output logic       round_two,
  output logic       write_valid,
  output logic [1:0] write_pass,
  output logic [2:0] write_index,
  output logic       upper_valid,
  output logic [1:0] upper_pass,
  output logic [2:0] upper_index,
  output logic       load_first,
  output logic       load_window,
  output logic       sts_aligned,
  output logic       sts_block_dropped
);

  localparam logic [1:0] PASS_1 = 2'd0;
  localparam logic [1:0] PASS_2 = 2'd1;
  localparam logic [1:0] PASS_3 = 2'd2;
  localparam logic [1:0] PASS_4 = 2'd3;

  localparam logic [5:0] LAST_PHASE = 6'd39;
  localparam logic [5:0] LAST_STEP = 6'd55;
  localparam int STAGES = 10;

  logic [5:0]       phase;
  logic             aligned;
  logic             pending;
  logic [1:0]       pending_slot;
  logic             early;
  logic             on_time;
  logic             late;
  logic             accept;
  logic             drop;
  logic             start;
  logic [1:0]       start_slot;
  logic             next_timer;

  logic [1:0]       timer_active;
  logic [1:0][5:0]  timer_step;
  logic [1:0][1:0]  timer_slot;

  logic             issue_valid;
  logic [1:0]       issue_pass;
  logic [2:0]       issue_index;
  logic [1:0]       issue_slot;

  logic [STAGES:0]       stage_valid;
  logic [STAGES:0][1:0]  stage_pass;
  logic [STAGES:0][2:0]  stage_index;

  // a block on time is seen at phase 0, and its first issue is registered at the end of phase 1
  assign early = phase == LAST_PHASE;
  assign on_time = phase == 6'd0;
  assign late = phase == 6'd1;
  assign accept = block_arrived && (!aligned || early || on_time);
  assign drop = block_arrived && aligned && !(early || on_time || late);
  assign start = late && aligned && (pending || block_arrived);
  assign start_slot = pending ? pending_slot : block_slot;
  assign next_timer = timer_active[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 6'd0;
      aligned <= 1'b0;
      pending <= 1'b0;
      pending_slot <= 2'd0;
      sts_block_dropped <= 1'b0;
    end else if (clear) begin
      aligned <= 1'b0;
      pending <= 1'b0;
      sts_block_dropped <= 1'b0;
    end else begin
      if (block_arrived && (!aligned || drop)) begin
        phase <= 6'd1;
      end else if (early) begin
        phase <= 6'd0;
      end else begin
        phase <= phase + 6'd1;
      end
      if (block_arrived) begin
        aligned <= 1'b1;
      end
      if (accept) begin
        pending <= 1'b1;
        pending_slot <= block_slot;
      end else if (start || drop) begin
        pending <= 1'b0;
      end
      sts_block_dropped <= drop;
    end
  end

  assign sts_aligned = aligned;

  // block timers, step c in the cycle before schedule edge c
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_active <= 2'b00;
      timer_step <= '0;
      timer_slot <= '0;
    end else if (clear) begin
      timer_active <= 2'b00;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (start && next_timer == 1'(t)) begin
          timer_active[t] <= 1'b1;
          timer_step[t] <= 6'd1;
          timer_slot[t] <= start_slot;
        end else if (timer_active[t]) begin
          timer_step[t] <= timer_step[t] + 6'd1;
          if (timer_step[t] == LAST_STEP) begin
            timer_active[t] <= 1'b0;
          end
        end
      end
    end
  end

  // pass issue decode, where the schedule never lets both timers issue at once
  always_comb begin
    issue_valid = start;
    issue_pass = PASS_1;
    issue_index = 3'd0;
    issue_slot = start_slot;
    load_window = 1'b0;
    load_first = 1'b0;
    for (int t = 0; t < 2; t++) begin
      if (timer_active[t]) begin
        if (timer_step[t] <= 6'd7) begin
          issue_valid = 1'b1;
          issue_pass = PASS_1;
          issue_index = 3'(timer_step[t]);
          issue_slot = timer_slot[t];
        end
        if (timer_step[t] >= 6'd18 && timer_step[t] <= 6'd25) begin
          issue_valid = 1'b1;
          issue_pass = PASS_2;
          issue_index = 3'(timer_step[t] - 6'd18);
        end
        if (timer_step[t] >= 6'd29 && timer_step[t] <= 6'd36) begin
          issue_valid = 1'b1;
          issue_pass = PASS_3;
          issue_index = 3'(timer_step[t] - 6'd29);
        end
        if (timer_step[t] >= 6'd48) begin
          issue_valid = 1'b1;
          issue_pass = PASS_4;
          issue_index = 3'(timer_step[t] - 6'd48);
        end
        if (timer_step[t] >= 6'd10 && timer_step[t] <= 6'd17) begin
          load_window = 1'b1;
        end
        if (timer_step[t] >= 6'd10 && timer_step[t] <= 6'd14) begin
          load_first = 1'b1;
        end
      end
    end
  end

  // bank read addresses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_read_enable <= 1'b0;
      input_read_address <= 5'd0;
      work_read_enable <= 1'b0;
      work_read_address <= 5'd0;
    end else begin
      input_read_enable <= issue_valid && !clear && issue_pass == PASS_1;
      input_read_address <= {issue_slot, issue_index};
      work_read_enable <= issue_valid && !clear && issue_pass != PASS_1;
      work_read_address <= {issue_pass - 2'd1, issue_index};
    end
  end

  // control word of each issue, carried along the datapath
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_pass <= '0;
      stage_index <= '0;
    end else begin
      stage_valid[0] <= issue_valid && !clear;
      stage_pass[0] <= issue_pass;
      stage_index[0] <= issue_index;
      for (int s = 1; s <= STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1] && !clear;
        stage_pass[s] <= stage_pass[s-1];
        stage_index[s] <= stage_index[s-1];
      end
    end
  end

  assign fetch_input = stage_pass[1] == PASS_1;
  assign rotate_pass = stage_pass[2];
  assign rotate_offset = stage_index[2][1:0];
  assign coefficient_pass = stage_pass[6];
  assign coefficient_index = stage_index[6];
  assign round_two = stage_pass[8][0];
  assign write_valid = stage_valid[9];
  assign write_pass = stage_pass[9];
  assign write_index = stage_index[9];
  assign upper_valid = stage_valid[10];
  assign upper_pass = stage_pass[10];
  assign upper_index = stage_index[10];

endmodule
