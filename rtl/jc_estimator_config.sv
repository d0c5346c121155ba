module jc_estimator_config (
  input  logic             clk,
  input  logic [3:0][15:0] ratio,
  input  logic [15:0]      timing_scale,
  input  logic [3:0]       kp,
  input  logic [3:0]       ki,
  input  logic [23:0]      preset_freq,
  input  logic [7:0]       lop_limit,
  input  logic             restart_req,
  output logic [3:0][15:0] ratio_d4,
  output logic [15:0]      timing_scale_d4,
  output logic [3:0]       kp_d4,
  output logic [3:0]       ki_d4,
  output logic [23:0]      preset_freq_d4,
  output logic [7:0]       lop_limit_d4,
  output logic             restart_d4
);

  // the estimator reads its settings from clk_d4 copies, so that the multipliers
  // and shifters behind them are timed in a clk_d4 period and not in one core cycle
  always_ff @(posedge clk) begin
    ratio_d4 <= ratio;
    timing_scale_d4 <= timing_scale;
    kp_d4 <= kp;
    ki_d4 <= ki;
    preset_freq_d4 <= preset_freq;
    lop_limit_d4 <= lop_limit;
  end

  // The restart copy has no reset: a request raised by the load that ends a core reset can reach
  // this edge while the clk_d4 domain is still in reset, and must not be lost there.
  always_ff @(posedge clk) begin
    restart_d4 <= restart_req;
  end

endmodule
