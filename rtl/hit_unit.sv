// One axial hit per slot: residual and its products for the lane sums
module hit_unit (
  input  logic clk,
  input  logic scan_en,

  // valid slot entering each stage, from the lane's tag pipeline
  input  logic [2:0] stage_valid,

  // hit of the slot from the x-t bus, and its expected distance a cycle later
  input  logic present,
  input  logic [16:0] distance,
  input  logic [15:0] velocity,
  input  logic signed [17:0] expected,

  // products for the lane sums
  output logic signed [33:0] product_rv,
  output logic [31:0] product_vv
);

  // stage clocks
  logic input_clock;
  logic operand_clock;
  logic product_clock;

  clock_gate u_input_gate (
    .clk(clk),
    .enable(stage_valid[0]),
    .test_enable(scan_en),
    .gated_clk(input_clock)
  );

  clock_gate u_operand_gate (
    .clk(clk),
    .enable(stage_valid[1]),
    .test_enable(scan_en),
    .gated_clk(operand_clock)
  );

  clock_gate u_product_gate (
    .clk(clk),
    .enable(stage_valid[2]),
    .test_enable(scan_en),
    .gated_clk(product_clock)
  );

  // lane input register
  logic in_present;
  logic [16:0] in_distance;
  logic [15:0] in_velocity;

  // An absent hit reads whatever its table bin holds, which may never have
  // been written, and its expected distance may never have been written
  // either. We zero both operands to keep the products defined.
  always_ff @(posedge input_clock) begin
    in_present <= present;
    in_distance <= present ? distance : '0;
    in_velocity <= present ? velocity : '0;
  end

  // residual
  logic signed [18:0] difference;
  logic signed [17:0] residual;

  assign difference = 19'(expected) - $signed({2'b0, in_distance});

  always_comb begin
    if (difference > 19'sd131071)
      residual = 18'sd131071;
    else if (difference < -19'sd131072)
      residual = -18'sd131072;
    else
      residual = 18'(difference);
  end

  logic signed [17:0] operand_residual;
  logic [15:0] operand_velocity;

  always_ff @(posedge operand_clock) begin
    operand_residual <= in_present ? residual : '0;
    operand_velocity <= in_velocity;
  end

  // res * v and v * v
  always_ff @(posedge product_clock) begin
    product_rv <= operand_residual * $signed({1'b0, operand_velocity});
    product_vv <= operand_velocity * operand_velocity;
  end

endmodule
