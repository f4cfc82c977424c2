module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int CHECK_CYCLES = 400;
  localparam int MAX_REPORTS = 10;
  localparam realtime LINK_HALF_PERIOD = 1.25ns;

  // ports of the design
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic [LANES-1:0] lnk_clk = '0;
  logic [LANES-1:0] lnk_rst_n = '0;
  logic [31:0]  lnk_data [LANES];
  logic [LANES-1:0] lnk_frame = '0;
  logic         outx_valid;
  logic [127:0] outx_data;
  logic         outy_valid;
  logic [127:0] outy_data;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [17:0]  scan_in = '0;
  logic [17:0]  scan_out;

  initial begin
    foreach (lnk_data[lane]) lnk_data[lane] = '0;
  end

  cde_top dut (
    .lnk0_clk   (lnk_clk[0]),
    .lnk0_rst_n (lnk_rst_n[0]),
    .lnk0_data  (lnk_data[0]),
    .lnk0_frame (lnk_frame[0]),
    .lnk1_clk   (lnk_clk[1]),
    .lnk1_rst_n (lnk_rst_n[1]),
    .lnk1_data  (lnk_data[1]),
    .lnk1_frame (lnk_frame[1]),
    .lnk2_clk   (lnk_clk[2]),
    .lnk2_rst_n (lnk_rst_n[2]),
    .lnk2_data  (lnk_data[2]),
    .lnk2_frame (lnk_frame[2]),
    .lnk3_clk   (lnk_clk[3]),
    .lnk3_rst_n (lnk_rst_n[3]),
    .lnk3_data  (lnk_data[3]),
    .lnk3_frame (lnk_frame[3]),
    .lnk4_clk   (lnk_clk[4]),
    .lnk4_rst_n (lnk_rst_n[4]),
    .lnk4_data  (lnk_data[4]),
    .lnk4_frame (lnk_frame[4]),
    .lnk5_clk   (lnk_clk[5]),
    .lnk5_rst_n (lnk_rst_n[5]),
    .lnk5_data  (lnk_data[5]),
    .lnk5_frame (lnk_frame[5]),
    .lnk6_clk   (lnk_clk[6]),
    .lnk6_rst_n (lnk_rst_n[6]),
    .lnk6_data  (lnk_data[6]),
    .lnk6_frame (lnk_frame[6]),
    .lnk7_clk   (lnk_clk[7]),
    .lnk7_rst_n (lnk_rst_n[7]),
    .lnk7_data  (lnk_data[7]),
    .lnk7_frame (lnk_frame[7]),
    .outx_valid (outx_valid),
    .outx_data  (outx_data),
    .outy_valid (outy_valid),
    .outy_data  (outy_data),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks
  always #0.5ns core_clk = ~core_clk;
  always #1ns hclk = ~hclk;

  // each link at its own phase, spread so that no two links share an edge
  for (genvar lane = 0; lane < LANES; lane++) begin : g_link
    initial begin
      #(0.37ns * lane + 0.11ns);
      forever #(LINK_HALF_PERIOD) lnk_clk[lane] = ~lnk_clk[lane];
    end
  end

  // resets, each held for its minimum length and released between edges
  initial begin
    repeat (16) @(posedge core_clk);
    #0.2ns core_rst_n = 1'b1;
  end

  initial begin
    repeat (8) @(posedge hclk);
    #0.3ns hresetn = 1'b1;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_link_reset
    initial begin
      repeat (8) @(posedge lnk_clk[lane]);
      #0.4ns lnk_rst_n[lane] = 1'b1;
    end
  end

  // control outputs on every core edge once all resets are released
  int checked = 0;
  int unknown = 0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    wait (core_rst_n && hresetn && &lnk_rst_n);
    $display("xcheck: all resets released at %0t", $realtime);
    repeat (CHECK_CYCLES) begin
      @(posedge core_clk);
      checked++;
      if ($isunknown({outx_valid, outy_valid, hreadyout, hresp, scan_out})) begin
        unknown++;
        if (unknown <= MAX_REPORTS) begin
          $display("xcheck: unknown at %0t: outx_valid %b outy_valid %b hreadyout %b hresp %b scan_out %b",
                   $realtime, outx_valid, outy_valid, hreadyout, hresp, scan_out);
        end
      end
    end

    if (unknown == 0) begin
      $display("xcheck: passed, control outputs and scan_out known on all %0d core edges", checked);
    end else begin
      $error("xcheck: failed, an output was unknown on %0d of %0d core edges", unknown, checked);
    end
    $finish;
  end

endmodule
