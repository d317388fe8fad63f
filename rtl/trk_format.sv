// East stream formatter. Complete events queue here in arrival order, and the
// head event leaves when it is ready and the previous event's last word has
// gone, one word per cycle. Lane and solver results are kept per phase until
// their words leave, since an event can be held behind the one before it.
module trk_format
  import shama3df_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // event order
  input  logic                done_valid,
  input  logic [1:0]          load_context,
  input  logic [2:0]          done_count,
  input  logic [15:0]         context_t0_init [CONTEXTS],

  // readiness
  input  logic                empty_ready_valid,
  input  logic [1:0]          empty_ready_context,
  input  logic                finish_valid,
  input  logic [1:0]          finish_phase,
  input  logic [1:0]          finish_context,

  // solver results
  input  logic                result_valid,
  input  logic [1:0]          result_phase,
  input  logic [15:0]         result_t0,
  input  logic                result_no_axial,
  input  logic                result_t0_clipped,

  // lane results
  input  logic [LANES-1:0]    fit_valid,
  input  logic [1:0]          fit_phase [LANES],
  input  logic [14:0]         fit_z0 [LANES],
  input  logic [15:0]         fit_cot [LANES],
  input  logic [11:0]         fit_chi2 [LANES],
  input  logic [LANES-1:0]    fit_singular,
  input  logic [LANES-1:0]    fit_hit_saturated,
  input  logic [LANES-1:0]    fit_value_saturated,

  // context release
  output logic                release_valid,
  output logic [1:0]          release_context,

  // east stream
  output logic                trk_valid,
  output logic [63:0]         trk_data
);

  localparam int PHASES = 3;
  localparam int LANE_BITS = 46;
  localparam int SOLVER_BITS = 14;

  // T0 fields
  // Only T0 from 32760 up rounds past the 12-bit field, and it is clipped.
  function automatic logic t0_clips(input logic [15:3] t0);
    return !t0[15] && t0[14:3] == 12'hfff;
  endfunction

  function automatic logic [11:0] t0_field(input logic [15:0] t0);
    return t0_clips(t0[15:3]) ? 12'h7ff : 12'((t0 + 16'd8) >> 4);
  endfunction

  // per-phase result store
  logic [LANE_BITS-1:0] lane_store [PHASES][LANES];
  logic [SOLVER_BITS-1:0] solver_store [PHASES];
  logic [SOLVER_BITS-1:0] solver_arriving;

  assign solver_arriving = {result_t0_clipped || t0_clips(result_t0[15:3]), result_no_axial, t0_field(result_t0)};

  for (genvar p = 0; p < PHASES; p++) begin : g_phase
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic store_enable;
      logic store_clk;
      logic [LANE_BITS-1:0] stored;

      assign store_enable = fit_valid[l] && fit_phase[l] == 2'(p);

      clock_gate u_gate (
        .clk(clk),
        .enable(store_enable),
        .test_enable(scan_en),
        .gated_clk(store_clk)
      );

      always_ff @(posedge store_clk) begin
        stored <= {fit_value_saturated[l], fit_hit_saturated[l], fit_singular[l], fit_chi2[l], fit_z0[l], fit_cot[l]};
      end

      assign lane_store[p][l] = stored;
    end

    logic solver_enable;
    logic solver_clk;
    logic [SOLVER_BITS-1:0] solver_stored;

    assign solver_enable = result_valid && result_phase == 2'(p);

    clock_gate u_gate (
      .clk(clk),
      .enable(solver_enable),
      .test_enable(scan_en),
      .gated_clk(solver_clk)
    );

    always_ff @(posedge solver_clk) begin
      solver_stored <= solver_arriving;
    end

    assign solver_store[p] = solver_stored;
  end

  // event queue, head in entry 0
  typedef struct packed {
    logic valid;
    logic ready;
    logic [1:0] context_index;
    logic [2:0] count;
    logic [1:0] phase;
  } entry_t;

  entry_t [CONTEXTS-1:0] queue;
  entry_t [CONTEXTS:0] marked;
  entry_t [CONTEXTS-1:0] moved;
  logic [CONTEXTS:0] filled_below;
  logic pop;

  always_comb begin
    marked[CONTEXTS] = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      marked[i] = queue[i];
      if (empty_ready_valid && empty_ready_context == queue[i].context_index) begin
        marked[i].ready = 1'b1;
      end
      if (finish_valid && finish_context == queue[i].context_index) begin
        marked[i].ready = 1'b1;
        marked[i].phase = finish_phase;
      end
    end
    for (int i = 0; i < CONTEXTS; i++) begin
      moved[i] = pop ? marked[i + 1] : marked[i];
      filled_below[i + 1] = moved[i].valid;
    end
    filled_below[0] = 1'b1;
  end

  // The queue changes only when an event enters, is marked ready or leaves.
  logic queue_clk;

  clock_gate u_queue_gate (
    .clk(clk),
    .enable(done_valid || empty_ready_valid || finish_valid || pop),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        if (done_valid && !moved[i].valid && filled_below[i]) begin
          queue[i] <= '{valid: 1'b1, ready: 1'b0, context_index: load_context, count: done_count, phase: 2'd0};
        end else begin
          queue[i] <= moved[i];
        end
      end
    end
  end

  // next word
  logic [1:0] current_context;
  logic [2:0] current_count;
  logic [1:0] current_phase;
  logic [2:0] following_word;
  logic more;
  logic word_valid;
  logic [1:0] word_context;
  logic [2:0] word_count;
  logic [1:0] word_phase;
  logic [2:0] word_index;
  logic word_empty;
  logic word_last;

  assign more = trk_valid && !trk_data[63];
  assign pop = !more && marked[0].valid && marked[0].ready;
  assign word_valid = more || pop;

  assign word_context = more ? current_context : marked[0].context_index;
  assign word_count = more ? current_count : marked[0].count;
  assign word_phase = more ? current_phase : marked[0].phase;
  assign word_index = more ? following_word : 3'd0;
  assign word_empty = word_count == 3'd0;
  assign word_last = word_empty || word_index + 3'd1 == word_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      trk_valid <= word_valid;
      release_valid <= word_valid && word_last;
    end
  end

  always_ff @(posedge clk) begin
    current_context <= word_context;
    current_count <= word_count;
    current_phase <= word_phase;
    following_word <= word_index + 3'd1;
    release_context <= word_context;
  end

  // result fields
  // Results arriving in this cycle are taken directly, because the first word
  // of an event leaves on the edge that stores them.
  logic [LANE_BITS-1:0] lane_live [LANES];
  logic [LANE_BITS-1:0] lane_result;
  logic [SOLVER_BITS-1:0] solver_result;
  logic [15:0] empty_t0;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_live[l] = '0;
      for (int p = 0; p < PHASES; p++) begin
        if (word_phase == 2'(p)) begin
          lane_live[l] = lane_store[p][l];
        end
      end
      if (fit_valid[l] && fit_phase[l] == word_phase) begin
        lane_live[l] = {fit_value_saturated[l], fit_hit_saturated[l], fit_singular[l], fit_chi2[l], fit_z0[l], fit_cot[l]};
      end
    end
    lane_result = '0;
    for (int l = 0; l < LANES; l++) begin
      if (word_index == 3'(l)) begin
        lane_result = lane_live[l];
      end
    end
    solver_result = '0;
    for (int p = 0; p < PHASES; p++) begin
      if (word_phase == 2'(p)) begin
        solver_result = solver_store[p];
      end
    end
    if (result_valid && result_phase == word_phase) begin
      solver_result = solver_arriving;
    end
    empty_t0 = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (marked[0].context_index == 2'(c)) begin
        empty_t0 = context_t0_init[c];
      end
    end
  end

  // word
  logic [63:0] word;

  always_comb begin
    word = '0;
    word[63] = word_last;
    if (word_empty) begin
      word[55] = 1'b1;
      word[54:43] = t0_field(empty_t0);
    end else begin
      word[62:60] = word_index;
      word[59] = lane_result[45] || solver_result[13];
      word[58] = lane_result[44];
      word[57] = solver_result[12];
      word[56] = lane_result[43];
      word[54:43] = solver_result[11:0];
      word[42:0] = lane_result[42:0];
    end
  end

  always_ff @(posedge clk) begin
    trk_data <= word;
  end

endmodule
