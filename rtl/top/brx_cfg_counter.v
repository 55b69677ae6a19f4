// Saturating event counter, cleared by a register write
module brx_cfg_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        event_in,
    output reg  [31:0] value
);

    reg event_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_seen <= 1'b0;
        end else begin
            event_seen <= event_in;
        end
    end

    // A write in the cycle of an event leaves the count at 1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            value <= 32'd0;
        end else if (clear) begin
            value <= {31'd0, event_seen};
        end else if (event_seen && value != 32'hFFFFFFFF) begin
            value <= value + 32'd1;
        end
    end

endmodule
