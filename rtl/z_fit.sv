// z fit, chi-square and output fields of one lane after the third iteration.
// The five items (four stereo hits and the pseudo-point) stream through two
// pipelines, one item per cycle. The first sums a_i * z_i and b_i * z_i into
// z0 and cot, and the second forms each residual of the fitted line and sums
// w_i * e_i * e_i. A one-hot step register tracks each fit, so that fits of
// phases Q cycles apart overlap without sharing a stage.
module z_fit
  import shama3df_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // last z of the third iteration is being stored
  input  logic start,
  input  logic [1:0] start_phase,
  input  logic [1:0] start_context,

  // stored z per phase, coefficients and constants per context
  input  logic signed [17:0] z_store [3][4],
  input  logic hit_saturated [3],
  input  logic signed [19:0] z0_weight [CONTEXTS][5],
  input  logic signed [19:0] cot_weight [CONTEXTS][5],
  input  logic [11:0] arc_length [CONTEXTS][4],
  input  logic [7:0] weight [CONTEXTS][4],
  input  logic [7:0] pseudo_weight [CONTEXTS],
  input  logic signed [15:0] pseudo_z [CONTEXTS],
  input  logic [4:0] chi2_shift [CONTEXTS],
  input  logic singular [CONTEXTS],

  // result
  output logic fit_valid,
  output logic [1:0] fit_phase,
  output logic [1:0] fit_context,
  output logic [14:0] fit_z0,
  output logic [15:0] fit_cot,
  output logic [11:0] fit_chi2,
  output logic fit_singular,
  output logic fit_hit_saturated,
  output logic fit_value_saturated
);

  localparam int STEPS = 16;

  // step of each fit in flight
  logic [STEPS-1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage <= '0;
    else
      stage <= {stage[STEPS-2:0], start};
  end

  function automatic int item_of(input logic [4:0] one_hot);
    int item;
    item = 0;
    for (int i = 0; i < 5; i++) begin
      if (one_hot[i])
        item = i;
    end
    return item;
  endfunction

  // job of each part
  logic [1:0] sum_phase;
  logic [1:0] sum_context;
  logic [1:0] residual_phase;
  logic [1:0] residual_context;
  logic [1:0] output_phase;
  logic [1:0] output_context;

  always_ff @(posedge clk) begin
    if (start) begin
      sum_phase <= start_phase;
      sum_context <= start_context;
    end
    if (stage[5]) begin
      residual_phase <= sum_phase;
      residual_context <= sum_context;
    end
    if (stage[10]) begin
      output_phase <= residual_phase;
      output_context <= residual_context;
    end
  end

  // z0 and cot: operands
  int sum_item;
  logic signed [19:0] operand_a;
  logic signed [19:0] operand_b;
  logic signed [17:0] operand_z;

  assign sum_item = item_of(stage[4:0]);

  always_ff @(posedge clk) begin
    operand_a <= z0_weight[sum_context][sum_item];
    operand_b <= cot_weight[sum_context][sum_item];
    operand_z <= 18'(pseudo_z[sum_context]);
    for (int p = 0; p < 3; p++) begin
      for (int i = 0; i < 4; i++) begin
        if (int'(sum_phase) == p && sum_item == i)
          operand_z <= z_store[p][i];
      end
    end
  end

  // products
  logic signed [37:0] product_a;
  logic signed [37:0] product_b;

  always_ff @(posedge clk) begin
    product_a <= operand_a * operand_z;
    product_b <= operand_b * operand_z;
  end

  // sums, preloaded with the rounding constants of rshr by 16 and by 12
  logic signed [40:0] sum_a;
  logic signed [40:0] sum_b;
  logic signed [40:0] next_sum_a;
  logic signed [40:0] next_sum_b;
  logic signed [40:0] sum_a_shifted;
  logic signed [40:0] sum_b_shifted;
  logic signed [23:0] z0;
  logic signed [19:0] cot;

  assign next_sum_a = (stage[2] ? 41'sd32768 : sum_a) + 41'(product_a);
  assign next_sum_b = (stage[2] ? 41'sd2048 : sum_b) + 41'(product_b);
  assign sum_a_shifted = next_sum_a >>> 16;
  assign sum_b_shifted = next_sum_b >>> 12;

  always_ff @(posedge clk) begin
    sum_a <= next_sum_a;
    sum_b <= next_sum_b;
    if (stage[6]) begin
      if (sum_a_shifted > 41'sd8388607)
        z0 <= 24'sd8388607;
      else if (sum_a_shifted < -41'sd8388608)
        z0 <= -24'sd8388608;
      else
        z0 <= 24'(sum_a_shifted);
      if (sum_b_shifted > 41'sd524287)
        cot <= 20'sd524287;
      else if (sum_b_shifted < -41'sd524288)
        cot <= -20'sd524288;
      else
        cot <= 20'(sum_b_shifted);
    end
  end

  // residuals: operands
  int residual_item;
  logic [11:0] residual_arc;
  logic signed [17:0] residual_z;
  logic [7:0] residual_weight;

  assign residual_item = item_of(stage[10:6]);

  always_ff @(posedge clk) begin
    residual_arc <= '0;
    residual_z <= 18'(pseudo_z[residual_context]);
    residual_weight <= pseudo_weight[residual_context];
    for (int i = 0; i < 4; i++) begin
      if (residual_item == i) begin
        residual_arc <= arc_length[residual_context][i];
        residual_weight <= weight[residual_context][i];
      end
      for (int p = 0; p < 3; p++) begin
        if (int'(residual_phase) == p && residual_item == i)
          residual_z <= z_store[p][i];
      end
    end
  end

  // cot * s_i and z_i - z0
  logic signed [32:0] line_product;
  logic signed [24:0] line_offset;
  logic [7:0] line_weight;

  always_ff @(posedge clk) begin
    line_product <= cot * $signed({1'b0, residual_arc});
    line_offset <= 25'(residual_z) - 25'(z0);
    line_weight <= residual_weight;
  end

  // e_i
  logic signed [25:0] error_wide;
  logic signed [15:0] error;
  logic [7:0] error_weight;

  assign error_wide = 26'(line_offset) - 26'((line_product + 33'sd2048) >>> 12);

  always_ff @(posedge clk) begin
    if (error_wide > 26'sd32767)
      error <= 16'sd32767;
    else if (error_wide < -26'sd32768)
      error <= -16'sd32768;
    else
      error <= 16'(error_wide);
    error_weight <= line_weight;
  end

  // w_i * e_i * e_i
  logic [30:0] error_squared;
  logic [7:0] square_weight;
  logic [38:0] weighted_square;

  always_ff @(posedge clk) begin
    error_squared <= 31'(error * error);
    square_weight <= error_weight;
    weighted_square <= square_weight * error_squared;
  end

  // chi-square, preloaded with the rounding constant of rshr by CHI2_SHIFT
  logic [4:0] shift;
  logic [41:0] chi2_sum;
  logic [41:0] next_chi2_sum;

  assign shift = chi2_shift[output_context];
  assign next_chi2_sum = (stage[11] ? (42'd1 << shift) >> 1 : chi2_sum) + 42'(weighted_square);

  always_ff @(posedge clk) begin
    chi2_sum <= next_chi2_sum;
  end

  // z0 and cot of the fit, kept for the output
  logic signed [23:0] fit_z0_value;
  logic signed [19:0] fit_cot_value;

  always_ff @(posedge clk) begin
    if (stage[11]) begin
      fit_z0_value <= z0;
      fit_cot_value <= cot;
    end
  end

  // output fields, where a singular record gives z0 = z_ip, cot = 0 and chi2 = 0
  logic output_singular;
  logic signed [23:0] z0_value;
  logic signed [19:0] cot_value;
  logic [41:0] chi2_value;
  logic signed [16:0] cot_rounded;
  logic [41:0] chi2_shifted;
  logic [14:0] z0_field;
  logic [15:0] cot_field;
  logic [11:0] chi2_field;
  logic z0_clipped;
  logic cot_clipped;
  logic chi2_clipped;

  assign output_singular = singular[output_context];
  assign z0_value = output_singular ? 24'(pseudo_z[output_context]) : fit_z0_value;
  assign cot_value = output_singular ? '0 : fit_cot_value;
  assign chi2_value = output_singular ? '0 : next_chi2_sum;
  assign cot_rounded = 17'((21'(cot_value) + 21'sd8) >>> 4);
  assign chi2_shifted = chi2_value >> shift;

  always_comb begin
    z0_clipped = 1'b1;
    if (z0_value > 24'sd16383)
      z0_field = 15'h3fff;
    else if (z0_value < -24'sd16384)
      z0_field = 15'h4000;
    else begin
      z0_field = z0_value[14:0];
      z0_clipped = 1'b0;
    end
    cot_clipped = 1'b1;
    if (cot_rounded > 17'sd32767)
      cot_field = 16'h7fff;
    else if (cot_rounded < -17'sd32768)
      cot_field = 16'h8000;
    else begin
      cot_field = cot_rounded[15:0];
      cot_clipped = 1'b0;
    end
    chi2_clipped = chi2_shifted > 42'd4095;
    chi2_field = chi2_clipped ? 12'hfff : chi2_shifted[11:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fit_valid <= 1'b0;
    else
      fit_valid <= stage[15];
  end

  always_ff @(posedge clk) begin
    if (stage[15]) begin
      fit_phase <= output_phase;
      fit_context <= output_context;
      fit_z0 <= z0_field;
      fit_cot <= cot_field;
      fit_chi2 <= chi2_field;
      fit_singular <= output_singular;
      fit_hit_saturated <= (output_phase == 2'd0 && hit_saturated[0]) || (output_phase == 2'd1 && hit_saturated[1]) || (output_phase == 2'd2 && hit_saturated[2]);
      fit_value_saturated <= z0_clipped || cot_clipped || chi2_clipped;
    end
  end

endmodule
