module jc_gearbox (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         word_load,
  input  logic         phase_move,
  input  logic [63:0]  half,
  input  logic         half_valid,
  output logic [127:0] lane_data,
  output logic         lane_valid
);

  logic         flush;
  logic         complete;
  logic [127:0] word;
  logic [63:0]  pending;
  logic         pending_valid;
  logic [127:0] buffer;
  logic         buffer_valid;
  logic         pending_load;
  logic         buffer_load;
  logic         lane_load;
  logic         pending_clk;
  logic         buffer_clk;
  logic         lane_clk;

  assign flush = rst | phase_move;
  assign complete = half_valid & pending_valid;
  assign word = {half, pending};

  // register enables
  assign pending_load = half_valid & ~pending_valid;
  assign buffer_load = word_load ? buffer_valid : complete;
  assign lane_load = word_load & (buffer_valid | complete);

  jc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_load),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  jc_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_load),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  jc_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_load),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= half;
  end

  always_ff @(posedge buffer_clk) begin
    buffer <= word;
  end

  always_ff @(posedge lane_clk) begin
    lane_data <= buffer_valid ? buffer : word;
  end

  // half and word state
  always_ff @(posedge clk) begin
    if (flush) begin
      pending_valid <= 1'b0;
    end else if (complete) begin
      pending_valid <= 1'b0;
    end else if (half_valid) begin
      pending_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      buffer_valid <= 1'b0;
    end else if (word_load) begin
      buffer_valid <= buffer_valid & complete;
    end else if (complete) begin
      buffer_valid <= 1'b1;
    end
  end

  // a phase move never falls on a load edge, so the lane registers only see the reset
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
    end else if (word_load) begin
      lane_valid <= buffer_valid | complete;
    end
  end

  // one word of buffer is enough because words complete at most every other cycle.
  // The check starts at the first reset, since the state before it is arbitrary.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !flush && !word_load && complete) begin
      assert (!buffer_valid);
    end
  end
`endif

endmodule
