// Reset synchronizer

module rbx_reset_sync #(
  parameter int STAGES      = 2,
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic scan_mode,
  input  logic arst_n,
  output logic rst_n
);

  logic [STAGES-1:0] chain;

  generate
    if (SYNC_ASSERT) begin : g_sync_assert
      // shift the reset level in, so both edges land on a clock edge
      always_ff @(posedge clk) begin
        chain <= {chain[STAGES-2:0], arst_n};
      end
    end else begin : g_async_assert
      // assert at once, release through the chain
      always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
          chain <= '0;
        end else begin
          chain <= {chain[STAGES-2:0], 1'b1};
        end
      end
    end
  endgenerate

  // Take the reset straight from the port in scan, through a multiplexer cell
  // so that the reset net never sees a gate-level hazard.
  sg13g2_mux2_1 u_scan_bypass (
    .X  (rst_n),
    .A0 (chain[STAGES-1]),
    .A1 (arst_n),
    .S  (scan_mode)
  );

endmodule
