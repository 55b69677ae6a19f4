// Staging buffers and merge, fed by four credit-driven partition models
`timescale 1ns/1ps
module brx_merge_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4.255 clk = ~clk;

    // partition side
    reg  [3:0]   part_valid = 4'd0;
    reg  [3:0]   part_sof = 4'd0;
    reg  [255:0] part_data = 256'd0;
    wire [3:0]   credit;

    // staging to merge
    wire [3:0]   word_valid;
    wire [255:0] word_data;
    wire [3:0]   word_pop;
    wire [3:0]   word_fresh;
    wire [3:0]   second_fresh;
    wire [3:0]   head_valid;
    wire [3:0]   head_more;
    wire [127:0] head_time;
    wire [3:0]   time_pop;

    // merge to frame store
    reg          fs_ready = 1'b1;
    wire         merge_valid;
    wire         merge_sof;
    wire [63:0]  merge_data;
    wire         event_fragment;
    wire         event_cyclic;
    wire         event_stall;

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_staging
            brx_staging u_staging (
                .clk(clk),
                .rst_n(rst_n),
                .test_enable(1'b0),
                .in_valid(part_valid[n]),
                .in_sof(part_sof[n]),
                .in_data(part_data[64*n +: 64]),
                .credit(credit[n]),
                .word_valid(word_valid[n]),
                .word_data(word_data[64*n +: 64]),
                .word_pop(word_pop[n]),
                .word_fresh(word_fresh[n]),
                .second_fresh(second_fresh[n]),
                .head_valid(head_valid[n]),
                .head_more(head_more[n]),
                .head_time(head_time[32*n +: 32]),
                .time_pop(time_pop[n])
            );
        end
    endgenerate

    brx_merge u_merge (
        .clk(clk),
        .rst_n(rst_n),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_pop(word_pop),
        .word_fresh(word_fresh),
        .second_fresh(second_fresh),
        .head_valid(head_valid),
        .head_more(head_more),
        .head_time(head_time),
        .time_pop(time_pop),
        .fs_ready(fs_ready),
        .merge_valid(merge_valid),
        .merge_sof(merge_sof),
        .merge_data(merge_data),
        .event_fragment(event_fragment),
        .event_cyclic(event_cyclic),
        .event_stall(event_stall)
    );

    // Fragments
    typedef struct {
        int          carrier;
        int          serial;
        logic [31:0] stamp;
        int          length;
        longint      release_cycle;
    } fragment_t;

    fragment_t pending [4][$];
    fragment_t expected [$];
    fragment_t current;

    function automatic logic [63:0] word_of(fragment_t f, int index);
        if (index == 0)
            return {f.stamp, 5'(f.length - 1), 2'(f.carrier), 17'(f.serial), 8'h00};
        return {8'hA5, 6'(index), 2'(f.carrier), 16'(f.serial), f.stamp ^ 32'(index)};
    endfunction

    // Partition models
    // A credit seen in cycle t lets the model load its output register at the
    // edge ending cycle t + delay, so a word popped in cycle t is back in
    // staging in cycle t + delay + 3 (the credit loop).
    int       loop_cycles = 6;
    int       credit_delay;
    longint   cycle;
    int       credits [4];
    int       send_index [4];
    int       outstanding [4];
    bit [15:0] credit_pipe [4];
    int       errors = 0;
    bit       header_gap = 1'b0;
    bit       after_header [4];

    always @(posedge clk) begin
        if (!rst_n) begin
            cycle <= 0;
            part_valid <= 4'd0;
            for (int c = 0; c < 4; c++) begin
                credits[c] = 0;
                send_index[c] = 0;
                outstanding[c] = 0;
                credit_pipe[c] = 16'd0;
                after_header[c] = 1'b0;
            end
        end else begin
            cycle <= cycle + 1;
            for (int c = 0; c < 4; c++) begin
                automatic bit send = 1'b0;
                automatic fragment_t f;

                outstanding[c] = outstanding[c] + int'(part_valid[c]) - int'(word_pop[c]);
                if (outstanding[c] > 8 || outstanding[c] < 0) begin
                    $display("ERROR carrier %0d holds %0d words in staging", c, outstanding[c]);
                    errors++;
                end

                if (credit_pipe[c][credit_delay-1])
                    credits[c]++;
                credit_pipe[c] = {credit_pipe[c][14:0], credit[c]};
                if (credits[c] > 8) begin
                    $display("ERROR carrier %0d holds %0d credits", c, credits[c]);
                    errors++;
                end

                // with header_gap the first payload word leaves two cycles
                // after its header, as from the release register
                if (credits[c] > 0 && pending[c].size() > 0 && !(header_gap && after_header[c])) begin
                    f = pending[c][0];
                    if (cycle >= f.release_cycle + ((send_index[c] == 0) ? 0 : 2))
                        send = 1'b1;
                end
                after_header[c] = send && (send_index[c] == 0);

                if (send) begin
                    part_valid[c] <= 1'b1;
                    part_sof[c] <= (send_index[c] == 0);
                    part_data[64*c +: 64] <= word_of(f, send_index[c]);
                    credits[c]--;
                    send_index[c]++;
                    if (send_index[c] > f.length) begin
                        void'(pending[c].pop_front());
                        send_index[c] = 0;
                    end
                end else begin
                    part_valid[c] <= 1'b0;
                end
            end
        end
    end

    // Frame store model
    // fs_ready is registered and high while at least four words are free.
    bit  store_limited = 1'b0;
    int  store_free;
    int  drain_percent = 30;

    always @(posedge clk) begin
        if (!rst_n || !store_limited) begin
            store_free = 8;
            fs_ready <= 1'b1;
        end else begin
            if (merge_valid)
                store_free--;
            if (store_free < 0) begin
                $display("ERROR frame store written while full");
                errors++;
            end
            if (store_free < 8 && ($urandom % 100) < drain_percent)
                store_free++;
            fs_ready <= (store_free >= 4);
        end
    end

    // Output monitor
    int      words_left;
    int      word_index;
    int      fragments_seen;
    int      words_seen;
    longint  first_word_cycle;
    longint  last_word_cycle;
    int      fragment_events;
    int      cyclic_events;
    int      stall_events;
    string   order_text;
    bit      record_order;

    always @(posedge clk) begin
        if (!rst_n) begin
            words_left = 0;
            fragments_seen = 0;
            words_seen = 0;
            fragment_events = 0;
            cyclic_events = 0;
            stall_events = 0;
            order_text = "";
        end else begin
            fragment_events += int'(event_fragment);
            cyclic_events += int'(event_cyclic);
            stall_events += int'(event_stall);
            if (merge_valid) begin
                if (words_seen == 0)
                    first_word_cycle = cycle;
                last_word_cycle = cycle;
                words_seen++;
                if (merge_sof) begin
                    if (words_left != 0) begin
                        $display("ERROR header with %0d payload words missing", words_left);
                        errors++;
                    end
                    if (expected.size() == 0) begin
                        $display("ERROR unexpected fragment %h", merge_data);
                        errors++;
                        words_left = 0;
                    end else begin
                        current = expected.pop_front();
                        if (merge_data != word_of(current, 0)) begin
                            $display("ERROR header %h, expected carrier %0d fragment %0d stamp %h",
                                     merge_data, current.carrier, current.serial, current.stamp);
                            errors++;
                        end
                        if (record_order)
                            order_text = {order_text, $sformatf(" %0d(c%0d)", merge_data[63:32], merge_data[26:25])};
                        words_left = current.length;
                        word_index = 1;
                        fragments_seen++;
                    end
                end else begin
                    if (words_left == 0) begin
                        $display("ERROR payload word %h outside a fragment", merge_data);
                        errors++;
                    end else begin
                        if (merge_data != word_of(current, word_index)) begin
                            $display("ERROR payload %h, expected %h", merge_data, word_of(current, word_index));
                            errors++;
                        end
                        words_left--;
                        word_index++;
                    end
                end
            end
        end
    end

    // Test set-up
    int serial [4];
    fragment_t all [$];

    task automatic add(int carrier, logic [31:0] stamp, int length, longint release_cycle);
        fragment_t f;
        f.carrier = carrier;
        f.serial = serial[carrier];
        f.stamp = stamp;
        f.length = length;
        f.release_cycle = release_cycle;
        serial[carrier]++;
        pending[carrier].push_back(f);
        all.push_back(f);
    endtask

    // expected order: wrapped timestamp from base, then carrier
    function automatic longint order_key(fragment_t f, logic [31:0] base);
        logic [31:0] distance = f.stamp - base;
        return {14'd0, distance, 2'(f.carrier), 16'(f.serial)};
    endfunction

    task automatic expect_sorted(logic [31:0] base);
        fragment_t sorted [$];
        foreach (all[i]) begin
            automatic int at = sorted.size();
            for (int j = 0; j < sorted.size(); j++) begin
                if (order_key(all[i], base) < order_key(sorted[j], base)) begin
                    at = j;
                    break;
                end
            end
            sorted.insert(at, all[i]);
        end
        expected = sorted;
    endtask

    task automatic begin_test();
        rst_n = 1'b0;
        for (int c = 0; c < 4; c++) begin
            pending[c].delete();
            serial[c] = 0;
        end
        all.delete();
        expected.delete();
        store_limited = 1'b0;
        record_order = 1'b0;
        header_gap = 1'b0;
        repeat (4) @(posedge clk);
    endtask

    task automatic run_test(string name, int limit);
        int total_words = 0;
        int fragments = all.size();
        foreach (all[i])
            total_words += all[i].length + 1;
        @(negedge clk);
        rst_n = 1'b1;
        for (int i = 0; i < limit && (expected.size() > 0 || words_left != 0); i++)
            @(posedge clk);
        repeat (4) @(posedge clk);
        if (expected.size() != 0 || words_seen != total_words) begin
            $display("ERROR %s: %0d fragments not seen, %0d of %0d words", name, expected.size(), words_seen, total_words);
            errors++;
        end
        if (fragment_events != fragments) begin
            $display("ERROR %s: %0d fragment events for %0d fragments", name, fragment_events, fragments);
            errors++;
        end
        $display("%s: %0d fragments, %0d words in %0d cycles, %0d stall and %0d cyclic events, errors %0d",
                 name, fragments_seen, words_seen, last_word_cycle - first_word_cycle + 1,
                 stall_events, cyclic_events, errors);
    endtask

    // Tests
    initial begin
        int seed = 1;
        logic [31:0] stamp;
        void'($value$plusargs("loop=%d", loop_cycles));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        credit_delay = loop_cycles - 3;
        $display("credit loop %0d cycles", loop_cycles);

        // timestamp order, ties to the lower carrier
        begin_test();
        for (int c = 0; c < 4; c++) begin
            stamp = 32'd5000;
            for (int k = 0; k < 40; k++) begin
                stamp = stamp + ($urandom % 12);
                add(c, stamp, 1 + ($urandom % 32), 0);
            end
        end
        expect_sorted(32'd5000);
        run_test("order", 20000);
        if (stall_events != 0 || cyclic_events != 0) begin
            $display("ERROR order: events without a cause");
            errors++;
        end

        // same, with the first payload word two cycles behind its header
        begin_test();
        for (int c = 0; c < 4; c++) begin
            stamp = 32'd9000;
            for (int k = 0; k < 40; k++) begin
                stamp = stamp + ($urandom % 6);
                add(c, stamp, 1 + ($urandom % 3), 0);
            end
        end
        expect_sorted(32'd9000);
        header_gap = 1'b1;
        run_test("order_gap", 20000);

        // two due fragments back to back into empty staging: the second
        // header arrives right behind the first fragment's last word and
        // must still go ahead of carrier 1
        for (int gap = 0; gap < 2; gap++) begin
            automatic string name = gap ? "behind_gap" : "behind";
            begin_test();
            add(0, 32'd2000, 1, 0);
            add(0, 32'd2001, 1, 0);
            add(1, 32'd2002, 1, 0);
            add(0, 32'd2003, 1, 0);
            expect_sorted(32'd2000);
            header_gap = gap[0];
            record_order = 1'b1;
            run_test(name, 200);
            $display("%s order:%s", name, order_text);
        end

        // carrier 1 chosen after a held cycle with its second header already
        // queued, which the next matrix does not hold yet
        begin_test();
        add(0, 32'd10, 1, 0);
        add(0, 32'd20, 1, 0);
        add(1, 32'd11, 1, 0);
        add(1, 32'd12, 1, 0);
        add(2, 32'd13, 1, 0);
        expect_sorted(32'd10);
        record_order = 1'b1;
        run_test("second_header", 200);
        $display("second_header order:%s", order_text);

        // review case R1
        begin_test();
        add(2, 32'd1000, 32, 0);
        add(3, 32'd1000, 32, 0);
        add(0, 32'd1001, 1, 0);
        add(0, 32'd1011, 1, 0);
        add(0, 32'd1021, 1, 0);
        add(0, 32'd1031, 1, 0);
        add(0, 32'd1041, 1, 0);
        add(1, 32'd1035, 1, 0);
        expected.push_back(all[0]);
        expected.push_back(all[1]);
        expected.push_back(all[2]);
        expected.push_back(all[3]);
        expected.push_back(all[4]);
        expected.push_back(all[5]);
        expected.push_back(all[7]);
        expected.push_back(all[6]);
        record_order = 1'b1;
        run_test("r1", 2000);
        $display("r1 order:%s", order_text);

        // same case, carrier 1 at 1045, so the header of 1041 must reach the
        // matrix within the credit loop
        begin_test();
        add(2, 32'd1000, 32, 0);
        add(3, 32'd1000, 32, 0);
        for (int k = 0; k < 5; k++)
            add(0, 32'd1001 + 32'(10 * k), 1, 0);
        add(1, 32'd1045, 1, 0);
        expect_sorted(32'd1000);
        record_order = 1'b1;
        run_test("r1_margin", 2000);
        $display("r1_margin order:%s", order_text);

        // back-to-back two-word fragments, every carrier backlogged
        begin_test();
        for (int c = 0; c < 4; c++)
            for (int k = 0; k < 50; k++)
                add(c, 32'd100 + 32'(4 * k + c), 1, 0);
        expect_sorted(32'd100);
        run_test("full", 2000);
        $display("FIGURE merge_words_per_cycle_backlogged %0.3f",
                 real'(words_seen) / real'(last_word_cycle - first_word_cycle + 1));
        if (words_seen != last_word_cycle - first_word_cycle + 1) begin
            $display("ERROR full: idle cycles between fragments");
            errors++;
        end

        // four carriers at 100 MHz, two-word fragments, 9.4 cycles apart
        begin_test();
        for (int k = 0; k < 200; k++)
            for (int c = 0; c < 4; c++)
                add(c, 32'd20 + 32'((94 * k) / 10 + 2 * c), 1, 20 + (94 * k) / 10 + 2 * c);
        expect_sorted(32'd20);
        run_test("rate", 4000);
        $display("FIGURE merge_load_at_full_rate %0.3f",
                 real'(words_seen) / real'(last_word_cycle - first_word_cycle + 1));

        // wrap across 0xFFFFFFFF
        begin_test();
        for (int c = 0; c < 4; c++) begin
            stamp = 32'hFFFFFF80 + 32'(3 * c);
            for (int k = 0; k < 30; k++) begin
                stamp = stamp + ($urandom % 10);
                add(c, stamp, 1 + ($urandom % 4), 0);
            end
        end
        expect_sorted(32'hFFFFFF80);
        run_test("wrap", 4000);

        // cyclic order, lowest valid carrier first
        begin_test();
        add(0, 32'h00000000, 1, 0);
        add(1, 32'h60000000, 1, 0);
        add(2, 32'hC0000000, 1, 0);
        expected.push_back(all[0]);
        expected.push_back(all[1]);
        expected.push_back(all[2]);
        run_test("cyclic", 200);
        if (cyclic_events != 1) begin
            $display("ERROR cyclic: %0d cyclic events", cyclic_events);
            errors++;
        end

        // frame store stalls
        begin_test();
        for (int c = 0; c < 4; c++) begin
            stamp = 32'd70000;
            for (int k = 0; k < 30; k++) begin
                stamp = stamp + ($urandom % 16);
                add(c, stamp, 1 + ($urandom % 32), 3 * k);
            end
        end
        expect_sorted(32'd70000);
        store_limited = 1'b1;
        run_test("stall", 40000);
        if (stall_events == 0) begin
            $display("ERROR stall: no stall events");
            errors++;
        end

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL with %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
