// Arc length of a stereo segment and its terms of the z-fit sums. Segments
// come at least two cycles apart, and one multiplier takes both the arc
// correction (odd cycles) and w * s * s (even cycles). A segment that arrives
// on an odd cycle waits one cycle, so every segment starts on an even one and
// the two uses of the multiplier never meet.
module arc_length_unit
  import shama3df_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // stereo segment, in the order of its superlayer
  input  logic item_valid,
  input  logic [1:0] item_context,
  input  logic [1:0] item_index,
  input  logic signed [15:0] turn,

  // abandoned event
  input  logic kill,
  input  logic [1:0] kill_context,

  // weight of the segment at the arc-length stage
  output logic [1:0] weight_context,
  output logic [1:0] weight_index,
  input  logic [7:0] weight,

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

  function automatic logic killed(input logic [1:0] context_index);
    return kill && kill_context == context_index;
  endfunction

  // even and odd cycles
  logic odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      odd <= 1'b0;
    else
      odd <= !odd;
  end

  // a segment that arrives on an odd cycle waits here
  logic held;
  logic [1:0] held_context;
  logic [1:0] held_index;
  logic signed [15:0] held_turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      held <= 1'b0;
    else
      held <= item_valid && odd && !killed(item_context);
  end

  logic held_clock;

  clock_gate u_held_gate (
    .clk(clk),
    .enable(item_valid && odd),
    .test_enable(scan_en),
    .gated_clk(held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_context <= item_context;
    held_index <= item_index;
    held_turn <= turn;
  end

  logic start;
  logic [1:0] start_context;
  logic [1:0] start_index;
  logic signed [15:0] start_turn;

  assign start = !odd && (held ? !killed(held_context) : item_valid && !killed(item_context));
  assign start_context = held ? held_context : item_context;
  assign start_index = held ? held_index : item_index;
  assign start_turn = held ? held_turn : turn;

  // square of the turn, rshr by 14
  logic square_valid;
  logic [1:0] square_context;
  logic [1:0] square_index;
  logic [16:0] square;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      square_valid <= 1'b0;
    else
      square_valid <= start;
  end

  logic square_clock;

  clock_gate u_square_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(square_clock)
  );

  always_ff @(posedge square_clock) begin
    square_context <= start_context;
    square_index <= start_index;
    square <= 17'((32'(start_turn * start_turn) + 32'd8192) >> 14);
  end

  // the shared multiplier: correction on odd cycles, second moment on even ones
  logic [19:0] multiplicand;
  logic [12:0] multiplier;
  logic [32:0] product;

  logic weighted_valid;
  logic [1:0] weighted_context;
  logic weighted_last;
  logic [11:0] weighted_arc;
  logic [19:0] weighted;

  always_comb begin
    multiplicand = 20'(weighted);
    multiplier = 13'(weighted_arc);
    for (int i = 0; i < 4; i++) begin
      if (odd && square_index == 2'(i)) begin
        multiplicand = 20'(square);
        multiplier = 13'(ARC_CORRECTION[2 * i + 1]);
      end
    end
  end

  logic multiplier_clock;

  clock_gate u_multiplier_gate (
    .clk(clk),
    .enable(square_valid || weighted_valid),
    .test_enable(scan_en),
    .gated_clk(multiplier_clock)
  );

  always_ff @(posedge multiplier_clock) begin
    product <= multiplicand * multiplier;
  end

  // arc length, which never clips: the largest correction is 1620 mm
  logic arc_stage_valid;
  logic [1:0] arc_stage_context;
  logic [1:0] arc_stage_index;
  logic [11:0] arc_stage_length;
  logic [11:0] radius;

  always_comb begin
    radius = '0;
    for (int i = 0; i < 4; i++) begin
      if (square_index == 2'(i))
        radius = 12'(RADIUS_MM[2 * i + 1]);
    end
  end

  logic product_valid;
  logic [1:0] product_context;
  logic [1:0] product_index;
  logic [11:0] product_radius;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= square_valid && !killed(square_context);
  end

  logic product_clock;

  clock_gate u_product_gate (
    .clk(clk),
    .enable(square_valid),
    .test_enable(scan_en),
    .gated_clk(product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_context <= square_context;
    product_index <= square_index;
    product_radius <= radius;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      arc_stage_valid <= 1'b0;
    else
      arc_stage_valid <= product_valid && !killed(product_context);
  end

  logic arc_stage_clock;

  clock_gate u_arc_stage_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(scan_en),
    .gated_clk(arc_stage_clock)
  );

  always_ff @(posedge arc_stage_clock) begin
    arc_stage_context <= product_context;
    arc_stage_index <= product_index;
    arc_stage_length <= product_radius + 12'((product + 33'd131072) >> 18);
  end

  // weight times arc length
  assign weight_context = arc_stage_context;
  assign weight_index = arc_stage_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      weighted_valid <= 1'b0;
    else
      weighted_valid <= arc_stage_valid && !killed(arc_stage_context);
  end

  logic weighted_clock;

  clock_gate u_weighted_gate (
    .clk(clk),
    .enable(arc_stage_valid),
    .test_enable(scan_en),
    .gated_clk(weighted_clock)
  );

  always_ff @(posedge weighted_clock) begin
    weighted_context <= arc_stage_context;
    weighted_last <= arc_stage_index == 2'd3;
    weighted_arc <= arc_stage_length;
    weighted <= weight * arc_stage_length;
  end

  assign arc_valid = weighted_valid && !killed(weighted_context);
  assign arc_context = weighted_context;
  assign arc_length = weighted_arc;
  assign arc_weighted = weighted;

  // second moment, in the product register for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      moment_valid <= 1'b0;
    else
      moment_valid <= arc_valid;
  end

  always_ff @(posedge clk) begin
    moment_context <= weighted_context;
    moment_last <= weighted_last;
  end

  assign moment = 32'(product);

  always_comb begin
    busy = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if ((held && held_context == 2'(c)) || (square_valid && square_context == 2'(c)) || (product_valid && product_context == 2'(c)))
        busy[c] = 1'b1;
      if ((arc_stage_valid && arc_stage_context == 2'(c)) || (weighted_valid && weighted_context == 2'(c)) || (moment_valid && moment_context == 2'(c)))
        busy[c] = 1'b1;
    end
  end

  // segments come at least two cycles apart, so a held one never meets the next
  spacing : assert property (@(posedge clk) disable iff (!rst_n)
    held |-> !item_valid);

endmodule
