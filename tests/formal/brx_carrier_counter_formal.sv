// Partition counter with its rules
module brx_carrier_counter_formal (
    input wire clk,
    input wire rst_n,
    input wire clear,
    input wire event_in
);

    wire [31:0] count;

    brx_carrier_counter counter (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear),
        .event_pulse(event_in),
        .count(count)
    );

    brx_counter_properties #(
        .EVENT_LATENCY(0)
    ) properties (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear),
        .event_in(event_in),
        .value(count)
    );

endmodule
