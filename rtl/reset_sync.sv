module reset_sync #(
    parameter bit SYNC_ASSERT = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst_sync_n
);

    logic stage1;
    logic stage2;

    // a copy of another domain's reset asserts on this clock too, so that no
    // register of this domain sees it change between edges
    if (SYNC_ASSERT) begin : g_sync_assert
        always_ff @(posedge clk) begin
            stage1 <= rst_n;
            stage2 <= stage1;
        end
    end else begin : g_async_assert
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                stage1 <= 1'b0;
                stage2 <= 1'b0;
            end else begin
                stage1 <= 1'b1;
                stage2 <= stage1;
            end
        end
    end

    // scan drives the reset straight from the port
    assign rst_sync_n = scan_mode ? rst_n : stage2;

endmodule
