// Delay line and release, the write buffer under the spacing of fragment words
module brx_write_buffer_formal #(
    parameter SPACING = 4
) (
    input wire        rst_n,
    input wire        frag_valid,
    input wire        frag_sof,
    input wire        frag_last,
    input wire [63:0] frag_data,
    input wire        frag_abort,
    input wire [31:0] tb_time,
    input wire [31:0] dly_target,
    input wire        dly_target_valid,
    input wire [31:0] release_limit,
    input wire        head_pop
);

    // core clock, one edge per two solver steps
    reg clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    wire        read_word;
    wire        read_pair;
    wire        read_skip;
    wire [4:0]  skip_length;
    wire        head_ready;
    wire        pair_ready;
    wire [63:0] read_data;
    wire [63:0] read_header;
    wire [10:0] line_level;
    wire        event_written;
    wire        event_line_full;

    brx_delay_line u_line (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(1'b0),
        .frag_valid(frag_valid),
        .frag_sof(frag_sof),
        .frag_last(frag_last),
        .frag_data(frag_data),
        .frag_abort(frag_abort),
        .read_word(read_word),
        .read_pair(read_pair),
        .read_skip(read_skip),
        .skip_length(skip_length),
        .head_ready(head_ready),
        .pair_ready(pair_ready),
        .read_data(read_data),
        .read_header(read_header),
        .line_level(line_level),
        .event_written(event_written),
        .event_line_full(event_line_full)
    );

    wire        buffer_write;
    wire        buffer_sof;
    wire [63:0] buffer_data;
    wire        release_waiting;
    wire        event_late;
    wire        event_head_drop;

    brx_release u_release (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(1'b0),
        .tb_time(tb_time),
        .dly_target(dly_target),
        .dly_target_valid(dly_target_valid),
        .release_limit(release_limit),
        .head_ready(head_ready),
        .pair_ready(pair_ready),
        .read_data(read_data),
        .read_header(read_header),
        .read_word(read_word),
        .read_pair(read_pair),
        .read_skip(read_skip),
        .skip_length(skip_length),
        .buffer_pop(head_pop),
        .buffer_write(buffer_write),
        .buffer_sof(buffer_sof),
        .buffer_data(buffer_data),
        .release_waiting(release_waiting),
        .event_late(event_late),
        .event_head_drop(event_head_drop)
    );

    // Write buffer state inside the delay line. The proof script connects
    // these wires after flattening, since Yosys does not resolve
    // hierarchical names.
    wire       buffer_push;
    wire       buffer_pop;
    wire [1:0] slot_valid;
    wire       slot_in;
    wire       slot_out;

    wire head_valid = slot_valid[slot_out];

    // start in reset
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started)
            assume (!rst_n);
    end

    // fragment words at least SPACING cycles apart
    reg [SPACING-2:0] recent = {(SPACING-1){1'b0}};

    always @(posedge clk) begin
        recent <= {recent, frag_valid};
    end

    always @(*) begin
        if (recent != {(SPACING-1){1'b0}})
            assume (!frag_valid);
    end

    // cycles the head word has waited for its bank
    reg [2:0] waited;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            waited <= 3'd0;
        else if (!head_valid || buffer_pop)
            waited <= 3'd0;
        else
            waited <= waited + 3'd1;
    end

    // Slot 0's clock enable matters only when a push into slot 1 meets a
    // word in slot 0 that is not written to its bank in that cycle.
    always @(*) begin
        if (rst_n) begin
            empty_at_push: assert (!buffer_push || slot_valid == 2'b00);
            slot_zero_kept: assert (!(buffer_push && slot_in && slot_valid[0] && !(buffer_pop && !slot_out)));
            bank_wait: assert (waited <= 3'd2);
        end
    end

    // longest wait, and a pair read ahead of a buffered word
    always @(*) begin
        if (rst_n) begin
            two_cycle_wait: cover (waited == 3'd2 && head_valid);
            pair_first: cover (read_pair && head_valid && !buffer_pop);
        end
    end

endmodule
