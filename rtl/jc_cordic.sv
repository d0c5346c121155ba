module jc_cordic (
  input  logic        clk,
  input  logic        d4_rst,
  input  logic [9:0]  sum_i,
  input  logic [9:0]  sum_q,
  input  logic        sum_valid,
  input  logic [7:0]  pilot_min,
  output logic [15:0] phase,
  output logic        phase_valid,
  output logic        low_group
);

  localparam int ITERATIONS = 14;

  // atan(2^-i) in units of 2^-16 turn, iteration 0 in the lowest word
  localparam logic [16*ITERATIONS-1:0] ANGLE = {
    16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41, 16'd81,
    16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  logic signed [15:0] x_start;
  logic signed [15:0] y_start;
  logic signed [15:0] x_rotated;
  logic signed [15:0] y_rotated;
  logic        [15:0] z_rotated;

  logic signed [15:0] x_in  [ITERATIONS];
  logic signed [15:0] y_in  [ITERATIONS];
  logic        [15:0] z_in  [ITERATIONS];
  logic signed [15:0] x_out [ITERATIONS];
  logic signed [15:0] y_out [ITERATIONS];
  logic        [15:0] z_out [ITERATIONS];

  logic signed [15:0] stage_1_x;
  logic signed [15:0] stage_1_y;
  logic        [15:0] stage_1_z;
  logic               stage_1_valid;
  logic signed [15:0] stage_2_x;
  logic signed [15:0] stage_2_y;
  logic        [15:0] stage_2_z;
  logic               stage_2_valid;
  logic        [7:0]  level;
  logic               level_low;

  // move the vector into the right half plane
  assign x_start = {{2{sum_i[9]}}, sum_i, 4'd0};
  assign y_start = {{2{sum_q[9]}}, sum_q, 4'd0};
  assign x_rotated = x_start[15] ? -x_start : x_start;
  assign y_rotated = x_start[15] ? -y_start : y_start;
  assign z_rotated = x_start[15] ? 16'h8000 : 16'h0000;

  // stages hold iterations 0-4, 5-8 and 9-13, which balances their delay
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    if (i == 0) begin : g_first
      assign x_in[i] = x_rotated;
      assign y_in[i] = y_rotated;
      assign z_in[i] = z_rotated;
    end else if (i == 5) begin : g_stage_2
      assign x_in[i] = stage_1_x;
      assign y_in[i] = stage_1_y;
      assign z_in[i] = stage_1_z;
    end else if (i == 9) begin : g_stage_3
      assign x_in[i] = stage_2_x;
      assign y_in[i] = stage_2_y;
      assign z_in[i] = stage_2_z;
    end else begin : g_chain
      assign x_in[i] = x_out[i - 1];
      assign y_in[i] = y_out[i - 1];
      assign z_in[i] = z_out[i - 1];
    end

    assign x_out[i] = y_in[i][15] ? x_in[i] - (y_in[i] >>> i) : x_in[i] + (y_in[i] >>> i);
    assign y_out[i] = y_in[i][15] ? y_in[i] + (x_in[i] >>> i) : y_in[i] - (x_in[i] >>> i);
    assign z_out[i] = y_in[i][15] ? z_in[i] - ANGLE[16*i +: 16] : z_in[i] + ANGLE[16*i +: 16];
  end

  always_ff @(posedge clk) begin
    stage_1_x <= x_out[4];
    stage_1_y <= y_out[4];
    stage_1_z <= z_out[4];
    stage_2_x <= x_out[8];
    stage_2_y <= y_out[8];
    stage_2_z <= z_out[8];
    phase <= z_out[13];
  end

  // pilot level from the stage-2 x, which already carries the CORDIC gain
  // The final x is not kept, so the level is taken after iteration 8, a few LSBs short of it.
  assign level = stage_2_x[14:7];
  assign level_low = level < pilot_min;

  always_ff @(posedge clk) begin
    if (d4_rst) begin
      stage_1_valid <= 1'b0;
      stage_2_valid <= 1'b0;
      phase_valid <= 1'b0;
      low_group <= 1'b0;
    end else begin
      stage_1_valid <= sum_valid;
      stage_2_valid <= stage_1_valid;
      phase_valid <= stage_2_valid && !level_low;
      low_group <= stage_2_valid && level_low;
    end
  end

endmodule
