// Wire geometry of one lane. Segment words wait in a queue of four, and the
// unit takes one segment per cycle in superlayer order, so that two records
// of the lane that end five cycles apart are both done before their first
// reads. An axial segment gives its expected drift distance, a stereo one its
// z offset and the azimuth change at its radius for the arc length.
module geometry_unit
  import shama3df_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // segment words of a record: lr and wire of superlayers 3m to 3m + 2
  input  logic word_valid,
  input  logic [1:0] word_context,
  input  logic [1:0] word_index,
  input  logic word_set,
  input  logic [9:0] word_segment [3],

  // the two latest candidates
  input  logic [23:0] set_phi0 [2],
  input  logic signed [19:0] set_curv [2],

  // abandoned event
  input  logic kill,
  input  logic [1:0] kill_context,

  // azimuth change at a stereo superlayer
  output logic turn_valid,
  output logic [1:0] turn_context,
  output logic [1:0] turn_index,
  output logic signed [15:0] turn,

  // expected distance (axial) or z offset (stereo)
  output logic write_valid,
  output logic [1:0] write_context,
  output logic [3:0] write_superlayer,
  output logic signed [17:0] write_value,

  // contexts with a segment waiting or in flight
  output logic [CONTEXTS-1:0] busy
);

  localparam int DEPTH = 4;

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

  function automatic logic stereo(input logic [3:0] superlayer);
    logic result;
    result = 1'b0;
    for (int s = 0; s < SUPERLAYERS; s++) begin
      if (superlayer == 4'(s))
        result = STEREO[s];
    end
    return result;
  endfunction

  // word queue, head in entry 0
  typedef struct packed {
    logic [1:0] context_index;
    logic [1:0] index;
    logic set;
    logic [2:0][9:0] segment;
  } word_t;

  word_t queue [DEPTH];
  logic [DEPTH-1:0] queued;
  logic [DEPTH-1:0] dead;
  logic [1:0] position;
  word_t arriving;

  always_comb begin
    arriving.context_index = word_context;
    arriving.index = word_index;
    arriving.set = word_set;
    for (int k = 0; k < 3; k++)
      arriving.segment[k] = word_segment[k];
  end

  // A word of an abandoned event is dropped whole, one word per cycle, so the
  // next record of the lane does not wait behind it.
  logic head_killed;
  logic issue;
  logic pop;
  int kept;
  word_t following [DEPTH];
  logic [DEPTH-1:0] following_queued;
  logic [DEPTH-1:0] following_dead;
  logic [DEPTH-1:0] next_dead;

  assign head_killed = dead[0] || (kill && kill_context == queue[0].context_index);
  assign issue = queued[0] && !head_killed;
  assign pop = queued[0] && (head_killed || position == 2'd2);

  always_comb begin
    kept = int'(queued[0] && !pop);
    for (int e = 1; e < DEPTH; e++)
      kept = kept + int'(queued[e]);
    for (int e = 0; e < DEPTH - 1; e++) begin
      following[e] = queue[e + 1];
      following_queued[e] = queued[e + 1];
      following_dead[e] = dead[e + 1];
    end
    following[DEPTH - 1] = arriving;
    following_queued[DEPTH - 1] = 1'b0;
    following_dead[DEPTH - 1] = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (word_valid && e == kept)
        next_dead[e] = kill && kill_context == word_context;
      else if (pop)
        next_dead[e] = following_queued[e] && (following_dead[e] || (kill && kill_context == following[e].context_index));
      else
        next_dead[e] = queued[e] && (dead[e] || (kill && kill_context == queue[e].context_index));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
      dead <= '0;
      position <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++)
        queued[e] <= e < kept + int'(word_valid);
      dead <= next_dead;
      if (pop)
        position <= '0;
      else if (issue)
        position <= position + 2'd1;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic load_here;
    logic entry_clock;

    assign load_here = word_valid && e == kept;

    clock_gate u_gate (
      .clk(clk),
      .enable(load_here || pop),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    word_t word;

    always_ff @(posedge entry_clock) begin
      word <= load_here ? arriving : following[e];
    end

    assign queue[e] = word;
  end

  // segment at the head and the constants of its superlayer
  logic [3:0] superlayer;
  logic [9:0] segment;
  logic [10:0] radius;
  logic [16:0] pitch;

  assign superlayer = 4'(3 * int'(queue[0].index) + int'(position));

  always_comb begin
    segment = queue[0].segment[0];
    for (int k = 1; k < 3; k++) begin
      if (position == 2'(k))
        segment = queue[0].segment[k];
    end
    radius = '0;
    pitch = '0;
    for (int s = 0; s < SUPERLAYERS; s++) begin
      if (superlayer == 4'(s)) begin
        radius = 11'(RADIUS_MM[s]);
        pitch = 17'(WIRE_PITCH[s]);
      end
    end
  end

  // bend and wire azimuth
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
      bend_valid <= issue;
  end

  logic bend_clock;

  clock_gate u_bend_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(bend_clock)
  );

  always_ff @(posedge bend_clock) begin
    bend_context <= queue[0].context_index;
    bend_superlayer <= superlayer;
    bend_lr <= segment[9];
    bend_value <= set_curv[queue[0].set] * $signed({1'b0, radius});
    bend_base <= set_phi0[queue[0].set] - segment[8:0] * pitch;
  end

  // track minus wire
  logic bend_live;
  logic [23:0] bend_rounded;
  logic signed [23:0] delta;
  logic signed [15:0] gain;

  assign bend_live = bend_valid && !(kill && kill_context == bend_context);
  assign bend_rounded = 24'((bend_value + 31'sd8) >>> 4);
  assign delta = bend_base - bend_rounded;

  always_comb begin
    gain = '0;
    for (int s = 0; s < SUPERLAYERS; s++) begin
      if (bend_superlayer == 4'(s))
        gain = 16'(GAIN[s]);
    end
  end

  logic delta_valid;
  logic [1:0] delta_context;
  logic [3:0] delta_superlayer;
  logic delta_lr;
  logic signed [23:0] delta_value;
  logic signed [15:0] delta_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      delta_valid <= 1'b0;
    else
      delta_valid <= bend_live;
  end

  logic delta_clock;

  clock_gate u_delta_gate (
    .clk(clk),
    .enable(bend_valid),
    .test_enable(scan_en),
    .gated_clk(delta_clock)
  );

  always_ff @(posedge delta_clock) begin
    delta_context <= bend_context;
    delta_superlayer <= bend_superlayer;
    delta_lr <= bend_lr;
    delta_value <= delta;
    delta_gain <= gain;
  end

  // turn = sat(rshr(rshr(curv * R, 4), 8), 16), and the two roundings fold into one add
  logic signed [30:0] turn_wide;

  assign turn_wide = (bend_value + 31'sd2056) >>> 12;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      turn_valid <= 1'b0;
    else
      turn_valid <= bend_live && stereo(bend_superlayer);
  end

  logic turn_clock;

  clock_gate u_turn_gate (
    .clk(clk),
    .enable(bend_valid && stereo(bend_superlayer)),
    .test_enable(scan_en),
    .gated_clk(turn_clock)
  );

  always_ff @(posedge turn_clock) begin
    turn_context <= bend_context;
    turn_index <= bend_superlayer[2:1];
    turn <= 16'(saturate(32'(turn_wide), 16));
  end

  // gain
  logic delta_live;
  logic product_valid;
  logic [1:0] product_context;
  logic [3:0] product_superlayer;
  logic product_lr;
  logic signed [39:0] product;

  assign delta_live = delta_valid && !(kill && kill_context == delta_context);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= delta_live;
  end

  logic product_clock;

  clock_gate u_product_gate (
    .clk(clk),
    .enable(delta_valid),
    .test_enable(scan_en),
    .gated_clk(product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_context <= delta_context;
    product_superlayer <= delta_superlayer;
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
  assign write_superlayer = product_superlayer;
  assign write_value = stereo(product_superlayer) ? distance : 18'(saturate(32'(mirrored), 18));

  always_comb begin
    busy = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (queued[e] && queue[e].context_index == 2'(c))
          busy[c] = 1'b1;
      end
      if ((bend_valid && bend_context == 2'(c)) || (delta_valid && delta_context == 2'(c)) || (product_valid && product_context == 2'(c)))
        busy[c] = 1'b1;
    end
  end

  queue_room : assert property (@(posedge clk) disable iff (!rst_n)
    word_valid |-> kept < DEPTH);

endmodule
