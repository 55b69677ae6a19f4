// Head buffer: eight words between the delay line and the partition output
// register. A word is sent in the cycle after the credit counter shows a
// credit, one word for each credit returned by the top's staging.
module brx_head_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire        write,
    input  wire        write_sof,
    input  wire [63:0] write_data,

    input  wire        credit,
    output wire        send,
    output wire        send_sof,
    output wire [63:0] send_data
);

    reg [3:0] credits;
    reg [3:0] count;
    reg [2:0] write_slot;
    reg [2:0] read_slot;

    assign send = (credits != 4'd0) & (count != 4'd0);

    // storage
    wire [64:0] slot_entry [0:7];

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
            wire slot_clk;
            reg  [64:0] entry;

            brx_clock_gate u_gate (
                .clk(clk),
                .enable(write & (write_slot == slot)),
                .test_enable(test_enable),
                .gated_clk(slot_clk)
            );

            always @(posedge slot_clk) begin
                entry <= {write_sof, write_data};
            end

            assign slot_entry[slot] = entry;
        end
    endgenerate

    wire [64:0] read_entry = slot_entry[read_slot];

    assign send_sof = read_entry[64];
    assign send_data = read_entry[63:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 4'd0;
            write_slot <= 3'd0;
            read_slot <= 3'd0;
        end else begin
            count <= count + {3'd0, write} - {3'd0, send};
            if (write) begin
                write_slot <= write_slot + 3'd1;
            end
            if (send) begin
                read_slot <= read_slot + 3'd1;
            end
        end
    end

    // credit counter, at most 8
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits <= 4'd0;
        end else if (credit & ~send & ~credits[3]) begin
            credits <= credits + 4'd1;
        end else if (send & ~credit) begin
            credits <= credits - 4'd1;
        end
    end

endmodule
