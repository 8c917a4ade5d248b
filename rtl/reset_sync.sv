// Reset synchroniser with a selectable assertion and a test-mode bypass.
module reset_sync #(
    parameter bit ASYNC_ASSERT = 1'b1
) (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic stage1;
    logic stage2;

    // ASYNC SETTING
    // The flops clear at once when rst_in_n falls and release two edges later.
    if (ASYNC_ASSERT) begin : g_async
        always_ff @(posedge clk or negedge rst_in_n) begin
            if (!rst_in_n) begin
                stage1 <= 1'b0;
                stage2 <= 1'b0;
            end else begin
                stage1 <= 1'b1;
                stage2 <= stage1;
            end
        end
    end else begin : g_sync
        // Assertion and release both wait for clock edges, so the reset stays timed.
        always_ff @(posedge clk) begin
            stage1 <= rst_in_n;
            stage2 <= stage1;
        end
    end

    // In test mode the pin drives the reset tree directly so shift never clears flops.
    assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
