// One hit per slot: axial residual products, or stereo z
module hit_unit (
  input  logic clk,

  // hit of the slot, from the lane's context and the x-t bus
  input  logic present,
  input  logic stereo,
  input  logic signed [17:0] geometry,
  input  logic signed [13:0] drift_z,
  input  logic [16:0] distance,
  input  logic [15:0] velocity,
  input  logic saturated,

  // products for the lane sums, z for the fit
  output logic signed [34:0] product_rv,
  output logic [31:0] product_vv,
  output logic signed [17:0] z,
  output logic hit_saturated
);

  // lane input register
  logic in_present;
  logic in_stereo;
  logic signed [17:0] in_geometry;
  logic signed [13:0] in_drift_z;
  logic [16:0] in_distance;
  logic [15:0] in_velocity;
  logic in_saturated;

  // An absent hit reads whatever its table bin holds, which may never have
  // been written, so we zero it here to keep its terms defined.
  always_ff @(posedge clk) begin
    in_present <= present;
    in_stereo <= stereo;
    in_geometry <= geometry;
    in_drift_z <= drift_z;
    in_distance <= present ? distance : '0;
    in_velocity <= present ? velocity : '0;
    in_saturated <= present && saturated;
  end

  // residual, operand select
  logic signed [18:0] difference;
  logic signed [17:0] residual;

  assign difference = 19'(in_geometry) - $signed({2'b0, in_distance});

  always_comb begin
    if (difference > 19'sd131071)
      residual = 18'sd131071;
    else if (difference < -19'sd131072)
      residual = -18'sd131072;
    else
      residual = 18'(difference);
  end

  logic signed [17:0] operand_x;
  logic signed [16:0] operand_y;
  logic [15:0] operand_velocity;
  logic operand_present;
  logic operand_stereo;
  logic signed [17:0] operand_geometry;
  logic operand_saturated;

  always_ff @(posedge clk) begin
    operand_x <= in_stereo ? $signed({1'b0, in_distance}) : residual;
    operand_y <= in_stereo ? 17'(in_drift_z) : $signed({1'b0, in_velocity});
    operand_velocity <= in_velocity;
    operand_present <= in_present;
    operand_stereo <= in_stereo;
    operand_geometry <= in_geometry;
    operand_saturated <= in_saturated;
  end

  // res * v or b_z * d, and v * v
  logic signed [34:0] product_x;
  logic [31:0] product_v;
  logic product_present;
  logic product_stereo;
  logic signed [17:0] product_geometry;
  logic product_saturated;

  always_ff @(posedge clk) begin
    product_x <= operand_x * operand_y;
    product_v <= operand_velocity * operand_velocity;
    product_present <= operand_present;
    product_stereo <= operand_stereo;
    product_geometry <= operand_geometry;
    product_saturated <= operand_saturated;
  end

  // lane sum terms and z
  logic signed [20:0] z_offset;
  logic signed [21:0] z_sum;

  assign z_offset = 21'((product_x + 35'sd8192) >>> 14);
  assign z_sum = 22'(product_geometry) + 22'(z_offset);

  always_comb begin
    if (z_sum > 22'sd131071)
      z = 18'sd131071;
    else if (z_sum < -22'sd131072)
      z = -18'sd131072;
    else
      z = 18'(z_sum);
  end

  assign product_rv = (product_present && !product_stereo) ? product_x : '0;
  assign product_vv = (product_present && !product_stereo) ? product_v : '0;
  assign hit_saturated = product_saturated;

endmodule
