// One fit lane. While an event loads, the geometry unit turns its segments
// into expected distances and z offsets, the arc-length unit adds the stereo
// hits into the z-fit sums, and the coefficient engine then solves for the fit
// coefficients of that context. In every slot the axial hit units take the
// lane's axial hits off the x-t buses for the T0 sums, and in the third
// iteration the z fit takes the stereo drift distances.
module fit_lane
  import shama3df_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES,
  parameter int LANE_INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // slot tag
  input  logic tag_valid,
  input  logic [1:0] tag_phase,
  input  logic [1:0] tag_context,
  input  logic [2:0] tag_slot,
  input  logic [1:0] tag_iteration,

  // loading
  input  logic load_candidate,
  input  logic load_segments,
  input  logic [1:0] load_context,
  input  logic [23:0] load_phi0,
  input  logic [19:0] load_curv,
  input  logic [1:0] load_word_index,
  // drift times are kept by the x-t ports
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] load_segment [3],
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic load_abandon,
  input  logic [1:0] abandon_context,
  // T0_INIT is the solver's
  /* verilator lint_off UNUSEDSIGNAL */
  input  constants_t context_constants [CONTEXTS],
  /* verilator lint_on UNUSEDSIGNAL */

  // x-t read buses
  input  logic [16:0] xt_distance [SUPERLAYERS],
  input  logic [15:0] xt_velocity [SUPERLAYERS],
  input  logic [SUPERLAYERS-1:0] xt_saturated,

  // lane sums
  output logic sum_valid,
  output logic [1:0] sum_phase,
  output logic signed [37:0] sum_rv,
  output logic [35:0] sum_vv,

  // fit result
  output logic fit_valid,
  output logic [1:0] fit_phase,
  output logic [14:0] fit_z0,
  output logic [15:0] fit_cot,
  output logic [11:0] fit_chi2,
  output logic fit_singular,
  output logic fit_hit_saturated,
  output logic fit_value_saturated
);

  localparam int HIT_UNITS = hit_units(LANES);
  localparam int STEREO_HITS = 4;

  // The slot with offset o brings superlayers o, o + LANES and so on, and
  // its axial ones go to the axial units in superlayer order.
  function automatic int axial_unit_of(input int superlayer);
    int unit;
    unit = 0;
    for (int s = superlayer % LANES; s < superlayer; s += LANES) begin
      if (!STEREO[s])
        unit++;
    end
    return unit;
  endfunction

  function automatic int axial_units();
    int count;
    count = 0;
    for (int s = 0; s < SUPERLAYERS; s++) begin
      if (!STEREO[s] && axial_unit_of(s) >= count)
        count = axial_unit_of(s) + 1;
    end
    return count;
  endfunction

  localparam int AXIAL_UNITS = axial_units();

  // Every slot brings a lane the superlayers congruent to (lane - slot) mod LANES
  if (LANES < 3 || LANES > 7 || HIT_UNITS * LANES < SUPERLAYERS || (HIT_UNITS - 1) * LANES >= SUPERLAYERS) begin : hit_unit_count
    $fatal(1, "fit_lane: %0d hit units do not match LANES = %0d", HIT_UNITS, LANES);
  end

  // constants of each context
  logic [7:0] stereo_weight [CONTEXTS][STEREO_HITS];
  logic [7:0] effective_weight [CONTEXTS][STEREO_HITS];
  logic [7:0] pseudo_weight [CONTEXTS];
  logic signed [15:0] pseudo_z [CONTEXTS];
  logic [4:0] chi2_shift [CONTEXTS];

  // load input registers
  logic newest;
  logic candidate_load;
  logic [1:0] loaded_context;
  logic segment_load;
  logic [1:0] segment_word;
  logic [1:0] segment [3];
  logic abandon;
  logic [1:0] abandoned_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_load <= 1'b0;
      segment_load <= 1'b0;
      abandon <= 1'b0;
    end else begin
      candidate_load <= load_candidate;
      segment_load <= load_segments;
      abandon <= load_abandon;
    end
  end

  // present and lr of each segment
  logic load_clock;

  clock_gate u_load_gate (
    .clk(clk),
    .enable(load_candidate || load_segments || load_abandon),
    .test_enable(scan_en),
    .gated_clk(load_clock)
  );

  always_ff @(posedge load_clock) begin
    loaded_context <= load_context;
    segment_word <= load_word_index;
    for (int k = 0; k < 3; k++)
      segment[k] <= load_segment[k][19:18];
    abandoned_context <= abandon_context;
  end

  // The next candidate of the lane can arrive while the last segments of the
  // previous one still wait for the geometry unit, so we keep the two latest.
  logic [23:0] candidate_phi0 [2];
  logic signed [19:0] candidate_curv [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      newest <= 1'b0;
    else if (load_candidate)
      newest <= !newest;
  end

  for (genvar k = 0; k < 2; k++) begin : candidate_set
    logic set_clock;
    logic [23:0] phi0;
    logic signed [19:0] curv;

    clock_gate u_gate (
      .clk(clk),
      .enable(load_candidate && newest != 1'(k)),
      .test_enable(scan_en),
      .gated_clk(set_clock)
    );

    always_ff @(posedge set_clock) begin
      phi0 <= load_phi0;
      curv <= load_curv;
    end

    assign candidate_phi0[k] = phi0;
    assign candidate_curv[k] = curv;
  end

  // geometry, straight from the load bus into the unit's queue
  logic [9:0] word_segment [3];
  logic geometry_write;
  logic [1:0] geometry_write_context;
  logic [3:0] geometry_write_superlayer;
  logic signed [17:0] geometry_write_value;
  logic [CONTEXTS-1:0] geometry_busy;
  logic turn_valid;
  logic [1:0] turn_context;
  logic [1:0] turn_index;
  logic signed [15:0] turn;

  for (genvar k = 0; k < 3; k++) begin : word_field
    assign word_segment[k] = load_segment[k][18:9];
  end

  geometry_unit u_geometry (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .word_valid(load_segments),
    .word_context(load_context),
    .word_index(load_word_index),
    .word_set(newest),
    .word_segment(word_segment),
    .set_phi0(candidate_phi0),
    .set_curv(candidate_curv),
    .kill(abandon),
    .kill_context(abandoned_context),
    .turn_valid(turn_valid),
    .turn_context(turn_context),
    .turn_index(turn_index),
    .turn(turn),
    .write_valid(geometry_write),
    .write_context(geometry_write_context),
    .write_superlayer(geometry_write_superlayer),
    .write_value(geometry_write_value),
    .busy(geometry_busy)
  );

  // arc length and the z-fit sums
  logic [1:0] arc_weight_context;
  logic [1:0] arc_weight_index;
  logic arc_valid;
  logic [1:0] arc_context;
  logic [11:0] arc_value;
  logic [19:0] arc_weighted;
  logic moment_valid;
  logic [1:0] moment_context;
  logic moment_last;
  logic [31:0] moment;
  logic [CONTEXTS-1:0] arc_busy;

  arc_length_unit u_arc_length (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .item_valid(turn_valid),
    .item_context(turn_context),
    .item_index(turn_index),
    .turn(turn),
    .kill(abandon),
    .kill_context(abandoned_context),
    .weight_context(arc_weight_context),
    .weight_index(arc_weight_index),
    .weight(effective_weight[arc_weight_context][arc_weight_index]),
    .arc_valid(arc_valid),
    .arc_context(arc_context),
    .arc_length(arc_value),
    .arc_weighted(arc_weighted),
    .moment_valid(moment_valid),
    .moment_context(moment_context),
    .moment_last(moment_last),
    .moment(moment),
    .busy(arc_busy)
  );

  // coefficient jobs
  logic [CONTEXTS-1:0] pending;
  logic engine_pick;
  logic [1:0] engine_pick_context;
  logic engine_busy;
  logic [1:0] engine_context;
  logic engine_rotate;
  logic singular_write;
  logic singular_value;
  logic coefficient_write;
  logic coefficient_cot;
  logic signed [19:0] coefficient;

  logic [11:0] arc_head [CONTEXTS];
  logic [21:0] sum_arc [CONTEXTS];
  logic [33:0] sum_arc_squared [CONTEXTS];
  logic signed [19:0] z0_head [CONTEXTS];
  logic signed [19:0] cot_head [CONTEXTS];
  logic singular [CONTEXTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (abandon && abandoned_context == 2'(c))
          pending[c] <= 1'b0;
        else if (moment_valid && moment_last && moment_context == 2'(c))
          pending[c] <= 1'b1;
        else if (engine_pick && engine_pick_context == 2'(c))
          pending[c] <= 1'b0;
      end
    end
  end

  coefficient_engine u_coefficients (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pending(pending),
    .kill(abandon),
    .kill_context(abandoned_context),
    .sum_arc(sum_arc),
    .sum_arc_squared(sum_arc_squared),
    .arc_head(arc_head),
    .weight(effective_weight),
    .pseudo_weight(pseudo_weight),
    .pick(engine_pick),
    .pick_context(engine_pick_context),
    .busy(engine_busy),
    .job_context(engine_context),
    .arc_rotate(engine_rotate),
    .singular_write(singular_write),
    .singular(singular_value),
    .coefficient_write(coefficient_write),
    .coefficient_cot(coefficient_cot),
    .coefficient(coefficient)
  );

  // chain shifts of the z fit: coefficients in its first part, arc lengths in its second
  logic fit_coefficient_shift;
  logic [1:0] fit_coefficient_context;
  logic fit_arc_shift;
  logic [1:0] fit_arc_context;

  // Context registers. Every word and chain shifts or loads only when its own
  // clock gate opens, so none needs a hold multiplexer.
  logic fit_done;
  logic [1:0] fit_context;
  logic signed [17:0] geometry_value [CONTEXTS][SUPERLAYERS];
  logic [SUPERLAYERS-1:0] present [CONTEXTS];
  logic [STEREO_HITS-1:0] stereo_lr [CONTEXTS];

  // one adder per sum for all contexts
  logic [21:0] arc_sum_next;
  logic [33:0] arc_squared_sum_next;

  assign arc_sum_next = sum_arc[arc_context] + 22'(arc_weighted);
  assign arc_squared_sum_next = sum_arc_squared[moment_context] + 34'(moment);

  for (genvar c = 0; c < CONTEXTS; c++) begin : context_store
    logic segment_here;
    logic candidate_here;
    logic clear_here;
    logic arc_here;
    logic moment_here;
    logic singular_here;
    logic coefficient_here;

    assign segment_here = segment_load && loaded_context == 2'(c);
    assign candidate_here = candidate_load && loaded_context == 2'(c);
    assign clear_here = (abandon && abandoned_context == 2'(c)) || (fit_done && fit_context == 2'(c));
    assign arc_here = arc_valid && arc_context == 2'(c);
    assign moment_here = moment_valid && moment_context == 2'(c);
    assign singular_here = singular_write && engine_context == 2'(c);
    assign coefficient_here = coefficient_write && engine_context == 2'(c);

    // constants
    assign stereo_weight[c][0] = context_constants[c].weight1;
    assign stereo_weight[c][1] = context_constants[c].weight3;
    assign stereo_weight[c][2] = context_constants[c].weight5;
    assign stereo_weight[c][3] = context_constants[c].weight7;
    assign pseudo_weight[c] = context_constants[c].pseudo_weight;
    assign pseudo_z[c] = context_constants[c].pseudo_z;
    assign chi2_shift[c] = context_constants[c].chi2_shift;
    for (genvar i = 0; i < STEREO_HITS; i++) begin : stereo_hit
      assign effective_weight[c][i] = present[c][2 * i + 1] ? stereo_weight[c][i] : '0;
    end

    // hit presence, stereo sides, singular fit
    logic record_clock;
    logic [SUPERLAYERS-1:0] present_bits;
    logic [STEREO_HITS-1:0] lr_bits;
    logic singular_bit;

    clock_gate u_record_gate (
      .clk(clk),
      .enable(segment_here || clear_here || singular_here),
      .test_enable(scan_en),
      .gated_clk(record_clock)
    );

    always_ff @(posedge record_clock or negedge rst_n) begin
      if (!rst_n) begin
        present_bits <= '0;
      end else if (clear_here) begin
        present_bits <= '0;
      end else if (segment_here) begin
        for (int k = 0; k < 3; k++)
          present_bits[3 * int'(segment_word) + k] <= segment[k][1];
      end
    end

    always_ff @(posedge record_clock) begin
      for (int i = 0; i < STEREO_HITS; i++) begin
        if (segment_here && segment_word == 2'((2 * i + 1) / 3))
          lr_bits[i] <= segment[(2 * i + 1) % 3][0];
      end
      if (singular_here)
        singular_bit <= singular_value;
    end

    assign present[c] = present_bits;
    assign stereo_lr[c] = lr_bits;
    assign singular[c] = singular_bit;

    // expected distances and z offsets
    for (genvar s = 0; s < SUPERLAYERS; s++) begin : geometry_word
      logic word_clock;
      logic signed [17:0] word;

      clock_gate u_gate (
        .clk(clk),
        .enable(geometry_write && geometry_write_context == 2'(c) && geometry_write_superlayer == 4'(s)),
        .test_enable(scan_en),
        .gated_clk(word_clock)
      );

      always_ff @(posedge word_clock) begin
        word <= geometry_write_value;
      end

      assign geometry_value[c][s] = word;
    end

    // Arc lengths come in superlayer order and wait in a chain. The engine
    // and then the z fit each take them from its head, rotating it once.
    logic arc_shift;
    logic arc_clock;
    logic [11:0] arc_chain [STEREO_HITS];

    assign arc_shift = arc_here || (engine_rotate && engine_context == 2'(c)) || (fit_arc_shift && fit_arc_context == 2'(c));

    clock_gate u_arc_gate (
      .clk(clk),
      .enable(arc_shift),
      .test_enable(scan_en),
      .gated_clk(arc_clock)
    );

    always_ff @(posedge arc_clock) begin
      for (int i = 0; i < STEREO_HITS - 1; i++)
        arc_chain[i] <= arc_chain[i + 1];
      arc_chain[STEREO_HITS - 1] <= arc_here ? arc_value : arc_chain[0];
    end

    assign arc_head[c] = arc_chain[0];

    // z-fit sums, cleared at the candidate
    logic first_sum_clock;
    logic second_sum_clock;
    logic [21:0] arc_sum;
    logic [33:0] arc_squared_sum;

    clock_gate u_first_sum_gate (
      .clk(clk),
      .enable(candidate_here || arc_here),
      .test_enable(scan_en),
      .gated_clk(first_sum_clock)
    );

    clock_gate u_second_sum_gate (
      .clk(clk),
      .enable(candidate_here || moment_here),
      .test_enable(scan_en),
      .gated_clk(second_sum_clock)
    );

    always_ff @(posedge first_sum_clock) begin
      arc_sum <= candidate_here ? '0 : arc_sum_next;
    end

    always_ff @(posedge second_sum_clock) begin
      arc_squared_sum <= candidate_here ? '0 : arc_squared_sum_next;
    end

    assign sum_arc[c] = arc_sum;
    assign sum_arc_squared[c] = arc_squared_sum;

    // Fit coefficients, five of each kind in item order. The engine shifts
    // them in and the z fit shifts them out.
    logic z0_clock;
    logic cot_clock;
    logic signed [19:0] z0_chain [5];
    logic signed [19:0] cot_chain [5];

    clock_gate u_z0_gate (
      .clk(clk),
      .enable((coefficient_here && !coefficient_cot) || (fit_coefficient_shift && fit_coefficient_context == 2'(c))),
      .test_enable(scan_en),
      .gated_clk(z0_clock)
    );

    clock_gate u_cot_gate (
      .clk(clk),
      .enable((coefficient_here && coefficient_cot) || (fit_coefficient_shift && fit_coefficient_context == 2'(c))),
      .test_enable(scan_en),
      .gated_clk(cot_clock)
    );

    always_ff @(posedge z0_clock) begin
      for (int i = 0; i < 4; i++)
        z0_chain[i] <= z0_chain[i + 1];
      z0_chain[4] <= coefficient;
    end

    always_ff @(posedge cot_clock) begin
      for (int i = 0; i < 4; i++)
        cot_chain[i] <= cot_chain[i + 1];
      cot_chain[4] <= coefficient;
    end

    assign z0_head[c] = z0_chain[0];
    assign cot_head[c] = cot_chain[0];
  end

  // slot tag pipeline: slot j's hits are on the buses in cycle j + 3
  typedef struct packed {
    logic [1:0] phase;
    logic [1:0] context_index;
    logic first;
    logic last;
    logic final_iteration;
    logic [2:0] offset;
  } slot_tag_t;

  logic slot_valid [1:6];
  slot_tag_t tag [1:6];
  slot_tag_t tag_in;

  assign tag_in.phase = tag_phase;
  assign tag_in.context_index = tag_context;
  assign tag_in.first = tag_slot == 3'd0;
  assign tag_in.last = tag_slot == 3'(LANES - 1);
  assign tag_in.final_iteration = tag_iteration == 2'd2;
  assign tag_in.offset = 3'((4'(LANE_INDEX) >= {1'b0, tag_slot}) ? 4'(LANE_INDEX) - {1'b0, tag_slot} : 4'(LANE_INDEX + LANES) - {1'b0, tag_slot});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 1; t <= 6; t++)
        slot_valid[t] <= 1'b0;
    end else begin
      slot_valid[1] <= tag_valid;
      for (int t = 2; t <= 6; t++)
        slot_valid[t] <= slot_valid[t - 1];
    end
  end

  // Two stages share a gate, which opens while either takes a valid tag,
  // because the last two stages keep only seven bits each.
  for (genvar k = 0; k < 3; k++) begin : tag_pair
    logic entering_valid;
    slot_tag_t entering;
    logic pair_clock;
    slot_tag_t earlier;
    slot_tag_t later;

    if (k == 0) begin : from_sequencer
      assign entering_valid = tag_valid;
      assign entering = tag_in;
    end else begin : from_pipeline
      assign entering_valid = slot_valid[2 * k];
      assign entering = tag[2 * k];
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(entering_valid || slot_valid[2 * k + 1]),
      .test_enable(scan_en),
      .gated_clk(pair_clock)
    );

    always_ff @(posedge pair_clock) begin
      earlier <= entering;
      later <= earlier;
    end

    assign tag[2 * k + 1] = earlier;
    assign tag[2 * k + 2] = later;
  end

  // axial hit units
  logic signed [33:0] product_rv [AXIAL_UNITS];
  logic [31:0] product_vv [AXIAL_UNITS];

  for (genvar a = 0; a < AXIAL_UNITS; a++) begin : unit
    logic select_present;
    logic signed [17:0] select_expected;
    logic [16:0] select_distance;
    logic [15:0] select_velocity;

    // bus of the unit's superlayer in this slot, and its expected distance in the next cycle
    always_comb begin
      select_present = 1'b0;
      select_distance = '0;
      select_velocity = '0;
      select_expected = '0;
      for (int s = 0; s < SUPERLAYERS; s++) begin
        if (!STEREO[s] && axial_unit_of(s) == a && tag[3].offset == 3'(s % LANES)) begin
          select_present = slot_valid[3] && present[tag[3].context_index][s];
          select_distance = xt_distance[s];
          select_velocity = xt_velocity[s];
        end
        if (!STEREO[s] && axial_unit_of(s) == a && tag[4].offset == 3'(s % LANES))
          select_expected = geometry_value[tag[4].context_index][s];
      end
    end

    hit_unit u_hit (
      .clk(clk),
      .scan_en(scan_en),
      .stage_valid({slot_valid[5], slot_valid[4], slot_valid[3]}),
      .present(select_present),
      .distance(select_distance),
      .velocity(select_velocity),
      .expected(select_expected),
      .product_rv(product_rv[a]),
      .product_vv(product_vv[a])
    );
  end

  // lane sums over the slots of an iteration
  logic signed [37:0] slot_rv;
  logic [35:0] slot_vv;

  always_comb begin
    slot_rv = '0;
    slot_vv = '0;
    for (int a = 0; a < AXIAL_UNITS; a++) begin
      slot_rv = slot_rv + 38'(product_rv[a]);
      slot_vv = slot_vv + 36'(product_vv[a]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= slot_valid[6] && tag[6].last;
  end

  logic sum_clock;

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(slot_valid[6]),
    .test_enable(scan_en),
    .gated_clk(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_phase <= tag[6].phase;
    sum_rv <= (tag[6].first ? '0 : sum_rv) + slot_rv;
    sum_vv <= (tag[6].first ? '0 : sum_vv) + slot_vv;
  end

  // third iteration: stereo distances and the clipped-hit flag, straight off the buses
  logic capture_slot;
  logic [3:0] capture;
  logic [16:0] capture_distance [STEREO_HITS];
  logic capture_saturated;

  assign capture_slot = slot_valid[3] && tag[3].final_iteration;

  for (genvar i = 0; i < STEREO_HITS; i++) begin : stereo_capture
    localparam int SUPERLAYER = 2 * i + 1;

    assign capture[i] = capture_slot && tag[3].offset == 3'(SUPERLAYER % LANES);
    assign capture_distance[i] = present[tag[3].context_index][SUPERLAYER] ? xt_distance[SUPERLAYER] : '0;
  end

  always_comb begin
    capture_saturated = 1'b0;
    for (int s = 0; s < SUPERLAYERS; s++) begin
      if (tag[3].offset == 3'(s % LANES) && present[tag[3].context_index][s] && xt_saturated[s])
        capture_saturated = 1'b1;
    end
  end

  // z fit
  logic signed [17:0] stereo_offset [CONTEXTS][STEREO_HITS];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int i = 0; i < STEREO_HITS; i++)
        stereo_offset[c][i] = geometry_value[c][2 * i + 1];
    end
  end

  z_fit u_z_fit (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .capture_slot(capture_slot),
    .capture_first(capture_slot && tag[3].first),
    .capture_phase(tag[3].phase),
    .capture_context(tag[3].context_index),
    .capture(capture),
    .capture_distance(capture_distance),
    .capture_saturated(capture_saturated),
    .start(slot_valid[6] && tag[6].final_iteration && tag[6].last),
    .start_phase(tag[6].phase),
    .start_context(tag[6].context_index),
    .z_offset(stereo_offset),
    .stereo_lr(stereo_lr),
    .z0_head(z0_head),
    .cot_head(cot_head),
    .arc_head(arc_head),
    .coefficient_shift(fit_coefficient_shift),
    .coefficient_context(fit_coefficient_context),
    .arc_shift(fit_arc_shift),
    .arc_context(fit_arc_context),
    .weight(effective_weight),
    .pseudo_weight(pseudo_weight),
    .pseudo_z(pseudo_z),
    .chi2_shift(chi2_shift),
    .singular(singular),
    .fit_valid(fit_done),
    .fit_phase(fit_phase),
    .fit_context(fit_context),
    .fit_z0(fit_z0),
    .fit_cot(fit_cot),
    .fit_chi2(fit_chi2),
    .fit_singular(fit_singular),
    .fit_hit_saturated(fit_hit_saturated),
    .fit_value_saturated(fit_value_saturated)
  );

  assign fit_valid = fit_done;

  // deadlines: geometry before the first read of a context, coefficients before the z fit takes them
  logic [CONTEXTS-1:0] geometry_loading;
  logic [CONTEXTS-1:0] coefficients_loading;

  always_comb begin
    geometry_loading = geometry_busy;
    if (segment_load)
      geometry_loading[loaded_context] = 1'b1;
    coefficients_loading = geometry_loading | arc_busy | pending;
    if (engine_busy)
      coefficients_loading[engine_context] = 1'b1;
  end

  geometry_ready : assert property (@(posedge clk) disable iff (!rst_n)
    slot_valid[3] |-> !geometry_loading[tag[3].context_index]);

  coefficients_ready : assert property (@(posedge clk) disable iff (!rst_n)
    slot_valid[6] && tag[6].final_iteration && tag[6].last |-> !coefficients_loading[tag[6].context_index]);

endmodule
