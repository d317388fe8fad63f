// T0 solver result against the core reset, bound into t0_solver

module solver_reset_monitor (
  input logic clk,
  input logic rst_n,
  input logic result_valid
);

  // The formatter takes a result at a rising edge, and the core reset is
  // asserted without a clock, so no edge inside a reset may find a result.
  always @(posedge clk) begin
    if (rst_n === 1'b0 && result_valid !== 1'b0)
      $error("t0_solver offers a result at a clock edge inside a core reset");
  end

endmodule

bind t0_solver solver_reset_monitor u_solver_reset_monitor (
  .clk(clk),
  .rst_n(rst_n),
  .result_valid(result_valid)
);
