`timescale 1ns/1ps

// Partition bench at the ports of jc_subcarrier, for any FARROW_ORDER. The vectors come from
// the reference model built at the same order (tests/run_farrow_orders.py). Every cycle from
// the compare start checks lane_valid and clk_d2_out, and lane_data where a word is valid,
// with four-state compares, so an unknown output is a mismatch.
module jc_subcarrier_tb #(
  parameter int FARROW_ORDER = 1
);

  localparam int DEPTH = 16384;
  localparam int MAX_REPORTS = 8;
  localparam logic [31:0] MAGIC = 32'h4a43_0002;

  logic         clk_core;
  logic         rst_n;
  logic         div_sync;
  logic         sample_valid;
  logic [63:0]  sample_data;
  logic         est_strobe;
  logic [15:0]  est_phase;
  logic [11:0]  est_timing;
  logic         lane_valid;
  logic [127:0] lane_data;
  logic         clk_d2_out;
  logic         test_mode;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  jc_subcarrier #(
    .FARROW_ORDER (FARROW_ORDER)
  ) dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .div_sync     (div_sync),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .est_strobe   (est_strobe),
    .est_phase    (est_phase),
    .est_timing   (est_timing),
    .lane_valid   (lane_valid),
    .lane_data    (lane_data),
    .clk_d2_out   (clk_d2_out),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // meta: magic, cycles, compare start, order, valid lane cycles from the compare start
  logic [31:0]  meta [8];
  // {rst_n, div_sync, sample_valid, est_strobe, est_phase, est_timing, sample_data}
  logic [95:0]  stimulus [DEPTH];
  // {lane_valid, clk_d2_out, lane_data}
  logic [129:0] expected [DEPTH];

  initial begin
    string folder;
    int cycles;
    int compare_start;
    int words_expected;
    int words;
    int mismatches;

    for (int index = 0; index < 8; index++)
      meta[index] = '0;
    clk_core = 1'b0;
    rst_n = 1'b0;
    div_sync = 1'b0;
    sample_valid = 1'b0;
    sample_data = '0;
    est_strobe = 1'b0;
    est_phase = '0;
    est_timing = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("FARROW BENCH ERROR: no +vectors=FOLDER given");
      $finish;
    end
    $readmemh({folder, "/meta.hex"}, meta);
    if (meta[0] !== MAGIC) begin
      $display("FARROW BENCH ERROR: no vectors in %s", folder);
      $finish;
    end
    cycles = int'(meta[1]);
    compare_start = int'(meta[2]);
    words_expected = int'(meta[4]);
    if (meta[3] !== FARROW_ORDER) begin
      $display("FARROW BENCH ERROR: the vectors in %s are for order %0d, the bench is built at order %0d",
               folder, meta[3], FARROW_ORDER);
      $finish;
    end
    if (cycles < 1 || cycles > DEPTH || compare_start >= cycles) begin
      $display("FARROW BENCH ERROR: %s holds %0d cycles from %0d, beyond the bench's depth", folder, cycles,
               compare_start);
      $finish;
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, cycles - 1);

    words = 0;
    mismatches = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      // inputs change half a cycle before the edge that takes them
      {rst_n, div_sync, sample_valid, est_strobe, est_phase, est_timing, sample_data} = stimulus[cycle];
      #0.5 clk_core = 1'b1;
      #0.25;
      if (cycle >= compare_start) begin
        logic wrong;
        wrong = lane_valid !== expected[cycle][129] || clk_d2_out !== expected[cycle][128]
                || (expected[cycle][129] && lane_data !== expected[cycle][127:0]);
        if (expected[cycle][129])
          words++;
        if (wrong) begin
          mismatches++;
          if (mismatches <= MAX_REPORTS)
            $display("cycle %0d: lane_valid %b clk_d2_out %b lane_data %h, expected %b %b %h", cycle, lane_valid,
                     clk_d2_out, lane_data, expected[cycle][129], expected[cycle][128], expected[cycle][127:0]);
        end
      end
      #0.25 clk_core = 1'b0;
    end

    if (mismatches > 0)
      $display("FARROW BENCH FAIL: order %0d, %0d mismatching cycles of %0d compared", FARROW_ORDER, mismatches,
               cycles - compare_start);
    else if (words != words_expected)
      $display("FARROW BENCH ERROR: order %0d compared %0d valid lane cycles, the vectors hold %0d", FARROW_ORDER, words,
               words_expected);
    else
      $display("FARROW BENCH PASS: order %0d, %0d cycles compared, %0d valid lane cycles", FARROW_ORDER,
               cycles - compare_start, words);
    $finish;
  end

endmodule
