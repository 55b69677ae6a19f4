// Unit test of the carrier front: capture, FIFO, gearbox, header check, tracker and registers
`timescale 1ps/1ps
module brx_carrier_front_tb;

    // clocks, resets and time base
    logic        core_clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        rx_clk = 1'b0;
    logic        rx_rst_n = 1'b1;
    logic [15:0] rx_data = 16'd0;
    logic        rx_frame = 1'b0;
    logic [31:0] tb_time = 32'hFFFF_F000;

    always #4255 core_clk = ~core_clk;

    always @(posedge core_clk)
        tb_time <= tb_time + 32'd1;

    // register bus
    logic        request = 1'b0;
    logic        write = 1'b0;
    logic [7:0]  address = 8'd0;
    logic [31:0] write_data = 32'd0;
    wire         ack;
    wire  [31:0] read_data;
    logic        line_full_event = 1'b0;

    // chain under test, wired as in the partition
    wire        fifo_rst_n;
    wire        carrier_reset;
    wire [16:0] captured_beat;
    wire        beat_valid;
    wire [16:0] beat;
    wire        word_valid, word_sof, word_last, word_cut_short, word_reset_drop, word_length_error;
    wire [63:0] word_data;
    wire        checked_valid, checked_sof, checked_last, checked_cut_short, checked_reset_drop, checked_length_error;
    wire [63:0] checked_data;
    wire        event_crc_error;
    wire [31:0] sample_interval, sample_timeout, sample_limit, release_limit, acquire_count;
    wire        interval_written;
    wire        frag_valid, frag_sof, frag_last, frag_abort;
    wire [63:0] frag_data;
    wire        event_outlier, event_cut_short, event_reset_drop, event_length_error;
    wire [31:0] dly_max, window_min, rate;
    wire        dly_valid;
    wire [15:0] word_period;

    brx_reset_sync u_fifo_reset_sync (.clk(core_clk), .rst_in_n(rx_rst_n & rst_n), .scan_mode(1'b0), .rst_out_n(fifo_rst_n));
    brx_sync u_carrier_reset_sync (.clk(core_clk), .rst_n(rst_n), .d(~rx_rst_n), .q(carrier_reset));

    brx_rx_capture u_capture (.clk(rx_clk), .rx_data(rx_data), .rx_frame(rx_frame), .beat(captured_beat));

    logic capture_armed;
    always @(posedge rx_clk or negedge fifo_rst_n)
        if (!fifo_rst_n) capture_armed <= 1'b0;
        else capture_armed <= 1'b1;

    brx_async_fifo u_fifo (
        .write_clk(~rx_clk), .write_rst_n(fifo_rst_n), .write_beat(captured_beat), .write_armed(capture_armed),
        .read_clk(core_clk), .read_rst_n(fifo_rst_n), .test_enable(1'b0),
        .read_valid(beat_valid), .read_beat(beat));

    brx_gearbox u_gearbox (
        .clk(core_clk), .rst_n(rst_n), .test_enable(1'b0), .carrier_reset(carrier_reset),
        .beat_valid(beat_valid), .beat(beat),
        .word_valid(word_valid), .word_sof(word_sof), .word_last(word_last), .word_data(word_data),
        .cut_short(word_cut_short), .reset_drop(word_reset_drop), .length_error(word_length_error));

    brx_header_check u_header_check (
        .clk(core_clk), .rst_n(rst_n),
        .word_valid(word_valid), .word_sof(word_sof), .word_last(word_last), .word_data(word_data),
        .cut_short(word_cut_short), .reset_drop(word_reset_drop), .length_error(word_length_error),
        .out_valid(checked_valid), .out_sof(checked_sof), .out_last(checked_last), .out_data(checked_data),
        .out_cut_short(checked_cut_short), .out_reset_drop(checked_reset_drop),
        .out_length_error(checked_length_error), .crc_error(event_crc_error));

    brx_tracker u_tracker (
        .clk(core_clk), .rst_n(rst_n), .test_enable(1'b0), .carrier_reset(carrier_reset),
        .in_valid(checked_valid), .in_sof(checked_sof), .in_last(checked_last), .in_data(checked_data),
        .in_cut_short(checked_cut_short), .in_reset_drop(checked_reset_drop),
        .in_length_error(checked_length_error), .tb_time(tb_time),
        .sample_interval(sample_interval), .sample_timeout(sample_timeout), .sample_limit(sample_limit),
        .acquire_count(acquire_count), .interval_written(interval_written),
        .frag_valid(frag_valid), .frag_sof(frag_sof), .frag_last(frag_last), .frag_data(frag_data),
        .frag_abort(frag_abort), .event_outlier(event_outlier), .event_cut_short(event_cut_short),
        .event_reset_drop(event_reset_drop), .event_length_error(event_length_error),
        .dly_max(dly_max), .dly_valid(dly_valid), .window_min(window_min), .rate(rate),
        .word_period(word_period));

    brx_carrier_regs u_regs (
        .clk(core_clk), .rst_n(rst_n),
        .request(request), .write(write), .address(address), .write_data(write_data),
        .ack(ack), .read_data(read_data),
        .sample_interval(sample_interval), .sample_timeout(sample_timeout), .sample_limit(sample_limit),
        .release_limit(release_limit), .acquire_count(acquire_count), .interval_written(interval_written),
        .dly_max(dly_max), .window_min(window_min), .rate(rate), .word_period(word_period),
        .line_level(11'd0), .dly_valid(dly_valid), .carrier_in_reset(carrier_reset), .release_waiting(1'b0),
        .event_written(frag_valid & frag_last), .event_crc_error(event_crc_error),
        .event_length_error(event_length_error), .event_cut_short(event_cut_short),
        .event_outlier(event_outlier), .event_line_full(line_full_event), .event_late(1'b0), .event_head_drop(1'b0),
        .event_reset_drop(event_reset_drop));

    // checking
    int errors = 0;

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            errors++;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    function automatic [7:0] crc8(input [55:0] bits);
        logic [7:0] remainder = 8'h00;
        for (int position = 55; position >= 0; position--)
            remainder = {remainder[6:0], 1'b0} ^ ((remainder[7] ^ bits[position]) ? 8'h07 : 8'h00);
        return remainder;
    endfunction

    function automatic [63:0] make_header(input [31:0] timestamp, input int payload_words, input bit good);
        logic [55:0] fields = {timestamp, 5'(payload_words - 1), 1'b1, 3'd7, 1'b1, 6'd0, 8'd0};
        return {fields, crc8(fields) ^ (good ? 8'h00 : 8'h5A)};
    endfunction

    // expected fragment words in order, and samples that the tracker must take
    logic [65:0] expected[$];
    logic [31:0] samples[$];
    int          abort_count = 0;
    int          reset_drop_count = 0;
    int          outlier_count = 0;
    int          crc_count = 0;
    int          cut_count = 0;
    int          length_count = 0;
    bit          sampling = 1'b0;
    bit          checking_words = 1'b1;
    bit          was_valid = 1'b0;
    longint      header_time = 0;
    longint      measured_period = 38;
    int          payload_seen = 0;
    int          latency = 0;

    // window of the last 16 samples, relative to the newest
    task automatic model_window(output logic [31:0] high, output logic [31:0] low, output logic [31:0] span);
        int count = (samples.size() < 16) ? samples.size() : 16;
        logic [31:0] newest = (count == 0) ? 32'd0 : samples[samples.size() - 1];
        logic signed [31:0] above = 0;
        logic signed [31:0] below = 0;
        high = 32'd0;
        low = 32'd0;
        span = 32'd0;
        if (count == 0)
            return;
        for (int index = samples.size() - count; index < samples.size(); index++) begin
            logic signed [31:0] distance = samples[index] - newest;
            if (distance > above) above = distance;
            if (distance < below) below = distance;
        end
        high = newest + above;
        low = newest + below;
        span = newest - samples[samples.size() - count];
    endtask

    always @(posedge core_clk) begin
        logic [31:0] high, low, span;
        if (frag_valid & checking_words) begin
            if (expected.size() == 0) begin
                check(1'b0, "unexpected fragment word");
            end else begin
                check({frag_sof, frag_last, frag_data} == expected[0], "fragment word differs");
                void'(expected.pop_front());
            end
        end
        if (checked_valid & ~checked_sof) begin
            payload_seen++;
            if (payload_seen == 8)
                measured_period = tb_time - header_time;
        end
        if (checked_valid & checked_sof) begin
            header_time = tb_time;
            payload_seen = 0;
            if (sampling)
                samples.push_back(tb_time - checked_data[63:32]);
        end
        if (dly_valid & ~was_valid) begin
            model_window(high, low, span);
            check(window_min == low, $sformatf("window_min %h when dly_valid rises, expected %h", window_min, low));
            check(dly_max == high + 4*word_period + word_period/8, "dly_max when dly_valid rises");
        end
        was_valid = dly_valid;
        abort_count += frag_abort;
        reset_drop_count += event_reset_drop;
        outlier_count += event_outlier;
        crc_count += event_crc_error;
        cut_count += event_cut_short;
        length_count += event_length_error;
    end

    // carrier side: one rx_clk pulse per beat, the clock stops in between
    task automatic send_beat(input bit frame, input [15:0] data);
        rx_frame = frame;
        rx_data = data;
        #2000 rx_clk = 1'b1;
        #5000 rx_clk = 1'b0;
        #3000;
    endtask

    task automatic send_word(input [63:0] word, input bit header, input int beats);
        for (int index = 0; index < beats; index++)
            send_beat(header && index == 0, word[63 - 16*index -: 16]);
    endtask

    // Send a fragment of payload_words words, of which only sent_words go out before the next strobe.
    task automatic send_fragment(input [31:0] timestamp, input int payload_words, input bit good,
                                 input int sent_words, input int extra_beats, input bit expect_kept);
        logic [63:0] header = make_header(timestamp, payload_words, good);
        send_word(header, 1'b1, 4);
        if (expect_kept)
            expected.push_back({1'b1, 1'b0, header});
        for (int word = 0; word < sent_words; word++) begin
            logic [63:0] payload = {header[63:32] ^ 32'hA5A5_0000, 32'(word)};
            send_word(payload, 1'b0, 4);
            if (expect_kept)
                expected.push_back({1'b0, word == payload_words - 1, payload});
        end
        for (int index = 0; index < extra_beats; index++)
            send_beat(1'b0, 16'hEEEE);
    endtask

    // a header and payload_words words at 250 MHz, then the clock stops
    task automatic burst_fragment(input [31:0] timestamp, input int payload_words);
        logic [63:0] header = make_header(timestamp, payload_words, 1'b1);
        for (int word = 0; word <= payload_words; word++) begin
            logic [63:0] value = (word == 0) ? header : 64'h0123_4567_89AB_CDEF;
            for (int index = 0; index < 4; index++) begin
                rx_frame = (word == 0) && (index == 0);
                rx_data = value[63 - 16*index -: 16];
                #1000 rx_clk = 1'b1;
                #2000 rx_clk = 1'b0;
                #1000;
            end
        end
    endtask

    task automatic register_access(input bit is_write, input [7:0] where, input [31:0] value, output [31:0] result);
        @(posedge core_clk);
        request <= 1'b1;
        write <= is_write;
        address <= where;
        write_data <= value;
        @(posedge core_clk);
        request <= 1'b0;
        while (!ack)
            @(posedge core_clk);
        result = read_data;
    endtask

    task automatic write_register(input [7:0] where, input [31:0] value);
        logic [31:0] ignored;
        register_access(1'b1, where, value, ignored);
    endtask

    task automatic expect_register(input [7:0] where, input [31:0] value, input string name);
        logic [31:0] result;
        register_access(1'b0, where, 32'd0, result);
        check(result == value, $sformatf("%s reads %0d, expected %0d", name, result, value));
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic check_window(input string when);
        logic [31:0] high, low, span, period, result;
        model_window(high, low, span);
        register_access(1'b0, 8'h08, 32'd0, period);
        check(period == measured_period && period >= 36 && period <= 39,
              $sformatf("%s: WORD_PERIOD %0d, measured %0d", when, period, measured_period));
        check(dly_valid, {when, ": dly_valid low"});
        check(dly_max == high + 4*period + period/8,
              $sformatf("%s: dly_max %h, expected %h", when, dly_max, high + 4*period + period/8));
        register_access(1'b0, 8'h06, 32'd0, result);
        check(result == low, $sformatf("%s: WINDOW_MIN %h, expected %h", when, result, low));
        register_access(1'b0, 8'h07, 32'd0, result);
        check(result == span, $sformatf("%s: RATE %0d, expected %0d", when, result, span));
        $display("%s: %0d samples, window %h to %h, dly_max %h, word period %0d",
                 when, samples.size(), low, high, dly_max, period);
    endtask

    // A tracked fragment: nine words, long enough for the word period, spaced beyond the tick interval.
    task automatic send_tracked(input int offset);
        send_fragment(tb_time + 32'(latency) + 32'(offset), 8, 1'b1, 8, 0, 1'b1);
        wait_cycles(72);
    endtask

    // offsets of the far-end timestamps, so that the samples cross zero
    int pattern[24] = '{3, -2, 5, 0, -7, 1, 9, -4, 2, -9, 6, 0, -3, 8, -1, 4, -6, 2, 7, -5, 1, -8, 3, 0};

    initial begin
        logic [31:0] first_time;

        // reset with carrier clock edges, and no ticks during the framing checks
        #1000;
        rst_n = 1'b0;
        rx_rst_n = 1'b0;
        repeat (4) send_beat(1'b0, 16'h0000);
        wait_cycles(16);
        @(posedge core_clk);
        rst_n = 1'b1;
        rx_rst_n = 1'b1;

        // the first fragment after the release, with the carrier clock stopped since the reset
        wait_cycles(6);
        send_fragment(tb_time, 1, 1'b1, 1, 0, 1'b1);
        wait_cycles(20);
        check(expected.size() == 0, "first fragment after a core and carrier reset");
        write_register(8'h00, 32'hFFFF_FFFF);

        // good fragment, and the time from send to the header check
        first_time = tb_time;
        send_fragment(first_time - 32'd100, 2, 1'b1, 2, 0, 1'b1);
        wait_cycles(20);
        latency = int'(header_time - first_time);
        check(latency > 4 && latency < 40, $sformatf("header latency %0d", latency));

        // bad CRC, then a cut-short fragment followed by a good one
        send_fragment(tb_time, 1, 1'b0, 1, 0, 1'b0);
        send_fragment(tb_time, 4, 1'b1, 2, 0, 1'b1);
        send_fragment(tb_time, 1, 1'b1, 1, 0, 1'b1);

        // extra beats after a kept fragment count, after a dropped one they do not
        send_fragment(tb_time, 1, 1'b1, 1, 6, 1'b1);
        send_fragment(tb_time, 1, 1'b0, 1, 6, 1'b0);
        send_fragment(tb_time, 1, 1'b1, 1, 0, 1'b1);
        wait_cycles(30);

        check(expected.size() == 0, $sformatf("%0d fragment words missing", expected.size()));
        check(abort_count == 1, $sformatf("aborts %0d", abort_count));
        check(crc_count == 2 && cut_count == 1 && length_count == 1, "framing events");
        expect_register(8'h11, 32'd2, "CRC_ERRORS");
        expect_register(8'h13, 32'd1, "CUT_SHORT");
        expect_register(8'h12, 32'd1, "LENGTH_ERRORS");
        expect_register(8'h10, 32'd5, "FRAGMENTS");

        // A burst at 250 MHz overflows the FIFO and is cut by the next strobe. The write side still
        // sees the FIFO full after the clock pause, so the next fragment may be lost as well.
        checking_words = 1'b0;
        burst_fragment(tb_time, 8);
        wait_cycles(30);
        send_fragment(tb_time, 1, 1'b1, 1, 0, 1'b0);
        wait_cycles(30);
        checking_words = 1'b1;
        expected.delete();
        send_fragment(tb_time, 1, 1'b1, 1, 0, 1'b1);
        wait_cycles(30);
        check(expected.size() == 0, "fragment after an overflow");
        check(abort_count >= 2 && cut_count >= 2, "overflowed fragment not cut short");
        abort_count = 0;
        cut_count = 0;
        crc_count = 0;
        length_count = 0;

        // a counter write and its event in one cycle leave a count of one
        @(posedge core_clk);
        request <= 1'b1;
        write <= 1'b1;
        address <= 8'h15;
        line_full_event <= 1'b1;
        @(posedge core_clk);
        request <= 1'b0;
        line_full_event <= 1'b0;
        wait_cycles(2);
        expect_register(8'h15, 32'd1, "LINE_FULL after write and event");
        write_register(8'h11, 32'd5);
        expect_register(8'h11, 32'd0, "CRC_ERRORS after clear");
        check(!dly_valid && dly_max == 32'd0, "dly_valid or dly_max before any sample");

        // acquisition with samples around zero; every header takes a sample at this spacing
        write_register(8'h00, 32'd64);
        wait_cycles(80);
        sampling = 1'b1;
        for (int index = 0; index < 24; index++) begin
            send_tracked(pattern[index]);
            if (index == 1)
                check(!dly_valid, "dly_valid after two samples");
            if (index == 2) begin
                wait_cycles(40);
                check(dly_valid, "dly_valid after three samples");
            end
        end
        wait_cycles(40);
        check_window("tracking");

        // outliers with a good CRC, 2^30 ahead with extra beats and 2^30 behind cut short;
        // neither counts a length error or a cut
        sampling = 1'b0;
        send_fragment(tb_time + 32'h4000_0000, 2, 1'b1, 2, 3, 1'b0);
        wait_cycles(70);
        send_fragment(tb_time - 32'h4000_0000, 4, 1'b1, 2, 0, 1'b0);
        sampling = 1'b1;
        wait_cycles(70);
        check(outlier_count == 2, $sformatf("outliers %0d", outlier_count));
        send_tracked(-2);
        check(length_count == 0 && cut_count == 0 && abort_count == 0, "events of dropped outliers");
        wait_cycles(40);
        check_window("after outliers");
        expect_register(8'h14, 32'd2, "OUTLIERS");

        // carrier reset in mid-fragment
        send_fragment(tb_time, 4, 1'b1, 1, 0, 1'b1);
        wait_cycles(20);
        rx_rst_n = 1'b0;
        wait_cycles(20);
        rx_rst_n = 1'b1;
        repeat (4) send_beat(1'b0, 16'h0000);
        wait_cycles(10);
        check(reset_drop_count == 1 && abort_count == 1, "carrier reset drop");
        check(!dly_valid && dly_max == 32'd0 && window_min == 32'd0, "window after carrier reset");
        expect_register(8'h18, 32'd1, "RESET_DROPS");

        // acquire again, with a disagreeing sample that restarts the count, then time out
        samples.delete();
        send_tracked(0);
        send_tracked(-1000);
        if (samples.size() > 1)
            samples = '{samples[samples.size() - 1]};
        send_tracked(-1003);
        check(!dly_valid, "dly_valid after a restart and one agreeing sample");
        send_tracked(-998);
        wait_cycles(40);
        check_window("reacquired");
        wait_cycles(17 * 64);
        check(!dly_valid, "dly_valid after timeout");
        check(expected.size() == 0, $sformatf("%0d fragment words missing at the end", expected.size()));

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #50ms;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
