`timescale 1ns/1ps

module jc_xcheck_tb;

  localparam int CYCLES = 400;
  localparam int SYNC_CYCLE = 4;
  localparam int CORE_RELEASE = 40;
  localparam int RING_RELEASE = 2;
  localparam int CHECK_FROM = CORE_RELEASE;
  localparam int CORE_RESET_AGAIN = 200;
  localparam int CORE_RELEASE_AGAIN = 220;
  localparam int STATUS_READ_1 = 20;
  localparam int STATUS_READ_2 = 30;
  localparam int STATUS_READ_3 = 38;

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

  logic [26:0] control;
  logic with_sync;
  int unknown_cycles;
  int status_reads;
  int unknown_status;

  assign control = {lane3_valid, lane2_valid, lane1_valid, lane0_valid, ring_out_valid, ring_out_write, scan_out, 1'b0};

  initial begin
    clk_core = 1'b0;
    forever #0.5 clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    #3.25;
    forever begin
      clk_ring = 1'b1;
      #5.0;
      clk_ring = 1'b0;
      #5.0;
    end
  end

  // STATUS after the status word's first transfer and after a core reset alone, which the status
  // word register has no reset for
  task automatic read_status();
    ring_in_valid = 1'b1;
    ring_in_write = 1'b0;
    ring_in_addr = 12'h002;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
  endtask

  initial begin
    status_reads = 0;
    unknown_status = 0;
    forever begin
      @(negedge clk_ring);
      if (ring_out_valid === 1'b1 && ring_out_write === 1'b0 && ring_out_addr == 12'h002 && $realtime > 100.0) begin
        status_reads++;
        if ($isunknown(ring_out_data)) begin
          $display("ring cycle %0d: STATUS read unknown: %h", int'($realtime / 10.0), ring_out_data);
          unknown_status++;
        end
      end
    end
  end

  // ring: reset, then one write and one read of the node's own registers
  initial begin
    rst_ring_n = $test$plusargs("no_ring_reset");
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
    repeat (RING_RELEASE) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    // the write is registered at ring edge q+4, the first that the ring node takes
    repeat (4) @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b1;
    ring_in_addr = 12'h004;
    ring_in_data = 32'h0000_0800;
    @(negedge clk_ring);
    ring_in_write = 1'b0;
    ring_in_addr = 12'h002;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    for (int edge_count = RING_RELEASE + 6; edge_count <= STATUS_READ_3; edge_count++) begin
      if (edge_count == STATUS_READ_1 || edge_count == STATUS_READ_2 || edge_count == STATUS_READ_3)
        read_status();
      else
        @(negedge clk_ring);
    end
  end

  // core: reset with or without the div_sync pulse, then idle inputs
  initial begin
    with_sync = !$test$plusargs("no_sync");
    unknown_cycles = 0;
    rst_core_n = 1'b0;
    div_sync = 1'b0;
    sample_valid = 1'b0;
    sample_data = '0;
    pilot_valid = 1'b0;
    pilot_data = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge clk_core);
      div_sync = with_sync && cycle == SYNC_CYCLE;
      if (cycle == CORE_RELEASE || cycle == CORE_RELEASE_AGAIN)
        rst_core_n = 1'b1;
      if (cycle == CORE_RESET_AGAIN)
        rst_core_n = 1'b0;
      if (cycle >= CHECK_FROM && $isunknown(control)) begin
        if (unknown_cycles < 4)
          $display("cycle %0d: unknown control output: lane valid %b, ring_out_valid %b, ring_out_write %b, scan_out %b",
                   cycle, {lane3_valid, lane2_valid, lane1_valid, lane0_valid}, ring_out_valid, ring_out_write, scan_out);
        unknown_cycles++;
      end
    end

    if (unknown_cycles == 0 && unknown_status == 0 && status_reads == 3)
      $display("XCHECK PASS: no control output unknown from core cycle %0d to %0d, %0d STATUS reads known",
               CHECK_FROM, CYCLES - 1, status_reads);
    else
      $display("XCHECK FAIL: control outputs unknown in %0d core cycles, %0d of %0d STATUS reads unknown",
               unknown_cycles, unknown_status, status_reads);
    $finish;
  end

endmodule
