// Two-flop synchronizer, one chain per bit
module sync_2ff #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1
) (
  input  logic clk,
  // unused without RESET
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  if (RESET) begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_stage <= '0;
        q <= '0;
      end else begin
        first_stage <= d;
        q <= first_stage;
      end
    end
  end else begin : g_no_reset
    always_ff @(posedge clk) begin
      first_stage <= d;
      q <= first_stage;
    end
  end

endmodule
