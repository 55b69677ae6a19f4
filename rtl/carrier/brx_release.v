// Release of the delay line's head fragment. The head header is read into
// the release register, and once it is due it goes to the head buffer in the
// cycle in which the first payload read is issued, so it runs two cycles ahead
// of that word. The read of a fragment's last payload word also reads the next
// header from the other bank, so a fragment that is already due follows the
// previous one with no idle cycle. A fragment that waits longer than the
// release limit is skipped in the delay line and counted as a head drop.
module brx_release (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire [31:0] tb_time,
    input  wire [31:0] dly_target,
    input  wire        dly_target_valid,
    input  wire [31:0] release_limit,

    input  wire        head_ready,
    input  wire        pair_ready,
    input  wire [63:0] read_data,
    input  wire [63:0] read_header,
    output wire        read_word,
    output wire        read_pair,
    output wire        read_skip,
    output wire [4:0]  skip_length,

    input  wire        buffer_pop,
    output wire        buffer_write,
    output wire        buffer_sof,
    output wire [63:0] buffer_data,

    output reg         release_waiting,
    output reg         event_late,
    output reg         event_head_drop
);

    reg         held;
    reg         held_first;
    reg  [63:0] held_header;
    reg  [31:0] target_offset;
    reg         offset_valid;
    reg  [31:0] wait_time;
    reg         wait_valid;
    reg         over_limit;
    reg  [4:0]  words_left;
    reg  [3:0]  reserved;
    reg         issued_payload;
    reg         issued_header;
    reg         captured_payload;
    reg         captured_header;

    wire [4:0]  held_length = held_header[31:27];

    // decision
    wire reached = (wait_time == 32'd0) | (wait_time[31] & (wait_time[30:0] != 31'd0));
    wire due = wait_valid & reached;
    wire streaming = (words_left != 5'd0);
    wire room_word = ~reserved[3];
    wire room_release = ~reserved[3] & ~(&reserved[2:0]);
    wire go_stream = streaming & room_word;
    wire go_release = held & due & room_release;
    wire go_drop = held & ~held_first & over_limit & wait_valid & ~due;
    wire header_pending = issued_header | captured_header;
    wire go_fetch = ~held & ~streaming & ~header_pending & head_ready;
    wire payload_read = go_stream | go_release;
    wire last_word = streaming ? (words_left == 5'd1) : (held_length == 5'd0);

    assign read_pair = payload_read & last_word & pair_ready;
    assign read_word = (payload_read & ~read_pair) | go_fetch;
    assign read_skip = go_drop;
    assign skip_length = held_length;

    // read tags, two cycles to the capture output
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_payload <= 1'b0;
            issued_header <= 1'b0;
            captured_payload <= 1'b0;
            captured_header <= 1'b0;
        end else begin
            issued_payload <= payload_read;
            issued_header <= go_fetch | read_pair;
            captured_payload <= issued_payload;
            captured_header <= issued_header;
        end
    end

    // release register
    wire held_clk;

    brx_clock_gate u_held_gate (
        .clk(clk),
        .enable(captured_header),
        .test_enable(test_enable),
        .gated_clk(held_clk)
    );

    always @(posedge held_clk) begin
        held_header <= read_header;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= 1'b0;
            held_first <= 1'b0;
            words_left <= 5'd0;
        end else begin
            if (captured_header) begin
                held <= 1'b1;
            end else if (go_release | go_drop) begin
                held <= 1'b0;
            end
            held_first <= captured_header;
            if (go_release) begin
                words_left <= held_length;
            end else if (go_stream) begin
                words_left <= words_left - 5'd1;
            end
        end
    end

    // The wait (timestamp + dly_target - tb_time) is registered for the cycle
    // in which it is used, the first cycle of a new header included. This takes
    // two adds in series, so dly_target - tb_time is registered first, with 2
    // taken off because the time base advances by one every cycle. A new target
    // therefore applies two cycles after it arrives, and its valid bit travels
    // with it. The fragment is due when the wait is zero or negative, and a wait
    // of 0x80000000 is not due.
    wire [31:0] next_stamp = captured_header ? read_header[63:32] : held_header[63:32];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            target_offset <= 32'd0;
            offset_valid <= 1'b0;
            wait_time <= 32'd0;
            wait_valid <= 1'b0;
            over_limit <= 1'b0;
        end else begin
            target_offset <= dly_target - tb_time - 32'd2;
            offset_valid <= dly_target_valid;
            wait_time <= next_stamp + target_offset;
            wait_valid <= offset_valid;
            over_limit <= wait_valid & ~wait_time[31] & (wait_time > release_limit);
        end
    end

    // head buffer words, reserved from the read to the pop
    assign buffer_write = captured_payload | go_release;
    assign buffer_sof = ~captured_payload;
    assign buffer_data = captured_payload ? read_data : held_header;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= 4'd0;
        end else begin
            reserved <= reserved + {3'd0, payload_read} + {3'd0, go_release} - {3'd0, buffer_pop};
        end
    end

    // status and events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_waiting <= 1'b0;
            event_late <= 1'b0;
            event_head_drop <= 1'b0;
        end else begin
            release_waiting <= held & ~wait_valid;
            event_late <= held & held_first & due;
            event_head_drop <= go_drop;
        end
    end

endmodule
