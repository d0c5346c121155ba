`timescale 1ns/1ps

module jc_reset_spread_tb;

  localparam int FIELDS = 15;
  localparam int SYNC_CYCLE = 4;
  localparam int CORE_RELEASE = 40;
  localparam int RING_RELEASE = 2;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RING_FIRST_EDGE = 3.25;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int SETTLE_RING_CYCLES = 10;
  localparam int POLL_LIMIT = 100;

  // reset arrival around the chosen edge and the moment of the copy
  localparam realtime RING_EARLY = 1.2;
  localparam realtime RING_LATE = 1.2;
  localparam realtime CORE_EARLY = 0.3;
  localparam realtime CORE_LATE = 0.3;
  localparam realtime COPY_DELAY = 0.1;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] APPLY = 12'h001;
  localparam logic [11:0] STATUS = 12'h002;

  logic clk_core;
  logic rst_core_n;
  logic div_sync;
  logic sample_valid;
  logic [255:0] sample_data;
  logic pilot_valid;
  logic [15:0] pilot_data;
  logic clk_ring;
  logic rst_ring_n_a;
  logic rst_ring_n_b;
  logic ring_in_valid;
  logic ring_in_write;
  logic [11:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in;

  logic rst_core_n_a;
  logic rst_core_n_b;
  logic [3:0] lane_valid_a;
  logic [3:0] lane_valid_b;
  logic [3:0][127:0] lane_data_a;
  logic [3:0][127:0] lane_data_b;
  logic ring_out_valid_a;
  logic ring_out_valid_b;
  logic ring_out_write_a;
  logic ring_out_write_b;
  logic [11:0] ring_out_addr_a;
  logic [11:0] ring_out_addr_b;
  logic [31:0] ring_out_data_a;
  logic [31:0] ring_out_data_b;
  logic [19:0] scan_out_a;
  logic [19:0] scan_out_b;

  jc_top dut_a (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n_a),
    .div_sync       (div_sync),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .pilot_valid    (pilot_valid),
    .pilot_data     (pilot_data),
    .lane0_valid    (lane_valid_a[0]),
    .lane1_valid    (lane_valid_a[1]),
    .lane2_valid    (lane_valid_a[2]),
    .lane3_valid    (lane_valid_a[3]),
    .lane0_data     (lane_data_a[0]),
    .lane1_data     (lane_data_a[1]),
    .lane2_data     (lane_data_a[2]),
    .lane3_data     (lane_data_a[3]),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n_a),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid_a),
    .ring_out_write (ring_out_write_a),
    .ring_out_addr  (ring_out_addr_a),
    .ring_out_data  (ring_out_data_a),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out_a)
  );

  jc_top dut_b (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n_b),
    .div_sync       (div_sync),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .pilot_valid    (pilot_valid),
    .pilot_data     (pilot_data),
    .lane0_valid    (lane_valid_b[0]),
    .lane1_valid    (lane_valid_b[1]),
    .lane2_valid    (lane_valid_b[2]),
    .lane3_valid    (lane_valid_b[3]),
    .lane0_data     (lane_data_b[0]),
    .lane1_data     (lane_data_b[1]),
    .lane2_data     (lane_data_b[2]),
    .lane3_data     (lane_data_b[3]),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n_b),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid_b),
    .ring_out_write (ring_out_write_b),
    .ring_out_addr  (ring_out_addr_b),
    .ring_out_data  (ring_out_data_b),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out_b)
  );

  // configurations, indexed by register address
  logic [31:0] first_set [16];
  logic [31:0] second_set [16];

  initial begin
    first_set[0] = 32'h0000_0001;
    first_set[4] = 32'h0000_0e00;
    first_set[5] = 32'h0000_1100;
    first_set[6] = 32'h0000_f400;
    first_set[7] = 32'h0000_1234;
    first_set[8] = 32'd40;
    first_set[9] = 32'd50;
    first_set[10] = 32'd60;
    first_set[11] = 32'd70;
    first_set[12] = 32'h0000_0703;
    first_set[13] = 32'h0001_2345;
    first_set[14] = 32'h0000_0800;
    first_set[15] = 32'h0000_100c;

    second_set[0] = 32'h0000_0003;
    second_set[4] = 32'h0000_0f80;
    second_set[5] = 32'h0000_1080;
    second_set[6] = 32'h0000_e800;
    second_set[7] = 32'h0000_2000;
    second_set[8] = 32'd20;
    second_set[9] = 32'd30;
    second_set[10] = 32'd90;
    second_set[11] = 32'd100;
    second_set[12] = 32'h0000_0904;
    second_set[13] = 32'h000a_bcde;
    second_set[14] = 32'h0000_f000;
    second_set[15] = 32'h0000_2005;
  end

  // active and held sets of copy B, one field per entry
  logic [31:0] active_b [FIELDS];
  logic [31:0] held_b [FIELDS];

  for (genvar k = 0; k < 4; k++) begin : g_field
    assign active_b[k] = 32'(dut_b.u_config.ratio[k]);
    assign active_b[4 + k] = 32'(dut_b.u_config.offset[k]);
    assign held_b[k] = 32'(dut_b.u_config.held_ratio[k]);
    assign held_b[4 + k] = 32'((dut_b.u_config.held_offset[k] < 7'd2) ? 7'd2 : dut_b.u_config.held_offset[k]);
  end

  assign active_b[8] = 32'(dut_b.u_config.kp);
  assign active_b[9] = 32'(dut_b.u_config.ki);
  assign active_b[10] = 32'(dut_b.u_config.preset_freq);
  assign active_b[11] = 32'(dut_b.u_config.timing_scale);
  assign active_b[12] = 32'(dut_b.u_config.lop_limit);
  assign active_b[13] = 32'(dut_b.u_config.pilot_min);
  assign active_b[14] = 32'(dut_b.u_config.lanes_enabled);
  assign held_b[8] = 32'(dut_b.u_config.held_kp);
  assign held_b[9] = 32'(dut_b.u_config.held_ki);
  assign held_b[10] = 32'(dut_b.u_config.held_preset_freq);
  assign held_b[11] = 32'(dut_b.u_config.held_timing_scale);
  assign held_b[12] = 32'(dut_b.u_config.held_lop_limit);
  assign held_b[13] = 32'(dut_b.u_config.held_pilot_min);
  assign held_b[14] = 32'(dut_b.u_config.held_enable);

  function automatic string field_name(input int field);
    case (field)
      0, 1, 2, 3: return $sformatf("ratio%0d", field);
      4, 5, 6, 7: return $sformatf("offset%0d", field - 4);
      8: return "kp";
      9: return "ki";
      10: return "preset_freq";
      11: return "timing_scale";
      12: return "lop_limit";
      13: return "pilot_min";
      default: return "lanes_enabled";
    endcase
  endfunction

  function automatic logic [31:0] set_field(input bit second, input int field);
    logic [31:0] register_value;

    case (field)
      0, 1, 2, 3, 4, 5, 6, 7: register_value = second ? second_set[4 + field] : first_set[4 + field];
      8, 9: register_value = second ? second_set[12] : first_set[12];
      10: register_value = second ? second_set[13] : first_set[13];
      11: register_value = second ? second_set[14] : first_set[14];
      12, 13: register_value = second ? second_set[15] : first_set[15];
      default: register_value = second ? second_set[0] : first_set[0];
    endcase

    case (field)
      0, 1, 2, 3, 11: return 32'(register_value[15:0]);
      4, 5, 6, 7: return 32'(register_value[6:0]);
      8: return 32'(register_value[3:0]);
      9: return 32'(register_value[11:8]);
      10: return 32'(register_value[23:0]);
      12: return 32'(register_value[7:0]);
      13: return 32'(register_value[15:8]);
      default: return 32'(register_value[0]);
    endcase
  endfunction

  // clocks
  initial begin
    clk_core = 1'b0;
    forever #0.5 clk_core = ~clk_core;
  end

  initial begin
    int shift;

    if (!$value$plusargs("shift=%d", shift))
      shift = 0;
    clk_ring = 1'b0;
    #(RING_FIRST_EDGE + shift);
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // core edge n rises at n - 0.5 ns
  function automatic int core_edge_now();
    return $rtoi($realtime + 0.5 + 0.001);
  endfunction

  // ring access, one transaction per ring cycle
  task automatic ring_write(input logic [11:0] address, input logic [31:0] value);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b1;
    ring_in_addr = address;
    ring_in_data = value;
  endtask

  task automatic ring_idle();
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
  endtask

  task automatic ring_read(input logic [11:0] address, output logic [31:0] value);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b0;
    ring_in_addr = address;
    ring_in_data = '0;
    ring_idle();
    value = ring_out_data_b;
  endtask

  task automatic write_set(input bit second);
    ring_write(CONTROL, second ? second_set[0] : first_set[0]);
    for (int address = 4; address < 16; address++)
      ring_write(12'(address), second ? second_set[address] : first_set[address]);
  endtask

  // wait for STATUS config_valid 1 and apply_busy 0
  task automatic wait_idle(input string step);
    logic [31:0] status;

    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      ring_read(STATUS, status);
      if (status[0] === 1'b1 && status[3] === 1'b0)
        return;
    end
    finish_run($sformatf("FAIL, %s: STATUS %h never showed config_valid 1 and apply_busy 0", step, status));
  endtask

  string run_label;

  task automatic finish_run(input string result);
    $display("%s: %s", run_label, result);
    $finish;
  endtask

  // compare copy B's active set with the two sets as a whole
  task automatic judge_active(output bit pass, output bit whole_second, output string verdict);
    string previous_fields;
    string second_fields;
    string other_fields;
    bit whole_previous;
    bit is_previous;
    bit is_second;

    previous_fields = "";
    second_fields = "";
    other_fields = "";
    whole_previous = 1'b1;
    whole_second = 1'b1;
    for (int field = 0; field < FIELDS; field++) begin
      is_previous = active_b[field] === set_field(1'b0, field);
      is_second = active_b[field] === set_field(1'b1, field);
      whole_previous &= is_previous;
      whole_second &= is_second;
      if ($isunknown(active_b[field]))
        other_fields = {other_fields, " ", field_name(field), "=unknown"};
      else if (!is_previous && !is_second)
        other_fields = {other_fields, $sformatf(" %s=0x%0h", field_name(field), active_b[field])};
      else if (!is_second)
        previous_fields = {previous_fields, " ", field_name(field)};
      else if (!is_previous)
        second_fields = {second_fields, " ", field_name(field)};
    end

    pass = whole_previous || whole_second;
    if (whole_second) begin
      verdict = "the second apply's set";
    end else if (whole_previous) begin
      verdict = "the previous set";
    end else begin
      if (previous_fields.len() == 0)
        previous_fields = " none";
      if (second_fields.len() == 0)
        second_fields = " none";
      if (other_fields.len() == 0)
        other_fields = " none";
      verdict = {"torn set, previous:", previous_fields, "; second:", second_fields, "; neither:", other_fields};
    end
  endtask

  // compare copy B's active set with its held set, and STATUS with the core's status word
  task automatic judge_reload(input logic [31:0] status, input logic [11:0] word, output bit pass,
                              output string verdict);
    string mismatches;
    logic [15:0] expected_status;

    mismatches = "";
    for (int field = 0; field < FIELDS; field++) begin
      if ($isunknown(active_b[field]) || active_b[field] !== held_b[field])
        mismatches = {mismatches, $sformatf(" %s active %0h held %0h", field_name(field), active_b[field], held_b[field])};
    end

    expected_status = {word[10:3], 3'd0, word[11], 1'b0, word[2:0]};
    if ($isunknown(word) || status[15:0] !== expected_status)
      mismatches = {mismatches, $sformatf(" STATUS %h, status word %h", status[15:0], word)};

    pass = mismatches.len() == 0;
    if (pass)
      verdict = "active set equals held set, STATUS equals the status word";
    else
      verdict = {"mismatch:", mismatches};
  endtask

  // power-on with one div_sync pulse
  realtime sync_time;

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_ring_n_a = 1'b0;
    rst_ring_n_b = 1'b0;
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

    fork
      begin
        repeat (SYNC_CYCLE) @(negedge clk_core);
        div_sync = 1'b1;
        sync_time = $realtime;
        @(negedge clk_core);
        div_sync = 1'b0;
        repeat (CORE_RELEASE - SYNC_CYCLE - 1) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (RING_RELEASE) @(negedge clk_ring);
        rst_ring_n_a = 1'b1;
        rst_ring_n_b = 1'b1;
      end
    join
  endtask

  // the core reset of each copy follows the shared one except around the spread edge
  logic core_split;
  logic rst_core_n_a_split;
  logic rst_core_n_b_split;

  assign rst_core_n_a = core_split ? rst_core_n_a_split : rst_core_n;
  assign rst_core_n_b = core_split ? rst_core_n_b_split : rst_core_n;

  // first configuration, applied and landed
  task automatic configure();
    bit pass;
    bit whole_second;
    string verdict;

    wait_idle("power-on reload");
    write_set(1'b0);
    ring_write(APPLY, '0);
    ring_idle();
    wait_idle("first apply");
    judge_active(pass, whole_second, verdict);
    if (verdict != "the previous set")
      finish_run({"FAIL, the first apply did not land: ", verdict});
  endtask

  // the late copy's level that its spread edge takes from 0 to 1
  function automatic logic spread_level(input string point);
    if (point == "start")
      return dut_b.req;
    if (point == "apply")
      return dut_b.u_ring_node.apply_pending;
    return !dut_b.u_ring_node.ack_s;
  endfunction

  // ring reset spread at one ring edge of the second apply, with W the edge that registers it:
  //   start    W+1, the edge at which the apply starts
  //   apply    W, the edge that sets the pending apply
  //   pending  the edge at which the channel turns idle with the apply pending, the first apply's
  //            handshake still running at W+1 where a second APPLY is registered
  task automatic ring_spread(input int pattern, input string point);
    logic level_before;
    logic level_after;
    logic pending_before;
    int differing;
    bit pass;
    bit whole_second;
    string verdict;

    write_set(1'b1);
    ring_write(APPLY, '0);
    if (point == "start") begin
      ring_idle();
    end else if (point == "pending") begin
      ring_write(APPLY, '0);
      ring_idle();
      // at this falling edge the next rising one takes ack_s low with req low: the channel turns idle
      while (!(dut_b.u_ring_node.req === 1'b0 && dut_b.u_ring_node.ack_s === 1'b1 &&
               dut_b.u_ring_node.u_ack_sync.stage_1 === 1'b0))
        @(negedge clk_ring);
    end else if (point != "apply") begin
      finish_run({"FAIL, unknown ring point ", point});
    end

    #(RING_PERIOD / 2 - RING_EARLY);
    pending_before = dut_b.u_ring_node.apply_pending;
    level_before = spread_level(point);
    rst_ring_n_a = 1'b0;
    #(RING_EARLY + COPY_DELAY);
    level_after = spread_level(point);
    differing = $reset_spread_copy(pattern, dut_a.u_ring_reset_sync, dut_b.u_ring_reset_sync,
                                   dut_a.u_ring_node, dut_b.u_ring_node);
    #(RING_LATE - COPY_DELAY);
    rst_ring_n_b = 1'b0;
    if (!(level_before === 1'b0 && level_after === 1'b1))
      finish_run({"FAIL, the late copy's ", point, " edge is not the spread edge"});
    if (point == "pending" && pending_before !== 1'b1)
      finish_run("FAIL, no apply was pending where the channel turned idle");
    if (differing == 0)
      finish_run("FAIL, the early ring reset left no register different at the spread edge");
    if (point == "apply")
      ring_idle();

    repeat (RING_RESET_CYCLES) @(negedge clk_ring);
    rst_ring_n_a = 1'b1;
    rst_ring_n_b = 1'b1;
    repeat (SETTLE_RING_CYCLES) @(negedge clk_ring);

    judge_active(pass, whole_second, verdict);
    if (pattern == 1 && !whole_second)
      finish_run({"FAIL, without the early reset the second apply did not land: ", verdict});
    if (pass)
      finish_run({"PASS, ", verdict});
    else
      finish_run({"FAIL, ", verdict});
  endtask

  // stimulus that leads to the chosen core edge: a status transfer after a phase move, or a load
  task automatic core_event(input string point);
    if (point == "status") begin
      do
        @(negedge clk_core);
      while ($rtoi($realtime - sync_time) % 4 != 2);
      div_sync = 1'b1;
      @(negedge clk_core);
      div_sync = 1'b0;
    end else begin
      write_set(1'b1);
      ring_write(APPLY, '0);
      ring_idle();
    end
  endtask

  // core reset spread at the chosen core edge, found before by a run with +probe
  task automatic core_spread(input string point, input int pattern, input int edge_number);
    realtime edge_time;
    logic level_before;
    logic level_after;
    int differing;
    logic [31:0] status;
    logic [11:0] word;
    bit pass;
    string verdict;

    edge_time = edge_number - 0.5;
    rst_core_n_a_split = 1'b1;
    rst_core_n_b_split = 1'b1;
    core_split = 1'b1;

    fork
      core_event(point);
      begin
        #(edge_time - CORE_EARLY - $realtime);
        level_before = point == "status" ? dut_b.sreq : dut_b.ack;
        rst_core_n_a_split = 1'b0;
        #(CORE_EARLY + COPY_DELAY);
        level_after = point == "status" ? dut_b.sreq : dut_b.ack;
        differing = $reset_spread_copy(pattern, dut_a.u_config, dut_b.u_config);
        #(CORE_LATE - COPY_DELAY);
        rst_core_n_b_split = 1'b0;
      end
    join

    if (!(level_before === 1'b0 && level_after === 1'b1))
      finish_run($sformatf("FAIL, core edge %0d is not the %s edge of this run", edge_number, point));
    if (differing == 0)
      finish_run("FAIL, the early core reset left no register different at the chosen edge");

    repeat (CORE_RESET_CYCLES) @(negedge clk_core);
    rst_core_n_a_split = 1'b1;
    rst_core_n_b_split = 1'b1;
    wait_idle("reload after the core reset");
    repeat (SETTLE_RING_CYCLES) @(negedge clk_ring);

    // the status word can change on its own, so STATUS is read until it has caught up
    pass = 1'b0;
    for (int poll = 0; poll < POLL_LIMIT && !pass; poll++) begin
      ring_read(STATUS, status);
      word = dut_b.u_config.status_word;
      judge_reload(status, word, pass, verdict);
    end
    if (pass)
      finish_run({"PASS, ", verdict});
    else
      finish_run({"FAIL, ", verdict});
  endtask

  task automatic core_probe(input string point);
    fork
      core_event(point);
      begin
        if (point == "status")
          @(posedge dut_a.sreq);
        else
          @(posedge dut_a.ack);
        $display("probe %s edge %0d", point, core_edge_now());
      end
    join
    $finish;
  endtask

  initial begin
    string scenario;
    string point;
    int pattern;
    int edge_number;
    int shift;

    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "ring";
    if (!$value$plusargs("point=%s", point))
      point = scenario == "ring" ? "start" : "status";
    if (!$value$plusargs("pattern=%d", pattern))
      pattern = 1;
    if (!$value$plusargs("edge=%d", edge_number))
      edge_number = 0;
    if (!$value$plusargs("shift=%d", shift))
      shift = 0;
    if (scenario == "ring")
      run_label = $sformatf("ring %s shift %0d pattern %0d", point, shift, pattern);
    else
      run_label = $sformatf("core %s pattern %0d", point, pattern);
    core_split = 1'b0;

    power_on();
    if (scenario == "ring")
      $reset_spread_watch(clk_ring, dut_b.u_ring_reset_sync, dut_b.u_ring_node);
    else
      $reset_spread_watch(clk_core, dut_b.u_config);
    configure();

    if (scenario == "ring")
      ring_spread(pattern, point);
    else if ($test$plusargs("probe"))
      core_probe(point);
    else
      core_spread(point, pattern, edge_number);
  end

endmodule
