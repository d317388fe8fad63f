// One fit lane: candidate geometry, z-fit coefficients, hit units, lane sums, z fit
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
  input  logic [19:0] load_segment [3],
  input  logic load_abandon,
  input  logic [1:0] abandon_context,
  input  constants_t context_constants [CONTEXTS],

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

  assign sum_valid = 1'b0;
  assign sum_phase = '0;
  assign sum_rv = '0;
  assign sum_vv = '0;
  assign fit_valid = 1'b0;
  assign fit_phase = '0;
  assign fit_z0 = '0;
  assign fit_cot = '0;
  assign fit_chi2 = '0;
  assign fit_singular = 1'b0;
  assign fit_hit_saturated = 1'b0;
  assign fit_value_saturated = 1'b0;

endmodule
