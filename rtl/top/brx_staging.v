// Staging buffer of one carrier, beside the merge.
// Words from the partition's output register go straight into eight entries,
// and the timestamps of the headers among them into a four-entry queue, since
// eight words hold at most four fragments. The merge pops a timestamp when it
// chooses that fragment and pops words as they move, so the queue head is
// always this carrier's candidate. Every popped word returns a credit, after
// eight credits granted out of reset, and two flags tell the merge when the
// head word or the word behind it has only just arrived.
module brx_staging (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    // partition output register, no register in front
    input  wire        in_valid,
    input  wire        in_sof,
    input  wire [63:0] in_data,
    output reg         credit,

    // words to the merge
    output wire        word_valid,
    output reg  [63:0] word_data,
    input  wire        word_pop,
    output wire        word_fresh,
    output wire        second_fresh,

    // header timestamps to the merge
    output wire        head_valid,
    output wire        head_more,
    output reg  [31:0] head_time,
    input  wire        time_pop
);

    // Word buffer
    reg  [2:0]   write_pointer;
    reg  [2:0]   read_pointer;
    reg  [3:0]   level;
    wire [511:0] entry;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_word
            wire       slot_clk;
            reg [63:0] word;

            brx_clock_gate u_gate (
                .clk(clk),
                .enable(in_valid && (write_pointer == slot)),
                .test_enable(test_enable),
                .gated_clk(slot_clk)
            );

            always @(posedge slot_clk) begin
                word <= in_data;
            end

            assign entry[64*slot +: 64] = word;
        end
    endgenerate

    always @(*) begin
        case (read_pointer)
            3'd0: word_data = entry[63:0];
            3'd1: word_data = entry[127:64];
            3'd2: word_data = entry[191:128];
            3'd3: word_data = entry[255:192];
            3'd4: word_data = entry[319:256];
            3'd5: word_data = entry[383:320];
            3'd6: word_data = entry[447:384];
            default: word_data = entry[511:448];
        endcase
    end

    assign word_valid = (level != 4'd0);

    // Arrival of the head word and of the word behind it
    reg written_one;
    reg written_two;

    assign word_fresh = (level == 4'd1) && written_one;
    assign second_fresh = (level == 4'd2) && written_one && written_two;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            level <= 4'd0;
            written_one <= 1'b0;
            written_two <= 1'b0;
        end else begin
            written_one <= in_valid;
            written_two <= written_one;
            if (in_valid) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (word_pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            level <= level + {3'd0, in_valid} - {3'd0, word_pop};
        end
    end

    // Timestamp queue
    reg  [1:0]   time_write_pointer;
    reg  [1:0]   time_read_pointer;
    reg  [2:0]   time_level;
    wire [127:0] time_entry;
    wire         time_push = in_valid && in_sof;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_time
            wire       slot_clk;
            reg [31:0] stamp;

            brx_clock_gate u_gate (
                .clk(clk),
                .enable(time_push && (time_write_pointer == slot)),
                .test_enable(test_enable),
                .gated_clk(slot_clk)
            );

            always @(posedge slot_clk) begin
                stamp <= in_data[63:32];
            end

            assign time_entry[32*slot +: 32] = stamp;
        end
    endgenerate

    always @(*) begin
        case (time_read_pointer)
            2'd0: head_time = time_entry[31:0];
            2'd1: head_time = time_entry[63:32];
            2'd2: head_time = time_entry[95:64];
            default: head_time = time_entry[127:96];
        endcase
    end

    assign head_valid = (time_level != 3'd0);
    assign head_more = (time_level > 3'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_write_pointer <= 2'd0;
            time_read_pointer <= 2'd0;
            time_level <= 3'd0;
        end else begin
            if (time_push) begin
                time_write_pointer <= time_write_pointer + 2'd1;
            end
            if (time_pop) begin
                time_read_pointer <= time_read_pointer + 2'd1;
            end
            time_level <= time_level + {2'd0, time_push} - {2'd0, time_pop};
        end
    end

    // Credits
    // A pop that meets one of the initial grants is returned first and the
    // grant slips by a cycle, so the partition never holds more than eight.
    reg [3:0] grants_left;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit <= 1'b0;
            grants_left <= 4'd8;
        end else begin
            credit <= word_pop || (grants_left != 4'd0);
            if (!word_pop && (grants_left != 4'd0)) begin
                grants_left <= grants_left - 4'd1;
            end
        end
    end

endmodule
