// z fit, chi-square and output fields of one lane after the third iteration.
// The stereo distances of the third iteration are captured off the buses and
// turned into z one per cycle, into one of two buffers, since the fits of two
// events can overlap. The five items (four stereo hits and the pseudo-point)
// then stream through two pipelines, one item per cycle. The first sums
// a_i * z_i and b_i * z_i into z0 and cot, and the second forms each residual
// of the fitted line and sums w_i * e_i * e_i.
module z_fit
  import shama3df_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // stereo hits of a slot in the third iteration
  input  logic capture_slot,
  input  logic capture_first,
  input  logic [1:0] capture_phase,
  input  logic [1:0] capture_context,
  input  logic [3:0] capture,
  input  logic [16:0] capture_distance [4],
  input  logic capture_saturated,

  // last slot of the third iteration is through
  input  logic start,
  input  logic [1:0] start_phase,
  input  logic [1:0] start_context,

  // coefficients and constants per context
  input  logic signed [17:0] z_offset [CONTEXTS][4],
  input  logic [3:0] stereo_lr [CONTEXTS],
  input  logic signed [19:0] z0_head [CONTEXTS],
  input  logic signed [19:0] cot_head [CONTEXTS],
  input  logic [11:0] arc_head [CONTEXTS],
  input  logic [7:0] weight [CONTEXTS][4],
  input  logic [7:0] pseudo_weight [CONTEXTS],
  input  logic signed [15:0] pseudo_z [CONTEXTS],
  input  logic [4:0] chi2_shift [CONTEXTS],
  input  logic singular [CONTEXTS],

  // chains read: coefficients, then arc lengths
  output logic coefficient_shift,
  output logic [1:0] coefficient_context,
  output logic arc_shift,
  output logic [1:0] arc_context,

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

  localparam int STEREO_DRIFT_Z [4] = '{DRIFT_Z[1], DRIFT_Z[3], DRIFT_Z[5], DRIFT_Z[7]};

  // Buffers are taken in turn at the first slot of each third iteration. The
  // third iteration of the event after next starts at least 54 - P cycles
  // later, when this fit is over.
  logic fill;
  logic write_buffer;
  logic buffer_of_phase [3];

  assign write_buffer = capture_first ? !fill : fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fill <= 1'b0;
    else if (capture_first)
      fill <= !fill;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (capture_first && capture_phase == 2'(p))
        buffer_of_phase[p] <= !fill;
    end
  end

  // clipped-hit flag of each buffer
  logic hit_saturated [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (capture_slot && write_buffer == 1'(k))
        hit_saturated[k] <= (!capture_first && hit_saturated[k]) || capture_saturated;
    end
  end

  // captured distances, waiting for the z multiplier
  logic [16:0] distance [4];
  logic [3:0] pending;
  logic [3:0] passing;
  logic [1:0] pass_context;
  logic pass_buffer;

  for (genvar i = 0; i < 4; i++) begin : captured
    logic word_clock;
    logic [16:0] word;

    clock_gate u_gate (
      .clk(clk),
      .enable(capture[i]),
      .test_enable(scan_en),
      .gated_clk(word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= capture_distance[i];
    end

    assign distance[i] = word;
  end

  // lowest waiting hit first
  always_comb begin
    passing = '0;
    for (int i = 3; i >= 0; i--) begin
      if (pending[i])
        passing = 4'(1 << i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending <= '0;
    else
      pending <= (pending & ~passing) | capture;
  end

  always_ff @(posedge clk) begin
    if (capture_slot) begin
      pass_context <= capture_context;
      pass_buffer <= write_buffer;
    end
  end

  // b_z * d, with b_z = lr ? -BM : BM
  logic [16:0] pass_distance;
  logic [12:0] pass_drift_z;
  logic signed [17:0] pass_offset;
  logic pass_lr;

  always_comb begin
    pass_distance = distance[0];
    pass_drift_z = 13'(STEREO_DRIFT_Z[0] < 0 ? -STEREO_DRIFT_Z[0] : STEREO_DRIFT_Z[0]);
    pass_offset = z_offset[pass_context][0];
    pass_lr = stereo_lr[pass_context][0];
    for (int i = 1; i < 4; i++) begin
      if (passing[i]) begin
        pass_distance = distance[i];
        pass_drift_z = 13'(STEREO_DRIFT_Z[i] < 0 ? -STEREO_DRIFT_Z[i] : STEREO_DRIFT_Z[i]);
        pass_offset = z_offset[pass_context][i];
        pass_lr = stereo_lr[pass_context][i];
      end
    end
  end

  logic drift_valid;
  logic [3:0] drift_item;
  logic drift_buffer;
  logic drift_negative;
  logic signed [17:0] drift_offset;
  logic [29:0] drift_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drift_valid <= 1'b0;
    else
      drift_valid <= pending != '0;
  end

  logic drift_clock;

  clock_gate u_drift_gate (
    .clk(clk),
    .enable(pending != '0),
    .test_enable(scan_en),
    .gated_clk(drift_clock)
  );

  always_ff @(posedge drift_clock) begin
    drift_item <= passing;
    drift_buffer <= pass_buffer;
    drift_offset <= pass_offset;
    drift_product <= pass_drift_z * pass_distance;
  end

  // BM of superlayers 3 and 7 is negative, so their sign flips with lr
  logic [3:0] flipped;

  always_comb begin
    for (int i = 0; i < 4; i++)
      flipped[i] = STEREO_DRIFT_Z[i] < 0;
  end

  always_ff @(posedge drift_clock) begin
    drift_negative <= pass_lr != ((passing & flipped) != '0);
  end

  // z = sat(a_z + rshr(b_z * d, 14), 18), where rshr(-x, 14) = -((x + 8191) >> 14)
  logic [16:0] drift_term;
  logic signed [18:0] z_wide;
  logic signed [17:0] z_value;

  assign drift_term = 17'((drift_product + (drift_negative ? 30'd8191 : 30'd8192)) >> 14);
  assign z_wide = 19'(drift_offset) + (drift_negative ? -$signed({2'b0, drift_term}) : $signed({2'b0, drift_term}));

  always_comb begin
    if (z_wide > 19'sd131071)
      z_value = 18'sd131071;
    else if (z_wide < -19'sd131072)
      z_value = -18'sd131072;
    else
      z_value = 18'(z_wide);
  end

  logic signed [17:0] z_store [2][4];

  for (genvar k = 0; k < 2; k++) begin : buffer
    for (genvar i = 0; i < 4; i++) begin : z_word
      logic word_clock;
      logic signed [17:0] word;

      clock_gate u_gate (
        .clk(clk),
        .enable(drift_valid && drift_buffer == 1'(k) && drift_item[i]),
        .test_enable(scan_en),
        .gated_clk(word_clock)
      );

      always_ff @(posedge word_clock) begin
        word <= z_value;
      end

      assign z_store[k][i] = word;
    end
  end

  localparam int STEPS = 16;

  // Step of each fit in flight. Each pipeline register below is clocked only
  // in the steps in which it takes an item.
  logic [STEPS-1:0] stage;

  logic stage_clock;

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(start || stage != '0),
    .test_enable(scan_en),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge stage_clock or negedge rst_n) begin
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
  logic sum_buffer;
  logic [1:0] residual_phase;
  logic [1:0] residual_context;
  logic residual_buffer;
  logic [1:0] output_phase;
  logic [1:0] output_context;
  logic output_buffer;
  logic start_buffer;

  always_comb begin
    start_buffer = buffer_of_phase[0];
    for (int p = 1; p < 3; p++) begin
      if (start_phase == 2'(p))
        start_buffer = buffer_of_phase[p];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sum_phase <= start_phase;
      sum_context <= start_context;
      sum_buffer <= start_buffer;
    end
    if (stage[5]) begin
      residual_phase <= sum_phase;
      residual_context <= sum_context;
      residual_buffer <= sum_buffer;
    end
    if (stage[10]) begin
      output_phase <= residual_phase;
      output_context <= residual_context;
      output_buffer <= residual_buffer;
    end
  end

  // z0 and cot: z operand, coefficients straight from the chain heads
  int sum_item;
  logic signed [17:0] operand_z;

  assign sum_item = item_of(stage[4:0]);

  assign coefficient_shift = stage[5:1] != '0;
  assign coefficient_context = sum_context;

  logic operand_clock;

  clock_gate u_operand_gate (
    .clk(clk),
    .enable(stage[4:0] != '0),
    .test_enable(scan_en),
    .gated_clk(operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_z <= 18'(pseudo_z[sum_context]);
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 4; i++) begin
        if (sum_buffer == 1'(k) && sum_item == i)
          operand_z <= z_store[k][i];
      end
    end
  end

  // products
  logic signed [37:0] product_a;
  logic signed [37:0] product_b;

  logic product_clock;

  clock_gate u_product_gate (
    .clk(clk),
    .enable(stage[5:1] != '0),
    .test_enable(scan_en),
    .gated_clk(product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_a <= z0_head[sum_context] * operand_z;
    product_b <= cot_head[sum_context] * operand_z;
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

  logic sum_clock;

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(stage[5:2] != '0),
    .test_enable(scan_en),
    .gated_clk(sum_clock)
  );

  logic fitted_clock;

  clock_gate u_fitted_gate (
    .clk(clk),
    .enable(stage[6]),
    .test_enable(scan_en),
    .gated_clk(fitted_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_a <= next_sum_a;
    sum_b <= next_sum_b;
  end

  always_ff @(posedge fitted_clock) begin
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

  // residuals: operands, arc lengths straight from the chain head
  int residual_item;
  logic [11:0] residual_arc;
  logic signed [17:0] residual_z;
  logic [7:0] residual_weight;

  assign residual_item = item_of(stage[10:6]);
  assign residual_arc = stage[11] ? '0 : arc_head[residual_context];

  assign arc_shift = stage[10:7] != '0;
  assign arc_context = residual_context;

  logic residual_clock;

  clock_gate u_residual_gate (
    .clk(clk),
    .enable(stage[10:6] != '0),
    .test_enable(scan_en),
    .gated_clk(residual_clock)
  );

  always_ff @(posedge residual_clock) begin
    residual_z <= 18'(pseudo_z[residual_context]);
    residual_weight <= pseudo_weight[residual_context];
    for (int i = 0; i < 4; i++) begin
      if (residual_item == i)
        residual_weight <= weight[residual_context][i];
      for (int k = 0; k < 2; k++) begin
        if (residual_buffer == 1'(k) && residual_item == i)
          residual_z <= z_store[k][i];
      end
    end
  end

  // cot * s_i and z_i - z0
  logic signed [32:0] line_product;
  logic signed [24:0] line_offset;
  logic [7:0] line_weight;

  logic line_clock;

  clock_gate u_line_gate (
    .clk(clk),
    .enable(stage[11:7] != '0),
    .test_enable(scan_en),
    .gated_clk(line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_product <= cot * $signed({1'b0, residual_arc});
    line_offset <= 25'(residual_z) - 25'(z0);
    line_weight <= residual_weight;
  end

  // e_i
  logic signed [25:0] error_wide;
  logic signed [15:0] error;
  logic [7:0] error_weight;

  assign error_wide = 26'(line_offset) - 26'((line_product + 33'sd2048) >>> 12);

  logic error_clock;

  clock_gate u_error_gate (
    .clk(clk),
    .enable(stage[12:8] != '0),
    .test_enable(scan_en),
    .gated_clk(error_clock)
  );

  always_ff @(posedge error_clock) begin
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

  logic square_clock;

  clock_gate u_square_gate (
    .clk(clk),
    .enable(stage[13:9] != '0),
    .test_enable(scan_en),
    .gated_clk(square_clock)
  );

  logic weighted_square_clock;

  clock_gate u_weighted_square_gate (
    .clk(clk),
    .enable(stage[14:10] != '0),
    .test_enable(scan_en),
    .gated_clk(weighted_square_clock)
  );

  always_ff @(posedge square_clock) begin
    error_squared <= 31'(error * error);
    square_weight <= error_weight;
  end

  always_ff @(posedge weighted_square_clock) begin
    weighted_square <= square_weight * error_squared;
  end

  // chi-square, preloaded with the rounding constant of rshr by CHI2_SHIFT
  logic [4:0] shift;
  logic [41:0] chi2_sum;
  logic [41:0] next_chi2_sum;

  assign shift = chi2_shift[output_context];
  assign next_chi2_sum = (stage[11] ? (42'd1 << shift) >> 1 : chi2_sum) + 42'(weighted_square);

  logic chi2_clock;

  clock_gate u_chi2_gate (
    .clk(clk),
    .enable(stage[14:11] != '0),
    .test_enable(scan_en),
    .gated_clk(chi2_clock)
  );

  always_ff @(posedge chi2_clock) begin
    chi2_sum <= next_chi2_sum;
  end

  // Output fields, where a singular record gives z0 = z_ip, cot = 0 and chi2 = 0.
  // The z0 and cot fields are set when the line is complete; the next fit
  // comes seven cycles later at the earliest.
  logic output_singular;
  logic signed [23:0] z0_value;
  logic signed [19:0] cot_value;
  logic signed [16:0] cot_rounded;
  logic [14:0] z0_field;
  logic [15:0] cot_field;
  logic line_clipped;

  assign output_singular = singular[output_context];
  assign z0_value = output_singular ? 24'(pseudo_z[output_context]) : z0;
  assign cot_value = output_singular ? '0 : cot;
  assign cot_rounded = 17'((21'(cot_value) + 21'sd8) >>> 4);

  always_comb begin
    line_clipped = 1'b0;
    z0_field = z0_value[14:0];
    if (z0_value > 24'sd16383) begin
      z0_field = 15'h3fff;
      line_clipped = 1'b1;
    end else if (z0_value < -24'sd16384) begin
      z0_field = 15'h4000;
      line_clipped = 1'b1;
    end
    cot_field = cot_rounded[15:0];
    if (cot_rounded > 17'sd32767) begin
      cot_field = 16'h7fff;
      line_clipped = 1'b1;
    end else if (cot_rounded < -17'sd32768) begin
      cot_field = 16'h8000;
      line_clipped = 1'b1;
    end
  end

  logic fit_line_clipped;

  logic line_field_clock;

  clock_gate u_line_field_gate (
    .clk(clk),
    .enable(stage[11]),
    .test_enable(scan_en),
    .gated_clk(line_field_clock)
  );

  always_ff @(posedge line_field_clock) begin
    fit_z0 <= z0_field;
    fit_cot <= cot_field;
    fit_line_clipped <= line_clipped;
  end

  // chi2 field: 12 bits of the sum from bit CHI2_SHIFT on, clipped when any higher bit is set
  logic [42:0] chi2_value;
  logic [11:0] chi2_window;
  logic [5:0] chi2_bits;
  logic chi2_clipped;

  assign chi2_value = output_singular ? '0 : 43'(next_chi2_sum);

  always_comb begin
    chi2_window = chi2_value[11:0];
    for (int k = 1; k < 32; k++) begin
      if (shift == 5'(k))
        chi2_window = chi2_value[k +: 12];
    end
    chi2_bits = '0;
    for (int i = 0; i < 43; i++) begin
      if (chi2_value[i])
        chi2_bits = 6'(i + 1);
    end
  end

  assign chi2_clipped = chi2_bits > 6'(shift) + 6'd12;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fit_valid <= 1'b0;
    else
      fit_valid <= stage[15];
  end

  logic result_clock;

  clock_gate u_result_gate (
    .clk(clk),
    .enable(stage[15]),
    .test_enable(scan_en),
    .gated_clk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    fit_phase <= output_phase;
    fit_context <= output_context;
    fit_chi2 <= chi2_clipped ? 12'hfff : chi2_window;
    fit_singular <= output_singular;
    fit_hit_saturated <= output_buffer ? hit_saturated[1] : hit_saturated[0];
    fit_value_saturated <= fit_line_clipped || chi2_clipped;
  end

  // The passes of a fit end the cycle before its start, so every z is stored
  // before its read. Only hits of the next event may wait then.
  passes_in_time : assert property (@(posedge clk) disable iff (!rst_n)
    start |-> (pending & ~$past(capture)) == '0);

  passes_done : assert property (@(posedge clk) disable iff (!rst_n)
    capture_first |-> pending == '0);

  // no buffer is taken while a fit reads it
  buffer_free : assert property (@(posedge clk) disable iff (!rst_n)
    capture_first |-> !((stage[5:0] != '0 && sum_buffer == write_buffer) || (stage[10:6] != '0 && residual_buffer == write_buffer) || (stage[15:11] != '0 && output_buffer == write_buffer)));

endmodule
