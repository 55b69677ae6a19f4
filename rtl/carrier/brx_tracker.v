// Delay and rate tracker. Every sample tick arms it, and the next good header gives one delay
// sample tb_time - timestamp. Samples are judged against the previous sample while acquiring and
// against the window once dly_valid is set, where an outlier is dropped with its fragment. Each
// accepted sample enters a ring of HISTORY_DEPTH entries, and a scan of one entry per cycle then
// finds the window maximum and minimum as signed distances below the newest sample, so a wrap of
// the samples does no harm. dly_max adds the time of a 33-word fragment at the measured word period.
module brx_tracker #(
    parameter HISTORY_DEPTH = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        carrier_reset,

    // words and events from the header check
    input  wire        in_valid,
    input  wire        in_sof,
    input  wire        in_last,
    input  wire [63:0] in_data,
    input  wire        in_cut_short,
    input  wire        in_reset_drop,
    input  wire        in_length_error,
    input  wire [31:0] tb_time,

    // settings
    input  wire [31:0] sample_interval,
    input  wire [31:0] sample_timeout,
    input  wire [31:0] sample_limit,
    input  wire [31:0] acquire_count,
    input  wire        interval_written,

    // fragments to the delay path
    output reg         frag_valid,
    output reg         frag_sof,
    output reg         frag_last,
    output wire [63:0] frag_data,
    output reg         frag_abort,

    // events
    output reg         event_outlier,
    output reg         event_cut_short,
    output reg         event_reset_drop,
    output reg         event_length_error,

    // results
    output reg  [31:0] dly_max,
    output reg         dly_valid,
    output reg  [31:0] window_min,
    output reg  [31:0] rate,
    output reg  [15:0] word_period
);

    function integer bits_for;
        input integer value;
        integer       remaining;
        begin
            bits_for = 1;
            for (remaining = value; remaining > 1; remaining = remaining >> 1)
                bits_for = bits_for + 1;
        end
    endfunction

    localparam SLOT_BITS = bits_for(HISTORY_DEPTH - 1);
    localparam LEVEL_BITS = bits_for(HISTORY_DEPTH);
    localparam integer LAST_INDEX = HISTORY_DEPTH - 1;
    localparam integer DEPTH = HISTORY_DEPTH;
    localparam [SLOT_BITS-1:0] LAST_SLOT = LAST_INDEX[SLOT_BITS-1:0];
    localparam [LEVEL_BITS-1:0] FULL_LEVEL = DEPTH[LEVEL_BITS-1:0];
    localparam [LEVEL_BITS-1:0] ONE_LEVEL = 1;

    // Ticks are never closer than one scan of a full history (HISTORY_DEPTH cycles), so at most one
    // sample ever waits for the scan.
    localparam [31:0] MIN_INTERVAL = (HISTORY_DEPTH > 16) ? HISTORY_DEPTH : 16;

    reg         acquired;
    reg         window_ready;
    reg         published;
    reg  [31:0] window_max;
    reg  [31:0] pending_sample;
    wire        clear;

    // sample tick
    reg  [31:0] tick_count;
    wire        tick = (tick_count == 32'd1);
    wire [31:0] interval_used = (sample_interval < MIN_INTERVAL) ? MIN_INTERVAL : sample_interval;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tick_count <= 32'd0;
        else if (interval_written | tick | (tick_count == 32'd0))
            tick_count <= interval_used;
        else
            tick_count <= tick_count - 32'd1;
    end

    // Words arrive at least four cycles apart, so one register can hold a word and its delay
    // sample until the word has left on frag_data.
    reg  [63:0] word_held;
    reg  [31:0] sample;
    wire        held_clk;

    brx_clock_gate u_held_gate (
        .clk(clk),
        .enable(in_valid),
        .test_enable(test_enable),
        .gated_clk(held_clk)
    );

    always @(posedge held_clk) begin
        word_held <= in_data;
        sample <= tb_time - in_data[63:32];
    end

    assign frag_data = word_held;

    // stage 1: control only
    reg         s1_valid;
    reg         s1_sof;
    reg         s1_last;
    reg         s1_cut_short;
    reg         s1_reset_drop;
    reg         s1_length_error;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_sof <= 1'b0;
            s1_last <= 1'b0;
            s1_cut_short <= 1'b0;
            s1_reset_drop <= 1'b0;
            s1_length_error <= 1'b0;
        end else begin
            s1_valid <= in_valid;
            s1_sof <= in_sof;
            s1_last <= in_last;
            s1_cut_short <= in_cut_short;
            s1_reset_drop <= in_reset_drop;
            s1_length_error <= in_length_error;
        end
    end

    // stage 2: distances above the upper and below the lower reference
    reg         s2_valid;
    reg         s2_sof;
    reg         s2_last;
    reg         s2_cut_short;
    reg         s2_reset_drop;
    reg         s2_length_error;
    reg         s2_acquired;
    reg  [31:0] s2_above;
    reg  [31:0] s2_below;

    // Until the first window is published after acquisition, the last sample taken stands in for it.
    // The references are registered so that stage 2 is a bare subtract.
    reg  [31:0] upper_reference;
    reg  [31:0] lower_reference;
    wire        use_window = acquired & window_ready;

    always @(posedge clk) begin
        upper_reference <= use_window ? window_max : pending_sample;
        lower_reference <= use_window ? window_min : pending_sample;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_sof <= 1'b0;
            s2_last <= 1'b0;
            s2_cut_short <= 1'b0;
            s2_reset_drop <= 1'b0;
            s2_length_error <= 1'b0;
            s2_acquired <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s2_sof <= s1_sof;
            s2_last <= s1_last;
            s2_cut_short <= s1_cut_short;
            s2_reset_drop <= s1_reset_drop;
            s2_length_error <= s1_length_error;
            s2_acquired <= acquired;
        end
    end

    always @(posedge clk) begin
        s2_above <= sample - upper_reference;
        s2_below <= lower_reference - sample;
    end

    // stage 3: limit check
    reg         s3_valid;
    reg         s3_sof;
    reg         s3_last;
    reg         s3_cut_short;
    reg         s3_reset_drop;
    reg         s3_length_error;
    reg         s3_acquired;
    reg         s3_reject;

    wire        beyond_upper = ~s2_above[31] & (s2_above > sample_limit);
    wire        beyond_lower = ~s2_below[31] & (s2_below > sample_limit);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
            s3_sof <= 1'b0;
            s3_last <= 1'b0;
            s3_cut_short <= 1'b0;
            s3_reset_drop <= 1'b0;
            s3_length_error <= 1'b0;
            s3_acquired <= 1'b0;
            s3_reject <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
            s3_sof <= s2_sof;
            s3_last <= s2_last;
            s3_cut_short <= s2_cut_short;
            s3_reset_drop <= s2_reset_drop;
            s3_length_error <= s2_length_error;
            s3_acquired <= s2_acquired;
            s3_reject <= beyond_upper | beyond_lower;
        end
    end

    // stage 4: fragment decision and output register
    reg         kept;
    reg         armed;
    wire        header = s3_valid & s3_sof;
    wire        outlier = header & s3_acquired & s3_reject;
    wire        sample_due = header & ~outlier & armed;
    wire        take_sample = sample_due & ~clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kept <= 1'b0;
            frag_valid <= 1'b0;
            frag_sof <= 1'b0;
            frag_last <= 1'b0;
            frag_abort <= 1'b0;
            event_outlier <= 1'b0;
            event_cut_short <= 1'b0;
            event_reset_drop <= 1'b0;
            event_length_error <= 1'b0;
        end else begin
            if (header)
                kept <= ~outlier;
            else if (s3_cut_short | s3_reset_drop)
                kept <= 1'b0;
            frag_valid <= s3_valid & (s3_sof ? ~outlier : kept);
            frag_sof <= s3_sof;
            frag_last <= s3_last;
            frag_abort <= (s3_cut_short | s3_reset_drop) & kept;
            event_outlier <= outlier;
            event_cut_short <= s3_cut_short & kept;
            event_reset_drop <= s3_reset_drop & kept;
            event_length_error <= s3_length_error & kept;
        end
    end

    // arming and timeout; idle_ticks counts the ticks since the last sample plus one.
    // The timeout clears the cycle after its tick, so that the clear fans out from flops.
    reg  [31:0] idle_ticks;
    reg         timeout;

    assign clear = carrier_reset | timeout;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            idle_ticks <= 32'd1;
            timeout <= 1'b0;
        end else begin
            armed <= tick | (armed & ~take_sample);
            timeout <= tick & ~sample_due & (idle_ticks >= sample_timeout);
            if (take_sample)
                idle_ticks <= tick ? 32'd2 : 32'd1;
            else if (tick & ~(&idle_ticks))
                idle_ticks <= idle_ticks + 32'd1;
        end
    end

    // acquisition; run_next is the length that the run of agreeing samples reaches with one more
    reg  [31:0] run_next;
    wire        agree = (run_next != 32'd1) & ~s3_reject;
    wire        completes = agree ? (run_next >= acquire_count) : (acquire_count <= 32'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acquired <= 1'b0;
            run_next <= 32'd1;
        end else if (clear) begin
            acquired <= 1'b0;
            run_next <= 32'd1;
        end else if (take_sample & ~acquired) begin
            if (completes)
                acquired <= 1'b1;
            if (!agree)
                run_next <= 32'd2;
            else if (~(&run_next))
                run_next <= run_next + 32'd1;
        end
    end

    // sample waiting for the scan
    reg         pending_valid;
    reg         pending_restart;
    reg         pending_tag;
    reg  [LEVEL_BITS-1:0] read_count;
    wire        issue = pending_valid & (read_count == {LEVEL_BITS{1'b0}}) & ~clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            pending_restart <= 1'b0;
            pending_tag <= 1'b0;
        end else begin
            if (clear)
                pending_valid <= 1'b0;
            else if (take_sample)
                pending_valid <= 1'b1;
            else if (issue)
                pending_valid <= 1'b0;
            if (take_sample) begin
                pending_restart <= ~acquired & ~agree;
                pending_tag <= acquired | completes;
            end
        end
    end

    always @(posedge clk) begin
        if (take_sample)
            pending_sample <= sample;
    end

    // history ring, one gated bank per slot
    reg  [SLOT_BITS-1:0]        write_slot;
    reg  [LEVEL_BITS-1:0]       level;
    reg  [SLOT_BITS-1:0]        read_slot;
    wire [32*HISTORY_DEPTH-1:0] history;
    wire [HISTORY_DEPTH-1:0]    write_select = {{(HISTORY_DEPTH-1){1'b0}}, 1'b1} << write_slot;

    genvar slot;
    generate
        for (slot = 0; slot < HISTORY_DEPTH; slot = slot + 1) begin : ring
            wire       slot_clk;
            reg [31:0] value;

            brx_clock_gate u_gate (
                .clk(clk),
                .enable(issue & write_select[slot]),
                .test_enable(test_enable),
                .gated_clk(slot_clk)
            );

            always @(posedge slot_clk) begin
                value <= pending_sample;
            end

            assign history[slot*32 +: 32] = value;
        end
    endgenerate

    // scan issue: write the sample, then read the older entries from the newest down
    reg         reading_first;
    reg  [31:0] scan_reference;
    reg         scan_tag;
    wire [LEVEL_BITS-1:0] level_new = pending_restart ? ONE_LEVEL :
                                      (level == FULL_LEVEL) ? FULL_LEVEL : level + ONE_LEVEL;
    wire        single = (level_new == ONE_LEVEL);
    wire [SLOT_BITS-1:0] write_slot_next = (write_slot == LAST_SLOT) ? {SLOT_BITS{1'b0}} : write_slot + 1'b1;
    wire [SLOT_BITS-1:0] write_slot_back = (write_slot == {SLOT_BITS{1'b0}}) ? LAST_SLOT : write_slot - 1'b1;
    wire [SLOT_BITS-1:0] read_slot_back = (read_slot == {SLOT_BITS{1'b0}}) ? LAST_SLOT : read_slot - 1'b1;
    wire        reading = (read_count != {LEVEL_BITS{1'b0}});

    // A lone sample reads itself, so that every scan has at least one entry.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= {SLOT_BITS{1'b0}};
            level <= {LEVEL_BITS{1'b0}};
            read_slot <= {SLOT_BITS{1'b0}};
            read_count <= {LEVEL_BITS{1'b0}};
            reading_first <= 1'b0;
            scan_tag <= 1'b0;
        end else if (clear) begin
            level <= {LEVEL_BITS{1'b0}};
            read_count <= {LEVEL_BITS{1'b0}};
            reading_first <= 1'b0;
        end else if (issue) begin
            write_slot <= write_slot_next;
            level <= level_new;
            read_slot <= single ? write_slot : write_slot_back;
            read_count <= single ? ONE_LEVEL : level_new - ONE_LEVEL;
            reading_first <= 1'b1;
            scan_tag <= pending_tag;
        end else if (reading) begin
            read_slot <= read_slot_back;
            read_count <= read_count - ONE_LEVEL;
            reading_first <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (issue)
            scan_reference <= pending_sample;
    end

    // scan read: AND-OR select of one slot
    reg  [31:0] slot_word;
    integer     index;

    always @(*) begin
        slot_word = 32'd0;
        for (index = 0; index < HISTORY_DEPTH; index = index + 1) begin
            slot_word = slot_word | (history[index*32 +: 32] & {32{read_slot == index[SLOT_BITS-1:0]}});
        end
    end

    reg         read_valid;
    reg         read_first;
    reg         read_last;
    reg  [31:0] read_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_first <= 1'b0;
            read_last <= 1'b0;
        end else begin
            read_valid <= reading & ~clear;
            read_first <= reading_first;
            read_last <= (read_count == ONE_LEVEL);
        end
    end

    always @(posedge clk) begin
        read_word <= slot_word;
    end

    // scan distance below the newest sample
    reg         distance_valid;
    reg         distance_first;
    reg         distance_last;
    reg  [31:0] distance;
    reg  [31:0] publish_reference;
    reg         publish_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            distance_valid <= 1'b0;
            distance_first <= 1'b0;
            distance_last <= 1'b0;
            publish_tag <= 1'b0;
        end else begin
            distance_valid <= read_valid & ~clear;
            distance_first <= read_first;
            distance_last <= read_last;
            if (read_valid & read_last)
                publish_tag <= scan_tag;
        end
    end

    always @(posedge clk) begin
        distance <= scan_reference - read_word;
        if (read_valid & read_last)
            publish_reference <= scan_reference;
    end

    // scan accumulate: smallest distance is the highest sample, largest the lowest
    reg  [31:0] distance_high;
    reg  [31:0] distance_low;
    reg         scan_done;
    wire [31:0] base_high = distance_first ? 32'd0 : distance_high;
    wire [31:0] base_low = distance_first ? 32'd0 : distance_low;
    wire        new_high = $signed(distance) < $signed(base_high);
    wire        new_low = $signed(distance) > $signed(base_low);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            scan_done <= 1'b0;
        else
            scan_done <= distance_valid & distance_last & ~clear;
    end

    always @(posedge clk) begin
        if (distance_valid) begin
            distance_high <= new_high ? distance : base_high;
            distance_low <= new_low ? distance : base_low;
        end
    end

    // publish
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_max <= 32'd0;
            window_min <= 32'd0;
            rate <= 32'd0;
            published <= 1'b0;
            window_ready <= 1'b0;
        end else if (clear) begin
            window_max <= 32'd0;
            window_min <= 32'd0;
            rate <= 32'd0;
            published <= 1'b0;
            window_ready <= 1'b0;
        end else begin
            if (distance_valid & distance_last)
                rate <= distance;
            if (scan_done) begin
                window_max <= publish_reference - distance_high;
                window_min <= publish_reference - distance_low;
                published <= 1'b1;
                if (publish_tag)
                    window_ready <= 1'b1;
            end
        end
    end

    // word period: header to the eighth payload word
    reg         measuring;
    reg  [2:0]  payload_seen;
    reg  [15:0] period_timer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            measuring <= 1'b0;
            payload_seen <= 3'd0;
            period_timer <= 16'd0;
            word_period <= 16'd38;
        end else begin
            if (measuring & ~(&period_timer))
                period_timer <= period_timer + 16'd1;
            if (in_valid & in_sof) begin
                measuring <= 1'b1;
                payload_seen <= 3'd0;
                period_timer <= 16'd1;
            end else if (in_cut_short | in_reset_drop) begin
                measuring <= 1'b0;
            end else if (in_valid & measuring) begin
                payload_seen <= payload_seen + 3'd1;
                if (payload_seen == 3'd7) begin
                    measuring <= 1'b0;
                    word_period <= period_timer;
                end
            end
        end
    end

    // outputs
    reg  [18:0] allowance;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            allowance <= 19'd0;
            dly_max <= 32'd0;
            dly_valid <= 1'b0;
        end else begin
            allowance <= {1'b0, word_period, 2'b00} + {6'd0, word_period[15:3]};
            dly_max <= published ? window_max + {13'd0, allowance} : 32'd0;
            dly_valid <= acquired & window_ready & ~clear;
        end
    end

endmodule
