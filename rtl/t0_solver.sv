// Event-time solver: lane sums, divider, T0 update per phase
module t0_solver
  import shama3df_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES
) (
  input  logic clk,
  input  logic rst_n,

  // event start, one cycle before slot 0 of iteration 1
  input  logic start_valid,
  input  logic [1:0] start_phase,
  input  logic [1:0] start_context,
  input  constants_t context_constants [CONTEXTS],

  // lane sums
  input  logic [LANES-1:0] sum_valid,
  input  logic [1:0] sum_phase [LANES],
  input  logic signed [37:0] sum_rv [LANES],
  input  logic [35:0] sum_vv [LANES],

  // current T0 of each phase
  output logic signed [15:0] t0_phase [3],

  // result after the third solve
  output logic result_valid,
  output logic [1:0] result_phase,
  output logic signed [15:0] result_t0,
  output logic result_no_axial,
  output logic result_t0_clipped
);

  assign t0_phase[0] = '0;
  assign t0_phase[1] = '0;
  assign t0_phase[2] = '0;
  assign result_valid = 1'b0;
  assign result_phase = '0;
  assign result_t0 = '0;
  assign result_no_axial = 1'b0;
  assign result_t0_clipped = 1'b0;

endmodule
