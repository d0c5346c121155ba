module jc_config_core (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             scan_en,
  input  logic             phase_one_next,
  input  logic             phase_move,
  input  logic             req,
  output logic             ack,
  output logic             reload_req,
  input  logic             held_enable,
  input  logic             held_restart,
  input  logic [3:0][15:0] held_ratio,
  input  logic [3:0][6:0]  held_offset,
  input  logic [3:0]       held_kp,
  input  logic [3:0]       held_ki,
  input  logic [23:0]      held_preset_freq,
  input  logic [15:0]      held_timing_scale,
  input  logic [7:0]       held_lop_limit,
  input  logic [7:0]       held_pilot_min,
  output logic [3:0][15:0] ratio,
  output logic [3:0][6:0]  offset,
  output logic [3:0]       kp,
  output logic [3:0]       ki,
  output logic [23:0]      preset_freq,
  output logic [15:0]      timing_scale,
  output logic [7:0]       lop_limit,
  output logic [7:0]       pilot_min,
  output logic             lanes_enabled,
  output logic             restart_req,
  input  logic             lop,
  input  logic             acquiring,
  input  logic             low_group,
  output logic             sreq,
  output logic [11:0]      sdata,
  input  logic             sack,
  input  logic             status_wanted,
  input  logic             node_rst
);

  logic        req_s;
  logic        config_valid;
  logic        req_s_d;
  logic        new_req;
  logic        load_pending;
  logic        load;
  logic        active_clk;
  logic        restart_asked;
  logic        restart_raise;
  logic [7:0]  restart_count;
  logic        sack_s;
  logic        status_wanted_s;
  logic        node_rst_s;
  logic        pilot_low;
  logic [11:0] status_word;
  logic        status_send;
  logic        sdata_clk;

  // apply request from the ring
  jc_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_s)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      req_s_d <= 1'b0;
    end else begin
      req_s_d <= req_s;
    end
  end

  // a request still held across a core reset is taken again after release
  assign new_req = req_s && !req_s_d;

  // every load lands where ph4 becomes 1, three cycles before the next clk_d4 edge
  assign load = load_pending && phase_one_next;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      load_pending <= 1'b0;
    end else if (new_req) begin
      load_pending <= 1'b1;
    end else if (load) begin
      load_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ack <= 1'b0;
    end else if (load) begin
      ack <= 1'b1;
    end else if (!req_s && !load_pending) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      reload_req <= 1'b1;
      config_valid <= 1'b0;
      lanes_enabled <= 1'b0;
    end else if (load) begin
      reload_req <= 1'b0;
      config_valid <= 1'b1;
      lanes_enabled <= held_enable;
    end
  end

  // active configuration
  jc_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (load || core_rst),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (core_rst) begin
      ratio <= {4{16'h1000}};
      offset <= {4{7'd34}};
      kp <= 4'd2;
      ki <= 4'd6;
      preset_freq <= 24'd0;
      timing_scale <= 16'd0;
      lop_limit <= 8'd8;
      pilot_min <= 8'd0;
    end else begin
      ratio <= held_ratio;
      for (int k = 0; k < 4; k++) begin
        offset[k] <= (held_offset[k] < 7'd2) ? 7'd2 : held_offset[k];
      end
      kp <= held_kp;
      ki <= held_ki;
      preset_freq <= held_preset_freq;
      timing_scale <= held_timing_scale;
      lop_limit <= held_lop_limit;
      pilot_min <= held_pilot_min;
    end
  end

  // estimator restart, held for one clk_d4 edge
  // The load that ends a reload request restarts the loop whatever CONTROL restart is, because
  // the clk_d4 reset's own restarts end before the reload lands and use the reset preset. Only
  // restarts that CONTROL restart or a phase move asks for are counted.
  assign restart_asked = (load_pending && held_restart) || phase_move;
  assign restart_raise = restart_asked || (load_pending && reload_req);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      restart_req <= 1'b0;
      restart_count <= 8'd0;
    end else if (phase_one_next) begin
      restart_req <= restart_raise;
      if (restart_asked) begin
        restart_count <= restart_count + 8'd1;
      end
    end
  end

  // low pilot flag, cleared by the next load
  // low_group is a clk_d4 register, so it is sampled where ph4 becomes 1. A low group in the load's own
  // cycle keeps the flag set.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      pilot_low <= 1'b0;
    end else if (phase_one_next && low_group) begin
      pilot_low <= 1'b1;
    end else if (load) begin
      pilot_low <= 1'b0;
    end
  end

  // status channel to the ring
  jc_sync u_sack_sync (
    .clk (clk),
    .d   (sack),
    .q   (sack_s)
  );

  jc_sync u_status_wanted_sync (
    .clk (clk),
    .d   (status_wanted),
    .q   (status_wanted_s)
  );

  jc_sync u_node_rst_sync (
    .clk (clk),
    .d   (node_rst),
    .q   (node_rst_s)
  );

  assign status_word = {pilot_low, restart_count, lop, acquiring, config_valid};

  // lop and acquiring are clk_d4 registers, so the word is taken only where ph4 becomes 1, and no
  // transfer starts while either side of the channel is in reset
  assign status_send = !core_rst && !node_rst_s && !sreq && !sack_s && phase_one_next &&
                       ((status_word != sdata) || status_wanted_s);

  jc_clock_gate u_sdata_gate (
    .clk         (clk),
    .enable      (status_send),
    .test_enable (scan_en),
    .gated_clk   (sdata_clk)
  );

  always_ff @(posedge sdata_clk) begin
    sdata <= status_word;
  end

  // A core reset alone must not cut a transfer that the ring may already have seen, so the
  // request is cleared only with both sides in reset, as at power-on.
  always_ff @(posedge clk) begin
    if (core_rst && node_rst_s) begin
      sreq <= 1'b0;
    end else if (status_send) begin
      sreq <= 1'b1;
    end else if (sack_s) begin
      sreq <= 1'b0;
    end
  end

endmodule
