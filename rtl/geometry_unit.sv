// Wire geometry of the axial (STEREO_KIND = 0) or stereo segments of a lane
module geometry_unit
  import shama3df_pkg::*;
#(
  parameter bit STEREO_KIND = 1'b0
) (
  input  logic clk,
  input  logic rst_n,

  // segment of superlayer 2 * index + STEREO_KIND, and its candidate
  input  logic segment_valid,
  input  logic [1:0] segment_context,
  input  logic [2:0] segment_index,
  input  logic segment_lr,
  input  logic [8:0] segment_wire,
  input  logic [23:0] phi0,
  input  logic signed [19:0] curv,

  // abandoned event
  input  logic kill,
  input  logic [1:0] kill_context,

  // azimuth change at a stereo superlayer, for the arc length
  output logic turn_valid,
  output logic [1:0] turn_context,
  output logic [1:0] turn_index,
  output logic signed [15:0] turn,

  // expected distance (axial) or z offset (stereo)
  output logic write_valid,
  output logic [1:0] write_context,
  output logic [3:0] write_superlayer,
  output logic signed [17:0] write_value,

  // contexts with a segment in flight
  output logic [CONTEXTS-1:0] busy
);

  localparam int SEGMENTS = STEREO_KIND ? 4 : 5;

  function automatic logic signed [31:0] saturate(input logic signed [31:0] value, input int bits);
    logic signed [31:0] high;
    logic signed [31:0] low;
    high = (32'sd1 <<< (bits - 1)) - 32'sd1;
    low = -(32'sd1 <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int superlayer_of(input logic [2:0] index);
    return 2 * int'(index) + int'(STEREO_KIND);
  endfunction

  // constants of the unit's superlayers, selected by a compare each
  logic [10:0] radius;
  logic [16:0] pitch;

  always_comb begin
    radius = '0;
    pitch = '0;
    for (int i = 0; i < SEGMENTS; i++) begin
      if (int'(segment_index) == i) begin
        radius = 11'(RADIUS_MM[2 * i + int'(STEREO_KIND)]);
        pitch = 17'(WIRE_PITCH[2 * i + int'(STEREO_KIND)]);
      end
    end
  end

  // bend and wire azimuth
  logic signed [30:0] bend;
  logic [23:0] wire_phase;

  assign bend = curv * $signed({1'b0, radius});
  assign wire_phase = segment_wire * pitch;

  logic bend_valid;
  logic [1:0] bend_context;
  logic [2:0] bend_index;
  logic bend_lr;
  logic signed [30:0] bend_value;
  logic [23:0] bend_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bend_valid <= 1'b0;
    else
      bend_valid <= segment_valid && !(kill && kill_context == segment_context);
  end

  always_ff @(posedge clk) begin
    bend_context <= segment_context;
    bend_index <= segment_index;
    bend_lr <= segment_lr;
    bend_value <= bend;
    bend_base <= phi0 - wire_phase;
  end

  // track minus wire
  logic [23:0] bend_rounded;
  logic signed [23:0] delta;
  logic signed [15:0] gain;

  assign bend_rounded = 24'((bend_value + 31'sd8) >>> 4);
  assign delta = bend_base - bend_rounded;

  always_comb begin
    gain = '0;
    for (int i = 0; i < SEGMENTS; i++) begin
      if (int'(bend_index) == i)
        gain = 16'(GAIN[2 * i + int'(STEREO_KIND)]);
    end
  end

  logic delta_valid;
  logic [1:0] delta_context;
  logic [2:0] delta_index;
  logic delta_lr;
  logic signed [23:0] delta_value;
  logic signed [15:0] delta_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      delta_valid <= 1'b0;
    else
      delta_valid <= bend_valid && !(kill && kill_context == bend_context);
  end

  always_ff @(posedge clk) begin
    delta_context <= bend_context;
    delta_index <= bend_index;
    delta_lr <= bend_lr;
    delta_value <= delta;
    delta_gain <= gain;
  end

  // turn = sat(rshr(rshr(curv * R, 4), 8), 16), and the two roundings fold into one add
  if (STEREO_KIND) begin : stereo_turn
    logic signed [30:0] turn_wide;

    assign turn_wide = (bend_value + 31'sd2056) >>> 12;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        turn_valid <= 1'b0;
      else
        turn_valid <= bend_valid && !(kill && kill_context == bend_context);
    end

    always_ff @(posedge clk) begin
      turn_context <= bend_context;
      turn_index <= 2'(bend_index);
      turn <= 16'(saturate(32'(turn_wide), 16));
    end
  end else begin : no_turn
    assign turn_valid = 1'b0;
    assign turn_context = '0;
    assign turn_index = '0;
    assign turn = '0;
  end

  // gain
  logic product_valid;
  logic [1:0] product_context;
  logic [2:0] product_index;
  logic product_lr;
  logic signed [39:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= delta_valid && !(kill && kill_context == delta_context);
  end

  always_ff @(posedge clk) begin
    product_context <= delta_context;
    product_index <= delta_index;
    product_lr <= delta_lr;
    product <= delta_value * delta_gain;
  end

  // round, clip, and mirror an axial distance by the side of the wire
  logic signed [23:0] scaled;
  logic signed [17:0] distance;
  logic signed [18:0] mirrored;

  assign scaled = 24'((product + 40'sd32768) >>> 16);
  assign distance = 18'(saturate(32'(scaled), 18));
  assign mirrored = product_lr ? 19'(distance) : -19'(distance);

  assign write_valid = product_valid && !(kill && kill_context == product_context);
  assign write_context = product_context;
  assign write_superlayer = 4'(superlayer_of(product_index));
  assign write_value = STEREO_KIND ? distance : 18'(saturate(32'(mirrored), 18));

  always_comb begin
    busy = '0;
    for (int c = 0; c < CONTEXTS; c++)
      busy[c] = (bend_valid && bend_context == 2'(c)) || (delta_valid && delta_context == 2'(c)) || (product_valid && product_context == 2'(c));
  end

endmodule
