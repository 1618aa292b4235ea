// Reset synchronizer: release on the second clock edge, assertion immediate or on the second edge.
module ppm_reset_sync #(
    parameter bit ASYNC_ASSERT = 1'b1
) (
    input  logic clk,
    input  logic rst_n_async,
    input  logic test_mode,
    output logic rst_n_sync
);

    logic stage1;
    logic stage2;

    if (ASYNC_ASSERT) begin : g_async_assert
        always_ff @(posedge clk or negedge rst_n_async) begin
            if (!rst_n_async) begin
                stage1 <= 1'b0;
                stage2 <= 1'b0;
            end else begin
                stage1 <= 1'b1;
                stage2 <= stage1;
            end
        end
    end else begin : g_sync_assert
        always_ff @(posedge clk) begin
            stage1 <= rst_n_async;
            stage2 <= stage1;
        end
    end

    // Scan controls the reset straight from the pin in test mode.
    assign rst_n_sync = test_mode ? rst_n_async : stage2;

endmodule
