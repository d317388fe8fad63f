// z-fit coefficients of one context from its weighted arc-length sums.
// A job forms det, normalizes it to 16 bits and takes the reciprocal r, then
// takes the five items (four stereo hits and the pseudo-point) one every three
// cycles through three multipliers. The cot weight's product is formed as
// w_i * (V_i * r), so one pass of the r multiplier serves it, and the z0
// weight's takes two. Every product is exact. A job takes 26 cycles.
module coefficient_engine
  import shama3df_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // job request, one bit per context
  input  logic [CONTEXTS-1:0] pending,

  // abandoned event
  input  logic kill,
  input  logic [1:0] kill_context,

  // sums and items of each context, arc lengths at the head of a rotating chain
  input  logic [21:0] sum_arc [CONTEXTS],
  input  logic [33:0] sum_arc_squared [CONTEXTS],
  input  logic [11:0] arc_head [CONTEXTS],
  input  logic [7:0] weight [CONTEXTS][4],
  input  logic [7:0] pseudo_weight [CONTEXTS],

  // job in progress
  output logic pick,
  output logic [1:0] pick_context,
  output logic busy,
  output logic [1:0] job_context,
  output logic arc_rotate,

  // results, items in order
  output logic singular_write,
  output logic singular,
  output logic coefficient_write,
  output logic coefficient_cot,
  output logic signed [19:0] coefficient
);

  localparam int LAST_STEP = 25;
  localparam int FIRST_ITEM = 7;

  // job control, one bit per step
  logic [LAST_STEP:0] stage;
  logic killed;
  logic [CONTEXTS-1:0] eligible;

  always_comb begin
    eligible = pending;
    if (kill)
      eligible[kill_context] = 1'b0;
  end

  assign busy = stage != '0;
  assign killed = kill && kill_context == job_context;
  assign pick = (eligible != '0) && (!busy || stage[LAST_STEP]);

  always_comb begin
    pick_context = 2'd0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (eligible[c])
        pick_context = 2'(c);
    end
  end

  logic stage_clock;

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(eligible != '0 || busy),
    .test_enable(scan_en),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge stage_clock or negedge rst_n) begin
    if (!rst_n)
      stage <= '0;
    else if (pick)
      stage <= (LAST_STEP + 1)'(1);
    else if (killed)
      stage <= '0;
    else
      stage <= {stage[LAST_STEP-1:0], 1'b0};
  end

  always_ff @(posedge clk) begin
    if (pick)
      job_context <= pick_context;
  end

  // Item i takes its slots at steps 3i + 5 + n. This tells whether the step
  // is slot n of one of the first few items.
  function automatic logic slot(input logic [LAST_STEP:0] at, input int n, input int items);
    logic found;
    found = 1'b0;
    for (int i = 0; i < items; i++) begin
      if (at[3 * i + FIRST_ITEM + n])
        found = 1'b1;
    end
    return found;
  endfunction

  // inputs of the context being read: the job's, or the next one's at its pick
  logic [1:0] read_context;
  logic [21:0] arc_sum;
  logic [33:0] arc_squared_sum;
  logic [10:0] weight_sum;
  logic [7:0] item_weight;

  assign read_context = pick ? pick_context : job_context;

  always_comb begin
    arc_sum = sum_arc[0];
    arc_squared_sum = sum_arc_squared[0];
    for (int c = 1; c < CONTEXTS; c++) begin
      if (read_context == 2'(c)) begin
        arc_sum = sum_arc[c];
        arc_squared_sum = sum_arc_squared[c];
      end
    end
  end

  always_comb begin
    weight_sum = 11'(pseudo_weight[read_context]);
    for (int i = 0; i < 4; i++)
      weight_sum = weight_sum + 11'(weight[read_context][i]);
    item_weight = pseudo_weight[read_context];
    for (int i = 0; i < 4; i++) begin
      if (stage[3 * i + FIRST_ITEM + 1])
        item_weight = weight[read_context][i];
    end
  end

  // Each data register below is clocked only in the steps whose value a later
  // step reads, so an idle engine draws no clock past its gates.

  // multiplier A: Ss * Ss in two halves, then Ss * s_i and Sw * s_i
  logic [21:0] a_multiplicand;
  logic [11:0] a_multiplier;
  logic [33:0] product_a;

  assign arc_rotate = slot(stage, -1, 4);

  logic a_multiplicand_clock;

  clock_gate u_a_multiplicand_gate (
    .clk(clk),
    .enable(pick || slot(stage, -1, 4) || slot(stage, 0, 4)),
    .test_enable(scan_en),
    .gated_clk(a_multiplicand_clock)
  );

  logic a_multiplier_clock;

  clock_gate u_a_multiplier_gate (
    .clk(clk),
    .enable(pick || stage[0] || slot(stage, -1, 4)),
    .test_enable(scan_en),
    .gated_clk(a_multiplier_clock)
  );

  logic product_a_clock;

  clock_gate u_product_a_gate (
    .clk(clk),
    .enable(stage[0] || stage[1] || slot(stage, 0, 4) || slot(stage, 1, 4)),
    .test_enable(scan_en),
    .gated_clk(product_a_clock)
  );

  always_ff @(posedge a_multiplicand_clock) begin
    if (pick || slot(stage, -1, 4))
      a_multiplicand <= arc_sum;
    else
      a_multiplicand <= 22'(weight_sum);
  end

  always_ff @(posedge a_multiplier_clock) begin
    if (pick)
      a_multiplier <= arc_sum[11:0];
    else if (stage[0])
      a_multiplier <= 12'(arc_sum[21:12]);
    else
      a_multiplier <= arc_head[job_context];
  end

  always_ff @(posedge product_a_clock) begin
    product_a <= a_multiplicand * a_multiplier;
  end

  // multiplier D: Sw * Sss in two halves, then V_i * r and na_i * r in two halves
  logic signed [23:0] d_multiplicand;
  logic [17:0] d_multiplier;
  logic signed [41:0] product_d;

  // multiplier C: na_i = w_i * U_i, then w_i * (V_i * r) straight from D
  logic signed [41:0] c_multiplicand;
  logic signed [41:0] c_operand;
  logic [7:0] c_multiplier;
  logic signed [49:0] product_c;

  // det = Sw * Sss - Ss * Ss
  logic signed [46:0] det;

  logic det_clock;

  clock_gate u_det_gate (
    .clk(clk),
    .enable(stage[1] || stage[2]),
    .test_enable(scan_en),
    .gated_clk(det_clock)
  );

  always_ff @(posedge det_clock) begin
    if (stage[1])
      det <= 47'(product_d) - $signed({13'd0, product_a});
    else
      det <= det + $signed({product_d[28:0], 17'd0}) - $signed({1'b0, product_a, 12'd0});
  end

  // normalize det: m has exactly 16 significant bits, k = bitlength(det)
  logic [5:0] bit_length;
  logic [15:0] mantissa;

  always_comb begin
    bit_length = '0;
    for (int i = 0; i < 46; i++) begin
      if (det[i])
        bit_length = 6'(i + 1);
    end
  end

  assign mantissa = 16'(({det[45:0], 16'd0}) >> bit_length);

  logic [15:0] divisor;
  logic [5:0] shift;
  logic exact_power;

  logic divisor_clock;

  clock_gate u_divisor_gate (
    .clk(clk),
    .enable(stage[3]),
    .test_enable(scan_en),
    .gated_clk(divisor_clock)
  );

  always_ff @(posedge divisor_clock) begin
    divisor <= mantissa;
    shift <= bit_length;
    exact_power <= mantissa == 16'h8000;
  end

  assign singular_write = stage[3];
  assign singular = det == '0;

  // r = floor(2^32 / m) = 2^16 + floor((2^16 - m) * 2^16 / m), and 2^17 for
  // m = 2^15. Three non-restoring steps a cycle for six cycles give 18 bits of
  // (2^16 - m) * 2^18 / m, of which r takes the top 16. A step's quotient bit
  // is the sign of its new remainder, the same bit as in restoring division.
  logic signed [17:0] remainder;
  logic signed [17:0] partial [4];
  logic [14:0] quotient;
  logic [2:0] digits;

  always_comb begin
    partial[0] = stage[4] ? $signed({2'b00, 16'(-divisor)}) : remainder;
    for (int n = 0; n < 3; n++) begin
      if (partial[n] < 0)
        partial[n + 1] = 18'({partial[n], 1'b0} + $signed({2'b00, divisor}));
      else
        partial[n + 1] = 18'({partial[n], 1'b0} - $signed({2'b00, divisor}));
      digits[2 - n] = partial[n + 1] >= 0;
    end
  end

  logic divider_clock;

  clock_gate u_divider_gate (
    .clk(clk),
    .enable(stage[8:4] != '0),
    .test_enable(scan_en),
    .gated_clk(divider_clock)
  );

  always_ff @(posedge divider_clock) begin
    remainder <= partial[3];
    quotient <= {quotient[11:0], digits};
  end

  // operands of C and D
  logic pseudo_item;

  assign pseudo_item = slot(stage, 1, 5) && !slot(stage, 1, 4);

  logic d_multiplicand_clock;

  clock_gate u_d_multiplicand_gate (
    .clk(clk),
    .enable(pick || slot(stage, 2, 5) || slot(stage, 3, 5) || slot(stage, 4, 5)),
    .test_enable(scan_en),
    .gated_clk(d_multiplicand_clock)
  );

  logic d_multiplier_clock;

  clock_gate u_d_multiplier_gate (
    .clk(clk),
    .enable(pick || stage[0] || stage[9]),
    .test_enable(scan_en),
    .gated_clk(d_multiplier_clock)
  );

  logic product_d_clock;

  clock_gate u_product_d_gate (
    .clk(clk),
    .enable(stage[0] || stage[1] || slot(stage, 3, 5) || slot(stage, 4, 5) || slot(stage, 5, 5)),
    .test_enable(scan_en),
    .gated_clk(product_d_clock)
  );

  // V_i = Sw * s_i - Ss, and -Ss for the pseudo-point, then na_i in two
  // parts: 23 low bits, then the signed rest
  always_ff @(posedge d_multiplicand_clock) begin
    if (slot(stage, 2, 5))
      d_multiplicand <= slot(stage, 2, 4) ? 24'($signed({1'b0, product_a}) - $signed({1'b0, arc_sum})) : -$signed({2'b0, arc_sum});
    else if (slot(stage, 3, 5))
      d_multiplicand <= $signed({1'b0, product_c[22:0]});
    else if (slot(stage, 4, 5))
      d_multiplicand <= 24'($signed(product_c[42:23]));
    else
      d_multiplicand <= 24'(weight_sum);
  end

  always_ff @(posedge d_multiplier_clock) begin
    if (pick)
      d_multiplier <= 18'(arc_squared_sum[16:0]);
    else if (stage[0])
      d_multiplier <= 18'(arc_squared_sum[33:17]);
    else
      d_multiplier <= exact_power ? 18'h20000 : {2'b01, quotient, digits[2]};
  end

  always_ff @(posedge product_d_clock) begin
    product_d <= d_multiplicand * $signed({1'b0, d_multiplier});
  end

  // U_i = Sss - Ss * s_i, and Sss for the pseudo-point
  logic c_multiplicand_clock;

  clock_gate u_c_multiplicand_gate (
    .clk(clk),
    .enable(slot(stage, 1, 5)),
    .test_enable(scan_en),
    .gated_clk(c_multiplicand_clock)
  );

  logic product_c_clock;

  clock_gate u_product_c_gate (
    .clk(clk),
    .enable(slot(stage, 2, 5) || slot(stage, 3, 5) || slot(stage, 4, 5)),
    .test_enable(scan_en),
    .gated_clk(product_c_clock)
  );

  always_ff @(posedge c_multiplicand_clock) begin
    c_multiplicand <= pseudo_item ? $signed({8'd0, arc_squared_sum}) : 42'($signed({1'b0, arc_squared_sum}) - $signed({1'b0, product_a}));
    c_multiplier <= item_weight;
  end

  always_ff @(posedge product_c_clock) begin
    product_c <= c_operand * $signed({1'b0, c_multiplier});
  end

  assign c_operand = slot(stage, 4, 5) ? product_d : c_multiplicand;

  // na_i * r from its two parts
  logic [39:0] low_part;
  logic signed [59:0] numerator_a;

  logic low_part_clock;

  clock_gate u_low_part_gate (
    .clk(clk),
    .enable(slot(stage, 5, 5)),
    .test_enable(scan_en),
    .gated_clk(low_part_clock)
  );

  always_ff @(posedge low_part_clock) begin
    low_part <= product_d[39:0];
  end

  assign numerator_a = (60'(product_d) <<< 23) + $signed({20'd0, low_part});

  // sat(rshr(x, k), 20) from a window of x. A cot weight goes in as
  // nb_i * r * 2^8, since rshr(x, 8 + e) = rshr(x * 2^8, 16 + e) also where
  // 8 + e <= 0.
  logic signed [59:0] rounder_input;
  logic [59:0] sign_free;
  logic [6:0] magnitude_bits;
  logic signed [21:0] window;
  logic signed [22:0] rounded;

  // the 22 low bits of value >>> amount, from the mux levels that reach them
  function automatic logic [21:0] window_of(input logic [59:0] value, input logic [5:0] amount);
    logic [59:0] level;
    level = value;
    for (int b = 5; b >= 0; b--) begin
      if (amount[b])
        level = 60'($signed(level) >>> (1 << b));
    end
    return level[21:0];
  endfunction

  assign coefficient_cot = slot(stage, 5, 5);
  assign rounder_input = coefficient_cot ? (60'(product_c) <<< 8) : numerator_a;
  assign window = window_of(rounder_input, shift - 6'd1);
  assign sign_free = rounder_input ^ {60{rounder_input[59]}};
  assign rounded = (23'(window) + 23'sd1) >>> 1;

  // An x of k + 21 bits or more besides its sign saturates; any other fits the window.
  always_comb begin
    magnitude_bits = '0;
    for (int i = 0; i < 60; i++) begin
      if (sign_free[i])
        magnitude_bits = 7'(i + 1);
    end
  end

  always_comb begin
    if (magnitude_bits > 7'(shift) + 7'd20)
      coefficient = rounder_input[59] ? -20'sd524288 : 20'sd524287;
    else if (rounded > 23'sd524287)
      coefficient = 20'sd524287;
    else if (rounded < -23'sd524288)
      coefficient = -20'sd524288;
    else
      coefficient = 20'(rounded);
  end

  assign coefficient_write = slot(stage, 5, 5) || slot(stage, 6, 5);

endmodule
