// ---------------------------------------------------------------------------
// wqf_reset_sync.sv   Two-flop reset synchronizer
// ---------------------------------------------------------------------------

module wqf_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  logic stage;

  generate
    if (ASYNC_ASSERT) begin : g_async_assert

      // Assertion reaches the output with the clock stopped
      always_ff @(posedge clk or negedge rst_n_async) begin
        if (!rst_n_async) begin
          stage <= 1'b0;
          rst_n <= 1'b0;
        end else begin
          stage <= 1'b1;
          rst_n <= stage;
        end
      end

    end else begin : g_sync_assert

      always_ff @(posedge clk) begin
        stage <= rst_n_async;
        rst_n <= stage;
      end

    end
  endgenerate

endmodule
