// West stream decoder. It frames events, checks every word's type and segment
// index, and writes candidates and segments into the loading context of their
// lane and x-t port in the cycle after the word. A header takes a context only
// when the shadow is valid and a context is free, otherwise its event is read
// through and dropped. A wrong word abandons the event being read.
module seg_unpack
  import shama3df_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // west stream
  input  logic                   seg_valid,
  input  logic [63:0]            seg_data,

  // admission
  input  logic                   shadow_valid,
  input  logic [SUPERLAYERS-1:0] shadow_superlayer_mask,
  input  logic [CONTEXTS-1:0]    context_free,

  // framing
  output logic                   header_valid,
  output logic                   done_valid,
  output logic [2:0]             done_count,
  output logic                   load_abandon,
  output logic [1:0]             abandon_context,

  // loading
  output logic [1:0]             load_context,
  output logic [LANES-1:0]       load_candidate,
  output logic [23:0]            load_phi0,
  output logic [19:0]            load_curv,
  output logic [LANES-1:0]       load_segments,
  output logic [1:0]             load_word_index,
  output logic [19:0]            load_segment [3],
  output logic [SUPERLAYERS-1:0] load_hit,
  output logic [2:0]             load_lane,

  // counter increments
  output logic                   count_accepted,
  output logic                   count_dropped,
  output logic                   count_protocol
);

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    EXPECT_CANDIDATE,
    EXPECT_SEGMENT
  } expect_t;

  expect_t expecting;
  logic [2:0] record;
  logic [1:0] word_index;
  logic [2:0] count;
  logic [1:0] event_context;
  logic dropping;
  logic [61:0] word;

  // word decode
  logic [1:0] word_type;
  logic [2:0] header_count;
  logic header_word;
  logic oversized;
  logic expected_word;
  logic unexpected;
  logic abandon;

  assign word_type = seg_data[63:62];
  assign header_count = seg_data[58:56];
  assign header_word = seg_valid && word_type == 2'b01;
  assign oversized = 32'(header_count) > LANES;

  always_comb begin
    case (expecting)
      EXPECT_CANDIDATE: expected_word = word_type == 2'b10;
      EXPECT_SEGMENT: expected_word = word_type == 2'b11 && seg_data[61:60] == word_index;
      default: expected_word = word_type == 2'b01;
    endcase
  end

  assign unexpected = seg_valid && !expected_word;
  assign abandon = unexpected && expecting != EXPECT_HEADER && !dropping;

  // context choice
  // Our own header and abandon pulses reach event_seq one edge later, so the
  // free mask is corrected for them here. A header that abandons an event may
  // take that event's context.
  logic [CONTEXTS-1:0] pending_taken;
  logic [CONTEXTS-1:0] pending_freed;
  logic [CONTEXTS-1:0] abandoned;
  logic [CONTEXTS-1:0] usable;
  logic [1:0] chosen;
  logic admit;

  assign pending_taken = header_valid ? CONTEXTS'(1) << load_context : '0;
  assign pending_freed = load_abandon ? CONTEXTS'(1) << abandon_context : '0;
  assign abandoned = abandon ? CONTEXTS'(1) << event_context : '0;
  assign usable = ((context_free | pending_freed) & ~pending_taken) | abandoned;
  assign admit = shadow_valid && usable != '0;

  always_comb begin
    chosen = 2'd0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (usable[c]) begin
        chosen = 2'(c);
      end
    end
  end

  // header outcome
  logic accept;
  logic drop;
  logic candidate_load;
  logic segment_load;
  logic last_word;

  assign accept = header_word && !oversized && admit;
  assign drop = header_word && !oversized && !admit;
  assign candidate_load = seg_valid && expecting == EXPECT_CANDIDATE && expected_word && !dropping;
  assign segment_load = seg_valid && expecting == EXPECT_SEGMENT && expected_word && !dropping;
  assign last_word = word_index == 2'd2 && record == count - 3'd1;

  // framing state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expecting <= EXPECT_HEADER;
      record <= '0;
      word_index <= '0;
      count <= '0;
      event_context <= '0;
      dropping <= 1'b0;
    end else if (header_word) begin
      if (!oversized) begin
        count <= header_count;
      end
      record <= '0;
      event_context <= chosen;
      dropping <= !admit;
      if (!oversized && header_count != 3'd0) begin
        expecting <= EXPECT_CANDIDATE;
      end else begin
        expecting <= EXPECT_HEADER;
      end
    end else if (unexpected) begin
      expecting <= EXPECT_HEADER;
    end else if (seg_valid) begin
      if (expecting == EXPECT_CANDIDATE) begin
        expecting <= EXPECT_SEGMENT;
        word_index <= '0;
      end else if (expecting == EXPECT_SEGMENT) begin
        if (word_index != 2'd2) begin
          word_index <= word_index + 2'd1;
        end else if (last_word) begin
          expecting <= EXPECT_HEADER;
        end else begin
          record <= record + 3'd1;
          expecting <= EXPECT_CANDIDATE;
        end
      end
    end
  end

  // pulses to the sequencer, the formatter and the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      done_valid <= 1'b0;
      load_abandon <= 1'b0;
      load_candidate <= '0;
      load_segments <= '0;
      load_hit <= '0;
      count_accepted <= 1'b0;
      count_dropped <= 1'b0;
      count_protocol <= 1'b0;
    end else begin
      header_valid <= accept;
      done_valid <= (accept && header_count == 3'd0) || (segment_load && last_word);
      load_abandon <= abandon;
      load_candidate <= candidate_load ? LANES'(1) << record : '0;
      load_segments <= segment_load ? LANES'(1) << record : '0;
      load_hit <= segment_load ? SUPERLAYERS'(7) << (3 * word_index) : '0;
      count_accepted <= accept;
      count_dropped <= drop;
      count_protocol <= unexpected || (header_word && oversized);
    end
  end

  // load fields
  always_ff @(posedge clk) begin
    word <= seg_data[61:0];
    load_lane <= record;
    abandon_context <= event_context;
    if (accept) begin
      load_context <= chosen;
    end else if (seg_valid) begin
      load_context <= event_context;
    end
  end

  // Superlayer mask of the event being read
  // The header's pulse comes a cycle after the header, so the mask is taken
  // from a one-cycle-old copy of the shadow, as event_seq takes the other
  // constants. Each word's mask bits are picked by its segment index as the
  // word is registered, so that the load bus is cleared by a register.
  logic [SUPERLAYERS-1:0] shadow_mask_previous;
  logic [SUPERLAYERS-1:0] event_mask;
  logic [2:0] segment_masked;

  always_ff @(posedge clk) begin
    shadow_mask_previous <= shadow_superlayer_mask;
    if (header_valid) begin
      event_mask <= shadow_mask_previous;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_segment
    always_ff @(posedge clk) begin
      if (seg_data[61])
        segment_masked[k] <= event_mask[6 + k];
      else if (seg_data[60])
        segment_masked[k] <= event_mask[3 + k];
      else
        segment_masked[k] <= event_mask[k];
    end
  end

  assign done_count = count;
  assign load_phi0 = word[55:32];
  assign load_curv = word[19:0];
  assign load_word_index = word[61:60];

  // A masked superlayer's segment is loaded as absent. Only the present bit
  // is cleared, and the candidate fields that share its word bits are not.
  for (genvar k = 0; k < 3; k++) begin : g_load_segment
    assign load_segment[k] = {word[20 * k + 19] && !segment_masked[k], word[20 * k + 18:20 * k]};
  end

endmodule
