// Core reset distribution from the west end.
// The port reset is synchronized once and pipelined at equal depth, with each
// partition copy one stage shorter than the top's copy because the partition
// adds its own local stage. Every stage clears straight from the port, so a
// core reset with core_clk stopped still reaches the partitions.
module brx_core_reset (
    input  wire       clk,
    input  wire       core_rst_n,
    input  wire       scan_mode,
    output wire       rst_n,
    output wire [3:0] partition_rst_n
);

    wire synced_n;

    brx_reset_sync u_sync (
        .clk(clk),
        .rst_in_n(core_rst_n),
        .scan_mode(scan_mode),
        .rst_out_n(synced_n)
    );

    // One flop per destination, each in its own kept process so that
    // synthesis does not merge them. Each copy is then placed beside the
    // partition or region that it drives.
    reg [3:0] partition_stage;
    reg       top_stage1;
    reg       top_stage2;

    genvar copy;
    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : partition_copy
            (* keep *)
            always @(posedge clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    partition_stage[copy] <= 1'b0;
                end else begin
                    partition_stage[copy] <= synced_n;
                end
            end
        end
    endgenerate

    (* keep *)
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            top_stage1 <= 1'b0;
        end else begin
            top_stage1 <= synced_n;
        end
    end

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            top_stage2 <= 1'b0;
        end else begin
            top_stage2 <= top_stage1;
        end
    end

    // Scan bypass
    assign rst_n = scan_mode | top_stage2;
    assign partition_rst_n = {4{scan_mode}} | partition_stage;

endmodule
