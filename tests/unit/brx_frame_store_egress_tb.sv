// Frame store and egress together, fed as the merge would feed them
`timescale 1ns/1ps
module brx_frame_store_egress_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4.255 clk = ~clk;

    // merge side
    reg         merge_valid = 1'b0;
    reg  [63:0] merge_data = 64'd0;
    wire        fs_ready;
    wire [11:0] fs_level;

    // store to egress
    wire        read_enable;
    wire        read_issue;
    wire        word_valid;
    wire [63:0] word_data;

    // switch side
    reg         egr_ready = 1'b1;
    wire        egr_valid;
    wire [63:0] egr_data;
    wire [7:0]  egr_keep;
    wire        egr_last;
    wire        event_packet;
    wire        event_aborted;
    wire        event_discarded;

    brx_frame_store u_store (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(1'b0),
        .merge_valid(merge_valid),
        .merge_data(merge_data),
        .fs_ready(fs_ready),
        .fs_level(fs_level),
        .read_enable(read_enable),
        .read_issue(read_issue),
        .word_valid(word_valid),
        .word_data(word_data)
    );

    brx_egress u_egress (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(1'b0),
        .read_enable(read_enable),
        .read_issue(read_issue),
        .word_valid(word_valid),
        .word_data(word_data),
        .egr_valid(egr_valid),
        .egr_ready(egr_ready),
        .egr_data(egr_data),
        .egr_keep(egr_keep),
        .egr_last(egr_last),
        .event_packet(event_packet),
        .event_aborted(event_aborted),
        .event_discarded(event_discarded)
    );

    integer errors = 0;
    integer merge_rate = 100;
    integer ready_rate = 100;

    // words for the merge, and what egress must send
    logic [63:0] stream[$];
    logic [72:0] expected[$];

    // reference of the sequence check
    integer model_open = 0;
    integer model_expected = 0;
    integer expect_packets = 0;
    integer expect_aborted = 0;
    integer expect_discarded = 0;
    integer fragment_count = 0;

    task automatic add_fragment(input bit sop, input int index, input bit eop, input int words,
                                input int last_bytes, input bit lost);
        logic [63:0] header;
        logic [63:0] word;
        logic [7:0]  keep;
        bit          start;
        bit          follows;
        bit          send;
        fragment_count = fragment_count + 1;
        header = {32'(fragment_count * 1000), 5'(words - 1), eop, 3'(last_bytes), sop, 6'(index), 16'h0000};
        start = sop && index == 0;
        follows = !sop && index == model_expected;
        send = start || (model_open != 0 && follows);
        if (!lost) begin
            stream.push_back(header);
            if (model_open != 0 && !follows) begin
                expected.push_back({1'b1, 8'h00, 64'd0});
                expect_aborted = expect_aborted + 1;
            end
            if (!send) begin
                expect_discarded = expect_discarded + 1;
            end
            if (send && eop) begin
                expect_packets = expect_packets + 1;
            end
        end
        for (int w = 0; w < words; w = w + 1) begin
            word = {16'(fragment_count), 8'(w), 8'h5A, 32'($urandom)};
            keep = (w == words - 1 && eop) ? (8'hFF >> (7 - last_bytes)) : 8'hFF;
            if (!lost) begin
                stream.push_back(word);
                if (send) begin
                    expected.push_back({(w == words - 1) && eop, keep, word});
                end
            end
        end
        if (!lost) begin
            model_open = send && !eop;
            model_expected = index + 1;
        end
    endtask

    // A packet of count fragments; lose_mask bit i drops fragment i on the way
    task automatic add_packet(input int count, input int lose_mask);
        for (int f = 0; f < count; f = f + 1) begin
            add_fragment(f == 0, f, f == count - 1, 1 + ($urandom % 32), $urandom % 8, lose_mask[f]);
        end
    endtask

    // Merge: writes only in a cycle after one with fs_ready high
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
        end else if (fs_ready && stream.size() > 0 && ($urandom % 100) < merge_rate) begin
            merge_valid <= 1'b1;
            merge_data <= stream.pop_front();
        end else begin
            merge_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        egr_ready <= ($urandom % 100) < ready_rate;
    end

    // Latency from the merge output register to the egress register, taken
    // on every payload word by matching it with the stream written
    logic [63:0] written_data[$];
    integer      written_cycle[$];
    integer      cycle = 0;
    integer      latency_min = 1000;
    integer      latency_max = 0;
    integer      latency;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && merge_valid) begin
            written_data.push_back(merge_data);
            written_cycle.push_back(cycle);
        end
        if (rst_n && egr_valid && egr_ready && egr_keep != 8'h00) begin
            while (written_data.size() > 0 && written_data[0] != egr_data) begin
                void'(written_data.pop_front());
                void'(written_cycle.pop_front());
            end
            if (written_data.size() > 0) begin
                latency = cycle - written_cycle[0];
                if (latency < latency_min) latency_min = latency;
                if (latency > latency_max) latency_max = latency;
                void'(written_data.pop_front());
                void'(written_cycle.pop_front());
            end
        end
        if (!rst_n) begin
            written_data.delete();
            written_cycle.delete();
        end
    end

    // Switch: compare every transfer, and check that a held word holds
    logic [73:0] held;
    logic [72:0] want;
    bit          holding = 0;
    integer      transfers = 0;
    integer      seen_packets = 0;
    integer      seen_aborted = 0;
    integer      seen_discarded = 0;
    integer      conflicts = 0;
    integer      max_level = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (holding && {egr_valid, egr_last, egr_keep, egr_data} != held) begin
                $display("ERROR %0t: output changed while not ready", $time);
                errors = errors + 1;
            end
            holding = egr_valid && !egr_ready;
            held = {egr_valid, egr_last, egr_keep, egr_data};
            if (egr_valid && egr_ready) begin
                transfers = transfers + 1;
                if (expected.size() == 0) begin
                    $display("ERROR %0t: unexpected word %h", $time, egr_data);
                    errors = errors + 1;
                end else begin
                    want = expected.pop_front();
                    if ({egr_last, egr_keep, egr_data} != want) begin
                        $display("ERROR %0t: got %b %h %h, expected %b %h %h", $time, egr_last, egr_keep, egr_data,
                                 want[72], want[71:64], want[63:0]);
                        errors = errors + 1;
                    end
                end
            end
            if (event_packet) seen_packets = seen_packets + 1;
            if (event_aborted) seen_aborted = seen_aborted + 1;
            if (event_discarded) seen_discarded = seen_discarded + 1;
            if (u_store.bank_conflict && u_store.read_enable && u_store.holds_word) conflicts = conflicts + 1;
            if (fs_level > max_level) max_level = fs_level;
            if (merge_valid && fs_level == 12'd2048) begin
                $display("ERROR %0t: write into a full store", $time);
                errors = errors + 1;
            end
        end else begin
            holding = 0;
        end
    end

    task automatic drain(input int limit);
        int cycles;
        cycles = 0;
        while ((stream.size() > 0 || expected.size() > 0) && cycles < limit) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        if (stream.size() > 0 || expected.size() > 0) begin
            $display("ERROR: drain timed out with %0d words to write and %0d to receive", stream.size(), expected.size());
            errors = errors + 1;
        end
        repeat (8) @(posedge clk);
    endtask

    task automatic check_events(input string phase);
        if (seen_packets != expect_packets || seen_aborted != expect_aborted || seen_discarded != expect_discarded) begin
            $display("ERROR %s: events packet %0d/%0d aborted %0d/%0d discarded %0d/%0d", phase,
                     seen_packets, expect_packets, seen_aborted, expect_aborted, seen_discarded, expect_discarded);
            errors = errors + 1;
        end
        $display("%s: packets %0d aborted %0d discarded %0d, %0d transfers, %0d conflicts, level up to %0d",
                 phase, seen_packets, seen_aborted, seen_discarded, transfers, conflicts, max_level);
    endtask

    integer first_fragment;
    integer gaps;
    integer cycles;

    initial begin
        repeat (5) @(posedge clk);
        if (egr_valid !== 1'b0) begin
            $display("ERROR: egr_valid not low in reset");
            errors = errors + 1;
        end
        rst_n = 1'b1;

        // clean traffic, switch always ready
        for (int p = 0; p < 30; p = p + 1) add_packet(1 + ($urandom % 3), 0);
        drain(20000);
        check_events("clean");
        $display("clean: latency from merge register to egress register %0d to %0d cycles", latency_min, latency_max);
        if (latency_min != 4) begin
            $display("ERROR: shortest latency %0d, expected 4", latency_min);
            errors = errors + 1;
        end

        // backpressure
        ready_rate = 40;
        for (int p = 0; p < 40; p = p + 1) add_packet(1 + ($urandom % 4), 0);
        drain(40000);
        check_events("backpressure");

        // lost fragments: middle, first, last, and a lost start followed by
        // fragments of the same packet
        ready_rate = 70;
        add_packet(3, 3'b010);
        add_packet(2, 2'b01);
        add_packet(3, 3'b100);
        add_packet(1, 0);
        add_packet(4, 4'b0001);
        add_packet(4, 4'b0100);
        add_packet(2, 0);
        for (int p = 0; p < 20; p = p + 1) add_packet(1 + ($urandom % 4), $urandom % 16);
        add_packet(1, 0);
        drain(40000);
        check_events("gaps");

        // fill the store, then drain it with the switch always ready; with a
        // backlog, only the header read of each fragment may leave a gap
        ready_rate = 0;
        first_fragment = fragment_count;
        while (stream.size() < 2600) add_packet(1 + ($urandom % 3), 0);
        repeat (3000) @(posedge clk);
        if (fs_ready !== 1'b0 || fs_level < 12'd2044) begin
            $display("ERROR: store not full (level %0d, ready %b)", fs_level, fs_ready);
            errors = errors + 1;
        end
        ready_rate = 100;
        cycles = 0;
        gaps = 0;
        while (expected.size() > 0 && cycles < 20000) begin
            @(posedge clk);
            cycles = cycles + 1;
            if (egr_ready && !egr_valid) gaps = gaps + 1;
        end
        $display("full: %0d fragments drained in %0d cycles with %0d gaps", fragment_count - first_fragment, cycles, gaps);
        if (gaps > fragment_count - first_fragment + 4) begin
            $display("ERROR: more gaps than fragment headers");
            errors = errors + 1;
        end
        drain(10000);
        check_events("full");

        if (conflicts == 0) begin
            $display("ERROR: no bank conflict was exercised");
            errors = errors + 1;
        end

        // reset in mid-traffic
        ready_rate = 30;
        for (int p = 0; p < 10; p = p + 1) add_packet(2, 0);
        repeat (150) @(posedge clk);
        #1 rst_n = 1'b0;
        #1;
        if (egr_valid !== 1'b0 || fs_level !== 12'd0) begin
            $display("ERROR: reset did not clear egress at once");
            errors = errors + 1;
        end
        stream.delete();
        expected.delete();
        model_open = 0;
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        ready_rate = 100;
        add_packet(2, 0);
        drain(2000);

        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
