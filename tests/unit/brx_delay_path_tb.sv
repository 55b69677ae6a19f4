// Unit testbench of brx_delay_path
`timescale 1ns/1ps

module brx_delay_path_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        frag_valid = 1'b0;
    logic        frag_sof = 1'b0;
    logic        frag_last = 1'b0;
    logic [63:0] frag_data = 64'd0;
    logic        frag_abort = 1'b0;
    logic [31:0] tb_time = 32'd0;
    logic [31:0] dly_target = 32'd0;
    logic        dly_target_valid = 1'b0;
    logic [31:0] release_limit = 32'd8192;
    logic        credit = 1'b0;
    wire         out_valid;
    wire         out_sof;
    wire  [63:0] out_data;
    wire  [10:0] line_level;
    wire         release_waiting;
    wire         event_written;
    wire         event_line_full;
    wire         event_late;
    wire         event_head_drop;

    always #4.255 clk = ~clk;

    brx_delay_path dut (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(1'b0),
        .frag_valid(frag_valid),
        .frag_sof(frag_sof),
        .frag_last(frag_last),
        .frag_data(frag_data),
        .frag_abort(frag_abort),
        .tb_time(tb_time),
        .dly_target(dly_target),
        .dly_target_valid(dly_target_valid),
        .release_limit(release_limit),
        .credit(credit),
        .out_valid(out_valid),
        .out_sof(out_sof),
        .out_data(out_data),
        .line_level(line_level),
        .release_waiting(release_waiting),
        .event_written(event_written),
        .event_line_full(event_line_full),
        .event_late(event_late),
        .event_head_drop(event_head_drop)
    );

    // bookkeeping
    int passed = 0;
    int failed = 0;
    int cycle = 0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
            $display("  ok    %s", what);
        end else begin
            failed++;
            $display("  FAIL  %s", what);
        end
    endtask

    // time base, as broadcast by the top
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n) begin
            tb_time <= tb_time + 32'd1;
        end
    end

    // Staging model: 8 credits after reset, then one back per word 3 cycles
    // later. Credits due while credit_hold is set are not returned.
    bit       credit_hold = 1'b0;
    int       credit_extra = 0;
    int       credits_granted = 0;
    int       words_received = 0;
    bit [7:0] credit_return = 8'd0;
    int       initial_grants = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit <= 1'b0;
        end else begin
            credit_return <= {credit_return[6:0], out_valid};
            if (initial_grants < 8) begin
                credit <= 1'b1;
                initial_grants <= initial_grants + 1;
                credits_granted <= credits_granted + 1;
            end else if (credit_extra > 0) begin
                credit <= 1'b1;
                credit_extra <= credit_extra - 1;
                credits_granted <= credits_granted + 1;
            end else if (credit_return[2] && !credit_hold) begin
                credit <= 1'b1;
                credits_granted <= credits_granted + 1;
            end else begin
                credit <= 1'b0;
            end
        end
    end

    // expected words, in order
    typedef struct {
        bit          sof;
        logic [63:0] data;
        int          id;
    } word_t;

    word_t expected[$];
    int    read_cycles[$];

    // fragment words
    function automatic logic [63:0] header_word(input logic [31:0] stamp, input int length, input int id);
        return {stamp, length[4:0], id[18:0], 8'h00};
    endfunction

    function automatic logic [63:0] payload_word(input int id, input int index);
        return {16'hD000 | id[15:0], index[15:0], 32'h5A5A0000 | id[15:0]};
    endfunction

    // Stimulus changes on the falling edge, away from the edge that samples it.
    task automatic word(input bit sof, input bit last, input logic [63:0] data, input bit abort);
        @(negedge clk);
        frag_valid <= 1'b1;
        frag_sof <= sof;
        frag_last <= last;
        frag_data <= data;
        frag_abort <= abort;
        @(negedge clk);
        frag_valid <= 1'b0;
        frag_sof <= 1'b0;
        frag_last <= 1'b0;
        frag_abort <= 1'b0;
        repeat (2) @(negedge clk);
    endtask

    task automatic abort_pulse();
        @(negedge clk);
        frag_abort <= 1'b1;
        @(negedge clk);
        frag_abort <= 1'b0;
        repeat (2) @(negedge clk);
    endtask

    // Send a fragment of length + 1 payload words. With cut >= 0 the fragment
    // stops after that many payload words and is not expected at the output.
    task automatic send_fragment(input logic [31:0] stamp, input int length, input int id,
                                 input int cut, input bit expect_out, input bit abort_with_header);
        word_t w;
        word(1'b1, 1'b0, header_word(stamp, length, id), abort_with_header);
        if (expect_out && cut < 0) begin
            w.sof = 1'b1;
            w.data = header_word(stamp, length, id);
            w.id = id;
            expected.push_back(w);
        end
        for (int k = 0; k <= length; k++) begin
            if (k == cut) begin
                return;
            end
            word(1'b0, k == length, payload_word(id, k), 1'b0);
            if (expect_out && cut < 0) begin
                w.sof = 1'b0;
                w.data = payload_word(id, k);
                w.id = id;
                expected.push_back(w);
            end
        end
    endtask

    // output monitor
    int count_written = 0;
    int count_line_full = 0;
    int count_late = 0;
    int count_head_drop = 0;
    int mismatches = 0;
    int unexpected = 0;
    int latency_min = 1000;
    int latency_max = 0;
    int latency_first = -1;
    int words_left = 0;
    int payload_index = 0;
    int previous_cycle = -10;
    int last_word_cycle = -10;
    int header_cycle = -10;
    int header_to_payload = -1;
    int back_to_back[int];
    int payload_gaps[int];
    int current_id = -1;
    int header_time[int];
    int write_waits = 0;
    int over_credit = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            count_written += event_written;
            count_line_full += event_line_full;
            count_late += event_late;
            count_head_drop += event_head_drop;
            if (dut.u_line.head_valid && !dut.u_line.buffer_pop) begin
                write_waits++;
            end
            if (dut.u_release.payload_read) begin
                read_cycles.push_back(cycle);
            end
            if (out_valid) begin
                words_received++;
                if (words_received > credits_granted) begin
                    over_credit++;
                end
                if (expected.size() == 0) begin
                    unexpected++;
                end else begin
                    word_t w;
                    w = expected.pop_front();
                    if (w.sof != out_sof || w.data != out_data) begin
                        mismatches++;
                        $display("  mismatch at cycle %0d: got sof %0b %h, expected sof %0b %h",
                                 cycle, out_sof, out_data, w.sof, w.data);
                    end
                    if (out_sof) begin
                        back_to_back[w.id] = (last_word_cycle == cycle - 1);
                        header_time[w.id] = tb_time;
                        header_cycle = cycle;
                        current_id = w.id;
                        words_left = out_data[31:27] + 1;
                        payload_index = 0;
                        payload_gaps[w.id] = 0;
                    end else begin
                        int latency;
                        latency = cycle - read_cycles.pop_front();
                        if (latency < latency_min) begin
                            latency_min = latency;
                        end
                        if (latency > latency_max) begin
                            latency_max = latency;
                        end
                        if (latency_first < 0) begin
                            latency_first = latency;
                            header_to_payload = cycle - header_cycle;
                        end
                        if (payload_index > 0 && previous_cycle != cycle - 1) begin
                            payload_gaps[current_id]++;
                        end
                        payload_index++;
                        words_left--;
                        if (words_left == 0) begin
                            last_word_cycle = cycle;
                        end
                    end
                end
                previous_cycle = cycle;
            end
        end
    end

    task automatic wait_drained(input int limit);
        int n;
        n = 0;
        while ((expected.size() != 0 || line_level != 0) && n < limit) begin
            @(negedge clk);
            n++;
        end
        repeat (20) @(negedge clk);
    endtask

    int written_before;
    int late_before;
    int full_before;
    int drop_before;
    int received_before = 0;
    logic [31:0] stamp;

    initial begin
        $display("brx_delay_path_tb");
        repeat (5) @(negedge clk);
        rst_n <= 1'b1;
        repeat (20) @(negedge clk);

        // manual target, one fragment that waits
        $display("release with a manual target");
        dly_target <= 32'd300;
        dly_target_valid <= 1'b1;
        @(negedge clk);
        stamp = tb_time;
        send_fragment(stamp, 3, 1, -1, 1'b1, 1'b0);
        wait_drained(2000);
        check(mismatches == 0 && unexpected == 0, "fragment 1 words in order");
        check(count_written == 1, "fragment 1 committed once");
        check(count_late == 0, "fragment 1 not late");
        check(header_time[1] == stamp + 300 + 2,
              $sformatf("header at the output 2 cycles after the release condition (tb_time %0d, stamp %0d)",
                        header_time[1], stamp));
        check(latency_first == 4, $sformatf("SRAM read to out_valid of the first payload word: %0d cycles", latency_first));
        check(header_to_payload == 2, $sformatf("header %0d cycles ahead of its first payload word", header_to_payload));
        check(payload_gaps[1] == 0, "payload at one word per cycle");

        // aborted fragments leave nothing
        $display("aborts");
        written_before = count_written;
        stamp = tb_time;
        send_fragment(stamp, 4, 2, 2, 1'b0, 1'b0);
        abort_pulse();
        send_fragment(stamp + 8, 1, 3, -1, 1'b1, 1'b0);
        send_fragment(stamp + 16, 5, 4, 1, 1'b0, 1'b0);
        send_fragment(stamp + 24, 2, 5, -1, 1'b1, 1'b1);
        repeat (4) @(negedge clk);
        check(line_level == 6, $sformatf("line level %0d: fragments 3 and 5 less the header at the head", line_level));
        wait_drained(2000);
        check(mismatches == 0 && unexpected == 0, "only the complete fragments 3 and 5 leave");
        check(count_written - written_before == 2, "two fragments committed");
        check(line_level == 0, "line empty after release");

        // a target that turns valid with a new value is never used with the old one
        $display("target turning valid");
        dly_target_valid <= 1'b0;
        dly_target <= 32'd0;
        late_before = count_late;
        stamp = tb_time;
        send_fragment(stamp - 50, 1, 9, -1, 1'b1, 1'b0);
        repeat (10) @(negedge clk);
        check(release_waiting == 1'b1, "release waiting while the target is not valid");
        dly_target <= 32'd400;
        dly_target_valid <= 1'b1;
        wait_drained(2000);
        check(mismatches == 0 && unexpected == 0, "fragment 9 leaves");
        check(header_time.exists(9) && header_time[9] == stamp - 50 + 400 + 2,
              $sformatf("fragment 9 released by the new target (tb_time %0d, due %0d)", header_time[9], stamp + 350));
        check(count_late == late_before, "fragment 9 not late");
        check(release_waiting == 1'b0, "release no longer waiting");
        dly_target <= 32'd300;

        // release limit
        $display("head drops and late fragments");
        release_limit <= 32'd1000;
        drop_before = count_head_drop;
        late_before = count_late;
        stamp = tb_time;
        send_fragment(stamp + 2000, 3, 6, -1, 1'b0, 1'b0);
        send_fragment(stamp + 500, 2, 7, -1, 1'b1, 1'b0);
        send_fragment(stamp - 5000, 0, 8, -1, 1'b1, 1'b0);
        wait_drained(3000);
        check(count_head_drop - drop_before == 1, "fragment beyond the release limit dropped at the head");
        check(mismatches == 0 && unexpected == 0, "fragments 7 and 8 leave in order, 6 does not");
        check(header_time.exists(7) && header_time[7] == stamp + 500 + 300 + 2, "fragment 7 released on time");
        check(count_late - late_before == 1, "fragment 8 counted late");
        release_limit <= 32'd8192;

        // fill the line while no target is valid
        $display("line full and back-to-back release");
        dly_target_valid <= 1'b0;
        full_before = count_line_full;
        written_before = count_written;
        late_before = count_late;
        received_before = words_received;
        stamp = tb_time;
        for (int f = 0; f < 31; f++) begin
            send_fragment(stamp + f, 31, 100 + f, -1, 1'b1, 1'b0);
        end
        check(line_level == 1022, $sformatf("line level %0d after 31 fragments of 33 words", line_level));
        send_fragment(stamp + 40, 31, 140, -1, 1'b0, 1'b0);
        send_fragment(stamp + 41, 0, 141, -1, 1'b1, 1'b0);
        send_fragment(stamp + 42, 0, 142, -1, 1'b0, 1'b0);
        repeat (10) @(negedge clk);
        check(count_line_full - full_before == 2, "33-word and 2-word fragments dropped whole when they do not fit");
        check(count_written - written_before == 32, "32 fragments committed, the last one filling the line");
        check(line_level == 1024, $sformatf("line level %0d words", line_level));
        check(release_waiting == 1'b1, "release waiting for a valid target");
        check(words_received == received_before, "nothing released without a valid target");

        dly_target <= 32'd0;
        dly_target_valid <= 1'b1;
        repeat (60) @(negedge clk);
        // more traffic while the line drains, to meet the reads in the write buffer
        for (int f = 0; f < 12; f++) begin
            send_fragment(tb_time - 100, f % 4, 150 + f, -1, 1'b1, 1'b0);
        end
        wait_drained(6000);
        check(mismatches == 0 && unexpected == 0, "all fragments of the full line leave in order");
        // fragment 100 reached the release register while no target was valid
        check(count_late - late_before == 31 + 12, "fragments already due counted late");
        begin
            int good;
            good = 0;
            for (int f = 101; f < 131; f++) begin
                good += back_to_back[f];
            end
            check(good == 30, $sformatf("%0d of 30 headers follow the last word of the previous fragment", good));
            good = 0;
            for (int f = 100; f < 131; f++) begin
                good += payload_gaps[f];
            end
            check(good == 0, "no idle cycle inside a payload");
        end
        check(write_waits > 0, $sformatf("writes waited for a read of their bank (%0d cycles)", write_waits));

        // credits
        $display("credits");
        repeat (20) @(negedge clk);
        credit_hold = 1'b1;
        credit_extra = 3;
        repeat (10) @(negedge clk);
        received_before = words_received;
        send_fragment(tb_time - 10, 10, 200, -1, 1'b1, 1'b0);
        repeat (50) @(negedge clk);
        check(words_received - received_before == 8, $sformatf("%0d words sent for 8 credits held (3 extra credits ignored)",
                                                               words_received - received_before));
        for (int c = 0; c < 4; c++) begin
            received_before = words_received;
            credit_extra = 1;
            repeat (10) @(negedge clk);
            check(words_received - received_before == 1, "one word for one credit");
        end
        credit_hold = 1'b0;
        credit_extra = 8;
        wait_drained(500);
        check(mismatches == 0 && unexpected == 0 && expected.size() == 0, "credited words in order");
        check(over_credit == 0, "never more words than credits");
        check(line_level == 0, "line empty at the end");

        $display("SRAM read to out_valid: first payload word %0d cycles, range %0d to %0d", latency_first,
                 latency_min, latency_max);
        $display("events: written %0d, line full %0d, late %0d, head drops %0d", count_written, count_line_full,
                 count_late, count_head_drop);
        $display("brx_delay_path_tb: %0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
