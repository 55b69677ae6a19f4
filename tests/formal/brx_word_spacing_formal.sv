// Gearbox and header check, spacing of their words
module brx_word_spacing_formal (
    input wire        rst_n,
    input wire        carrier_reset,
    input wire        beat_valid,
    input wire [16:0] beat
);

    // core clock, one edge per two solver steps
    reg clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    wire        word_valid;
    wire        word_sof;
    wire        word_last;
    wire [63:0] word_data;
    wire        cut_short;
    wire        reset_drop;
    wire        length_error;

    brx_gearbox u_gearbox (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(1'b0),
        .carrier_reset(carrier_reset),
        .beat_valid(beat_valid),
        .beat(beat),
        .word_valid(word_valid),
        .word_sof(word_sof),
        .word_last(word_last),
        .word_data(word_data),
        .cut_short(cut_short),
        .reset_drop(reset_drop),
        .length_error(length_error)
    );

    wire        checked_valid;
    wire        checked_sof;
    wire        checked_last;
    wire [63:0] checked_data;
    wire        checked_cut_short;
    wire        checked_reset_drop;
    wire        checked_length_error;
    wire        crc_error;

    brx_header_check u_header_check (
        .clk(clk),
        .rst_n(rst_n),
        .word_valid(word_valid),
        .word_sof(word_sof),
        .word_last(word_last),
        .word_data(word_data),
        .cut_short(cut_short),
        .reset_drop(reset_drop),
        .length_error(length_error),
        .out_valid(checked_valid),
        .out_sof(checked_sof),
        .out_last(checked_last),
        .out_data(checked_data),
        .out_cut_short(checked_cut_short),
        .out_reset_drop(checked_reset_drop),
        .out_length_error(checked_length_error),
        .crc_error(crc_error)
    );

    // start in reset
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started)
            assume (!rst_n);
    end

    // earlier cycles of both outputs
    reg [3:0] recent_word = 4'd0;
    reg [2:0] recent_checked = 3'd0;

    always @(posedge clk) begin
        recent_word <= {recent_word[2:0], word_valid};
        recent_checked <= {recent_checked[1:0], checked_valid};
    end

    always @(*) begin
        if (started) begin
            gearbox_spacing: assert (!(word_valid && recent_word[2:0] != 3'd0));
            checked_spacing: assert (!(checked_valid && recent_checked != 3'd0));
        end
    end

    // words four cycles apart
    always @(*) begin
        if (started)
            four_apart: cover (word_valid && recent_word == 4'b1000);
    end

endmodule
