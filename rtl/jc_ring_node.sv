module jc_ring_node (
  input  logic             clk,
  input  logic             ring_rst,
  input  logic             scan_en,
  input  logic             ring_in_valid,
  input  logic             ring_in_write,
  input  logic [11:0]      ring_in_addr,
  input  logic [31:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic             ring_out_write,
  output logic [11:0]      ring_out_addr,
  output logic [31:0]      ring_out_data,
  output logic             held_enable,
  output logic             held_restart,
  output logic [3:0][15:0] held_ratio,
  output logic [3:0][6:0]  held_offset,
  output logic [3:0]       held_kp,
  output logic [3:0]       held_ki,
  output logic [23:0]      held_preset_freq,
  output logic [15:0]      held_timing_scale,
  output logic [7:0]       held_lop_limit,
  output logic [7:0]       held_pilot_min,
  output logic             req,
  input  logic             ack,
  input  logic             reload_req,
  input  logic             sreq,
  input  logic [11:0]      sdata,
  output logic             sack,
  output logic             status_wanted,
  output logic             node_rst
);

  localparam logic [15:0] RATIO_RESET     = 16'h1000;
  localparam logic [6:0]  OFFSET_RESET    = 7'd34;
  localparam logic [3:0]  KP_RESET        = 4'd2;
  localparam logic [3:0]  KI_RESET        = 4'd6;
  localparam logic [7:0]  LOP_LIMIT_RESET = 8'd8;

  logic             own;
  logic             write_strobe;
  logic             write_control;
  logic             write_apply;
  logic [3:0]       write_ratio;
  logic [3:0]       write_offset;
  logic             write_loop_gain;
  logic             write_preset_freq;
  logic             write_timing_scale;
  logic             write_lop_limit;
  logic [31:0]      read_value;

  logic             shadow_enable;
  logic             shadow_restart;
  logic [3:0][15:0] shadow_ratio;
  logic [3:0][6:0]  shadow_offset;
  logic [3:0]       shadow_kp;
  logic [3:0]       shadow_ki;
  logic [23:0]      shadow_preset_freq;
  logic [15:0]      shadow_timing_scale;
  logic [7:0]       shadow_lop_limit;
  logic [7:0]       shadow_pilot_min;
  logic             loop_gain_clk;
  logic             preset_freq_clk;
  logic             timing_scale_clk;
  logic             lop_limit_clk;

  logic             ack_s;
  logic             reload_s;
  logic             apply_pending;
  logic             idle;
  logic             start_apply;
  logic             start_reload;
  logic             held_load;
  logic             held_clk;
  logic             apply_busy;

  logic             sreq_s;
  logic             sreq_s_d;
  logic             take_status;
  logic             status_clk;
  logic [11:0]      status_copy;

  // address decode
  assign own = (ring_in_addr[11:4] == 8'h00);
  assign write_strobe = ring_in_valid && ring_in_write && own && !node_rst;

  assign write_control = write_strobe && (ring_in_addr[3:0] == 4'h0);
  assign write_apply = write_strobe && (ring_in_addr[3:0] == 4'h1);
  assign write_loop_gain = write_strobe && (ring_in_addr[3:0] == 4'hc);
  assign write_preset_freq = write_strobe && (ring_in_addr[3:0] == 4'hd);
  assign write_timing_scale = write_strobe && (ring_in_addr[3:0] == 4'he);
  assign write_lop_limit = write_strobe && (ring_in_addr[3:0] == 4'hf);

  // shadow registers
  always_ff @(posedge clk) begin
    if (node_rst) begin
      shadow_enable <= 1'b0;
      shadow_restart <= 1'b0;
    end else if (write_control) begin
      shadow_enable <= ring_in_data[0];
      shadow_restart <= ring_in_data[1];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_subcarrier
    logic        ratio_clk;
    logic [15:0] ratio_value;
    logic [6:0]  offset_value;

    assign write_ratio[k] = write_strobe && (ring_in_addr[3:0] == 4'(4 + k));
    assign write_offset[k] = write_strobe && (ring_in_addr[3:0] == 4'(8 + k));

    jc_clock_gate u_ratio_gate (
      .clk         (clk),
      .enable      (write_ratio[k] || node_rst),
      .test_enable (scan_en),
      .gated_clk   (ratio_clk)
    );

    always_ff @(posedge ratio_clk) begin
      if (node_rst) begin
        ratio_value <= RATIO_RESET;
      end else begin
        ratio_value <= ring_in_data[15:0];
      end
    end

    always_ff @(posedge clk) begin
      if (node_rst) begin
        offset_value <= OFFSET_RESET;
      end else if (write_offset[k]) begin
        offset_value <= ring_in_data[6:0];
      end
    end

    assign shadow_ratio[k] = ratio_value;
    assign shadow_offset[k] = offset_value;
  end

  jc_clock_gate u_loop_gain_gate (
    .clk         (clk),
    .enable      (write_loop_gain || node_rst),
    .test_enable (scan_en),
    .gated_clk   (loop_gain_clk)
  );

  always_ff @(posedge loop_gain_clk) begin
    if (node_rst) begin
      shadow_kp <= KP_RESET;
      shadow_ki <= KI_RESET;
    end else begin
      shadow_kp <= ring_in_data[3:0];
      shadow_ki <= ring_in_data[11:8];
    end
  end

  jc_clock_gate u_preset_freq_gate (
    .clk         (clk),
    .enable      (write_preset_freq || node_rst),
    .test_enable (scan_en),
    .gated_clk   (preset_freq_clk)
  );

  always_ff @(posedge preset_freq_clk) begin
    if (node_rst) begin
      shadow_preset_freq <= 24'd0;
    end else begin
      shadow_preset_freq <= ring_in_data[23:0];
    end
  end

  jc_clock_gate u_timing_scale_gate (
    .clk         (clk),
    .enable      (write_timing_scale || node_rst),
    .test_enable (scan_en),
    .gated_clk   (timing_scale_clk)
  );

  always_ff @(posedge timing_scale_clk) begin
    if (node_rst) begin
      shadow_timing_scale <= 16'd0;
    end else begin
      shadow_timing_scale <= ring_in_data[15:0];
    end
  end

  jc_clock_gate u_lop_limit_gate (
    .clk         (clk),
    .enable      (write_lop_limit || node_rst),
    .test_enable (scan_en),
    .gated_clk   (lop_limit_clk)
  );

  always_ff @(posedge lop_limit_clk) begin
    if (node_rst) begin
      shadow_lop_limit <= LOP_LIMIT_RESET;
      shadow_pilot_min <= 8'd0;
    end else begin
      shadow_lop_limit <= ring_in_data[7:0];
      shadow_pilot_min <= ring_in_data[15:8];
    end
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    case (ring_in_addr[3:0])
      4'h0: read_value[1:0] = {shadow_restart, shadow_enable};
      4'h2: read_value[15:0] = {status_copy[10:3], 3'd0, status_copy[11], apply_busy, status_copy[2:0]};
      4'h4: read_value[15:0] = shadow_ratio[0];
      4'h5: read_value[15:0] = shadow_ratio[1];
      4'h6: read_value[15:0] = shadow_ratio[2];
      4'h7: read_value[15:0] = shadow_ratio[3];
      4'h8: read_value[6:0] = shadow_offset[0];
      4'h9: read_value[6:0] = shadow_offset[1];
      4'ha: read_value[6:0] = shadow_offset[2];
      4'hb: read_value[6:0] = shadow_offset[3];
      4'hc: read_value[11:0] = {shadow_ki, 4'd0, shadow_kp};
      4'hd: read_value[23:0] = shadow_preset_freq;
      4'he: read_value[15:0] = shadow_timing_scale;
      4'hf: read_value[15:0] = {shadow_pilot_min, shadow_lop_limit};
      default: read_value = 32'd0;
    endcase
  end

  // ring output stage
  always_ff @(posedge clk) begin
    if (node_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_write <= ring_in_write;
    ring_out_addr <= ring_in_addr;
    ring_out_data <= (own && !ring_in_write) ? read_value : ring_in_data;
  end

  // node reset
  // ring_rst is asserted asynchronously and reaches its flops at different times. Every register
  // of the node takes its reset from this register instead, so that a ring reset acts on the
  // forwarding stage, the shadows, the pending apply, the request, the held set and the status
  // handshake at one ring edge.
  jc_sync u_node_rst_sync (
    .clk (clk),
    .d   (ring_rst),
    .q   (node_rst)
  );

  // apply and reload handshake
  jc_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_s)
  );

  jc_sync u_reload_sync (
    .clk (clk),
    .d   (reload_req),
    .q   (reload_s)
  );

  assign idle = !node_rst && !req && !ack_s;
  assign start_apply = idle && apply_pending;
  assign start_reload = idle && !apply_pending && reload_s;
  assign apply_busy = req || ack_s || apply_pending;

  always_ff @(posedge clk) begin
    if (node_rst) begin
      apply_pending <= 1'b0;
    end else if (write_apply) begin
      apply_pending <= 1'b1;
    end else if (start_apply) begin
      apply_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (node_rst) begin
      req <= 1'b0;
    end else if (start_apply || start_reload) begin
      req <= 1'b1;
    end else if (ack_s) begin
      req <= 1'b0;
    end
  end

  // in reset the held set returns to reset values only once req is low,
  // so it never changes while the core may still be loading it
  assign held_load = node_rst ? !req : start_apply;

  jc_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (node_rst) begin
      held_enable <= 1'b0;
      held_restart <= 1'b0;
      held_ratio <= {4{RATIO_RESET}};
      held_offset <= {4{OFFSET_RESET}};
      held_kp <= KP_RESET;
      held_ki <= KI_RESET;
      held_preset_freq <= 24'd0;
      held_timing_scale <= 16'd0;
      held_lop_limit <= LOP_LIMIT_RESET;
      held_pilot_min <= 8'd0;
    end else begin
      held_enable <= shadow_enable;
      held_restart <= shadow_restart;
      held_ratio <= shadow_ratio;
      held_offset <= shadow_offset;
      held_kp <= shadow_kp;
      held_ki <= shadow_ki;
      held_preset_freq <= shadow_preset_freq;
      held_timing_scale <= shadow_timing_scale;
      held_lop_limit <= shadow_lop_limit;
      held_pilot_min <= shadow_pilot_min;
    end
  end

  // status from the core
  jc_sync u_sreq_sync (
    .clk (clk),
    .d   (sreq),
    .q   (sreq_s)
  );

  always_ff @(posedge clk) begin
    if (node_rst) begin
      sreq_s_d <= 1'b0;
    end else begin
      sreq_s_d <= sreq_s;
    end
  end

  assign take_status = !node_rst && sreq_s && !sreq_s_d;

  jc_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (take_status || node_rst),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (node_rst) begin
      status_copy <= 12'd0;
    end else begin
      status_copy <= sdata;
    end
  end

  // after a ring reset the status copy is stale until the core sends its word again
  always_ff @(posedge clk) begin
    if (node_rst) begin
      status_wanted <= 1'b1;
    end else if (take_status) begin
      status_wanted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (node_rst) begin
      sack <= 1'b0;
    end else if (take_status) begin
      sack <= 1'b1;
    end else if (!sreq_s) begin
      sack <= 1'b0;
    end
  end

endmodule
