// Wire geometry of one segment position (superlayers 3m + POSITION)
module geometry_unit
  import shama3df_pkg::*;
#(
  parameter int POSITION = 0
) (
  input  logic clk,
  input  logic rst_n,

  // segment and its candidate
  input  logic segment_valid,
  input  logic [1:0] segment_context,
  input  logic [1:0] word_index,
  input  logic segment_lr,
  input  logic [8:0] segment_wire,
  input  logic [23:0] phi0,
  input  logic signed [19:0] curv,

  // abandoned event
  input  logic kill,
  input  logic [1:0] kill_context,

  // azimuth change at the superlayer, for the arc length
  output logic turn_valid,
  output logic [1:0] turn_context,
  output logic [3:0] turn_superlayer,
  output logic signed [15:0] turn,

  // expected distance (axial) or z offset (stereo)
  output logic write_valid,
  output logic [1:0] write_context,
  output logic [3:0] write_superlayer,
  output logic signed [17:0] write_value,

  // contexts with a segment in flight
  output logic [CONTEXTS-1:0] busy
);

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

  // wire and bend
  logic [3:0] superlayer;
  logic [10:0] radius;
  logic [16:0] pitch;
  logic signed [30:0] bend;
  logic [23:0] wire_phase;

  assign superlayer = 4'(3 * word_index + POSITION);
  assign radius = 11'(RADIUS_MM[superlayer]);
  assign pitch = 17'(WIRE_PITCH[superlayer]);
  assign bend = curv * $signed({1'b0, radius});
  assign wire_phase = segment_wire * pitch;

  logic bend_valid;
  logic [1:0] bend_context;
  logic [3:0] bend_superlayer;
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
    bend_superlayer <= superlayer;
    bend_lr <= segment_lr;
    bend_value <= bend;
    bend_base <= phi0 - wire_phase;
  end

  // track minus wire, and the turn for the arc length
  logic [23:0] bend_rounded;
  logic signed [30:0] turn_wide;
  logic signed [23:0] delta;

  assign bend_rounded = 24'((bend_value + 31'sd8) >>> 4);
  assign turn_wide = (bend_value + 31'sd2056) >>> 12;
  assign delta = bend_base - bend_rounded;

  logic delta_valid;
  logic [1:0] delta_context;
  logic [3:0] delta_superlayer;
  logic delta_lr;
  logic signed [23:0] delta_value;
  logic signed [15:0] delta_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
      turn_valid <= 1'b0;
    end else begin
      delta_valid <= bend_valid && !(kill && kill_context == bend_context);
      turn_valid <= bend_valid && STEREO[bend_superlayer] && !(kill && kill_context == bend_context);
    end
  end

  always_ff @(posedge clk) begin
    delta_context <= bend_context;
    delta_superlayer <= bend_superlayer;
    delta_lr <= bend_lr;
    delta_value <= delta;
    delta_gain <= 16'(GAIN[bend_superlayer]);
    turn_context <= bend_context;
    turn_superlayer <= bend_superlayer;
    turn <= 16'(saturate(32'(turn_wide), 16));
  end

  // gain
  logic product_valid;
  logic [1:0] product_context;
  logic [3:0] product_superlayer;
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
    product_superlayer <= delta_superlayer;
    product_lr <= delta_lr;
    product <= delta_value * delta_gain;
  end

  // round, clip, side of the wire
  logic signed [23:0] scaled;
  logic signed [17:0] distance;
  logic signed [18:0] mirrored;

  assign scaled = 24'((product + 40'sd32768) >>> 16);
  assign distance = 18'(saturate(32'(scaled), 18));
  assign mirrored = product_lr ? 19'(distance) : -19'(distance);

  assign write_valid = product_valid && !(kill && kill_context == product_context);
  assign write_context = product_context;
  assign write_superlayer = product_superlayer;
  assign write_value = STEREO[product_superlayer] ? distance : 18'(saturate(32'(mirrored), 18));

  always_comb begin
    busy = '0;
    for (int c = 0; c < CONTEXTS; c++)
      busy[c] = (bend_valid && bend_context == 2'(c)) || (delta_valid && delta_context == 2'(c)) || (product_valid && product_context == 2'(c));
  end

endmodule
