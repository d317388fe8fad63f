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
  localparam int SOLVER_BITS = 18;

  // per-phase result store
  logic [LANE_BITS-1:0] lane_store [PHASES][LANES];
  logic [SOLVER_BITS-1:0] solver_store [PHASES];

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
      solver_stored <= {result_t0_clipped, result_no_axial, result_t0};
    end

    assign solver_store[p] = solver_stored;
  end

  // event order
  logic [1:0] queue [CONTEXTS];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic [2:0] event_count [CONTEXTS];
  logic [1:0] event_phase [CONTEXTS];
  logic [CONTEXTS-1:0] event_ready;
  logic pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      event_ready <= '0;
    end else begin
      if (done_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      if (done_valid && !pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (pop && !done_valid) begin
        queue_count <= queue_count - 3'd1;
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        if (done_valid && load_context == 2'(c)) begin
          event_ready[c] <= 1'b0;
        end else if ((empty_ready_valid && empty_ready_context == 2'(c)) || (finish_valid && finish_context == 2'(c))) begin
          event_ready[c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      queue[queue_tail] <= load_context;
      event_count[load_context] <= done_count;
    end
    if (finish_valid) begin
      event_phase[finish_context] <= finish_phase;
    end
  end

  // next word
  logic sending;
  logic [1:0] current_context;
  logic [2:0] current_count;
  logic [1:0] current_phase;
  logic [2:0] current_word;
  logic [1:0] head_context;
  logic head_finishing;
  logic head_ready;
  logic more;
  logic word_valid;
  logic [1:0] word_context;
  logic [2:0] word_count;
  logic [1:0] word_phase;
  logic [2:0] word_index;
  logic word_empty;
  logic word_last;

  assign head_context = queue[queue_head];
  assign head_finishing = finish_valid && finish_context == head_context;
  assign head_ready = queue_count != 3'd0 && (event_ready[head_context] || head_finishing || (empty_ready_valid && empty_ready_context == head_context));
  assign more = sending && current_word + 3'd1 < current_count;
  assign pop = !more && head_ready;
  assign word_valid = more || pop;

  assign word_context = more ? current_context : head_context;
  assign word_count = more ? current_count : event_count[head_context];
  assign word_phase = more ? current_phase : head_finishing ? finish_phase : event_phase[head_context];
  assign word_index = more ? current_word + 3'd1 : 3'd0;
  assign word_empty = word_count == 3'd0;
  assign word_last = word_empty || word_index + 3'd1 == word_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      trk_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      sending <= word_valid;
      trk_valid <= word_valid;
      release_valid <= word_valid && word_last;
    end
  end

  always_ff @(posedge clk) begin
    current_context <= word_context;
    current_count <= word_count;
    current_phase <= word_phase;
    current_word <= word_index;
    release_context <= word_context;
  end

  // result fields
  // Results arriving in this cycle are taken directly, because the first word
  // of an event leaves on the edge that stores them.
  logic [LANE_BITS-1:0] lane_live [LANES];
  logic [LANE_BITS-1:0] lane_result;
  logic [SOLVER_BITS-1:0] solver_result;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (fit_valid[l] && fit_phase[l] == word_phase) begin
        lane_live[l] = {fit_value_saturated[l], fit_hit_saturated[l], fit_singular[l], fit_chi2[l], fit_z0[l], fit_cot[l]};
      end else begin
        lane_live[l] = lane_store[word_phase][l];
      end
    end
    lane_result = lane_live[word_index];
    if (result_valid && result_phase == word_phase) begin
      solver_result = {result_t0_clipped, result_no_axial, result_t0};
    end else begin
      solver_result = solver_store[word_phase];
    end
  end

  // word
  logic [15:0] t0_value;
  logic [11:0] t0_field;
  logic [63:0] word;

  // T0 above 32759 rounds to 2048, which wraps in the 12-bit field.
  assign t0_value = word_empty ? context_t0_init[word_context] : solver_result[15:0];
  assign t0_field = 12'((t0_value + 16'd8) >> 4);

  always_comb begin
    word = '0;
    word[63] = word_last;
    word[54:43] = t0_field;
    if (word_empty) begin
      word[55] = 1'b1;
    end else begin
      word[62:60] = word_index;
      word[59] = lane_result[45] || solver_result[17];
      word[58] = lane_result[44];
      word[57] = solver_result[16];
      word[56] = lane_result[43];
      word[42:0] = lane_result[42:0];
    end
  end

  always_ff @(posedge clk) begin
    trk_data <= word;
  end

endmodule
