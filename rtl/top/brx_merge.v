// Timestamp-ordered merge of the four staging buffers.
// A compare stage registers the six wrapped comparisons between the carriers'
// queue heads, with their valid bits, as an order matrix. The choice, made in
// the cycle in which the current fragment's last word moves, takes only that
// matrix, the valid bits and the one-hot select, pops the winner's timestamp,
// and the winner's header moves in the next cycle. With nothing in progress
// the header moves in the cycle of the choice itself. The choice is held for
// a cycle or two while the carrier just forwarded may hold a header that came
// right behind its last word and is not yet in the matrix.
module brx_merge (
    input  wire         clk,
    input  wire         rst_n,

    // staging buffers, carrier N on bit N
    input  wire [3:0]   word_valid,
    input  wire [255:0] word_data,
    output wire [3:0]   word_pop,
    input  wire [3:0]   word_fresh,
    input  wire [3:0]   second_fresh,
    input  wire [3:0]   head_valid,
    input  wire [3:0]   head_more,
    input  wire [127:0] head_time,
    output wire [3:0]   time_pop,

    // frame store
    input  wire         fs_ready,
    output reg          merge_valid,
    output reg          merge_sof,
    output reg  [63:0]  merge_data,

    // events
    output reg          event_fragment,
    output reg          event_cyclic,
    output reg          event_stall
);

    // a is always the lower carrier number, and b goes first only when
    // signed(b - a) < 0. One compare per pair, so a tie goes to a, and only
    // the sign bit is needed.
    function ahead;
        input [31:0] a;
        input [31:0] b;
        reg [31:0] difference;
        begin
            difference = b - a;
            ahead = !difference[31];
        end
    endfunction

    wire [31:0] time0 = head_time[31:0];
    wire [31:0] time1 = head_time[63:32];
    wire [31:0] time2 = head_time[95:64];
    wire [31:0] time3 = head_time[127:96];

    // Compare stage
    // order[0] 0 ahead of 1, [1] 0 of 2, [2] 0 of 3, [3] 1 of 2, [4] 1 of 3,
    // [5] 2 of 3. A head popped in this cycle is left out of the next
    // matrix, because it has just been chosen.
    reg  [5:0] order;
    reg  [3:0] candidate;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order <= 6'd0;
            candidate <= 4'd0;
        end else begin
            order[0] <= ahead(time0, time1);
            order[1] <= ahead(time0, time2);
            order[2] <= ahead(time0, time3);
            order[3] <= ahead(time1, time2);
            order[4] <= ahead(time1, time3);
            order[5] <= ahead(time2, time3);
            candidate <= head_valid & ~time_pop;
        end
    end

    // Choice
    wire [3:0] strict;

    assign strict[0] = candidate[0] && (!candidate[1] || order[0]) && (!candidate[2] || order[1]) && (!candidate[3] || order[2]);
    assign strict[1] = candidate[1] && (!candidate[0] || !order[0]) && (!candidate[2] || order[3]) && (!candidate[3] || order[4]);
    assign strict[2] = candidate[2] && (!candidate[0] || !order[1]) && (!candidate[1] || !order[3]) && (!candidate[3] || order[5]);
    assign strict[3] = candidate[3] && (!candidate[0] || !order[2]) && (!candidate[1] || !order[4]) && (!candidate[2] || !order[5]);

    wire       any_candidate = (candidate != 4'd0);
    wire       cyclic = any_candidate && (strict == 4'd0);
    wire [3:0] lowest = candidate & (~candidate + 4'd1);
    wire [3:0] winner = strict | ({4{cyclic}} & lowest);

    // Fragment in progress
    reg        active;
    reg  [3:0] select;
    reg        header_next;
    reg        last_next;
    reg  [4:0] remaining;
    reg        watch;
    reg        recheck;

    wire       available = ((select & word_valid) != 4'd0);
    wire       move = active && fs_ready && available;
    wire       ending = move && !header_next && last_next;

    // Hold the choice while the word right behind the last one may be a
    // header that the matrix has not seen. At the last word that is the case
    // when the last word or the word behind it arrived in the previous cycle,
    // and one cycle later when the last word had just arrived and another
    // word followed it at once. After a choice that moved a header at once
    // while a second header of that carrier was queued, the next matrix
    // still lacks that second header, so one more cycle is held.
    wire       fresh_word = ((select & word_fresh) != 4'd0);
    wire       fresh_second = ((select & second_fresh) != 4'd0);
    wire       hidden = ending ? (fresh_word || fresh_second) : (watch && fresh_word);
    wire       blocked = hidden || recheck;

    wire       choose = (ending || !active) && any_candidate && !blocked;
    wire       fast = !active && fs_ready && any_candidate && !blocked;
    wire       header_move = (move && header_next) || fast;
    wire [3:0] pop = ({4{move}} & select) | ({4{fast}} & winner);

    assign word_pop = pop;
    assign time_pop = {4{choose}} & winner;

    wire [63:0] word = ({64{pop[0]}} & word_data[63:0])
                     | ({64{pop[1]}} & word_data[127:64])
                     | ({64{pop[2]}} & word_data[191:128])
                     | ({64{pop[3]}} & word_data[255:192]);
    wire [4:0]  length = word[31:27];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            select <= 4'd0;
            header_next <= 1'b0;
            last_next <= 1'b0;
            remaining <= 5'd0;
            watch <= 1'b0;
            recheck <= 1'b0;
        end else begin
            watch <= ending && fresh_word;
            recheck <= fast && ((winner & head_more) != 4'd0);

            if (choose) begin
                active <= 1'b1;
                select <= winner;
                header_next <= !fast;
            end else if (ending) begin
                active <= 1'b0;
            end else if (move) begin
                header_next <= 1'b0;
            end

            if (header_move) begin
                remaining <= length;
                last_next <= (length == 5'd0);
            end else if (move) begin
                remaining <= remaining - 5'd1;
                last_next <= (remaining == 5'd1);
            end
        end
    end

    // Output register and events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
            merge_sof <= 1'b0;
            event_fragment <= 1'b0;
            event_cyclic <= 1'b0;
            event_stall <= 1'b0;
        end else begin
            merge_valid <= (pop != 4'd0);
            merge_sof <= header_move;
            event_fragment <= header_move;
            event_cyclic <= choose && cyclic;
            event_stall <= !fs_ready && (active ? available : (any_candidate && !blocked));
        end
    end

    always @(posedge clk) begin
        merge_data <= word;
    end

endmodule
