// Reset synchronizer: asserts at once, releases on the second clock edge.
// In scan mode the raw reset is bypassed so that shift is not disturbed.
module brx_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire scan_mode,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_out_n = scan_mode ? 1'b1 : stage2;

endmodule
