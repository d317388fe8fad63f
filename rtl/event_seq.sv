// Event contexts and the three-phase iteration schedule. A free-running frame
// counter marks the phase starts, and a complete event is launched in arrival
// order on the first phase start that is free and at least eight cycles after
// its last word. Launch decisions are taken three cycles ahead of the phase
// start, so the slot tags and the solver's start pulse come from registers.
module event_seq
  import shama3df_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_table_n,
  input  logic                scan_en,

  // constants
  input  constants_t          shadow,
  output constants_t          context_constants [CONTEXTS],

  // contexts
  input  logic                header_valid,
  input  logic [1:0]          load_context,
  input  logic                done_valid,
  input  logic [2:0]          done_count,
  input  logic                abandon_valid,
  input  logic [1:0]          abandon_context,
  input  logic                release_valid,
  input  logic [1:0]          release_context,
  output logic [CONTEXTS-1:0] context_free,

  // solver start
  output logic                start_valid,
  output logic [1:0]          start_phase,
  output logic [1:0]          start_context,

  // slot tags, SRAM address cycle
  output logic                tag_valid,
  output logic [1:0]          tag_phase,
  output logic [1:0]          tag_context,
  output logic [2:0]          tag_slot,
  output logic [1:0]          tag_iteration,

  // slot tags one cycle earlier, for the SRAM enables
  output logic                ahead_valid,
  output logic                ahead_final,
  output logic [1:0]          ahead_context,
  output logic [2:0]          ahead_slot,
  output logic                ahead_free,

  // formatter
  output logic                empty_ready_valid,
  output logic [1:0]          empty_ready_context,
  output logic                finish_valid,
  output logic [1:0]          finish_phase,
  output logic [1:0]          finish_context
);

  localparam int PERIOD = period(LANES);
  localparam int SPACING = phase_spacing(LANES);
  localparam int PHASES = 3;

  // Counted from the done pulse, which comes one cycle after the last word.
  localparam int COUNT_BITS = $clog2(READY_DELAY);
  localparam logic [COUNT_BITS-1:0] READY_COUNT = COUNT_BITS'(READY_DELAY - 3);

  // frame counter
  logic [4:0] frame;
  logic [4:0] frame_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
    end else if (32'(frame) == PERIOD - 1) begin
      frame <= '0;
    end else begin
      frame <= frame + 5'd1;
    end
  end

  assign frame_ahead = 32'(frame) >= PERIOD - 2 ? 5'(32'(frame) + 2 - PERIOD) : frame + 5'd2;

  // context allocation
  logic [CONTEXTS-1:0] allocated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (header_valid && load_context == 2'(c)) begin
          allocated[c] <= 1'b1;
        end else if ((abandon_valid && abandon_context == 2'(c)) || (release_valid && release_context == 2'(c))) begin
          allocated[c] <= 1'b0;
        end
      end
    end
  end

  assign context_free = ~allocated;

  // constant copies
  // The header's pulse arrives one cycle after the header, so the copy is
  // taken from the shadow as it was in the header's cycle. Its one-cycle-old
  // copy stays on the free clock: its registers lie along the whole south
  // band, and behind one gate they came up to 0.17 ns early.
  constants_t shadow_previous;

  always_ff @(posedge clk) begin
    shadow_previous <= shadow;
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic copy_enable;
    logic copy_clk;
    constants_t copy;

    assign copy_enable = header_valid && load_context == 2'(c);

    clock_gate u_gate (
      .clk(clk),
      .enable(copy_enable),
      .test_enable(scan_en),
      .gated_clk(copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy <= shadow_previous;
    end

    assign context_constants[c] = copy;
  end

  // ready countdown per context
  logic [COUNT_BITS-1:0] countdown [CONTEXTS];
  logic [CONTEXTS-1:0] empty_event;
  logic [CONTEXTS-1:0] empty_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        countdown[c] <= '0;
      end
      empty_event <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (done_valid && load_context == 2'(c)) begin
          countdown[c] <= READY_COUNT;
          empty_event[c] <= done_count == 3'd0;
        end else if (countdown[c] != '0) begin
          countdown[c] <= countdown[c] - 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      empty_due[c] = empty_event[c] && countdown[c] == COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty_ready_valid <= 1'b0;
      empty_ready_context <= '0;
    end else begin
      empty_ready_valid <= empty_due != '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (empty_due[c]) begin
          empty_ready_context <= 2'(c);
        end
      end
    end
  end

  // launch queue, non-empty events in arrival order
  logic [1:0] queue [CONTEXTS];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic [1:0] head_context;
  logic head_ready;
  logic push;
  logic launch;

  assign push = done_valid && done_count != 3'd0;
  assign head_context = queue[queue_head];
  // A countdown below 3 means ready at the phase start three cycles later.
  assign head_ready = queue_count != 3'd0 && countdown[head_context] < COUNT_BITS'(3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (launch) begin
        queue_head <= queue_head + 2'd1;
      end
      if (push && !launch) begin
        queue_count <= queue_count + 3'd1;
      end else if (launch && !push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_tail] <= load_context;
    end
  end

  // phase state, updated two cycles before each phase start
  logic [PHASES-1:0] phase_active;
  logic [1:0] phase_iteration [PHASES];
  logic [1:0] phase_context [PHASES];
  logic [PHASES-1:0] finish_pending;
  logic [1:0] finish_context_of [PHASES];
  logic [PHASES-1:0] decide;
  logic [PHASES-1:0] phase_free;
  logic [PHASES-1:0] start_due;
  logic [PHASES-1:0] finish_due;

  always_comb begin
    for (int p = 0; p < PHASES; p++) begin
      decide[p] = 32'(frame) == (p * SPACING + PERIOD - 3) % PERIOD;
      start_due[p] = 32'(frame) == (p * SPACING + PERIOD - 2) % PERIOD;
      finish_due[p] = 32'(frame) == (p * SPACING + RESULT_DELAY - 2) % PERIOD;
      phase_free[p] = !phase_active[p] || phase_iteration[p] == 2'd2;
    end
  end

  assign launch = head_ready && (decide & phase_free) != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_active <= '0;
      finish_pending <= '0;
      for (int p = 0; p < PHASES; p++) begin
        phase_iteration[p] <= '0;
        phase_context[p] <= '0;
        finish_context_of[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PHASES; p++) begin
        if (decide[p]) begin
          if (phase_active[p] && phase_iteration[p] == 2'd2) begin
            finish_pending[p] <= 1'b1;
            finish_context_of[p] <= phase_context[p];
          end
          if (launch) begin
            phase_active[p] <= 1'b1;
            phase_iteration[p] <= 2'd0;
            phase_context[p] <= head_context;
          end else if (phase_active[p]) begin
            phase_active[p] <= phase_iteration[p] != 2'd2;
            phase_iteration[p] <= phase_iteration[p] + 2'd1;
          end
        end else if (finish_due[p]) begin
          finish_pending[p] <= 1'b0;
        end
      end
    end
  end

  // solver start, one cycle before slot 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      start_phase <= '0;
      start_context <= '0;
    end else begin
      start_valid <= 1'b0;
      for (int p = 0; p < PHASES; p++) begin
        if (start_due[p] && phase_active[p] && phase_iteration[p] == 2'd0) begin
          start_valid <= 1'b1;
          start_phase <= 2'(p);
          start_context <= phase_context[p];
        end
      end
    end
  end

  // formatter pulse, five cycles after the last iteration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
      finish_phase <= '0;
      finish_context <= '0;
    end else begin
      finish_valid <= 1'b0;
      for (int p = 0; p < PHASES; p++) begin
        if (finish_due[p] && finish_pending[p]) begin
          finish_valid <= 1'b1;
          finish_phase <= 2'(p);
          finish_context <= finish_context_of[p];
        end
      end
    end
  end

  // slot tags
  logic window;
  logic window_valid;
  logic [1:0] window_phase;
  logic [1:0] window_context;
  logic [2:0] window_slot;
  logic [1:0] window_iteration;

  always_comb begin
    window = 1'b0;
    window_valid = 1'b0;
    window_phase = '0;
    window_context = '0;
    window_slot = '0;
    window_iteration = '0;
    for (int p = 0; p < PHASES; p++) begin
      if (32'(frame_ahead) >= p * SPACING && 32'(frame_ahead) < p * SPACING + LANES) begin
        window = 1'b1;
        window_valid = phase_active[p];
        window_phase = 2'(p);
        window_context = phase_context[p];
        window_slot = 3'(32'(frame_ahead) - p * SPACING);
        window_iteration = phase_iteration[p];
      end
    end
  end

  logic [1:0] ahead_phase;
  logic [1:0] ahead_iteration;
  logic ahead_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
      tag_valid <= 1'b0;
    end else begin
      ahead_valid <= window_valid;
      tag_valid <= ahead_valid;
    end
  end

  // The free slot starts table accesses, so it takes the x-t ports' reset.
  always_ff @(posedge clk) begin
    if (!rst_table_n)
      ahead_free <= 1'b0;
    else
      ahead_free <= !window;
  end

  // Tag fields are only read with their valid, so they hold between slots.
  clock_gate u_ahead_gate (
    .clk(clk),
    .enable(window_valid),
    .test_enable(scan_en),
    .gated_clk(ahead_clk)
  );

  always_ff @(posedge ahead_clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_phase <= '0;
      ahead_context <= '0;
      ahead_slot <= '0;
      ahead_iteration <= '0;
      ahead_final <= 1'b0;
    end else begin
      ahead_phase <= window_phase;
      ahead_context <= window_context;
      ahead_slot <= window_slot;
      ahead_iteration <= window_iteration;
      ahead_final <= window_iteration == 2'd2;
    end
  end

  // The slot tag goes to the nine x-t ports and the lanes on both sides of
  // the middle row, so it stays on the free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_phase <= '0;
      tag_context <= '0;
      tag_slot <= '0;
      tag_iteration <= '0;
    end else begin
      tag_phase <= ahead_phase;
      tag_context <= ahead_context;
      tag_slot <= ahead_slot;
      tag_iteration <= ahead_iteration;
    end
  end

  // schedule checks
  // Disabled in reset, since the context flags start unknown before it acts.
  for (genvar p = 0; p < PHASES; p++) begin : g_check
    phase_free_at_launch: assert property (@(posedge clk) disable iff (!rst_n)
      decide[p] && launch |-> !phase_active[p] || phase_iteration[p] == 2'd2);
  end

  context_taken_once: assert property (@(posedge clk) disable iff (!rst_n)
    header_valid |-> !allocated[load_context] || (abandon_valid && abandon_context == load_context));

endmodule
