// Clock gate model and net probe for the workload replay

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always_latch
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule

// Bound into each copy by the generated bind statement, with every net of
// the partition on one port
module power_probe #(
    parameter int WIDTH = 1
) (
    input wire [WIDTH-1:0] nets
);

    import "DPI-C" function int power_register(input string probe, input int words);
    import "DPI-C" function void power_sample(input int copy, input int index, input longint unsigned value);
    import "DPI-C" function void power_finish(input int copy);

    localparam int WORDS = (WIDTH + 63) / 64;

    wire [64*WORDS-1:0] padded = (64*WORDS)'(nets);
    int copy = -1;

    initial
        copy = power_register($sformatf("%m"), WORDS);

    for (genvar index = 0; index < WORDS; index++) begin : g_word
        always_comb
            if (copy >= 0)
                power_sample(copy, index, padded[64*index +: 64]);
    end

    final
        power_finish(copy);

endmodule
