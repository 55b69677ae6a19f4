// Register counter rules of the interface document, for one counter
module brx_counter_properties #(
    parameter EVENT_LATENCY = 0
) (
    input wire        clk,
    input wire        rst_n,
    input wire        clear,
    input wire        event_in,
    input wire [31:0] value
);

    localparam [31:0] ALL_ONES = 32'hFFFFFFFF;

    // Event as the count sees it
    wire event_counted;

    generate
        if (EVENT_LATENCY == 0) begin : direct
            assign event_counted = event_in;
        end else begin : delayed
            reg [EVENT_LATENCY-1:0] event_pipe;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    event_pipe <= {EVENT_LATENCY{1'b0}};
                else
                    event_pipe <= {event_pipe, event_in};
            end

            assign event_counted = event_pipe[EVENT_LATENCY-1];
        end
    endgenerate

    // Checks of a step wait until the delayed event follows from the inputs,
    // because the start state is free and an event from before the first
    // cycle is unknown.
    reg [1:0] cycles = 2'd0;

    always @(posedge clk) begin
        if (cycles != 2'd3)
            cycles <= cycles + 2'd1;
    end

    wire known = (cycles > EVENT_LATENCY);

    // Reset
    always @(*) begin
        if (!rst_n)
            reset_zero: assert (value == 32'd0);
    end

    always @(posedge clk) begin
        if (cycles != 2'd0 && !$past(rst_n))
            reset_release: assert (value == 32'd0);
    end

    always @(posedge clk) begin
        if (known && $past(rst_n) && rst_n) begin

            // Write of the counter
            if ($past(clear) && !$past(event_counted))
                clear_alone: assert (value == 32'd0);
            if ($past(clear) && $past(event_counted))
                clear_with_event: assert (value == 32'd1);

            // Counting
            if (!$past(clear) && $past(event_counted) && $past(value) != ALL_ONES)
                count_up: assert (value == $past(value) + 32'd1);
            if (!$past(clear) && $past(event_counted) && $past(value) == ALL_ONES)
                saturate: assert (value == ALL_ONES);
            if (!$past(clear) && !$past(event_counted))
                hold: assert (value == $past(value));
            if (!$past(clear))
                no_wrap: assert (value >= $past(value));
        end
    end

endmodule
