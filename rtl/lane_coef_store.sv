module lane_coef_store (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              cfb_valid,
  input  logic [1:0]        cfb_index,
  input  logic [255:0]      cfb_data,
  input  logic              load_first,
  input  logic              load_window,
  input  logic [2:0]        row,
  output logic [7:0][15:0]  row_bins
);

  logic         bus_valid;
  logic [1:0]   bus_index;
  logic [255:0] bus_data;
  logic         loading;
  logic         loaded;
  logic [1:0]   next_word;
  logic         take_first;
  logic         take_next;
  logic         take;
  logic [3:0]   word_enable;
  logic [3:0]   word_clock;
  logic [255:0] word [4];

  // boundary registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_index <= 2'd0;
    end else begin
      bus_valid <= cfb_valid;
      bus_index <= cfb_index;
    end
  end

  always_ff @(posedge clk) begin
    bus_data <= cfb_data;
  end

  // a group may only begin where its word 3 still falls inside the window
  assign take_first = load_first && !loaded && bus_valid && bus_index == 2'd0;
  assign take_next = load_window && loading && bus_valid && bus_index == next_word;
  assign take = take_first || take_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      loaded <= 1'b0;
      next_word <= 2'd0;
    end else if (!load_window) begin
      loading <= 1'b0;
      loaded <= 1'b0;
      next_word <= 2'd0;
    end else if (take) begin
      loading <= bus_index != 2'd3;
      loaded <= bus_index == 2'd3;
      next_word <= bus_index + 2'd1;
    end else begin
      loading <= 1'b0;
    end
  end

  // one clock gate per word
  for (genvar w = 0; w < 4; w++) begin : g_word
    assign word_enable[w] = take && bus_index == 2'(w);

    cde_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable[w]),
      .test_enable (scan_en),
      .gclk        (word_clock[w])
    );

    logic [255:0] stored;

    always_ff @(posedge word_clock[w]) begin
      stored <= bus_data;
    end

    assign word[w] = stored;
  end

  // bin row + 8 i for multiplier i
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row_bins[i] = word[i / 2][16 * (8 * (i % 2) + 32'(row)) +: 16];
    end
  end

endmodule
