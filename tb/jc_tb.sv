`timescale 1ns/1ps

module jc_tb;

  localparam int CORE_DEPTH = 16384;
  localparam int RING_DEPTH = 8192;
  localparam int LANES = 4;
  localparam int MAX_ERRORS = 8;
  localparam logic [31:0] MAGIC = 32'h4a43_0001;

  // the shortest path from the sample pins to a lane port is longer than this,
  // so no lane word can be valid this many core edges after a core reset is released
  localparam int RELEASE_QUIET = 16;

  logic clk_core;
  logic rst_core_n;
  logic div_sync;
  logic sample_valid;
  logic [255:0] sample_data;
  logic pilot_valid;
  logic [15:0] pilot_data;
  logic lane0_valid;
  logic lane1_valid;
  logic lane2_valid;
  logic lane3_valid;
  logic [127:0] lane0_data;
  logic [127:0] lane1_data;
  logic [127:0] lane2_data;
  logic [127:0] lane3_data;
  logic clk_ring;
  logic rst_ring_n;
  logic ring_in_valid;
  logic ring_in_write;
  logic [11:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_write;
  logic [11:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  jc_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .div_sync       (div_sync),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .pilot_valid    (pilot_valid),
    .pilot_data     (pilot_data),
    .lane0_valid    (lane0_valid),
    .lane1_valid    (lane1_valid),
    .lane2_valid    (lane2_valid),
    .lane3_valid    (lane3_valid),
    .lane0_data     (lane0_data),
    .lane1_data     (lane1_data),
    .lane2_data     (lane2_data),
    .lane3_data     (lane3_data),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // vectors
  logic [31:0] meta [16];
  logic [275:0] core_in [CORE_DEPTH];
  logic [515:0] lane_expect [CORE_DEPTH];
  logic [47:0] ring_in [RING_DEPTH];
  logic [47:0] ring_expect [RING_DEPTH];

  string test_name;
  real period;
  logic capture;
  int core_cycles;
  int ring_cycles;
  int compare_start;
  int ring_compare_start;
  int window_start;
  int window_end;

  int errors;
  logic finished;
  int lane_cycles_compared;
  int ring_words_compared;
  int window_words;

  logic [3:0] lane_valid;
  logic [127:0] lane_data [LANES];

  assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane_data[0] = lane0_data;
  assign lane_data[1] = lane1_data;
  assign lane_data[2] = lane2_data;
  assign lane_data[3] = lane3_data;

  // divider phase seen from the pins
  int pending_pulse;
  int governing_pulse;

  // reset tracking
  logic core_in_reset;
  logic lanes_quiet_armed;
  int core_release;
  logic ring_in_reset;
  int ring_release;

  logic [3:0] last_lane_valid;
  logic [127:0] last_lane_data [LANES];

  // $finish lets the current time step run on, so later reports must not print a second verdict
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0 && window_end > window_start) begin
      real samples_per_cycle;
      samples_per_cycle = 8.0 * window_words / (window_end - window_start);
      $display("FIGURE samples_per_cycle %0.2f", samples_per_cycle);
      $display("FIGURE window_start_ns %0.1f", window_start * period);
      $display("FIGURE window_end_ns %0.1f", window_end * period);
      if (samples_per_cycle < 16.0) begin
        $display("ERROR throughput %0.2f samples per cycle over core edges %0d to %0d, 16 required",
                 samples_per_cycle, window_start, window_end);
        errors++;
      end
    end
    $display("FIGURE cycles %0d", core_cycles);
    $display("%s: %0d valid lane cycles and %0d ring words compared, %0d errors",
             test_name, lane_cycles_compared, ring_words_compared, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic report(string message);
    if (finished)
      return;
    $display("ERROR %s: %s", test_name, message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  task automatic abort(string message);
    if (finished)
      return;
    finished = 1'b1;
    $display("ERROR %s: %s", test_name, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic logic clk_d2_edge(int edge_index);
    // in scan capture the lane registers take clk_core, so every edge is a lane clock edge
    if (capture)
      return 1'b1;
    // after a pulse sampled at edge p, clk_d2 rises at edges p+3, p+5, ...
    if (governing_pulse < 0)
      return 1'b0;
    return edge_index >= governing_pulse + 3 && (edge_index - governing_pulse) % 2 == 1;
  endfunction

  // core inputs for edge n change at t = n*T
  task automatic apply_core(int cycle);
    logic [275:0] word;
    word = core_in[cycle];
    rst_core_n = word[275];
    div_sync = word[274];
    sample_valid = word[273];
    pilot_valid = word[272];
    pilot_data = word[271:256];
    sample_data = word[255:0];
  endtask

  task automatic check_core(int edge_index);
    logic [515:0] expect_word;
    logic [275:0] input_word;
    logic changed;

    input_word = core_in[edge_index];
    expect_word = lane_expect[edge_index];

    // divider grid
    if (pending_pulse >= 0 && pending_pulse + 2 <= edge_index) begin
      governing_pulse = pending_pulse;
      pending_pulse = -1;
    end
    if (input_word[274]) begin
      if (pending_pulse >= 0)
        abort($sformatf("div_sync pulses at edges %0d and %0d are too close for this bench",
                        pending_pulse, edge_index));
      pending_pulse = edge_index;
    end

    // core reset state
    if (!input_word[275]) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        lanes_quiet_armed = 1'b0;
      end
      if (clk_d2_edge(edge_index))
        lanes_quiet_armed = 1'b1;
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_release = edge_index;
    end

    if (edge_index < compare_start) begin
      last_lane_valid = lane_valid;
      for (int lane = 0; lane < LANES; lane++)
        last_lane_data[lane] = lane_data[lane];
      return;
    end

    // lanes against the model
    for (int lane = 0; lane < LANES; lane++) begin
      logic expect_valid;
      logic [127:0] expect_data;
      expect_valid = expect_word[512 + lane];
      expect_data = expect_word[128 * lane +: 128];
      if (lane_valid[lane] !== expect_valid)
        report($sformatf("lane%0d_valid at core edge %0d is %b, expected %b",
                         lane, edge_index, lane_valid[lane], expect_valid));
      else if (expect_valid && lane_data[lane] !== expect_data)
        report($sformatf("lane%0d_data at core edge %0d is %h, expected %h",
                         lane, edge_index, lane_data[lane], expect_data));
      if (expect_valid)
        lane_cycles_compared++;
    end

    // lane words change only at clk_d2 edges
    if (governing_pulse >= 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        changed = lane_valid[lane] !== last_lane_valid[lane] || lane_data[lane] !== last_lane_data[lane];
        if (changed && !clk_d2_edge(edge_index))
          report($sformatf("lane%0d changed at core edge %0d, which is not a clk_d2 edge after the div_sync pulse at edge %0d",
                           lane, edge_index, governing_pulse));
      end
    end

    // lanes stay invalid in core reset and just after it
    if (lanes_quiet_armed && (core_in_reset || edge_index <= core_release + RELEASE_QUIET)) begin
      if (lane_valid != 4'b0000)
        report($sformatf("lane valid %b at core edge %0d, within core reset or %0d edges after its release at edge %0d",
                         lane_valid, edge_index, RELEASE_QUIET, core_release));
    end else if (!core_in_reset) begin
      lanes_quiet_armed = 1'b0;
    end

    // throughput window
    if (edge_index >= window_start && edge_index < window_end && clk_d2_edge(edge_index))
      window_words += $countones(lane_valid);

    last_lane_valid = lane_valid;
    for (int lane = 0; lane < LANES; lane++)
      last_lane_data[lane] = lane_data[lane];
  endtask

  // ring inputs for ring edge m change at the ring falling edge before it
  task automatic apply_ring(int edge_index);
    logic [47:0] word;
    word = ring_in[edge_index];
    rst_ring_n = word[46];
    ring_in_valid = word[45];
    ring_in_write = word[44];
    ring_in_addr = word[43:32];
    ring_in_data = word[31:0];
  endtask

  task automatic check_ring(int edge_index);
    logic [47:0] expect_word;
    logic [47:0] input_word;

    input_word = ring_in[edge_index];
    expect_word = ring_expect[edge_index];

    // ring reset state: edges q and q+1 after a release before edge q drop their transaction
    if (!input_word[46]) begin
      ring_in_reset = 1'b1;
    end else if (ring_in_reset) begin
      ring_in_reset = 1'b0;
      ring_release = edge_index;
    end

    if (edge_index < ring_compare_start)
      return;

    if (ring_out_valid !== expect_word[45]) begin
      report($sformatf("ring_out_valid at ring edge %0d is %b, expected %b",
                       edge_index, ring_out_valid, expect_word[45]));
    end else if (expect_word[45]) begin
      if (ring_out_write !== expect_word[44])
        report($sformatf("ring_out_write at ring edge %0d is %b, expected %b",
                         edge_index, ring_out_write, expect_word[44]));
      if (ring_out_addr !== expect_word[43:32])
        report($sformatf("ring_out_addr at ring edge %0d is %h, expected %h",
                         edge_index, ring_out_addr, expect_word[43:32]));
      if (ring_out_data !== expect_word[31:0])
        report($sformatf("ring_out_data at ring edge %0d is %h, expected %h (address %h)",
                         edge_index, ring_out_data, expect_word[31:0], expect_word[43:32]));
      ring_words_compared++;
    end

    if ((ring_in_reset || (ring_release >= 0 && edge_index <= ring_release + 1)) && ring_out_valid !== 1'b0)
      report($sformatf("ring_out_valid is %b at ring edge %0d, within ring reset or one edge after its release",
                       ring_out_valid, edge_index));
  endtask

  // clk_core rises at n*T + T/2
  task automatic drive_core_clock();
    forever begin
      #(period / 2.0);
      clk_core = ~clk_core;
    end
  endtask

  // clk_ring has ten times the core period and rises at 10*m*T + 3.25*T
  task automatic drive_ring_clock();
    #(3.25 * period);
    forever begin
      clk_ring = 1'b1;
      #(5.0 * period);
      clk_ring = 1'b0;
      #(5.0 * period);
    end
  endtask

  task automatic watchdog();
    #((core_cycles + 200) * period);
    abort("watchdog: the run did not finish");
  endtask

  // the raw resets start high and fall a quarter period later, so that the synchronizers see an edge
  task automatic run_core();
    apply_core(0);
    rst_core_n = 1'b1;
    #(period / 4.0);
    rst_core_n = core_in[0][275];
    #(period * 3.0 / 4.0);
    for (int cycle = 1; cycle <= core_cycles; cycle++) begin
      check_core(cycle - 1);
      if (cycle < core_cycles) begin
        apply_core(cycle);
        #(period);
      end
    end
  endtask

  // closing core reset pulse
  // A pulse shorter than a core cycle, released just before lane clock edge r, keeps the lane
  // registers in reset through edge r+1. In func mode the lanes also stay invalid until the reload
  // lands. In scan capture the lane registers load at every core edge while the partitions leave
  // reset two edges later, so a word from before the pulse may leave at edge r+2.
  task automatic pulse_core_reset();
    int edge_index;
    int quiet_edges;

    if (!core_in[core_cycles - 1][275] || (!capture && governing_pulse < 0) || pending_pulse >= 0) begin
      report("the vectors must end out of core reset with the dividers phased, for the closing reset pulse");
      return;
    end
    div_sync = 1'b0;

    edge_index = core_cycles;
    while (!clk_d2_edge(edge_index)) begin
      #(period);
      edge_index++;
    end

    rst_core_n = 1'b0;
    #(period / 4.0);
    rst_core_n = 1'b1;
    #(period * 3.0 / 4.0);

    quiet_edges = capture ? 2 : RELEASE_QUIET + 1;
    for (int count = 0; count < quiet_edges; count++) begin
      if (lane_valid != 4'b0000)
        report($sformatf("lane valid %b at core edge %0d, after a core reset pulse released before edge %0d",
                         lane_valid, edge_index + count, edge_index));
      #(period);
    end
  endtask

  // in scan capture clk_ring stays low and the ring inputs change with the core inputs
  task automatic run_capture();
    apply_core(0);
    apply_ring(0);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    #(period / 4.0);
    rst_core_n = core_in[0][275];
    rst_ring_n = ring_in[0][46];
    #(period * 3.0 / 4.0);
    for (int cycle = 1; cycle <= core_cycles; cycle++) begin
      check_core(cycle - 1);
      check_ring(cycle - 1);
      if (cycle < core_cycles) begin
        apply_core(cycle);
        apply_ring(cycle);
        #(period);
      end
    end
  endtask

  task automatic run_ring();
    apply_ring(0);
    rst_ring_n = 1'b1;
    #(period / 4.0);
    rst_ring_n = ring_in[0][46];
    #(period * 8.0);
    for (int edge_index = 0; edge_index < ring_cycles; edge_index++) begin
      check_ring(edge_index);
      if (edge_index + 1 < ring_cycles)
        apply_ring(edge_index + 1);
      #(10.0 * period);
    end
  endtask

  task automatic load_run(output logic loaded);
    string folder;

    loaded = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      abort("no +test=NAME given");
      return;
    end
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    if (period <= 0.0) begin
      abort("+period_ns must be positive");
      return;
    end

    folder = $sformatf("build/vectors/%s", test_name);
    $readmemh({folder, "/meta.hex"}, meta);
    if (meta[0] !== MAGIC) begin
      abort($sformatf("no vectors in %s (run tests/gen_vectors.py first)", folder));
      return;
    end
    core_cycles = int'(meta[1]);
    ring_cycles = int'(meta[2]);
    compare_start = int'(meta[3]);
    ring_compare_start = int'(meta[4]);
    window_start = int'(meta[5]);
    window_end = int'(meta[6]);
    if (meta[7] > 1) begin
      abort($sformatf("%s names clock mode %0d, only 0 (func) and 1 (scan capture) exist", folder, meta[7]));
      return;
    end
    capture = meta[7][0];
    if (core_cycles < 1 || core_cycles > CORE_DEPTH || ring_cycles < 1 || ring_cycles > RING_DEPTH) begin
      abort($sformatf("%s holds %0d core and %0d ring cycles, beyond the bench's depth", folder, core_cycles, ring_cycles));
      return;
    end
    if (capture && ring_cycles != core_cycles) begin
      abort("in scan capture the ring takes one transaction per core cycle, so both counts must agree");
      return;
    end
    if (!capture && 10 * (ring_cycles - 1) + 9 > core_cycles) begin
      abort("ring vectors run past the last core cycle");
      return;
    end

    $readmemh({folder, "/core_in.hex"}, core_in, 0, core_cycles - 1);
    $readmemh({folder, "/lanes.hex"}, lane_expect, 0, core_cycles - 1);
    $readmemh({folder, "/ring_in.hex"}, ring_in, 0, ring_cycles - 1);
    $readmemh({folder, "/ring_out.hex"}, ring_expect, 0, ring_cycles - 1);
    $display("%s: %0d core cycles at %0.3f ns, %0d ring cycles%s", test_name, core_cycles, period, ring_cycles,
             capture ? " on clk_core (scan capture)" : "");
    loaded = 1'b1;
  endtask

  initial begin
    logic loaded;

    errors = 0;
    finished = 1'b0;
    capture = 1'b0;
    lane_cycles_compared = 0;
    ring_words_compared = 0;
    window_words = 0;
    pending_pulse = -1;
    governing_pulse = -1;
    core_in_reset = 1'b0;
    lanes_quiet_armed = 1'b0;
    core_release = -RELEASE_QUIET - 1;
    ring_in_reset = 1'b0;
    ring_release = -2;
    last_lane_valid = 4'b0000;
    for (int lane = 0; lane < LANES; lane++)
      last_lane_data[lane] = '0;
    for (int index = 0; index < 16; index++)
      meta[index] = '0;

    clk_core = 1'b0;
    clk_ring = 1'b0;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    div_sync = 1'b0;
    sample_valid = 1'b0;
    sample_data = '0;
    pilot_valid = 1'b0;
    pilot_data = '0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    load_run(loaded);

    // Keep scan_en at 0 in scan capture, because on the stitched netlist it would
    // shift the chains instead of capturing.
    test_mode = capture;
    scan_en = 1'b0;

    if (loaded && capture) begin
      fork
        drive_core_clock();
        watchdog();
      join_none
      run_capture();
      pulse_core_reset();
      finish_run();
    end else if (loaded) begin
      fork
        drive_core_clock();
        drive_ring_clock();
        watchdog();
        run_ring();
      join_none
      run_core();
      pulse_core_reset();
      finish_run();
    end
  end

endmodule
