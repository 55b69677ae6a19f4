// Carrier delay path: delay line, release and head buffer, ending in the
// partition's output register. A payload word takes four cycles from its SRAM
// read to out_valid (SRAM read, read capture, head buffer, output register)
// when the head buffer is empty and a credit is held.
module brx_delay_path (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    // fragment words, at least three idle cycles between two valid words
    input  wire        frag_valid,
    input  wire        frag_sof,
    input  wire        frag_last,
    input  wire [63:0] frag_data,
    input  wire        frag_abort,

    // release, registered at the partition boundary
    input  wire [31:0] tb_time,
    input  wire [31:0] dly_target,
    input  wire        dly_target_valid,
    input  wire [31:0] release_limit,

    // one pulse per credit, registered at the boundary
    input  wire        credit,

    // partition output register
    output reg         out_valid,
    output reg         out_sof,
    output reg  [63:0] out_data,

    // status and events
    output wire [10:0] line_level,
    output wire        release_waiting,
    output wire        event_written,
    output wire        event_line_full,
    output wire        event_late,
    output wire        event_head_drop
);

    wire        read_word;
    wire        read_pair;
    wire        read_skip;
    wire [4:0]  skip_length;
    wire        head_ready;
    wire        pair_ready;
    wire [63:0] read_data;
    wire [63:0] read_header;
    wire        buffer_write;
    wire        buffer_sof;
    wire [63:0] buffer_data;
    wire        send;
    wire        send_sof;
    wire [63:0] send_data;

    brx_delay_line u_line (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(test_enable),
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

    brx_release u_release (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(test_enable),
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
        .buffer_pop(send),
        .buffer_write(buffer_write),
        .buffer_sof(buffer_sof),
        .buffer_data(buffer_data),
        .release_waiting(release_waiting),
        .event_late(event_late),
        .event_head_drop(event_head_drop)
    );

    brx_head_buffer u_head (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(test_enable),
        .write(buffer_write),
        .write_sof(buffer_sof),
        .write_data(buffer_data),
        .credit(credit),
        .send(send),
        .send_sof(send_sof),
        .send_data(send_data)
    );

    // output register
    wire out_clk;

    brx_clock_gate u_out_gate (
        .clk(clk),
        .enable(send),
        .test_enable(test_enable),
        .gated_clk(out_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_sof <= 1'b0;
        end else begin
            out_valid <= send;
            out_sof <= send & send_sof;
        end
    end

    always @(posedge out_clk) begin
        out_data <= send_data;
    end

endmodule
