// Gearbox from 16-bit beats to 64-bit words, aligned by the header strobe.
// A strobe beat always starts a new header, and the header's length field sets how many payload
// words follow. Beats after the last payload word are reported once as a length error and dropped
// up to the next strobe, like any beat that arrives with no fragment open. A strobe that comes while
// payload words are still due reports the fragment as cut short, and a carrier reset reports it as
// dropped; the header check and tracker decide whether that fragment was ever passed on.
module brx_gearbox (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        carrier_reset,
    input  wire        beat_valid,
    input  wire [16:0] beat,
    output reg         word_valid,
    output reg         word_sof,
    output reg         word_last,
    output reg  [63:0] word_data,
    output reg         cut_short,
    output reg         reset_drop,
    output reg         length_error
);

    localparam WAIT    = 2'd0;
    localparam HEADER  = 2'd1;
    localparam PAYLOAD = 2'd2;
    localparam DONE    = 2'd3;

    reg  [1:0]  state;
    reg  [1:0]  beat_count;
    reg  [4:0]  words_left;
    reg  [47:0] held;

    wire        strobe = beat[16];
    wire        assembling = (state == HEADER) | (state == PAYLOAD);
    wire        fragment_open = (state == PAYLOAD);

    // beat shift register, first beat of a word ends up in the top bits
    wire held_clk;

    brx_clock_gate u_held_gate (
        .clk(clk),
        .enable(beat_valid),
        .test_enable(test_enable),
        .gated_clk(held_clk)
    );

    always @(posedge held_clk) begin
        held <= {held[31:0], beat[15:0]};
    end

    always @(posedge clk) begin
        word_data <= {held, beat[15:0]};
    end

    // alignment and length
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= WAIT;
            beat_count <= 2'd0;
            words_left <= 5'd0;
            word_valid <= 1'b0;
            word_sof <= 1'b0;
            word_last <= 1'b0;
            cut_short <= 1'b0;
            reset_drop <= 1'b0;
            length_error <= 1'b0;
        end else begin
            word_valid <= 1'b0;
            cut_short <= 1'b0;
            reset_drop <= 1'b0;
            length_error <= 1'b0;

            if (carrier_reset) begin
                state <= WAIT;
                beat_count <= 2'd0;
                reset_drop <= fragment_open;
            end else if (beat_valid & strobe) begin
                state <= HEADER;
                beat_count <= 2'd1;
                cut_short <= fragment_open;
            end else if (beat_valid & (state == DONE)) begin
                state <= WAIT;
                length_error <= 1'b1;
            end else if (beat_valid & assembling) begin
                beat_count <= beat_count + 2'd1;
                if (beat_count == 2'd3) begin
                    word_valid <= 1'b1;
                    word_sof <= (state == HEADER);
                    word_last <= fragment_open & (words_left == 5'd0);
                    if (state == HEADER) begin
                        state <= PAYLOAD;
                        words_left <= held[15:11];
                    end else if (words_left == 5'd0) begin
                        state <= DONE;
                    end else begin
                        words_left <= words_left - 5'd1;
                    end
                end
            end
        end
    end

endmodule
