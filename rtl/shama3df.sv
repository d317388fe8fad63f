// Shama-3DF event-time and z-vertex track fitter
module shama3df
  import shama3df_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES
) (
  input  logic        clk_core,
  input  logic        clk_apb,
  // The table path's reset samples this port synchronously by design.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_core_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        rst_apb_n,

  // west segment stream
  input  logic        seg_valid,
  input  logic [63:0] seg_data,

  // east track stream
  output logic        trk_valid,
  output logic [63:0] trk_data,

  // APB slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Chains are stitched into the netlist after placement.
  assign scan_out = '0;

  // resets
  logic rst_core_sync_n;
  logic rst_table_sync_n;
  logic rst_apb_sync_n;

  reset_sync #(.SYNC_ASSERT(0)) u_reset_core (
    .clk(clk_core),
    .rst_n_in(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_core_sync_n)
  );

  reset_sync #(.SYNC_ASSERT(1)) u_reset_table (
    .clk(clk_core),
    .rst_n_in(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_table_sync_n)
  );

  reset_sync #(.SYNC_ASSERT(0)) u_reset_apb (
    .clk(clk_apb),
    .rst_n_in(rst_apb_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_apb_sync_n)
  );

  // APB crossing
  logic cross_request;
  command_op_t cross_op;
  logic [3:0] cross_superlayer;
  logic [8:0] cross_bin;
  logic [63:0] cross_wdata;
  constants_t cross_constants;
  logic [SUPERLAYERS-1:0] cross_superlayer_mask;
  logic cross_acknowledge;
  logic [63:0] cross_answer;
  logic core_ready;
  logic core_wants_constants;

  apb_regs #(.LANES(LANES)) u_apb_regs (
    .clk(clk_apb),
    .rst_n(rst_apb_sync_n),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .cross_request(cross_request),
    .cross_op(cross_op),
    .cross_superlayer(cross_superlayer),
    .cross_bin(cross_bin),
    .cross_wdata(cross_wdata),
    .cross_constants(cross_constants),
    .cross_superlayer_mask(cross_superlayer_mask),
    .cross_acknowledge(cross_acknowledge),
    .cross_answer(cross_answer),
    .core_ready(core_ready),
    .core_wants_constants(core_wants_constants)
  );

  constants_t shadow;
  logic [SUPERLAYERS-1:0] shadow_superlayer_mask;
  logic shadow_valid;
  logic table_request;
  logic table_write;
  logic [3:0] table_superlayer;
  logic [8:0] table_bin;
  logic [63:0] table_wdata;
  logic table_done;
  logic [63:0] table_rdata;
  logic count_accepted;
  logic count_dropped;
  logic count_protocol;

  core_link u_core_link (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .rst_table_n(rst_table_sync_n),
    .scan_en(scan_en),
    .cross_request(cross_request),
    .cross_op(cross_op),
    .cross_superlayer(cross_superlayer),
    .cross_bin(cross_bin),
    .cross_wdata(cross_wdata),
    .cross_constants(cross_constants),
    .cross_superlayer_mask(cross_superlayer_mask),
    .cross_acknowledge(cross_acknowledge),
    .cross_answer(cross_answer),
    .core_ready(core_ready),
    .core_wants_constants(core_wants_constants),
    .shadow(shadow),
    .shadow_superlayer_mask(shadow_superlayer_mask),
    .shadow_valid(shadow_valid),
    .table_request(table_request),
    .table_write(table_write),
    .table_superlayer(table_superlayer),
    .table_bin(table_bin),
    .table_wdata(table_wdata),
    .table_done(table_done),
    .table_rdata(table_rdata),
    .count_accepted(count_accepted),
    .count_dropped(count_dropped),
    .count_protocol(count_protocol)
  );

  // west stream
  logic [CONTEXTS-1:0] context_free;
  logic header_valid;
  logic done_valid;
  logic [2:0] done_count;
  logic load_abandon;
  logic [1:0] abandon_context;
  logic [1:0] load_context;
  logic [LANES-1:0] load_candidate;
  logic [23:0] load_phi0;
  logic [19:0] load_curv;
  logic [LANES-1:0] load_segments;
  logic [1:0] load_word_index;
  logic [19:0] load_segment [3];
  logic [SUPERLAYERS-1:0] load_hit;
  logic [2:0] load_lane;

  seg_unpack #(.LANES(LANES)) u_seg_unpack (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .shadow_valid(shadow_valid),
    .shadow_superlayer_mask(shadow_superlayer_mask),
    .context_free(context_free),
    .header_valid(header_valid),
    .done_valid(done_valid),
    .done_count(done_count),
    .load_abandon(load_abandon),
    .abandon_context(abandon_context),
    .load_context(load_context),
    .load_candidate(load_candidate),
    .load_phi0(load_phi0),
    .load_curv(load_curv),
    .load_segments(load_segments),
    .load_word_index(load_word_index),
    .load_segment(load_segment),
    .load_hit(load_hit),
    .load_lane(load_lane),
    .count_accepted(count_accepted),
    .count_dropped(count_dropped),
    .count_protocol(count_protocol)
  );

  // schedule
  constants_t context_constants [CONTEXTS];
  logic release_valid;
  logic [1:0] release_context;
  logic start_valid;
  logic [1:0] start_phase;
  logic [1:0] start_context;
  logic tag_valid;
  logic [1:0] tag_phase;
  logic [1:0] tag_context;
  logic [2:0] tag_slot;
  logic [1:0] tag_iteration;
  logic ahead_valid;
  logic ahead_final;
  logic [1:0] ahead_context;
  logic [2:0] ahead_slot;
  logic ahead_free;
  logic empty_ready_valid;
  logic [1:0] empty_ready_context;
  logic finish_valid;
  logic [1:0] finish_phase;
  logic [1:0] finish_context;

  event_seq #(.LANES(LANES)) u_event_seq (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .rst_table_n(rst_table_sync_n),
    .scan_en(scan_en),
    .shadow(shadow),
    .context_constants(context_constants),
    .header_valid(header_valid),
    .load_context(load_context),
    .done_valid(done_valid),
    .done_count(done_count),
    .abandon_valid(load_abandon),
    .abandon_context(abandon_context),
    .release_valid(release_valid),
    .release_context(release_context),
    .context_free(context_free),
    .start_valid(start_valid),
    .start_phase(start_phase),
    .start_context(start_context),
    .tag_valid(tag_valid),
    .tag_phase(tag_phase),
    .tag_context(tag_context),
    .tag_slot(tag_slot),
    .tag_iteration(tag_iteration),
    .ahead_valid(ahead_valid),
    .ahead_final(ahead_final),
    .ahead_context(ahead_context),
    .ahead_slot(ahead_slot),
    .ahead_free(ahead_free),
    .empty_ready_valid(empty_ready_valid),
    .empty_ready_context(empty_ready_context),
    .finish_valid(finish_valid),
    .finish_phase(finish_phase),
    .finish_context(finish_context)
  );

  // x-t ports
  logic signed [15:0] t0_phase [3];
  logic [SUPERLAYERS-1:0] port_done;
  logic [63:0] port_rdata [SUPERLAYERS];
  logic [16:0] xt_distance [SUPERLAYERS];
  logic [15:0] xt_velocity [SUPERLAYERS];
  logic [SUPERLAYERS-1:0] xt_saturated;

  for (genvar s = 0; s < SUPERLAYERS; s++) begin : g_sl
    xt_port #(.LANES(LANES), .SUPERLAYER(s)) u_xt_port (
      .clk(clk_core),
      .rst_n(rst_core_sync_n),
      .rst_table_n(rst_table_sync_n),
      .scan_en(scan_en),
      .load_clear(header_valid),
      .load_hit(load_hit[s]),
      .load_context(load_context),
      .load_lane(load_lane),
      .load_present(load_segment[s % 3][19]),
      .load_lr(load_segment[s % 3][18]),
      .load_drift(load_segment[s % 3][8:0]),
      .ahead_valid(ahead_valid),
      .ahead_final(ahead_final),
      .ahead_context(ahead_context),
      .ahead_slot(ahead_slot),
      .ahead_free(ahead_free),
      .tag_phase(tag_phase),
      .t0_phase(t0_phase),
      .table_request(table_request),
      .table_write(table_write),
      .table_superlayer(table_superlayer),
      .table_bin(table_bin),
      .table_wdata(table_wdata),
      .table_done(port_done[s]),
      .table_rdata(port_rdata[s]),
      .xt_distance(xt_distance[s]),
      .xt_velocity(xt_velocity[s]),
      .xt_saturated(xt_saturated[s])
    );
  end

  assign table_done = port_done != '0;

  // Table answer
  // The read word is registered where the nine read buses meet, and core_link
  // takes it one cycle after the port's done. A done pulse from an SRAM row
  // could not reach the 64 enables of the held answer within one cycle, so
  // the register is clocked for the whole access instead.
  logic [63:0] port_answer;

  always_comb begin
    port_answer = '0;
    for (int s = 0; s < SUPERLAYERS; s++) begin
      if (table_superlayer == 4'(s)) begin
        port_answer = port_rdata[s];
      end
    end
  end

  // The answer's registers lie along the nine read buses on both sides of
  // the middle SRAM row, so they stay on the free clock: behind one gate
  // the far ones came 0.25 ns late.
  always_ff @(posedge clk_core) begin
    table_rdata <= port_answer;
  end

  // fit lanes
  logic [LANES-1:0] sum_valid;
  logic [1:0] sum_phase [LANES];
  logic signed [37:0] sum_rv [LANES];
  logic [35:0] sum_vv [LANES];
  logic [LANES-1:0] fit_valid;
  logic [1:0] fit_phase [LANES];
  logic [14:0] fit_z0 [LANES];
  logic [15:0] fit_cot [LANES];
  logic [11:0] fit_chi2 [LANES];
  logic [LANES-1:0] fit_singular;
  logic [LANES-1:0] fit_hit_saturated;
  logic [LANES-1:0] fit_value_saturated;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fit_lane #(.LANES(LANES), .LANE_INDEX(l)) u_fit_lane (
      .clk(clk_core),
      .rst_n(rst_core_sync_n),
      .scan_en(scan_en),
      .load_candidate(load_candidate[l]),
      .load_segments(load_segments[l]),
      .load_context(load_context),
      .load_phi0(load_phi0),
      .load_curv(load_curv),
      .load_word_index(load_word_index),
      .load_segment(load_segment),
      .load_abandon(load_abandon),
      .abandon_context(abandon_context),
      .context_constants(context_constants),
      .tag_valid(tag_valid),
      .tag_phase(tag_phase),
      .tag_context(tag_context),
      .tag_slot(tag_slot),
      .tag_iteration(tag_iteration),
      .xt_distance(xt_distance),
      .xt_velocity(xt_velocity),
      .xt_saturated(xt_saturated),
      .sum_valid(sum_valid[l]),
      .sum_phase(sum_phase[l]),
      .sum_rv(sum_rv[l]),
      .sum_vv(sum_vv[l]),
      .fit_valid(fit_valid[l]),
      .fit_phase(fit_phase[l]),
      .fit_z0(fit_z0[l]),
      .fit_cot(fit_cot[l]),
      .fit_chi2(fit_chi2[l]),
      .fit_singular(fit_singular[l]),
      .fit_hit_saturated(fit_hit_saturated[l]),
      .fit_value_saturated(fit_value_saturated[l])
    );
  end

  // event time
  logic result_valid;
  logic [1:0] result_phase;
  logic [15:0] result_t0;
  logic result_no_axial;
  logic result_t0_clipped;

  t0_solver #(.LANES(LANES)) u_t0_solver (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .scan_en(scan_en),
    .start_valid(start_valid),
    .start_phase(start_phase),
    .start_context(start_context),
    .context_constants(context_constants),
    .sum_valid(sum_valid),
    .sum_phase(sum_phase),
    .sum_rv(sum_rv),
    .sum_vv(sum_vv),
    .t0_phase(t0_phase),
    .result_valid(result_valid),
    .result_phase(result_phase),
    .result_t0(result_t0),
    .result_no_axial(result_no_axial),
    .result_t0_clipped(result_t0_clipped)
  );

  // east stream
  logic [15:0] context_t0_init [CONTEXTS];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_t0_init
    assign context_t0_init[c] = context_constants[c].t0_init;
  end

  trk_format #(.LANES(LANES)) u_trk_format (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .scan_en(scan_en),
    .done_valid(done_valid),
    .load_context(load_context),
    .done_count(done_count),
    .context_t0_init(context_t0_init),
    .empty_ready_valid(empty_ready_valid),
    .empty_ready_context(empty_ready_context),
    .finish_valid(finish_valid),
    .finish_phase(finish_phase),
    .finish_context(finish_context),
    .result_valid(result_valid),
    .result_phase(result_phase),
    .result_t0(result_t0),
    .result_no_axial(result_no_axial),
    .result_t0_clipped(result_t0_clipped),
    .fit_valid(fit_valid),
    .fit_phase(fit_phase),
    .fit_z0(fit_z0),
    .fit_cot(fit_cot),
    .fit_chi2(fit_chi2),
    .fit_singular(fit_singular),
    .fit_hit_saturated(fit_hit_saturated),
    .fit_value_saturated(fit_value_saturated),
    .release_valid(release_valid),
    .release_context(release_context),
    .trk_valid(trk_valid),
    .trk_data(trk_data)
  );

endmodule
