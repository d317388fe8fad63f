// z-fit coefficients of one context from its weighted arc-length sums.
// A job forms det, normalizes it to 16 bits and takes the reciprocal r with a
// radix-4 divider, then streams the five items (four stereo hits and the
// pseudo-point) through four multipliers, one item every two cycles. Every
// product is exact, with wide operands split over two cycles, and a shared
// rounder applies rshr and the 20-bit clip. A job takes 21 cycles and the next
// one can be picked in its last cycle.
module coefficient_engine
  import shama3df_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // job request, one bit per context
  input  logic [CONTEXTS-1:0] pending,

  // context sums and items
  input  logic [10:0] sum_weight [CONTEXTS],
  input  logic [21:0] sum_arc [CONTEXTS],
  input  logic [33:0] sum_arc_squared [CONTEXTS],
  input  logic [11:0] arc_length [CONTEXTS][4],
  input  logic [7:0] weight [CONTEXTS][4],
  input  logic [7:0] pseudo_weight [CONTEXTS],

  // job in progress
  output logic pick,
  output logic [1:0] pick_context,
  output logic busy,
  output logic [1:0] job_context,

  // results
  output logic singular_write,
  output logic singular,
  output logic coefficient_write,
  output logic coefficient_cot,
  output logic [2:0] coefficient_item,
  output logic signed [19:0] coefficient
);

  localparam int LAST_STEP = 20;

  // job control
  logic [4:0] step;
  logic last_step;

  assign last_step = busy && step == 5'(LAST_STEP);
  assign pick = (pending != '0) && (!busy || last_step);

  always_comb begin
    pick_context = 2'd0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (pending[c])
        pick_context = 2'(c);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (pick) begin
      busy <= 1'b1;
      step <= '0;
    end else if (last_step) begin
      busy <= 1'b0;
    end else if (busy) begin
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pick)
      job_context <= pick_context;
  end

  // item operands: four stereo hits, then the pseudo-point at arc length 0
  function automatic logic [11:0] item_arc_of(input logic [1:0] context_index, input int item);
    logic [11:0] arc;
    arc = '0;
    for (int i = 0; i < 4; i++) begin
      if (item == i)
        arc = arc_length[context_index][i];
    end
    return arc;
  endfunction

  function automatic logic [7:0] item_weight_of(input logic [1:0] context_index, input int item);
    logic [7:0] result;
    result = (item >= 4) ? pseudo_weight[context_index] : '0;
    for (int i = 0; i < 4; i++) begin
      if (item == i)
        result = weight[context_index][i];
    end
    return result;
  endfunction

  // sums of the job, which stay put until the event of the context is done
  logic [21:0] arc_sum;
  logic [10:0] weight_sum;
  logic [33:0] arc_squared_sum;

  assign arc_sum = sum_arc[job_context];
  assign weight_sum = sum_weight[job_context];
  assign arc_squared_sum = sum_arc_squared[job_context];

  // Multiplier A: Ss * s_i and Sw * s_i, first Ss * Ss in two halves
  logic [21:0] a_multiplicand;
  logic [11:0] a_multiplier;
  logic [33:0] product_a;
  int arc_item;

  assign arc_item = (int'(step) - 4) >>> 1;

  always_ff @(posedge clk) begin
    if (pick) begin
      a_multiplicand <= sum_arc[pick_context];
      a_multiplier <= 12'(sum_arc[pick_context][10:0]);
    end else begin
      a_multiplicand <= (step == 5'd0 || step[0] == 1'b0) ? arc_sum : 22'(weight_sum);
      a_multiplier <= (step == 5'd0) ? 12'(arc_sum[21:11]) : item_arc_of(job_context, arc_item);
    end
    product_a <= a_multiplicand * a_multiplier;
  end

  // det = Sw * Sss - Ss * Ss, with Sw * Sss from multiplier D1 in two halves
  logic signed [41:0] product_d1;
  logic signed [46:0] det_partial;
  logic [45:0] det;

  always_ff @(posedge clk) begin
    det_partial <= $signed({7'd0, product_d1[39:0]}) - $signed({13'd0, product_a});
    det <= 46'(det_partial + $signed({product_d1[24:0], 22'd0}) - $signed({2'd0, product_a, 11'd0}));
  end

  // Multiplier C: w_i * U_i and w_i * V_i
  logic signed [34:0] c_multiplicand;
  logic [7:0] c_multiplier;
  logic signed [42:0] product_c_wide;
  logic signed [42:0] product_c;
  logic signed [42:0] numerator;
  int weight_item;

  assign weight_item = (int'(step) - 6) >>> 1;
  assign product_c_wide = c_multiplicand * $signed({1'b0, c_multiplier});
  assign numerator = product_c;

  // Sss passes through product_c at the pick, so that D1 takes it in halves like na_i
  always_ff @(posedge clk) begin
    // U_i = Sss - Ss * s_i before odd steps, V_i = Sw * s_i - Ss before even ones
    if (step[0] == 1'b0)
      c_multiplicand <= $signed({1'b0, arc_squared_sum}) - $signed({1'b0, product_a});
    else
      c_multiplicand <= $signed({1'b0, product_a}) - $signed({13'd0, arc_sum});
    c_multiplier <= item_weight_of(job_context, weight_item);
    if (pick)
      product_c <= $signed({9'd0, sum_arc_squared[pick_context]});
    else
      product_c <= product_c_wide;
  end

  // na_i stays one more cycle for its high half, and so does nb_i
  logic [42:16] numerator_high;

  always_ff @(posedge clk) begin
    numerator_high <= numerator[42:16];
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

  assign mantissa = 16'((det << (6'd46 - bit_length)) >> 30);

  logic [15:0] divisor;
  logic [15:0] remainder;
  logic [11:0] quotient;
  logic exact_power;
  logic [5:0] shift;
  logic [17:0] reciprocal;

  // one radix-4 digit of the long division
  function automatic logic [17:0] divide_step(input logic [15:0] partial, input logic [15:0] by);
    logic signed [19:0] four;
    logic signed [19:0] minus_one;
    logic signed [19:0] minus_two;
    logic signed [19:0] minus_three;
    four = $signed({2'b0, partial, 2'b0});
    minus_one = four - $signed({4'd0, by});
    minus_two = four - $signed({3'd0, by, 1'b0});
    minus_three = four - $signed({4'd0, by}) - $signed({3'd0, by, 1'b0});
    if (minus_three >= 0)
      return {2'd3, minus_three[15:0]};
    if (minus_two >= 0)
      return {2'd2, minus_two[15:0]};
    if (minus_one >= 0)
      return {2'd1, minus_one[15:0]};
    return {2'd0, partial[13:0], 2'b0};
  endfunction

  logic [17:0] first_digit;
  logic [17:0] second_digit;

  assign first_digit = divide_step(remainder, divisor);
  assign second_digit = divide_step(first_digit[15:0], divisor);

  // r = floor(2^32 / m) = 2^16 + floor((2^16 - m) * 2^16 / m), and 2^17 for m = 2^15
  always_ff @(posedge clk) begin
    if (busy && step == 5'd3) begin
      divisor <= mantissa;
      remainder <= -mantissa;
      exact_power <= mantissa == 16'h8000;
      shift <= bit_length;
    end else begin
      remainder <= second_digit[15:0];
    end
    quotient <= {quotient[7:0], first_digit[17:16], second_digit[17:16]};
    if (pick)
      reciprocal <= 18'(sum_weight[pick_context]);
    else if (busy && step == 5'd7)
      reciprocal <= exact_power ? 18'h20000 : {2'b01, quotient[11:0], first_digit[17:16], second_digit[17:16]};
  end

  // Multiplier D1: na_i * r in two halves, low 22 bits then the signed rest, first Sss * Sw
  logic signed [22:0] d1_multiplicand;
  logic [39:0] product_d1_delayed;

  assign d1_multiplicand = step[0] ? 23'($signed(numerator_high[42:22])) : $signed({1'b0, numerator[21:0]});

  always_ff @(posedge clk) begin
    product_d1 <= d1_multiplicand * $signed({1'b0, reciprocal});
    product_d1_delayed <= product_d1[39:0];
  end

  // Multiplier D2: nb_i * r in two halves of 16 bits
  logic signed [16:0] d2_multiplicand;
  logic signed [35:0] product_d2;
  logic [33:0] product_d2_delayed;

  assign d2_multiplicand = step[0] ? $signed({1'b0, numerator[15:0]}) : 17'($signed(numerator_high[31:16]));

  always_ff @(posedge clk) begin
    product_d2 <= d2_multiplicand * $signed({1'b0, reciprocal});
    product_d2_delayed <= product_d2[33:0];
  end

  // full products na_i * r and nb_i * r
  logic signed [59:0] full_a;
  logic signed [49:0] full_b;

  always_ff @(posedge clk) begin
    full_a <= (60'(product_d1) <<< 22) + $signed({20'd0, product_d1_delayed});
    full_b <= (50'(product_d2) <<< 16) + $signed({16'd0, product_d2_delayed});
  end

  // rshr by k and clip to 20 bits. A cot weight goes in as nb_i * r * 2^8,
  // since rshr(x, 8 + e) = rshr(x * 2^8, 16 + e) also where 8 + e <= 0.
  logic signed [59:0] rounder_input;
  logic signed [59:0] shifted;
  logic signed [60:0] rounded;

  assign rounder_input = step[0] ? full_a : (60'(full_b) <<< 8);
  assign shifted = rounder_input >>> (shift - 6'd1);
  assign rounded = (61'(shifted) + 61'sd1) >>> 1;

  always_comb begin
    if (rounded > 61'sd524287)
      coefficient = 20'sd524287;
    else if (rounded < -61'sd524288)
      coefficient = -20'sd524288;
    else
      coefficient = 20'(rounded);
  end

  // z0 weight of item (n - 11) / 2 on odd steps, cot weight of item (n - 12) / 2 on even ones
  assign coefficient_write = busy && step >= 5'd11;
  assign coefficient_cot = !step[0];
  assign coefficient_item = 3'((int'(step) - 11) >>> 1);

  assign singular_write = busy && step == 5'd3;
  assign singular = det == '0;

endmodule
