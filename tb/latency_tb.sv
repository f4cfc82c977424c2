`timescale 1ns / 1ps

module latency_tb;

  `include "vectors.svh"

  localparam int LANES = 8;
  localparam int BEATS = 6;
  localparam int BLOCK_EDGES = 32;
  localparam int BLOCK_CYCLES = 16;
  localparam int TABLE_WORDS = 4;
  localparam int BLOCKS_PER_STEP = 4;
  localparam int MATCH_WINDOW = 5;
  localparam real CORE_PERIOD = 1.0;
  localparam real LINK_PERIOD = 2.5;
  localparam real HCLK_PERIOD = 2.0;
  localparam real HCLK_OFFSET = 0.3;

  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_COMMIT = 12'h004;
  localparam logic [11:0] REG_READY = 12'h008;
  localparam logic [11:0] REG_STAGE = 12'h020;

  // phase of the last beat's forwarded edge after a core edge, in ps
  localparam int STEPS = 25;
  localparam int PHASES [STEPS] = '{10, 20, 30, 50, 100, 150, 200, 250, 300, 350, 400, 450, 500,
                                    550, 600, 650, 700, 750, 800, 850, 900, 950, 970, 980, 990};

  typedef struct {
    int     lane;
    int     block;
    int     step;
    longint e0;
  } pending_t;

  logic         core_clk = 1'b1;
  logic         core_rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'd0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  wire          hready;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  wire  [17:0]  scan_out;
  logic         lnk_clk [LANES];
  logic         lnk_rst_n [LANES];
  logic [31:0]  lnk_data [LANES];
  logic         lnk_frame [LANES];
  wire          out_valid [2];
  wire  [127:0] out_data [2];

  assign hready = hreadyout;

  cde_top dut (
    .lnk0_clk   (lnk_clk[0]), .lnk0_rst_n (lnk_rst_n[0]), .lnk0_data (lnk_data[0]), .lnk0_frame (lnk_frame[0]),
    .lnk1_clk   (lnk_clk[1]), .lnk1_rst_n (lnk_rst_n[1]), .lnk1_data (lnk_data[1]), .lnk1_frame (lnk_frame[1]),
    .lnk2_clk   (lnk_clk[2]), .lnk2_rst_n (lnk_rst_n[2]), .lnk2_data (lnk_data[2]), .lnk2_frame (lnk_frame[2]),
    .lnk3_clk   (lnk_clk[3]), .lnk3_rst_n (lnk_rst_n[3]), .lnk3_data (lnk_data[3]), .lnk3_frame (lnk_frame[3]),
    .lnk4_clk   (lnk_clk[4]), .lnk4_rst_n (lnk_rst_n[4]), .lnk4_data (lnk_data[4]), .lnk4_frame (lnk_frame[4]),
    .lnk5_clk   (lnk_clk[5]), .lnk5_rst_n (lnk_rst_n[5]), .lnk5_data (lnk_data[5]), .lnk5_frame (lnk_frame[5]),
    .lnk6_clk   (lnk_clk[6]), .lnk6_rst_n (lnk_rst_n[6]), .lnk6_data (lnk_data[6]), .lnk6_frame (lnk_frame[6]),
    .lnk7_clk   (lnk_clk[7]), .lnk7_rst_n (lnk_rst_n[7]), .lnk7_data (lnk_data[7]), .lnk7_frame (lnk_frame[7]),
    .outx_valid (out_valid[0]),
    .outx_data  (out_data[0]),
    .outy_valid (out_valid[1]),
    .outy_data  (out_data[1]),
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
    .scan_clk   (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (18'd0),
    .scan_out   (scan_out)
  );

  // vectors
  logic [31:0]  link_vector [LANES][VECTOR_BLOCKS * BLOCK_EDGES];
  logic [127:0] beat_main [LANES][VECTOR_BLOCKS * BEATS];
  logic [255:0] table_word [32 * TABLE_WORDS];

  string    vector_dir = "tests/cases";
  string    corner = "unnamed";
  real      output_delay = -1.0;
  int       error_count = 0;
  int       blocks_checked = 0;
  int       step_now = -1;
  int       next_block [LANES];
  pending_t pending [LANES][$];
  logic     link_on [LANES];

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 20) begin
      $display("latency: FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // core edges at the pins fall on whole nanoseconds, edge k at k ns
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #(HCLK_OFFSET);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // vectors
  task automatic require_file(input string name);
    int handle = $fopen(name, "r");
    if (handle == 0) begin
      $display("latency: FAIL: %s cannot be read", name);
      $fatal(1, "missing vector file %s", name);
    end
    $fclose(handle);
  endtask

  task automatic read_vectors();
    logic [31:0]  link_file [VECTOR_BLOCKS * BLOCK_EDGES];
    logic [127:0] beat_file [VECTOR_BLOCKS * BEATS];
    string        name;
    for (int lane = 0; lane < LANES; lane++) begin
      name = $sformatf("%s/lane%0d_link.hex", vector_dir, lane);
      require_file(name);
      $readmemh(name, link_file);
      name = $sformatf("%s/lane%0d_table%0d.hex", vector_dir, lane, MAIN_TABLE);
      require_file(name);
      $readmemh(name, beat_file);
      link_vector[lane] = link_file;
      beat_main[lane] = beat_file;
    end
    name = $sformatf("%s/tables.hex", vector_dir);
    require_file(name);
    $readmemh(name, table_word);
  endtask

  // AHB-Lite, one transfer at a time. Inputs change 0.8 ns after an hclk edge at the pins, inside the
  // window that the input delays give around the tree's mean arrival, and outputs are sampled 0.1 ns
  // before the next edge, after the latest output delay.
  task automatic ahb_transfer(input logic [11:0] address, input logic write, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waits = 0;
    @(posedge hclk);
    #0.8;
    hsel = 1'b1;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    htrans = 2'd2;
    @(posedge hclk);
    #0.8;
    hsel = 1'b0;
    htrans = 2'd0;
    hwrite = 1'b0;
    if (write) hwdata = wdata;
    #(HCLK_PERIOD - 0.9);
    while (hreadyout !== 1'b1) begin
      if (hreadyout !== 1'b0) fail("hreadyout is unknown");
      waits++;
      if (waits > 200) begin
        fail($sformatf("transfer at %h never completed", address));
        break;
      end
      #(HCLK_PERIOD);
    end
    rdata = hrdata;
    error = hresp;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    ahb_transfer(address, 1'b1, wdata, rdata, error);
    if (error !== 1'b0) fail($sformatf("write %h to %h got an ERROR response", wdata, address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    ahb_transfer(address, 1'b0, '0, rdata, error);
    if (error !== 1'b0) fail($sformatf("read of %h got an ERROR response", address));
  endtask

  task automatic load_main_table();
    logic [31:0] rdata;
    int          polls = 0;
    do begin
      ahb_read(REG_READY, rdata);
      polls++;
    end while (rdata[0] !== 1'b1 && polls < 50);
    if (rdata[0] !== 1'b1) fail("READY never rose");
    for (int word = 0; word < TABLE_WORDS; word++) begin
      for (int part = 0; part < 8; part++) begin
        ahb_write(REG_STAGE + 12'(4 * part), table_word[TABLE_WORDS * MAIN_TABLE + word][32 * part +: 32]);
      end
      ahb_write(REG_COMMIT, 32'(word << 5 | MAIN_TABLE));
    end
    ahb_write(REG_CONTROL, 32'(MAIN_TABLE));
    polls = 0;
    do begin
      ahb_read(REG_COMMIT, rdata);
      polls++;
    end while (rdata[1:0] !== 2'b00 && polls < 50);
    if (rdata[1:0] !== 2'b00) fail($sformatf("COMMIT still reads %h", rdata));
  endtask

  // One link at the phase of this step: rising edges at start + 2.5 ns c, data and frame midway
  // between edges, a block on every 16th cycle from the lane's grid cycle once the reset is released.
  task automatic run_link(input int lane, input realtime start, input int blocks);
    int     grid = 4 * (lane % 4) + 2 * (lane / 4);
    int     first = 0;
    int     block = -1;
    int     edge_count = 0;
    int     sent = 0;
    int     tail = 5;
    realtime edge_at;
    #(start - LINK_PERIOD / 4.0 - $realtime);
    // the words of a block's last cycle reach the banks on the next rising edge, so the clock runs on
    for (int cycle = 0; sent < blocks || edge_count != 0 || tail > 0; cycle++) begin
      if (sent == blocks && edge_count == 0) tail--;
      for (int half = 0; half < 2; half++) begin
        edge_at = start + LINK_PERIOD * cycle + LINK_PERIOD / 2.0 * half;
        if (half == 0 && edge_count == 0 && first == 0 && cycle >= 12 && (cycle - grid) % BLOCK_CYCLES == 0) begin
          first = cycle;
        end
        if (half == 0 && edge_count == 0 && first != 0 && (cycle - first) % BLOCK_CYCLES == 0 && sent < blocks) begin
          block = next_block[lane];
          next_block[lane] = (next_block[lane] + 1) % VECTOR_BLOCKS;
          edge_count = BLOCK_EDGES;
        end
        #(edge_at - LINK_PERIOD / 4.0 - $realtime);
        if (edge_count > 0) begin
          lnk_data[lane] = link_vector[lane][block * BLOCK_EDGES + BLOCK_EDGES - edge_count];
          lnk_frame[lane] = edge_count == BLOCK_EDGES;
        end else begin
          lnk_data[lane] = $urandom;
          lnk_frame[lane] = 1'b0;
        end
        #(edge_at - $realtime);
        lnk_clk[lane] = half == 0;
        if (cycle == 8 && half == 1) begin
          #(LINK_PERIOD / 4.0);
          lnk_rst_n[lane] = 1'b1;
        end
        if (edge_count == 1) begin
          block_sent(lane, block, edge_at);
          sent++;
        end
        if (edge_count > 0) edge_count--;
      end
    end
    link_on[lane] = 1'b0;
  endtask

  function automatic void block_sent(input int lane, input int block, input realtime edge_at);
    longint   picoseconds = longint'($floor(edge_at * 1000.0 + 0.5));
    int       phase = int'(picoseconds % 1000);
    pending_t record;
    if (phase != PHASES[step_now]) begin
      fail($sformatf("lane %0d block %0d: last edge at phase %0d ps, not %0d", lane, block, phase, PHASES[step_now]));
    end
    record.lane = lane;
    record.block = block;
    record.step = step_now;
    record.e0 = picoseconds / 1000 + 1;
    pending[lane].push_back(record);
  endfunction

  // output check, one per polarization: the launching core edge is the one that lies the timed
  // output delay before the valid bit's rise, and each beat is sampled half a cycle after it
  task automatic check_polarization(input int pol);
    forever begin
      realtime  rise_at;
      longint   launch;
      real      seen_delay;
      int       best = -1;
      longint   best_distance = MATCH_WINDOW + 1;
      pending_t record;
      @(posedge out_valid[pol]);
      rise_at = $realtime;
      launch = longint'($floor(rise_at / CORE_PERIOD - output_delay + 0.5));
      seen_delay = rise_at - launch * CORE_PERIOD;
      if (seen_delay - output_delay > 0.15 || output_delay - seen_delay > 0.15) begin
        fail($sformatf("polarization %0d: valid rose %0.3f ns after core edge %0d, the timed output delay is %0.3f ns",
                       pol, seen_delay, launch, output_delay));
      end
      for (int lane = 4 * pol; lane < 4 * pol + 4; lane++) begin
        if (pending[lane].size() > 0) begin
          longint distance = launch - pending[lane][0].e0 - LATENCY_CYCLES;
          if (distance < 0) distance = -distance;
          if (distance < best_distance) begin
            best = lane;
            best_distance = distance;
          end
        end
      end
      if (best < 0) begin
        fail($sformatf("polarization %0d: beat at core edge %0d matches no block sent", pol, launch));
        continue;
      end
      record = pending[best].pop_front();
      for (int beat = 0; beat < BEATS; beat++) begin
        logic [127:0] expected = beat_main[best][record.block * BEATS + beat];
        #(launch * CORE_PERIOD + beat * CORE_PERIOD + output_delay + 0.5 - $realtime);
        if (out_valid[pol] !== 1'b1) begin
          fail($sformatf("lane %0d block %0d: valid low at beat %0d", best, record.block, beat));
          break;
        end
        if (out_data[pol] !== expected) begin
          fail($sformatf("lane %0d block %0d beat %0d: got %h, expected %h", best, record.block, beat,
                         out_data[pol], expected));
        end
      end
      blocks_checked++;
      $display("latency: %s phase %0d lane %0d block %0d e0 %0d launch %0d latency %0d output %0.3f",
               corner, PHASES[record.step], best, record.block, record.e0, launch, launch - record.e0, seen_delay);
    end
  endtask

  initial begin
    realtime start;
    void'($value$plusargs("vectors=%s", vector_dir));
    void'($value$plusargs("corner=%s", corner));
    if (!$value$plusargs("output_delay_ps=%f", output_delay) || output_delay <= 0.0) begin
      $display("latency: FAIL: no +output_delay_ps=PS given");
      $fatal(1, "the output delay from the core clock is needed to find the launching edge");
    end
    output_delay = output_delay / 1000.0;
    for (int lane = 0; lane < LANES; lane++) begin
      lnk_clk[lane] = 1'b0;
      lnk_rst_n[lane] = 1'b0;
      lnk_data[lane] = '0;
      lnk_frame[lane] = 1'b0;
      link_on[lane] = 1'b0;
      next_block[lane] = (5 * lane) % VECTOR_BLOCKS;
    end
    read_vectors();
    $display("latency: %s, vectors of W = %0d, table %0d, latency %0d, output delay %0.3f ns",
             corner, VECTOR_W, MAIN_TABLE, LATENCY_CYCLES, output_delay);

    // resets released a quarter cycle after a falling edge, clear of every clock edge
    #40.75;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    $display("latency: %s resets released at %0d ps", corner, longint'($realtime * 1000.0));
    #20.0;
    load_main_table();
    #100.0;

    fork
      check_polarization(0);
      check_polarization(1);
    join_none

    // Every step holds the links in reset, restarts their clocks at the new phase and sends a few
    // blocks on every lane, whose last edges (falling, at start + 38.75 ns from an even cycle) then lie
    // the step's phase after a core edge.
    for (int step = 0; step < STEPS; step++) begin
      step_now = step;
      start = $ceil($realtime + 5.0) + real'(PHASES[step]) / 1000.0 + 0.25;
      $display("latency: %s step %0d phase %0d from %0d ps", corner, step, PHASES[step], longint'($realtime * 1000.0));
      for (int lane = 0; lane < LANES; lane++) begin
        lnk_rst_n[lane] = 1'b0;
        link_on[lane] = 1'b1;
        fork
          automatic int index = lane;
          run_link(index, start, BLOCKS_PER_STEP);
        join_none
      end
      for (int lane = 0; lane < LANES; lane++) begin
        wait (link_on[lane] == 1'b0);
      end
      #((LATENCY_CYCLES + BEATS + 2 * MATCH_WINDOW) * CORE_PERIOD);
      for (int lane = 0; lane < LANES; lane++) begin
        while (pending[lane].size() > 0) begin
          automatic pending_t record = pending[lane].pop_front();
          fail($sformatf("lane %0d block %0d (phase %0d ps, e0 %0d) never appeared", lane, record.block,
                         PHASES[record.step], record.e0));
        end
      end
    end

    $display("latency: %s %0d blocks checked, %0d errors", corner, blocks_checked, error_count);
    if (blocks_checked != STEPS * LANES * BLOCKS_PER_STEP) begin
      fail($sformatf("%0d blocks checked, not %0d", blocks_checked, STEPS * LANES * BLOCKS_PER_STEP));
    end
    if (error_count == 0) begin
      $display("latency: %s passed", corner);
    end else begin
      $display("latency: %s fails", corner);
      $error("%0d errors", error_count);
    end
    $finish;
  end

endmodule
