module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_LANE
  localparam int CHAINS = 2;
`else
  localparam int CHAINS = 18;
`endif
  localparam int PATTERN_BITS = 127;
  localparam realtime SCAN_PERIOD = 10ns;
  // Inputs change and outputs are sampled this long after the falling edge. A falling-edge flop behind
  // a rising-edge one then takes its bit half a cycle later, which the chain file's shift length counts.
  localparam realtime SETTLE = 2ns;
  localparam int MAX_REPORTS = 10;

  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // design in the shift mode, functional inputs still and resets released
`ifdef SCAN_LANE
  logic [127:0] lo_data;
  logic lo_valid;
  logic sts_aligned;
  logic sts_frame_error;
  logic sts_block_dropped;

  // the top's clock muxes give both domains the scan clock
  cde_lane dut (
    .lnk_clk           (scan_clk),
    .lnk_rst_n         (1'b1),
    .lnk_data          (32'd0),
    .lnk_frame         (1'b0),
    .core_clk          (scan_clk),
    .core_rst_n        (1'b1),
    .cfb_valid         (1'b0),
    .cfb_index         (2'd0),
    .cfb_data          (256'd0),
    .lo_valid          (lo_valid),
    .lo_data           (lo_data),
    .sts_aligned       (sts_aligned),
    .sts_frame_error   (sts_frame_error),
    .sts_block_dropped (sts_block_dropped),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
`else
  logic outx_valid;
  logic [127:0] outx_data;
  logic outy_valid;
  logic [127:0] outy_data;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  // the functional clocks are held low while the chains shift
  cde_top dut (
    .lnk0_clk   (1'b0),
    .lnk0_rst_n (1'b1),
    .lnk0_data  (32'd0),
    .lnk0_frame (1'b0),
    .lnk1_clk   (1'b0),
    .lnk1_rst_n (1'b1),
    .lnk1_data  (32'd0),
    .lnk1_frame (1'b0),
    .lnk2_clk   (1'b0),
    .lnk2_rst_n (1'b1),
    .lnk2_data  (32'd0),
    .lnk2_frame (1'b0),
    .lnk3_clk   (1'b0),
    .lnk3_rst_n (1'b1),
    .lnk3_data  (32'd0),
    .lnk3_frame (1'b0),
    .lnk4_clk   (1'b0),
    .lnk4_rst_n (1'b1),
    .lnk4_data  (32'd0),
    .lnk4_frame (1'b0),
    .lnk5_clk   (1'b0),
    .lnk5_rst_n (1'b1),
    .lnk5_data  (32'd0),
    .lnk5_frame (1'b0),
    .lnk6_clk   (1'b0),
    .lnk6_rst_n (1'b1),
    .lnk6_data  (32'd0),
    .lnk6_frame (1'b0),
    .lnk7_clk   (1'b0),
    .lnk7_rst_n (1'b1),
    .lnk7_data  (32'd0),
    .lnk7_frame (1'b0),
    .outx_valid (outx_valid),
    .outx_data  (outx_data),
    .outy_valid (outy_valid),
    .outy_data  (outy_data),
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .hclk       (1'b0),
    .hresetn    (1'b1),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // flops with an asynchronous reset, each of which must pass a chain's pattern on like any other
`ifdef SCAN_LANE
  localparam int PROBES = 3;
  localparam string PROBE_NAMES [PROBES] = '{"u_core_reset.stage[1]", "u_link_reset.stage[0]", "u_link_rx.block_count_gray[0]"};
  wire [PROBES-1:0] probe = {dut.\u_link_rx.block_count_gray[0]$_DFFE_NP0P_ .QN, dut.\u_link_reset.stage[0]$_DFF_PN0_ .QN,
                             dut.\u_core_reset.stage[1]$_DFF_PN0_ .QN};
`else
  localparam int PROBES = 3;
  localparam string PROBE_NAMES [PROBES] = '{"u_hclk_reset_sync.stage[1]", "u_ahb_regs.hresp", "u_lane3.u_core_reset.stage[1]"};
  wire [PROBES-1:0] probe = {dut.u_lane3.\u_core_reset.stage[1]$_DFF_PN0_ .QN, dut.\u_ahb_regs.hresp$_DFFE_PP0P_ .QN,
                             dut.\u_hclk_reset_sync.stage[1]$_DFF_PN0_ .QN};
`endif
  logic probe_trace [PROBES][$];

  // chain lengths from the netlist
  int flops [CHAINS];
  int lag [CHAINS];
  bit invert [CHAINS];
  int last_cycle;

  initial begin
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan: the chain file gives %0d chains, the testbench drives %0d", chains, CHAINS);
    end
    last_cycle = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("flops%0d=%%d", chain), flops[chain])
          || !$value$plusargs($sformatf("lag%0d=%%d", chain), lag[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $fatal(1, "scan: the chain file has no length of chain %0d", chain);
      end
      invert[chain] = value[0];
      if (lag[chain] < 1 || lag[chain] > flops[chain]) begin
        $fatal(1, "scan: chain %0d shifts through in %0d cycles with %0d flops", chain, lag[chain], flops[chain]);
      end
      last_cycle = (lag[chain] + PATTERN_BITS > last_cycle) ? lag[chain] + PATTERN_BITS : last_cycle;
    end
  end

  // a seven-bit maximal-length sequence for each chain, started from the chain's number
  bit pattern [CHAINS][PATTERN_BITS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [6:0] state;
      state = 7'(chain + 1);
      for (int position = 0; position < PATTERN_BITS; position++) begin
        pattern[chain][position] = state[6];
        state = {state[5:0], state[6] ^ state[5]};
      end
    end
  end

  // shift and compare
  initial begin
    int cycle;
    int errors [CHAINS];
    int reports;
    int failed;

    foreach (errors[chain]) errors[chain] = 0;
    reports = 0;
    #(SCAN_PERIOD + SETTLE);
    for (cycle = 0; cycle <= last_cycle; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - lag[chain];
        if (position >= 0 && position < PATTERN_BITS) begin
          logic expected;
          expected = pattern[chain][position] ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (reports < MAX_REPORTS) begin
              $display("scan: chain %0d bit %0d: scan_out is %b, expected %b", chain, position, scan_out[chain], expected);
              reports++;
            end
          end
        end
        scan_in[chain] = (cycle < PATTERN_BITS) ? pattern[chain][cycle] : 1'b0;
      end
      for (int index = 0; index < PROBES; index++) probe_trace[index].push_back(probe[index]);
      #(SCAN_PERIOD);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d with %0d flops, %s, %0d of %0d bits back after %0d cycles", chain, flops[chain],
               invert[chain] ? "inverting" : "not inverting", PATTERN_BITS - errors[chain], PATTERN_BITS, lag[chain]);
      if (errors[chain] != 0) failed++;
    end

    // each probe must have shown one chain's whole pattern, true or inverted, at some delay
    for (int index = 0; index < PROBES; index++) begin
      bit found;
      found = 0;
      for (int chain = 0; chain < CHAINS && !found; chain++) begin
        for (int delay = 1; delay + PATTERN_BITS <= probe_trace[index].size() && !found; delay++) begin
          for (int polarity = 0; polarity < 2 && !found; polarity++) begin
            bit match;
            match = 1;
            for (int position = 0; position < PATTERN_BITS && match; position++) begin
              if (probe_trace[index][delay + position] !== (pattern[chain][position] ^ polarity[0])) match = 0;
            end
            if (match) begin
              found = 1;
              $display("scan: %s passes the pattern on, %0d cycles in", PROBE_NAMES[index], delay);
            end
          end
        end
      end
      if (!found) begin
        $display("scan: %s does not pass a chain's pattern on", PROBE_NAMES[index]);
        failed++;
      end
    end

    if (failed != 0) begin
      $error("scan: failed, %0d chains or flops with a reset do not give the pattern back", failed);
    end else begin
      $display("scan: passed, %0d chains and %0d flops with a reset", CHAINS, PROBES);
    end
    $finish;
  end

endmodule
