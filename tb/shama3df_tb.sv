// Shama-3DF top-level testbench, driven by the reference model's case files
`timescale 1ns/1ps

module shama3df_tb;

  import shama3df_pkg::*;

  localparam int LANES = DEFAULT_LANES;
  localparam int LATENCY_LIMIT = 128;
  localparam int HEADER_SPACING = 48;
  localparam int APB_WAIT_LIMIT = 60;
  localparam int ERROR_LIMIT = 10;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam real APB_HALF_PERIOD_NS = 10.0;

  // An empty event's word has only these bits: last, empty and t0
  localparam logic [63:0] EMPTY_WORD_BITS = 64'h80FF_F800_0000_0000;

  // Superlayer mask
  localparam logic [13:0] FORMAT_WORD = 14'h007;
  localparam logic [13:0] COMMIT_WORD = 14'h008;
  localparam logic [8:0] AXIAL_SUPERLAYERS = 9'b1_0101_0101;
  localparam logic [8:0] ALL_SUPERLAYERS = 9'h1ff;

  typedef enum logic [2:0] {
    STIM_WORD,
    STIM_CORE_RESET,
    STIM_APB_RESET,
    STIM_APB_WRITE,
    STIM_APB_READ,
    STIM_APB_STREAM,
    STIM_END
  } stimulus_kind_t;

  typedef struct packed {
    int cycle;
    int line;
    stimulus_kind_t kind;
    logic [63:0] word;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] alternative;
    logic [1:0] error;
  } stimulus_t;

  typedef struct packed {
    int line;
    logic write;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] alternative;
    logic [1:0] error;
    logic stream;
    logic stream_first;
    int stream_start;
    int stream_bound;
  } apb_command_t;

  typedef struct packed {
    logic [63:0] word;
    int cycle;
    int latency;
    int line;
  } result_t;

  // A framed west event, with the mask that its header found in the shadow
  // and the present bits of its records, nine bits a record
  typedef struct packed {
    int header_cycle;
    int last_cycle;
    int records;
    logic spacing_kept;
    logic mask_known;
    logic [8:0] mask;
    logic [62:0] present;
    logic after_core_reset;
    logic after_apb_reset;
    logic after_commit_cut;
  } west_event_t;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_SETUP,
    APB_ACCESS
  } apb_state_t;

  // Ports
  logic clk_core;
  logic clk_apb;
  logic rst_core_n;
  logic rst_apb_n;
  logic seg_valid;
  logic [63:0] seg_data;
  logic trk_valid;
  logic [63:0] trk_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  shama3df dut (
    .clk_core(clk_core),
    .clk_apb(clk_apb),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .trk_valid(trk_valid),
    .trk_data(trk_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  string case_root;
  string case_dir;
  real period_ns;
  real apb_phase_ns;
  real drive_delay_ns;

  // Case data
  stimulus_t stimulus[$];
  result_t expected[$];
  string tokens[$];
  int last_stimulus_cycle;

  // Run state
  int cycle;
  int end_cycle;
  int error_count;
  string first_error;
  bit finishing;
  bit run_complete;

  // Core reset as the monitors see it
  int core_reset_edges;
  bit core_checks_on;
  int core_active_cycle;

  // West framing, kept only to measure latency
  bit west_in_event;
  int west_records;
  int west_record;
  int west_position;
  int west_header_cycle;
  bit west_spacing_kept;
  west_event_t west_header;
  west_event_t west_events[$];

  // East event under way
  bit east_open;
  int east_words;
  int east_last_lane;
  int east_last_cycle;
  int east_first_cycle;
  logic [11:0] east_t0;
  logic east_no_axial;
  logic [6:0] east_singular;

  // Figures
  int worst_latency;
  int events_seen;
  int first_event_cycle;
  int last_event_cycle;
  int expected_index;

  // APB master
  apb_command_t apb_queue[$];
  apb_command_t apb_current;
  apb_state_t apb_state;
  int apb_waited;
  bit apb_cut;
  int apb_reset_edges;
  int apb_quiet_edges;
  bit apb_checks_on;
  bit apb_expect_no_wait;

  // APB stream after a core reset: start in quarter clk_apb cycles and bound
  // in clk_apb cycles, both from the edge at which the core left reset
  int stream_cycle;
  int stream_start;
  int stream_bound;
  bit stream_first;
  int stream_open;
  real core_leave_ns;
  real apb_setup_ns;

  // Superlayer mask. The shadow holds the mask of the last COMMIT that ended
  // without apb_pslverr, through an APB reset and through a core reset with
  // its automatic transfer.
  logic [8:0] format_mask;
  logic [8:0] shadow_mask;
  bit shadow_mask_known;
  int core_resets;
  int core_release_apb_edges;
  bit apb_reset_since_commit;
  bit apb_reset_with_mask;
  bit format_cleared_by_reset;
  logic [8:0] format_mask_at_reset;
  bit commit_cut_with_mask;
  bit previous_known;
  logic [8:0] previous_mask;
  int previous_close_cycle;

  // Functional coverage: hits of each item, and the items that the case
  // names in its expected results
  int cover_count[string];
  string cover_goals[$];

  // Messages and verdict

  task automatic report_error(input string text);
    error_count++;
    if (error_count == 1)
      first_error = text;
    $display("error: %s", text);
    if (error_count >= ERROR_LIMIT && !finishing)
      finish_run();
  endtask

  // The simulation runs on to the end of the time step after $finish. The
  // caller is parked here to keep it from going on or printing a second verdict.
  task automatic finish_run();
    if (finishing)
      forever #1000;
    finishing = 1;
    if (run_complete) begin
      $display("FIGURE latency_cycles %0d", worst_latency);
      if (test_name == "workload") begin
        if (events_seen >= 2)
          $display("FIGURE event_cycles %0d",
                   (2 * (last_event_cycle - first_event_cycle) + events_seen - 1) / (2 * (events_seen - 1)));
        else
          report_error($sformatf("only %0d events seen, no throughput figure", events_seen));
      end
    end
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    $finish;
    forever #1000;
  endtask

  function automatic string describe(input logic [63:0] word);
    return $sformatf("%h (last %0d lane %0d vsat %0d hsat %0d noax %0d sing %0d empty %0d t0 %h chi2 %h z0 %h cot %h)",
                     word, word[63], word[62:60], word[59], word[58], word[57], word[56], word[55],
                     word[54:43], word[42:31], word[30:16], word[15:0]);
  endfunction

  function automatic void count_cover(input string item);
    if (cover_count.exists(item))
      cover_count[item]++;
    else
      cover_count[item] = 1;
  endfunction

  // Case file parsing

  function automatic void split_line(input string line);
    int start;
    byte character;
    tokens.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      character = (i < line.len()) ? line.getc(i) : 8'h20;
      if (character == 8'h20 || character == 8'h09 || character == 8'h0a || character == 8'h0d) begin
        if (start >= 0)
          tokens.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic string strip_line(input string line);
    int length;
    length = line.len();
    while (length > 0 && (line.getc(length - 1) == 8'h0a || line.getc(length - 1) == 8'h0d))
      length--;
    return (length == 0) ? "" : line.substr(0, length - 1);
  endfunction

  function automatic bit parse_hex(input string token, output logic [63:0] value);
    byte character;
    value = '0;
    if (token.len() == 0 || token.len() > 16)
      return 0;
    for (int i = 0; i < token.len(); i++) begin
      character = token.getc(i);
      if (!((character >= 8'h30 && character <= 8'h39) || (character >= 8'h61 && character <= 8'h66) ||
            (character >= 8'h41 && character <= 8'h46)))
        return 0;
    end
    void'($sscanf(token, "%h", value));
    return 1;
  endfunction

  function automatic bit parse_decimal(input string token, output int value);
    byte character;
    value = 0;
    if (token.len() == 0 || token.len() > 10)
      return 0;
    for (int i = 0; i < token.len(); i++) begin
      character = token.getc(i);
      if (!((character >= 8'h30 && character <= 8'h39) || (i == 0 && character == 8'h2d && token.len() > 1)))
        return 0;
    end
    void'($sscanf(token, "%d", value));
    return 1;
  endfunction

  task automatic read_stimulus(input string path);
    int file;
    int number;
    int fields;
    int length;
    int start;
    int bound;
    int previous_cycle;
    bit good;
    bit seen_end;
    string line;
    stimulus_t entry;
    logic [63:0] value [5];

    file = $fopen(path, "r");
    if (file == 0) begin
      report_error($sformatf("cannot open %s", path));
      finish_run();
    end

    number = 0;
    previous_cycle = 0;
    seen_end = 0;
    while ($fgets(line, file) != 0) begin
      number++;
      line = strip_line(line);
      split_line(line);
      if (tokens.size() == 0 || tokens[0].getc(0) == 8'h23)
        continue;

      entry = '0;
      entry.line = number;
      good = (tokens.size() >= 2) && parse_decimal(tokens[0], entry.cycle) && entry.cycle >= 0 && !seen_end;
      fields = 0;
      if (good) begin
        case (tokens[1])
          "W": begin entry.kind = STIM_WORD; fields = 1; end
          "RC": begin entry.kind = STIM_CORE_RESET; fields = 1; end
          "RA": begin entry.kind = STIM_APB_RESET; fields = 1; end
          "AW": begin entry.kind = STIM_APB_WRITE; fields = 3; end
          "AR": begin entry.kind = STIM_APB_READ; fields = 5; end
          "AS": begin entry.kind = STIM_APB_STREAM; fields = 2; end
          "END": begin entry.kind = STIM_END; fields = 0; end
          default: good = 0;
        endcase
      end
      good = good && tokens.size() == fields + 2;
      for (int i = 0; i < fields && good; i++)
        good = parse_hex(tokens[i + 2], value[i]);
      if (good && entry.cycle < previous_cycle)
        good = 0;
      if (!good) begin
        report_error($sformatf("%s line %0d cannot be read: %s", path, number, line));
        finish_run();
      end

      case (entry.kind)
        STIM_WORD: entry.word = value[0];
        STIM_CORE_RESET, STIM_APB_RESET: begin
          good = parse_decimal(tokens[2], length) && length > 0;
          entry.data = length;
        end
        STIM_APB_WRITE: begin
          entry.address = value[0][31:0];
          entry.data = value[1][31:0];
          entry.error = value[2][1:0];
          good = value[2] <= 2;
        end
        STIM_APB_READ: begin
          entry.address = value[0][31:0];
          entry.data = value[1][31:0];
          entry.mask = value[2][31:0];
          entry.error = value[3][1:0];
          entry.alternative = value[4][31:0];
          good = value[3] <= 2;
        end
        STIM_APB_STREAM: begin
          good = parse_decimal(tokens[2], start) && parse_decimal(tokens[3], bound) && start >= 0 && bound > 0;
          entry.data = start;
          entry.mask = bound;
        end
        default: seen_end = 1;
      endcase
      if (!good) begin
        report_error($sformatf("%s line %0d has a bad value: %s", path, number, line));
        finish_run();
      end

      previous_cycle = entry.cycle;
      stimulus.push_back(entry);
    end
    $fclose(file);

    if (!seen_end) begin
      report_error($sformatf("%s has no END line", path));
      finish_run();
    end
    last_stimulus_cycle = previous_cycle;
  endtask

  task automatic read_expected(input string path);
    int file;
    int number;
    bit good;
    string line;
    result_t entry;

    file = $fopen(path, "r");
    if (file == 0) begin
      report_error($sformatf("cannot open %s", path));
      finish_run();
    end

    number = 0;
    while ($fgets(line, file) != 0) begin
      number++;
      line = strip_line(line);
      split_line(line);
      if (tokens.size() == 0 || tokens[0].getc(0) == 8'h23 || tokens[0] == "C")
        continue;
      if (tokens[0] == "COVER") begin
        if (tokens.size() != 2) begin
          report_error($sformatf("%s line %0d cannot be read: %s", path, number, line));
          finish_run();
        end
        cover_goals.push_back(tokens[1]);
        continue;
      end
      entry = '0;
      entry.line = number;
      good = tokens.size() == 3 && parse_hex(tokens[0], entry.word) && parse_decimal(tokens[1], entry.cycle) &&
             parse_decimal(tokens[2], entry.latency) && entry.cycle >= -1 && entry.latency >= -1;
      if (!good) begin
        report_error($sformatf("%s line %0d cannot be read: %s", path, number, line));
        finish_run();
      end
      expected.push_back(entry);
    end
    $fclose(file);
  endtask

  // West framing
  //
  // The bench frames the west stream as the unpacker must, so that each
  // result can be tied to the cycle of its event's last west word.

  task automatic track_west_word(input logic [63:0] word);
    logic [1:0] kind;
    int count;
    kind = word[63:62];

    if (kind == 2'b01) begin
      if (west_spacing_kept && west_header_cycle >= 0 && cycle - west_header_cycle < HEADER_SPACING) begin
        west_spacing_kept = 0;
        $display("note: cycle %0d: header %0d cycles after the last one, latency limit not judged until core reset",
                 cycle, cycle - west_header_cycle);
      end
      west_header_cycle = cycle;
    end

    if (west_in_event) begin
      if (west_position == 0 && kind == 2'b10) begin
        west_position = 1;
        return;
      end
      if (west_position > 0 && kind == 2'b11 && word[61:60] == 2'(west_position - 1)) begin
        for (int k = 0; k < 3; k++)
          west_header.present[9 * west_record + 3 * (west_position - 1) + k] = word[20 * k + 19];
        if (west_position < 3) begin
          west_position++;
        end else if (west_record + 1 < west_records) begin
          west_record++;
          west_position = 0;
        end else begin
          west_in_event = 0;
          west_header.last_cycle = cycle;
          west_events.push_back(west_header);
        end
        return;
      end
      west_in_event = 0;
    end

    if (kind != 2'b01)
      return;
    count = int'(word[58:56]);
    if (count > LANES)
      return;

    // The shadow may change while a COMMIT is under way, so the mask of a
    // header in that time is not known.
    west_header = '0;
    west_header.header_cycle = cycle;
    west_header.last_cycle = cycle;
    west_header.records = count;
    west_header.spacing_kept = west_spacing_kept;
    west_header.mask = shadow_mask;
    west_header.mask_known = shadow_mask_known &&
                             !(apb_state != APB_IDLE && apb_current.write && apb_current.address[15:2] == COMMIT_WORD);
    west_header.after_core_reset = core_resets > 1;
    west_header.after_apb_reset = apb_reset_since_commit;
    west_header.after_commit_cut = commit_cut_with_mask;
    if (count == 0) begin
      west_events.push_back(west_header);
      return;
    end
    west_in_event = 1;
    west_records = count;
    west_record = 0;
    west_position = 0;
  endtask

  // Stimulus and resets on clk_core
  //
  // The core leaves reset at the second rising edge at which rst_core_n is
  // high, so the west port takes words from the second cycle after release.

  task automatic drive_core();
    int index;
    int core_release;
    int apb_release;
    stimulus_t entry;
    apb_command_t command;

    index = 0;
    core_release = -1;
    apb_release = -1;
    forever begin
      @(posedge clk_core);
      cycle++;
      if (rst_core_n !== 1'b1) begin
        core_reset_edges++;
      end else begin
        if (core_reset_edges > 0)
          core_checks_on = 1;
        core_reset_edges = 0;
      end
      #(drive_delay_ns);

      seg_valid = 1'b0;
      if (cycle == core_release) begin
        rst_core_n = 1'b1;
        core_release = -1;
        core_active_cycle = cycle + 2;
        core_leave_ns = $realtime - drive_delay_ns + 2.0 * period_ns;
      end
      if (cycle == apb_release) begin
        rst_apb_n = 1'b1;
        apb_release = -1;
      end

      while (index < stimulus.size() && stimulus[index].cycle == cycle) begin
        entry = stimulus[index];
        index++;
        case (entry.kind)
          STIM_WORD: begin
            seg_valid = 1'b1;
            seg_data = entry.word;
            if (rst_core_n === 1'b1 && cycle >= core_active_cycle)
              track_west_word(entry.word);
          end
          STIM_CORE_RESET: begin
            if (stream_open != 0)
              report_error($sformatf("cycle %0d: core reset while %0d accesses of the APB stream queued in cycle %0d are not done",
                                     cycle, stream_open, stream_cycle));
            if (core_resets > 0 && shadow_mask_known && shadow_mask != 0 && (west_in_event || west_events.size() != 0))
              count_cover("mask_core_reset");
            core_resets++;
            previous_known = 0;
            rst_core_n = 1'b0;
            core_release = cycle + entry.data;
            core_active_cycle = 32'h7fff_ffff;
            west_in_event = 0;
            west_header_cycle = -1;
            west_spacing_kept = 1;
            west_events.delete();
            east_open = 0;
          end
          STIM_APB_RESET: begin
            if (cycle > 0) begin
              if ((format_mask != 0 || (shadow_mask_known && shadow_mask != 0)) &&
                  (west_in_event || west_events.size() != 0))
                count_cover("mask_apb_reset");
              apb_reset_since_commit = 1;
            end
            apb_reset_with_mask = format_mask != 0;
            format_cleared_by_reset = format_mask != 0;
            format_mask_at_reset = format_mask;
            format_mask = '0;
            rst_apb_n = 1'b0;
            apb_release = cycle + entry.data;
          end
          STIM_APB_STREAM: begin
            stream_cycle = cycle;
            stream_start = entry.data;
            stream_bound = entry.mask;
            stream_first = 1;
          end
          STIM_APB_WRITE, STIM_APB_READ: begin
            command.line = entry.line;
            command.write = entry.kind == STIM_APB_WRITE;
            command.address = entry.address;
            command.data = entry.data;
            command.mask = entry.mask;
            command.alternative = entry.alternative;
            command.error = entry.error;
            command.stream = stream_cycle == cycle;
            command.stream_first = command.stream && stream_first;
            command.stream_start = stream_start;
            command.stream_bound = stream_bound;
            if (command.stream) begin
              stream_first = 0;
              stream_open++;
            end
            apb_queue.push_back(command);
          end
          default: end_cycle = cycle;
        endcase
      end
    end
  endtask

  // East monitor and scoreboard

  // Coverage of a fitted event under a mask, from its present bits and the
  // singular and no_axial bits of its words
  task automatic cover_event(input west_event_t event_info);
    logic [8:0] record_present;
    logic [8:0] hits;
    logic [8:0] axial_present;

    hits = '0;
    axial_present = '0;
    for (int r = 0; r < event_info.records; r++) begin
      record_present = event_info.present[9 * r +: 9];
      hits |= record_present & event_info.mask;
      axial_present |= record_present & AXIAL_SUPERLAYERS;
      if (east_singular[r] && (record_present & event_info.mask & ~AXIAL_SUPERLAYERS) != 0)
        count_cover("mask_singular");
    end
    if (hits == 0)
      return;

    if ($countones(event_info.mask) == 1)
      count_cover((event_info.mask & AXIAL_SUPERLAYERS) != 0 ? "mask_axial" : "mask_stereo");
    else if (event_info.mask == ALL_SUPERLAYERS)
      count_cover("mask_all");
    else if ($countones(hits) >= 2)
      count_cover("mask_several");
    if (east_no_axial && axial_present != 0 && (axial_present & ~event_info.mask) == 0)
      count_cover("mask_no_axial");
    if (event_info.after_core_reset)
      count_cover("mask_after_core_reset");
    if (event_info.after_apb_reset)
      count_cover("mask_after_apb_reset");
    if (event_info.after_commit_cut)
      count_cover("mask_commit_cut");
  endtask

  task automatic close_east_event(input int at_cycle, input int model_latency);
    int match;
    int latency;
    int records;

    east_open = 0;
    match = -1;
    if (model_latency >= 0)
      foreach (west_events[i])
        if (match < 0 && west_events[i].last_cycle == at_cycle - model_latency)
          match = i;
    if (match < 0)
      foreach (west_events[i]) begin
        records = (west_events[i].records == 0) ? 1 : west_events[i].records;
        if (match < 0 && records == east_words && west_events[i].last_cycle < at_cycle)
          match = i;
      end
    if (match < 0) begin
      report_error($sformatf("cycle %0d: no west event matches this %0d-word result", at_cycle, east_words));
      return;
    end

    latency = at_cycle - west_events[match].last_cycle;
    records = (west_events[match].records == 0) ? 1 : west_events[match].records;
    if (records != east_words)
      report_error($sformatf("cycle %0d: event of %0d records gave %0d words", at_cycle,
                             west_events[match].records, east_words));
    if (model_latency >= 0 && latency != model_latency)
      report_error($sformatf("cycle %0d: latency %0d, expected %0d", at_cycle, latency, model_latency));
    if (latency > LATENCY_LIMIT && west_events[match].spacing_kept)
      report_error($sformatf("cycle %0d: latency %0d is over %0d", at_cycle, latency, LATENCY_LIMIT));
    if (latency > worst_latency)
      worst_latency = latency;

    // With every superlayer masked no record has a hit left.
    if (west_events[match].records > 0 && west_events[match].mask_known) begin
      if (west_events[match].mask == ALL_SUPERLAYERS &&
          (!east_no_axial || east_singular != 7'((1 << east_words) - 1)))
        report_error($sformatf("cycle %0d: event with every superlayer masked has a word without singular or no_axial",
                               at_cycle));
      cover_event(west_events[match]);
      if (previous_known && west_events[match].mask != previous_mask &&
          west_events[match].header_cycle < previous_close_cycle)
        count_cover("mask_change");
      previous_known = 1;
      previous_mask = west_events[match].mask;
      previous_close_cycle = at_cycle;
    end else if (west_events[match].records > 0) begin
      previous_known = 0;
    end
    for (int i = 0; i <= match; i++)
      void'(west_events.pop_front());

    if (events_seen == 0)
      first_event_cycle = east_first_cycle;
    last_event_cycle = at_cycle;
    events_seen++;
  endtask

  task automatic check_east_word(input int at_cycle, input logic [63:0] word);
    result_t entry;
    int lane;
    lane = int'(word[62:60]);

    // framing of the event
    if (!east_open) begin
      if (lane != 0)
        report_error($sformatf("cycle %0d: event starts with lane %0d", at_cycle, lane));
      east_open = 1;
      east_words = 0;
      east_first_cycle = at_cycle;
      east_t0 = word[54:43];
      east_no_axial = word[57];
      east_singular = '0;
    end else begin
      if (at_cycle != east_last_cycle + 1)
        report_error($sformatf("cycle %0d: gap of %0d cycles inside an event", at_cycle, at_cycle - east_last_cycle - 1));
      if (lane != east_last_lane + 1)
        report_error($sformatf("cycle %0d: lane %0d follows lane %0d", at_cycle, lane, east_last_lane));
      if (word[54:43] != east_t0 || word[57] != east_no_axial)
        report_error($sformatf("cycle %0d: t0 or no_axial differs between words of one event", at_cycle));
    end
    if (lane < 7)
      east_singular[lane] = word[56];
    east_words++;
    east_last_lane = lane;
    east_last_cycle = at_cycle;

    // fields that the interface fixes
    if (lane >= LANES)
      report_error($sformatf("cycle %0d: lane %0d with %0d lanes", at_cycle, lane, LANES));
    if (word[55] && (east_words != 1 || !word[63] || (word & ~EMPTY_WORD_BITS) != 0))
      report_error($sformatf("cycle %0d: malformed empty-event word %s", at_cycle, describe(word)));
    if (word[56] && (word[42:31] != 0 || word[15:0] != 0))
      report_error($sformatf("cycle %0d: singular record with chi2 or cot set %s", at_cycle, describe(word)));

    // against the model
    entry = '0;
    entry.latency = -1;
    if (expected_index >= expected.size()) begin
      report_error($sformatf("cycle %0d: extra word %s", at_cycle, describe(word)));
    end else begin
      entry = expected[expected_index];
      expected_index++;
      if (word !== entry.word)
        report_error($sformatf("cycle %0d: word %s, expected %s (expected line %0d)", at_cycle, describe(word),
                               describe(entry.word), entry.line));
      else if (entry.cycle >= 0 && entry.cycle != at_cycle)
        report_error($sformatf("cycle %0d: word %h expected in cycle %0d (expected line %0d)", at_cycle, word,
                               entry.cycle, entry.line));
    end

    if (word[63])
      close_east_event(at_cycle, entry.latency);
  endtask

  task automatic end_of_run();
    result_t entry;
    run_complete = 1;
    if (expected_index < expected.size()) begin
      entry = expected[expected_index];
      report_error($sformatf("%0d expected words missing, the first is %h (expected line %0d)",
                             expected.size() - expected_index, entry.word, entry.line));
    end
    if (east_open)
      report_error($sformatf("event still open at the END cycle %0d", end_cycle));
    if (apb_queue.size() != 0 || apb_state != APB_IDLE)
      report_error($sformatf("APB commands not finished by the END cycle %0d", end_cycle));
    foreach (cover_count[item])
      $display("cover %s %0d", item, cover_count[item]);
    foreach (cover_goals[i])
      if (!cover_count.exists(cover_goals[i]))
        report_error($sformatf("coverage item %s not reached", cover_goals[i]));
    finish_run();
  endtask

  // Outputs are sampled in the middle of the cycle, which gives the value
  // that the next rising edge would take, without racing the design's updates.
  task automatic monitor_core();
    forever begin
      @(negedge clk_core);
      if (core_reset_edges >= 2 && trk_valid !== 1'b0)
        report_error($sformatf("cycle %0d: trk_valid is %b during core reset", cycle, trk_valid));
      else if (core_checks_on && trk_valid !== 1'b0 && trk_valid !== 1'b1)
        report_error($sformatf("cycle %0d: trk_valid is %b", cycle, trk_valid));
      else if (core_checks_on && trk_valid === 1'b1 && core_reset_edges == 0)
        check_east_word(cycle, trk_data);
      if (core_checks_on && scan_out !== 8'h00)
        report_error($sformatf("cycle %0d: scan_out is %h in functional mode", cycle, scan_out));
      if (cycle == end_cycle)
        end_of_run();
    end
  endtask

  // APB master and APB checks

  task automatic complete_apb(input logic ready_error, input logic [31:0] ready_data);
    string name;
    bit past_bound;

    // In a stream the alternative stands only before the bound.
    past_bound = apb_current.stream && apb_setup_ns >= apb_current.stream_bound * 2.0 * APB_HALF_PERIOD_NS;
    if (apb_current.write)
      name = $sformatf("APB write of %h (stimulus line %0d)", apb_current.address, apb_current.line);
    else
      name = $sformatf("APB read of %h (stimulus line %0d)", apb_current.address, apb_current.line);
    if (apb_current.error != 2 && ready_error !== apb_current.error[0])
      report_error($sformatf("cycle %0d: %s ended with pslverr %b, expected %0d", cycle, name, ready_error,
                             apb_current.error));
    else if (!apb_current.write && ready_error === 1'b0 && past_bound &&
             (ready_data & apb_current.mask) !== apb_current.data)
      report_error($sformatf("cycle %0d: %s returned %h, expected %h under mask %h, setup %0.2f ns after the core left reset, past the bound of %0d clk_apb cycles",
                             cycle, name, ready_data, apb_current.data, apb_current.mask, apb_setup_ns,
                             apb_current.stream_bound));
    else if (!apb_current.write && ready_error === 1'b0 &&
             (ready_data & apb_current.mask) !== apb_current.data &&
             (ready_data & apb_current.mask) !== apb_current.alternative)
      report_error($sformatf("cycle %0d: %s returned %h, expected %h under mask %h", cycle, name, ready_data,
                             apb_current.data, apb_current.mask));
    else if (ready_error === 1'b0)
      follow_mask(ready_data);

    if (past_bound && ready_error === 1'b0 && apb_current.data != apb_current.alternative)
      count_cover("read_after_bound");
    if (apb_current.stream)
      stream_open--;

    // a COMMIT that ends with apb_pslverr may or may not have loaded the shadow
    if (apb_current.write && apb_current.address[15:2] == COMMIT_WORD && ready_error !== 1'b0)
      shadow_mask_known = 0;
  endtask

  // the mask through FORMAT and COMMIT, after a transfer that passed
  task automatic follow_mask(input logic [31:0] ready_data);
    if (apb_current.address[15:2] == FORMAT_WORD && apb_current.write) begin
      format_mask = apb_current.data[24:16];
      format_cleared_by_reset = 0;
      if (apb_waited > 0)
        count_cover("format_write_wait");
    end else if (apb_current.address[15:2] == FORMAT_WORD && apb_current.mask[24:16] == ALL_SUPERLAYERS) begin
      if (ready_data[24:16] != 0)
        count_cover("format_readback");
      else if (format_cleared_by_reset)
        count_cover("format_cleared");
    end else if (apb_current.address[15:2] == COMMIT_WORD && apb_current.write) begin
      shadow_mask = format_mask;
      shadow_mask_known = 1;
      apb_reset_since_commit = 0;
      commit_cut_with_mask = 0;
    end
  endtask

  // Reads of these answer in the access phase, except in the four clk_apb
  // cycles after rst_apb_n or after a command refused mid-way. Writes to the
  // constant and table registers may wait for a transfer to the core.
  function automatic bit simple_register(input logic [31:0] address);
    case (address[15:2])
      14'h000, 14'h001, 14'h004, 14'h005, 14'h006, 14'h007, 14'h00c, 14'h00d, 14'h00e, 14'h010, 14'h011: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic bit command_register(input logic write, input logic [31:0] address);
    case (address[15:2])
      14'h008, 14'h00f: return write;
      14'h014, 14'h015, 14'h016, 14'h017: return !write;
      default: return 0;
    endcase
  endfunction

  task automatic drive_apb();
    logic ready;
    logic ready_error;
    logic [31:0] ready_data;
    bit start;
    bit ended;

    forever begin
      @(negedge clk_apb);
      ready = apb_pready;
      ready_error = apb_pslverr;
      ready_data = apb_prdata;
      @(posedge clk_apb);
      apb_quiet_edges = (rst_apb_n === 1'b1) ? apb_quiet_edges + 1 : 0;
      core_release_apb_edges = (rst_core_n === 1'b1) ? core_release_apb_edges + 1 : 0;

      // transfer in progress
      ended = 0;
      if (apb_state != APB_IDLE && (apb_cut || rst_apb_n !== 1'b1)) begin
        if (apb_current.stream)
          stream_open--;
        if (apb_current.error != 2)
          report_error($sformatf("cycle %0d: APB access to %h (stimulus line %0d) cut by rst_apb_n, expected pslverr %0d",
                                 cycle, apb_current.address, apb_current.line, apb_current.error));

        // A cut COMMIT is done in full or not at all, so the mask is still
        // known when it carried the mask already in the shadow.
        if (apb_current.write && apb_current.address[15:2] == COMMIT_WORD) begin
          if (shadow_mask_known && format_mask_at_reset == shadow_mask)
            commit_cut_with_mask = shadow_mask != 0;
          else
            shadow_mask_known = 0;
        end
        apb_state = APB_IDLE;
      end else if (apb_state == APB_SETUP) begin
        apb_state = APB_ACCESS;
        apb_waited = 0;
      end else if (apb_state == APB_ACCESS) begin
        if (ready !== 1'b1 && apb_waited == 0 && apb_expect_no_wait)
          report_error($sformatf("cycle %0d: APB read of %h (stimulus line %0d) has a wait state", cycle,
                                 apb_current.address, apb_current.line));
        if (ready === 1'b1) begin
          complete_apb(ready_error, ready_data);
          apb_state = APB_IDLE;
          ended = 1;
          if (ready_error === 1'b1 && apb_waited > 0 && command_register(apb_current.write, apb_current.address))
            apb_quiet_edges = 0;
        end else if (apb_waited >= APB_WAIT_LIMIT) begin
          report_error($sformatf("cycle %0d: APB access to %h (stimulus line %0d) not done after %0d clk_apb cycles",
                                 cycle, apb_current.address, apb_current.line, APB_WAIT_LIMIT));
          apb_state = APB_IDLE;
          if (apb_current.stream)
            stream_open--;
        end else begin
          apb_waited++;
        end
      end

      // next transfer
      start = apb_state == APB_IDLE && rst_apb_n === 1'b1 && apb_queue.size() != 0;
      if (start) begin
        apb_current = apb_queue.pop_front();
        apb_state = APB_SETUP;
        apb_cut = 0;
        apb_expect_no_wait = !apb_current.write && simple_register(apb_current.address) && apb_quiet_edges >= 4;
        if (core_resets > 1 && core_release_apb_edges == 1 && (format_mask != 0 || shadow_mask != 0))
          count_cover("access_after_core_reset");
        if (apb_quiet_edges == 1 && apb_reset_with_mask)
          count_cover("access_after_apb_reset");
        if (apb_current.stream)
          check_stream_start(ended);
      end

      #1;
      if (start) begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = apb_current.write;
        apb_paddr = apb_current.address[15:0];
        apb_pwdata = apb_current.write ? apb_current.data : 32'h0;
      end else if (apb_state == APB_ACCESS) begin
        apb_penable = 1'b1;
      end else begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    end
  endtask

  // A stream starts at its stated point and has no idle cycle between its
  // transfers, each setup phase following the previous access phase.
  task automatic check_stream_start(input bit previous_ended);
    real start_ns;
    apb_setup_ns = $realtime - core_leave_ns;
    start_ns = apb_current.stream_start * APB_HALF_PERIOD_NS / 2.0;
    if (apb_current.stream_first && (apb_setup_ns < start_ns - 0.1 || apb_setup_ns > start_ns + 0.1))
      report_error($sformatf("cycle %0d: APB stream (stimulus line %0d) starts %0.2f ns after the core left reset, expected %0.2f ns",
                             cycle, apb_current.line, apb_setup_ns, start_ns));
    else if (!apb_current.stream_first && !previous_ended)
      report_error($sformatf("cycle %0d: idle clk_apb cycle in the APB stream before stimulus line %0d", cycle,
                             apb_current.line));
    if (apb_current.stream_first)
      $display("note: cycle %0d: APB stream starts %0.2f ns after the core left reset", cycle, apb_setup_ns);
  endtask

  always @(negedge rst_apb_n)
    apb_cut = 1;

  task automatic monitor_apb();
    forever begin
      @(posedge clk_apb);
      if (rst_apb_n !== 1'b1) begin
        apb_reset_edges++;
      end else begin
        if (apb_reset_edges > 0)
          apb_checks_on = 1;
        apb_reset_edges = 0;
      end
      @(negedge clk_apb);
      if (apb_reset_edges >= 2 && {apb_pready, apb_pslverr, apb_prdata} !== '0)
        report_error($sformatf("cycle %0d: APB outputs not 0 during rst_apb_n (pready %b pslverr %b prdata %h)",
                               cycle, apb_pready, apb_pslverr, apb_prdata));
      else if (apb_checks_on && ((apb_pready !== 1'b0 && apb_pready !== 1'b1) ||
                                 (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)))
        report_error($sformatf("cycle %0d: pready %b pslverr %b", cycle, apb_pready, apb_pslverr));
    end
  endtask

  // Run

  task automatic watchdog();
    #((last_stimulus_cycle + WATCHDOG_CYCLES) * period_ns);
    report_error($sformatf("watchdog: END cycle %0d not reached", last_stimulus_cycle));
    finish_run();
  endtask

  initial begin
    // quiet inputs and bench state, never left to the simulator's start values
    clk_core = 1'b0;
    clk_apb = 1'b0;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    seg_valid = 1'b0;
    seg_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    cycle = -1;
    end_cycle = -1;
    error_count = 0;
    first_error = "";
    finishing = 0;
    run_complete = 0;
    core_reset_edges = 0;
    core_checks_on = 0;
    core_active_cycle = 32'h7fff_ffff;
    west_in_event = 0;
    west_records = 0;
    west_record = 0;
    west_position = 0;
    west_header_cycle = -1;
    west_spacing_kept = 1;
    east_open = 0;
    east_words = 0;
    east_last_lane = 0;
    east_last_cycle = 0;
    east_first_cycle = 0;
    east_t0 = '0;
    east_no_axial = 1'b0;
    worst_latency = 0;
    events_seen = 0;
    first_event_cycle = 0;
    last_event_cycle = 0;
    expected_index = 0;
    apb_state = APB_IDLE;
    apb_current = '0;
    apb_waited = 0;
    apb_cut = 0;
    apb_reset_edges = 0;
    apb_quiet_edges = 0;
    apb_checks_on = 0;
    apb_expect_no_wait = 0;
    stream_cycle = -1;
    stream_start = 0;
    stream_bound = 0;
    stream_first = 0;
    stream_open = 0;
    core_leave_ns = 0.0;
    apb_setup_ns = 0.0;
    west_header = '0;
    east_singular = '0;
    format_mask = '0;
    shadow_mask = '0;
    shadow_mask_known = 0;
    core_resets = 0;
    core_release_apb_edges = 0;
    apb_reset_since_commit = 0;
    apb_reset_with_mask = 0;
    format_cleared_by_reset = 0;
    format_mask_at_reset = '0;
    commit_cut_with_mask = 0;
    previous_known = 0;
    previous_mask = '0;
    previous_close_cycle = 0;

    // settings
    test_name = "";
    if (!$value$plusargs("test=%s", test_name)) begin
      report_error("no +test=NAME given");
      finish_run();
    end
    case_root = "tests/cases";
    void'($value$plusargs("cases=%s", case_root));
    period_ns = 7.86;
    void'($value$plusargs("period_ns=%f", period_ns));
    apb_phase_ns = 3.3;
    void'($value$plusargs("apb_phase_ns=%f", apb_phase_ns));
    drive_delay_ns = (period_ns >= 4.0) ? 1.0 : period_ns / 4.0;
    case_dir = $sformatf("%s/lanes%0d/%s", case_root, LANES, test_name);

    read_stimulus({case_dir, "/stimulus.txt"});
    read_expected({case_dir, "/expected.txt"});
    $display("test %s, %0d lanes, %0d stimulus lines, %0d expected words, clk_core %0.3f ns", test_name, LANES,
             stimulus.size(), expected.size(), period_ns);

    fork
      forever begin
        #(period_ns / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(apb_phase_ns);
        forever begin
          clk_apb = 1'b1;
          #(APB_HALF_PERIOD_NS);
          clk_apb = 1'b0;
          #(APB_HALF_PERIOD_NS);
        end
      end
      drive_core();
      monitor_core();
      drive_apb();
      monitor_apb();
      watchdog();
    join_none
  end

endmodule
