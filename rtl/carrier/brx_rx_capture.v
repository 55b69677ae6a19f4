// Carrier input capture, one flop per pin on the rising edge of rx_clk
module brx_rx_capture (
    input  wire        clk,
    input  wire [15:0] rx_data,
    input  wire        rx_frame,
    output reg  [16:0] beat
);

    // No reset: the FIFO stores a beat only when the partition's capture_armed flop shows that
    // its edge came with the write side out of reset
    always @(posedge clk) begin
        beat <= {rx_frame, rx_data};
    end

endmodule
