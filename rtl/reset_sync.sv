// Reset synchronizer, bypassed in scan mode
module reset_sync #(
  parameter bit SYNC_ASSERT = 0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] stages;

  generate
    if (SYNC_ASSERT) begin : g_sync_assert
      always_ff @(posedge clk) begin
        stages <= {stages[0], rst_n_in};
      end
    end else begin : g_async_assert
      always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in)
          stages <= '0;
        else
          stages <= {stages[0], 1'b1};
      end
    end
  endgenerate

  assign rst_n_out = scan_mode ? rst_n_in : stages[1];

endmodule
