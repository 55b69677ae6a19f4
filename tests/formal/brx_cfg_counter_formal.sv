// Top counter with its rules
module brx_cfg_counter_formal (
    input wire clk,
    input wire rst_n,
    input wire clear,
    input wire event_in
);

    wire [31:0] value;

    brx_cfg_counter counter (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear),
        .event_in(event_in),
        .value(value)
    );

    // The event input is registered before it counts. A write therefore
    // meets the event that arrived one cycle before it.
    brx_counter_properties #(
        .EVENT_LATENCY(1)
    ) properties (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear),
        .event_in(event_in),
        .value(value)
    );

endmodule
