// Delay line of one carrier: 1024 words in two SRAM banks interleaved on
// address bit 0, used as a circular buffer of whole fragments. Words are
// written as they arrive, through a two-word write buffer that lets reads
// go first, and the commit pointer moves past a fragment only when its last
// word is in the SRAM. The read side sees committed words only, so a
// fragment dropped at its header, cut short or aborted leaves nothing.
module brx_delay_line (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire        frag_valid,
    input  wire        frag_sof,
    input  wire        frag_last,
    input  wire [63:0] frag_data,
    input  wire        frag_abort,

    input  wire        read_word,
    input  wire        read_pair,
    input  wire        read_skip,
    input  wire [4:0]  skip_length,
    output wire        head_ready,
    output wire        pair_ready,
    output wire [63:0] read_data,
    output wire [63:0] read_header,

    output reg  [10:0] line_level,
    output reg         event_written,
    output reg         event_line_full
);

    // pointers carry a wrap bit above the 10-bit word address
    reg  [10:0] write_ptr;
    reg  [10:0] open_start;
    reg         frag_open;
    reg  [10:0] space;
    reg  [10:0] commit_ptr;
    reg  [10:0] read_ptr;
    reg  [10:0] read_next;

    // header placement and fit
    wire [10:0] header_ptr = frag_open ? open_start : write_ptr;
    wire [5:0]  frag_words = {1'b0, frag_data[31:27]} + 6'd2;
    wire        frag_fits = ({5'd0, frag_words} <= space);
    wire        take_header = frag_valid & frag_sof & frag_fits;
    wire        drop_header = frag_valid & frag_sof & ~frag_fits;
    wire        take_word = frag_valid & ~frag_sof & frag_open & ~frag_abort;
    wire        buffer_push = take_header | take_word;
    wire [10:0] push_ptr = frag_sof ? header_ptr : write_ptr;
    wire        push_last = ~frag_sof & frag_last;

    // An abort, or a header while a fragment is open, rewinds to the open
    // header. Its words already in the write buffer still go to the SRAM, which
    // is harmless because they lie beyond the commit pointer in free space.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 11'd0;
            open_start <= 11'd0;
            frag_open <= 1'b0;
        end else if (take_header) begin
            write_ptr <= header_ptr + 11'd1;
            open_start <= header_ptr;
            frag_open <= 1'b1;
        end else if (drop_header | frag_abort) begin
            write_ptr <= header_ptr;
            frag_open <= 1'b0;
        end else if (take_word) begin
            write_ptr <= write_ptr + 11'd1;
            frag_open <= ~frag_last;
        end
    end

    // The free space is registered. It lags the pointers by one cycle, which
    // is safe because a header never follows a word within three cycles and the
    // read pointer only moves forward.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            space <= 11'd1024;
            line_level <= 11'd0;
            event_line_full <= 1'b0;
        end else begin
            space <= 11'd1024 - (header_ptr - read_ptr);
            line_level <= write_ptr - read_ptr;
            event_line_full <= drop_header;
        end
    end

    // write buffer
    reg  [1:0]  slot_valid;
    reg         slot_in;
    reg         slot_out;
    wire [75:0] slot_entry [0:1];

    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
            wire slot_clk;
            reg  [75:0] entry;

            brx_clock_gate u_gate (
                .clk(clk),
                .enable(buffer_push & (slot_in == slot)),
                .test_enable(test_enable),
                .gated_clk(slot_clk)
            );

            always @(posedge slot_clk) begin
                entry <= {push_last, push_ptr, frag_data};
            end

            assign slot_entry[slot] = entry;
        end
    endgenerate

    wire [75:0] head_entry = slot_entry[slot_out];
    wire        head_valid = slot_valid[slot_out];
    wire        head_last = head_entry[75];
    wire [10:0] head_ptr = head_entry[74:64];
    wire [63:0] head_data = head_entry[63:0];

    // bank access, reads first
    wire [1:0] bank_read;
    wire [1:0] bank_write;
    wire [8:0] read_row0 = read_ptr[0] ? read_next[9:1] : read_ptr[9:1];
    wire [8:0] read_row1 = read_ptr[0] ? read_ptr[9:1] : read_next[9:1];

    assign bank_read[0] = read_pair | (read_word & ~read_ptr[0]);
    assign bank_read[1] = read_pair | (read_word & read_ptr[0]);
    assign bank_write[0] = head_valid & ~head_ptr[0] & ~bank_read[0];
    assign bank_write[1] = head_valid & head_ptr[0] & ~bank_read[1];

    wire buffer_pop = bank_write[0] | bank_write[1];
    wire commit = buffer_pop & head_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 2'b00;
            slot_in <= 1'b0;
            slot_out <= 1'b0;
        end else begin
            if (buffer_push) begin
                slot_in <= ~slot_in;
            end
            if (buffer_pop) begin
                slot_out <= ~slot_out;
            end
            if (buffer_pop) begin
                slot_valid[slot_out] <= 1'b0;
            end
            if (buffer_push) begin
                slot_valid[slot_in] <= 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_ptr <= 11'd0;
            event_written <= 1'b0;
        end else begin
            if (commit) begin
                commit_ptr <= head_ptr + 11'd1;
            end
            event_written <= commit;
        end
    end

    // SRAM banks
    wire [63:0] bank_data0;
    wire [63:0] bank_data1;

    brx_sram_512x64 u_bank0 (
        .clk(clk),
        .enable(bank_read[0] | bank_write[0]),
        .write(bank_write[0]),
        .addr(bank_read[0] ? read_row0 : head_ptr[9:1]),
        .wdata(head_data),
        .rdata(bank_data0)
    );

    brx_sram_512x64 u_bank1 (
        .clk(clk),
        .enable(bank_read[1] | bank_write[1]),
        .write(bank_write[1]),
        .addr(bank_read[1] ? read_row1 : head_ptr[9:1]),
        .wdata(head_data),
        .rdata(bank_data1)
    );

    // Read capture rows take the SRAM outputs with no logic in front, because
    // the access time leaves about 1 ns of the cycle at the slow corner.
    reg [63:0] capture0;
    reg [63:0] capture1;

    always @(posedge clk) begin
        capture0 <= bank_data0;
        capture1 <= bank_data1;
    end

    // bank of the word at the read pointer, and of the header read with it
    reg issued_bank;
    reg issued_header_bank;
    reg captured_bank;
    reg captured_header_bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_bank <= 1'b0;
            issued_header_bank <= 1'b0;
            captured_bank <= 1'b0;
            captured_header_bank <= 1'b0;
        end else begin
            issued_bank <= read_ptr[0];
            issued_header_bank <= read_ptr[0] ^ read_pair;
            captured_bank <= issued_bank;
            captured_header_bank <= issued_header_bank;
        end
    end

    assign read_data = captured_bank ? capture1 : capture0;
    assign read_header = captured_header_bank ? capture1 : capture0;

    // read pointer
    reg  [10:0] read_ptr_d;
    wire [10:0] read_after_pair = read_next + 11'd1;
    wire [10:0] read_after_skip = read_next + {6'd0, skip_length};

    always @(*) begin
        if (read_skip) begin
            read_ptr_d = read_after_skip;
        end else if (read_pair) begin
            read_ptr_d = read_after_pair;
        end else if (read_word) begin
            read_ptr_d = read_next;
        end else begin
            read_ptr_d = read_ptr;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ptr <= 11'd0;
            read_next <= 11'd1;
        end else begin
            read_ptr <= read_ptr_d;
            read_next <= read_ptr_d + 11'd1;
        end
    end

    assign head_ready = (commit_ptr != read_ptr);
    assign pair_ready = (commit_ptr != read_next);

endmodule
