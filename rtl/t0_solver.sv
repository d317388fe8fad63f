// Event-time solver. Lane sums arrive in iteration cycle P - 12. We register
// them, add them over the lanes, and divide |Srv| * 2^14 by Svv with two
// quotient bits per cycle after a first step that tests for a clipped step.
// The signed, clipped update lands in t0_phase of its phase at edge P - 2,
// and the third one of an event is also given out as its result.
module t0_solver
  import shama3df_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // event start, one cycle before slot 0 of iteration 1
  input  logic start_valid,
  input  logic [1:0] start_phase,
  input  logic [1:0] start_context,
  // only T0_INIT is used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  constants_t context_constants [CONTEXTS],
  /* verilator lint_on UNUSEDSIGNAL */

  // lane sums
  input  logic [LANES-1:0] sum_valid,
  input  logic [1:0] sum_phase [LANES],
  input  logic signed [37:0] sum_rv [LANES],
  input  logic [35:0] sum_vv [LANES],

  // current T0 of each phase
  output logic signed [15:0] t0_phase [3],

  // result after the third solve
  output logic result_valid,
  output logic [1:0] result_phase,
  output logic signed [15:0] result_t0,
  output logic result_no_axial,
  output logic result_t0_clipped
);

  localparam int RV_BITS = 38 + $clog2(LANES);
  localparam int VV_BITS = 36 + $clog2(LANES);
  localparam logic [11:0] STEP_LIMIT = 12'd4095;

  // lane sums, registered at the solver
  logic captured;
  logic [1:0] captured_phase;
  logic signed [37:0] captured_rv [LANES];
  logic [35:0] captured_vv [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      captured <= 1'b0;
    else
      captured <= sum_valid[0];
  end

  logic capture_clk;

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(sum_valid[0]),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_phase <= sum_phase[0];
    for (int l = 0; l < LANES; l++) begin
      captured_rv[l] <= sum_rv[l];
      captured_vv[l] <= sum_vv[l];
    end
  end

  // Srv and Svv over all lanes
  logic signed [RV_BITS-1:0] lanes_rv;
  logic [VV_BITS-1:0] lanes_vv;

  always_comb begin
    lanes_rv = '0;
    lanes_vv = '0;
    for (int l = 0; l < LANES; l++) begin
      lanes_rv = lanes_rv + RV_BITS'(captured_rv[l]);
      lanes_vv = lanes_vv + VV_BITS'(captured_vv[l]);
    end
  end

  logic summed;
  logic [1:0] summed_phase;
  logic signed [RV_BITS-1:0] total_rv;
  logic [VV_BITS-1:0] total_vv;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      summed <= 1'b0;
    else
      summed <= captured;
  end

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(captured),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    summed_phase <= captured_phase;
    total_rv <= lanes_rv;
    total_vv <= lanes_vv;
  end

  // q >= 4096 exactly when 4 |Srv| >= Svv
  logic [RV_BITS-1:0] magnitude;
  logic [RV_BITS+1:0] magnitude_times_four;

  assign magnitude = total_rv[RV_BITS-1] ? RV_BITS'(-total_rv) : RV_BITS'(total_rv);
  assign magnitude_times_four = {magnitude, 2'b00};

  // restoring division, two quotient bits per cycle
  logic [2:0] divide_count;
  logic dividing;
  logic [1:0] divide_phase;
  logic positive;
  logic no_axial;
  logic step_clipped;
  logic [VV_BITS-1:0] divisor;
  logic [VV_BITS:0] remainder;
  logic [11:0] quotient;

  function automatic logic [VV_BITS+1:0] divide_bit(input logic [VV_BITS:0] partial, input logic [VV_BITS-1:0] by);
    logic [VV_BITS+1:0] doubled;
    logic [VV_BITS:0] difference;
    doubled = {partial, 1'b0};
    difference = (VV_BITS + 1)'(doubled - (VV_BITS + 2)'(by));
    if (doubled >= (VV_BITS + 2)'(by))
      return {difference, 1'b1};
    return {doubled[VV_BITS:0], 1'b0};
  endfunction

  logic [VV_BITS+1:0] first_bit;
  logic [VV_BITS+1:0] second_bit;

  assign first_bit = divide_bit(remainder, divisor);
  assign second_bit = divide_bit(first_bit[VV_BITS+1:1], divisor);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      divide_count <= '0;
    end else if (summed) begin
      dividing <= 1'b1;
      divide_count <= '0;
    end else if (dividing) begin
      dividing <= divide_count != 3'd6;
      divide_count <= divide_count + 3'd1;
    end
  end

  logic operand_clk;
  logic remainder_clk;
  logic quotient_clk;

  clock_gate u_operand_gate (
    .clk(clk),
    .enable(summed),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  clock_gate u_remainder_gate (
    .clk(clk),
    .enable(summed || dividing),
    .test_enable(scan_en),
    .gated_clk(remainder_clk)
  );

  clock_gate u_quotient_gate (
    .clk(clk),
    .enable(dividing),
    .test_enable(scan_en),
    .gated_clk(quotient_clk)
  );

  always_ff @(posedge operand_clk) begin
    divide_phase <= summed_phase;
    positive <= !total_rv[RV_BITS-1] && total_rv != '0;
    no_axial <= total_vv == '0;
    step_clipped <= total_vv != '0 && magnitude_times_four >= (RV_BITS + 2)'(total_vv);
    divisor <= total_vv;
  end

  always_ff @(posedge remainder_clk) begin
    if (summed)
      remainder <= (VV_BITS + 1)'(magnitude_times_four);
    else
      remainder <= second_bit[VV_BITS+1:1];
  end

  always_ff @(posedge quotient_clk) begin
    quotient <= {quotient[9:0], first_bit[0], second_bit[0]};
  end

  // T0 update in cycle P - 3, after six cycles of division
  logic update;
  logic [11:0] step_size;
  logic signed [12:0] step;
  logic signed [15:0] t0_current;
  logic signed [16:0] step_sum;
  logic signed [15:0] t0_next;
  logic update_clipped;

  assign update = dividing && divide_count == 3'd6;
  // phase selects are written as compares, since phase 3 does not exist
  logic [1:0] solves [3];
  logic clipped [3];
  logic [1:0] phase_solves;
  logic phase_clipped;

  always_comb begin
    t0_current = t0_phase[0];
    phase_solves = solves[0];
    phase_clipped = clipped[0];
    for (int p = 1; p < 3; p++) begin
      if (int'(divide_phase) == p) begin
        t0_current = t0_phase[p];
        phase_solves = solves[p];
        phase_clipped = clipped[p];
      end
    end
  end

  always_comb begin
    if (no_axial)
      step_size = '0;
    else if (step_clipped)
      step_size = STEP_LIMIT;
    else
      step_size = quotient;
    step = positive ? -$signed({1'b0, step_size}) : $signed({1'b0, step_size});
    step_sum = 17'(t0_current) + 17'(step);
    update_clipped = 1'b1;
    if (step_sum > 17'sd32767)
      t0_next = 16'sd32767;
    else if (step_sum < -17'sd32768)
      t0_next = -16'sd32768;
    else begin
      t0_next = 16'(step_sum);
      update_clipped = 1'b0;
    end
  end

  // per phase: the event's T0, its solves so far and its clip flag
  for (genvar p = 0; p < 3; p++) begin : phase_t0
    logic start_here;
    logic update_here;
    logic t0_clk;
    logic signed [15:0] value;

    assign start_here = start_valid && start_phase == 2'(p);
    assign update_here = update && divide_phase == 2'(p);

    clock_gate u_gate (
      .clk(clk),
      .enable(start_here || update_here),
      .test_enable(scan_en),
      .gated_clk(t0_clk)
    );

    always_ff @(posedge t0_clk) begin
      if (start_here)
        value <= context_constants[start_context].t0_init;
      else
        value <= t0_next;
    end

    assign t0_phase[p] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 3; p++) begin
        solves[p] <= '0;
        clipped[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < 3; p++) begin
        if (start_valid && start_phase == 2'(p)) begin
          solves[p] <= '0;
          clipped[p] <= 1'b0;
        end else if (update && divide_phase == 2'(p)) begin
          solves[p] <= solves[p] + 2'd1;
          clipped[p] <= clipped[p] || step_clipped || update_clipped;
        end
      end
    end
  end

  // result of the third solve
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= update && phase_solves == 2'd2;
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk(clk),
    .enable(update),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_phase <= divide_phase;
    result_t0 <= t0_next;
    result_no_axial <= no_axial;
    result_t0_clipped <= phase_clipped || step_clipped || update_clipped;
  end

  // every lane sums in step, and a phase's sums never find the divider busy
  lanes_in_step : assert property (@(posedge clk) disable iff (!rst_n)
    sum_valid[0] |-> sum_valid == '1);

  divider_free : assert property (@(posedge clk) disable iff (!rst_n)
    summed |-> !dividing || update);

endmodule
