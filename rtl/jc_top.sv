module jc_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         div_sync,
  input  logic         sample_valid,
  input  logic [255:0] sample_data,
  input  logic         pilot_valid,
  input  logic [15:0]  pilot_data,
  output logic         lane0_valid,
  output logic [127:0] lane0_data,
  output logic         lane1_valid,
  output logic [127:0] lane1_data,
  output logic         lane2_valid,
  output logic [127:0] lane2_data,
  output logic         lane3_valid,
  output logic [127:0] lane3_data,
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic [11:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic [11:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan_in[19:16] feeds the top's own chains once scan is inserted
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  logic             core_released;
  logic             core_rst;
  logic             d4_released;
  logic             d4_rst;
  logic             ring_clk;
  logic             ring_released;
  logic             ring_rst;
  logic             part_rst_n;

  logic             sync_1;
  logic [1:0]       ph4;
  logic             phase_move;
  logic             phase_one_next;
  logic             clk_d4;

  logic             sample_valid_q;
  logic [255:0]     sample_data_q;
  logic             sram_write_enable;
  logic [6:0]       sram_write_address;
  logic             sram_read_enable;
  logic [3:0][6:0]  sram_read_address;
  logic [3:0][63:0] sram_read_data;
  logic [3:0]       partition_valid;
  logic [3:0][63:0] partition_data;

  logic [9:0]       d0_sum_i;
  logic [9:0]       d0_sum_q;
  logic             d0_valid;
  logic [15:0]      cordic_phase;
  logic             cordic_valid;
  logic             low_group;
  logic [15:0]      e_q;
  logic [15:0]      p_q;
  logic             v_q;
  logic [15:0]      pred_phase;
  logic [15:0]      est;
  logic             lop;
  logic             acquiring;
  logic             estimator_restart;
  logic [3:0][15:0] scaled_phase;
  logic [11:0]      scaled_timing;
  logic             est_strobe;
  logic [3:0][15:0] est_phase;
  logic [11:0]      est_timing;

  logic             held_enable;
  logic             held_restart;
  logic [3:0][15:0] held_ratio;
  logic [3:0][6:0]  held_offset;
  logic [3:0]       held_kp;
  logic [3:0]       held_ki;
  logic [23:0]      held_preset_freq;
  logic [15:0]      held_timing_scale;
  logic [7:0]       held_lop_limit;
  logic [7:0]       held_pilot_min;
  logic             req;
  logic             ack;
  logic             reload_req;
  logic             sreq;
  logic [11:0]      sdata;
  logic             sack;
  logic [3:0][15:0] ratio;
  logic [3:0][6:0]  offset;
  logic [3:0]       kp;
  logic [3:0]       ki;
  logic [23:0]      preset_freq;
  logic [15:0]      timing_scale;
  logic [7:0]       lop_limit;
  logic [7:0]       pilot_min;
  logic             lanes_enabled;
  logic             restart_req;
  logic [3:0][15:0] ratio_d4;
  logic [15:0]      timing_scale_d4;
  logic [3:0]       kp_d4;
  logic [3:0]       ki_d4;
  logic [23:0]      preset_freq_d4;
  logic [7:0]       lop_limit_d4;
  logic             restart_d4;
  logic             status_wanted;
  logic             node_rst;

  logic [3:0]        subcarrier_lane_valid;
  logic [3:0][127:0] subcarrier_lane_data;
  logic [3:0]        clk_d2;
  logic [3:0][3:0]   subcarrier_scan_out;

  // core reset and divider
  jc_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .raw_reset_n (rst_core_n),
    .released    (core_released)
  );

  assign core_rst = !core_released;

  // partitions leave reset one edge after the top's core logic
  always_ff @(posedge clk_core) begin
    part_rst_n <= !core_rst;
  end

  jc_divider4 u_divider (
    .clk_core       (clk_core),
    .div_sync       (div_sync),
    .test_mode      (test_mode),
    .sync_1         (sync_1),
    .ph4            (ph4),
    .phase_move     (phase_move),
    .phase_one_next (phase_one_next),
    .clk_d4         (clk_d4)
  );

  jc_reset_sync u_d4_reset_sync (
    .clk         (clk_d4),
    .raw_reset_n (rst_core_n),
    .released    (d4_released)
  );

  assign d4_rst = !d4_released;

  // ring clock
  jc_clock_mux u_clk_ring_mux (
    .select_test (test_mode),
    .test_clk    (clk_core),
    .func_clk    (clk_ring),
    .clk_out     (ring_clk)
  );

  jc_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .raw_reset_n (rst_ring_n),
    .released    (ring_released)
  );

  assign ring_rst = !ring_released;

  // sample path
  jc_sample_input u_sample_input (
    .clk            (clk_core),
    .core_rst       (core_rst),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_valid_q (sample_valid_q),
    .sample_data_q  (sample_data_q)
  );

  jc_delay_line u_delay_line (
    .clk                (clk_core),
    .core_rst           (core_rst),
    .sample_valid_q     (sample_valid_q),
    .offset             (offset),
    .lanes_enabled      (lanes_enabled),
    .sram_write_enable  (sram_write_enable),
    .sram_write_address (sram_write_address),
    .sram_read_enable   (sram_read_enable),
    .sram_read_address  (sram_read_address),
    .sram_read_data     (sram_read_data),
    .partition_valid    (partition_valid),
    .partition_data     (partition_data)
  );

  jc_sram_128x64 u_sram0 (
    .clk           (clk_core),
    .write_enable  (sram_write_enable),
    .write_address (sram_write_address),
    .write_data    (sample_data_q[63:0]),
    .read_enable   (sram_read_enable),
    .read_address  (sram_read_address[0]),
    .read_data     (sram_read_data[0])
  );

  jc_sram_128x64 u_sram1 (
    .clk           (clk_core),
    .write_enable  (sram_write_enable),
    .write_address (sram_write_address),
    .write_data    (sample_data_q[127:64]),
    .read_enable   (sram_read_enable),
    .read_address  (sram_read_address[1]),
    .read_data     (sram_read_data[1])
  );

  jc_sram_128x64 u_sram2 (
    .clk           (clk_core),
    .write_enable  (sram_write_enable),
    .write_address (sram_write_address),
    .write_data    (sample_data_q[191:128]),
    .read_enable   (sram_read_enable),
    .read_address  (sram_read_address[2]),
    .read_data     (sram_read_data[2])
  );

  jc_sram_128x64 u_sram3 (
    .clk           (clk_core),
    .write_enable  (sram_write_enable),
    .write_address (sram_write_address),
    .write_data    (sample_data_q[255:192]),
    .read_enable   (sram_read_enable),
    .read_address  (sram_read_address[3]),
    .read_data     (sram_read_data[3])
  );

  // estimator
  jc_pilot_decimator u_decimator (
    .clk_core    (clk_core),
    .clk_d4      (clk_d4),
    .core_rst    (core_rst),
    .d4_rst      (d4_rst),
    .scan_en     (scan_en),
    .pilot_valid (pilot_valid),
    .pilot_data  (pilot_data),
    .ph4         (ph4),
    .phase_move  (phase_move),
    .d0_sum_i    (d0_sum_i),
    .d0_sum_q    (d0_sum_q),
    .d0_valid    (d0_valid)
  );

  jc_cordic u_cordic (
    .clk         (clk_d4),
    .d4_rst      (d4_rst),
    .sum_i       (d0_sum_i),
    .sum_q       (d0_sum_q),
    .sum_valid   (d0_valid),
    .pilot_min   (pilot_min),
    .phase       (cordic_phase),
    .phase_valid (cordic_valid),
    .low_group   (low_group)
  );

  jc_unwrap u_unwrap (
    .clk         (clk_d4),
    .d4_rst      (d4_rst),
    .phase       (cordic_phase),
    .phase_valid (cordic_valid),
    .pred_phase  (pred_phase),
    .e_q         (e_q),
    .p_q         (p_q),
    .v_q         (v_q)
  );

  jc_estimator_config u_estimator_config (
    .clk             (clk_d4),
    .ratio           (ratio),
    .timing_scale    (timing_scale),
    .kp              (kp),
    .ki              (ki),
    .preset_freq     (preset_freq),
    .lop_limit       (lop_limit),
    .restart_req     (restart_req),
    .ratio_d4        (ratio_d4),
    .timing_scale_d4 (timing_scale_d4),
    .kp_d4           (kp_d4),
    .ki_d4           (ki_d4),
    .preset_freq_d4  (preset_freq_d4),
    .lop_limit_d4    (lop_limit_d4),
    .restart_d4      (restart_d4)
  );

  assign estimator_restart = d4_rst || restart_d4;

  jc_loop_filter u_loop_filter (
    .clk         (clk_d4),
    .restart     (estimator_restart),
    .e_q         (e_q),
    .p_q         (p_q),
    .v_q         (v_q),
    .kp          (kp_d4),
    .ki          (ki_d4),
    .preset_freq (preset_freq_d4),
    .lop_limit   (lop_limit_d4),
    .pred_phase  (pred_phase),
    .est         (est),
    .lop         (lop),
    .acquiring   (acquiring)
  );

  jc_scaler u_scaler (
    .clk          (clk_d4),
    .est          (est),
    .ratio        (ratio_d4),
    .timing_scale (timing_scale_d4),
    .phase        (scaled_phase),
    .timing       (scaled_timing)
  );

  jc_estimate_handoff u_handoff (
    .clk        (clk_core),
    .core_rst   (core_rst),
    .scan_en    (scan_en),
    .ph4        (ph4),
    .phase      (scaled_phase),
    .timing     (scaled_timing),
    .est_strobe (est_strobe),
    .est_phase  (est_phase),
    .est_timing (est_timing)
  );

  // configuration
  jc_ring_node u_ring_node (
    .clk               (ring_clk),
    .ring_rst          (ring_rst),
    .scan_en           (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_write     (ring_in_write),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_write    (ring_out_write),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .held_enable       (held_enable),
    .held_restart      (held_restart),
    .held_ratio        (held_ratio),
    .held_offset       (held_offset),
    .held_kp           (held_kp),
    .held_ki           (held_ki),
    .held_preset_freq  (held_preset_freq),
    .held_timing_scale (held_timing_scale),
    .held_lop_limit    (held_lop_limit),
    .held_pilot_min    (held_pilot_min),
    .req               (req),
    .ack               (ack),
    .reload_req        (reload_req),
    .sreq              (sreq),
    .sdata             (sdata),
    .sack              (sack),
    .status_wanted     (status_wanted),
    .node_rst          (node_rst)
  );

  jc_config_core u_config (
    .clk               (clk_core),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .phase_one_next    (phase_one_next),
    .phase_move        (phase_move),
    .req               (req),
    .ack               (ack),
    .reload_req        (reload_req),
    .held_enable       (held_enable),
    .held_restart      (held_restart),
    .held_ratio        (held_ratio),
    .held_offset       (held_offset),
    .held_kp           (held_kp),
    .held_ki           (held_ki),
    .held_preset_freq  (held_preset_freq),
    .held_timing_scale (held_timing_scale),
    .held_lop_limit    (held_lop_limit),
    .held_pilot_min    (held_pilot_min),
    .ratio             (ratio),
    .offset            (offset),
    .kp                (kp),
    .ki                (ki),
    .preset_freq       (preset_freq),
    .timing_scale      (timing_scale),
    .lop_limit         (lop_limit),
    .pilot_min         (pilot_min),
    .lanes_enabled     (lanes_enabled),
    .restart_req       (restart_req),
    .lop               (lop),
    .acquiring         (acquiring),
    .low_group         (low_group),
    .sreq              (sreq),
    .sdata             (sdata),
    .sack              (sack),
    .status_wanted     (status_wanted),
    .node_rst          (node_rst)
  );

  // subcarrier partitions, north to south
  jc_subcarrier u_sc0 (
    .clk_core     (clk_core),
    .rst_n        (part_rst_n),
    .div_sync     (sync_1),
    .sample_valid (partition_valid[0]),
    .sample_data  (partition_data[0]),
    .est_strobe   (est_strobe),
    .est_phase    (est_phase[0]),
    .est_timing   (est_timing),
    .lane_valid   (subcarrier_lane_valid[0]),
    .lane_data    (subcarrier_lane_data[0]),
    .clk_d2_out   (clk_d2[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (subcarrier_scan_out[0])
  );

  jc_subcarrier u_sc1 (
    .clk_core     (clk_core),
    .rst_n        (part_rst_n),
    .div_sync     (sync_1),
    .sample_valid (partition_valid[1]),
    .sample_data  (partition_data[1]),
    .est_strobe   (est_strobe),
    .est_phase    (est_phase[1]),
    .est_timing   (est_timing),
    .lane_valid   (subcarrier_lane_valid[1]),
    .lane_data    (subcarrier_lane_data[1]),
    .clk_d2_out   (clk_d2[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (subcarrier_scan_out[1])
  );

  jc_subcarrier u_sc2 (
    .clk_core     (clk_core),
    .rst_n        (part_rst_n),
    .div_sync     (sync_1),
    .sample_valid (partition_valid[2]),
    .sample_data  (partition_data[2]),
    .est_strobe   (est_strobe),
    .est_phase    (est_phase[2]),
    .est_timing   (est_timing),
    .lane_valid   (subcarrier_lane_valid[2]),
    .lane_data    (subcarrier_lane_data[2]),
    .clk_d2_out   (clk_d2[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (subcarrier_scan_out[2])
  );

  jc_subcarrier u_sc3 (
    .clk_core     (clk_core),
    .rst_n        (part_rst_n),
    .div_sync     (sync_1),
    .sample_valid (partition_valid[3]),
    .sample_data  (partition_data[3]),
    .est_strobe   (est_strobe),
    .est_phase    (est_phase[3]),
    .est_timing   (est_timing),
    .lane_valid   (subcarrier_lane_valid[3]),
    .lane_data    (subcarrier_lane_data[3]),
    .clk_d2_out   (clk_d2[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (subcarrier_scan_out[3])
  );

  // lane registers at the east edge
  jc_lane_register u_lane0 (
    .clk_d2        (clk_d2[0]),
    .rst_core_n    (rst_core_n),
    .lane_valid_in (subcarrier_lane_valid[0]),
    .lane_data_in  (subcarrier_lane_data[0]),
    .lane_valid    (lane0_valid),
    .lane_data     (lane0_data)
  );

  jc_lane_register u_lane1 (
    .clk_d2        (clk_d2[1]),
    .rst_core_n    (rst_core_n),
    .lane_valid_in (subcarrier_lane_valid[1]),
    .lane_data_in  (subcarrier_lane_data[1]),
    .lane_valid    (lane1_valid),
    .lane_data     (lane1_data)
  );

  jc_lane_register u_lane2 (
    .clk_d2        (clk_d2[2]),
    .rst_core_n    (rst_core_n),
    .lane_valid_in (subcarrier_lane_valid[2]),
    .lane_data_in  (subcarrier_lane_data[2]),
    .lane_valid    (lane2_valid),
    .lane_data     (lane2_data)
  );

  jc_lane_register u_lane3 (
    .clk_d2        (clk_d2[3]),
    .rst_core_n    (rst_core_n),
    .lane_valid_in (subcarrier_lane_valid[3]),
    .lane_data_in  (subcarrier_lane_data[3]),
    .lane_valid    (lane3_valid),
    .lane_data     (lane3_data)
  );

  assign scan_out = {4'd0, subcarrier_scan_out};

endmodule
