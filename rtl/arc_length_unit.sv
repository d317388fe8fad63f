// Arc length of a stereo segment and its terms of the z-fit sums
module arc_length_unit
  import shama3df_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // stereo segment, in the order of its superlayer
  input  logic item_valid,
  input  logic [1:0] item_context,
  input  logic [1:0] item_index,
  input  logic signed [15:0] turn,
  input  logic [7:0] weight,

  // abandoned event
  input  logic kill,
  input  logic [1:0] kill_context,

  // arc length, weight times arc length
  output logic arc_valid,
  output logic [1:0] arc_context,
  output logic [11:0] arc_length,
  output logic [19:0] arc_weighted,

  // weight times arc length squared
  output logic moment_valid,
  output logic [1:0] moment_context,
  output logic moment_last,
  output logic [31:0] moment,

  // contexts with a segment in flight
  output logic [CONTEXTS-1:0] busy
);

  function automatic int superlayer_of(input logic [1:0] index);
    return 2 * int'(index) + 1;
  endfunction

  // square of the turn
  logic square_valid;
  logic [1:0] square_context;
  logic [1:0] square_index;
  logic [7:0] square_weight;
  logic [30:0] square;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      square_valid <= 1'b0;
    else
      square_valid <= item_valid && !(kill && kill_context == item_context);
  end

  always_ff @(posedge clk) begin
    square_context <= item_context;
    square_index <= item_index;
    square_weight <= weight;
    square <= 31'(turn * turn);
  end

  // correction term
  logic [16:0] square_scaled;
  logic [12:0] correction;

  assign square_scaled = 17'((32'(square) + 32'd8192) >> 14);
  assign correction = 13'(ARC_CORRECTION[superlayer_of(square_index)]);

  logic product_valid;
  logic [1:0] product_context;
  logic [1:0] product_index;
  logic [7:0] product_weight;
  logic [29:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= square_valid && !(kill && kill_context == square_context);
  end

  always_ff @(posedge clk) begin
    product_context <= square_context;
    product_index <= square_index;
    product_weight <= square_weight;
    product <= square_scaled * correction;
  end

  // arc length and its weighted value
  logic [12:0] arc_sum;
  logic [11:0] arc_clipped;

  assign arc_sum = 13'(RADIUS_MM[superlayer_of(product_index)]) + 13'((product + 30'd131072) >> 18);
  assign arc_clipped = arc_sum[12] ? 12'hfff : arc_sum[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      arc_valid <= 1'b0;
    else
      arc_valid <= product_valid && !(kill && kill_context == product_context);
  end

  logic arc_last;

  always_ff @(posedge clk) begin
    arc_context <= product_context;
    arc_last <= product_index == 2'd3;
    arc_length <= arc_clipped;
    arc_weighted <= product_weight * arc_clipped;
  end

  // second moment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      moment_valid <= 1'b0;
    else
      moment_valid <= arc_valid && !(kill && kill_context == arc_context);
  end

  always_ff @(posedge clk) begin
    moment_context <= arc_context;
    moment_last <= arc_last;
    moment <= arc_weighted * arc_length;
  end

  always_comb begin
    busy = '0;
    for (int c = 0; c < CONTEXTS; c++)
      busy[c] = (square_valid && square_context == 2'(c)) || (product_valid && product_context == 2'(c)) || (arc_valid && arc_context == 2'(c)) || (moment_valid && moment_context == 2'(c));
  end

endmodule
