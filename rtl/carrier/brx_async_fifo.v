// Eight-entry asynchronous FIFO of 17-bit beats from the carrier clock into the core clock.
// Every write-clock edge stores one beat while write_armed is high, unless the FIFO is full, in
// which case the beat is lost, and so is every beat after it up to the next frame strobe (bit 16).
// The pointers cross as Gray code through two-flop synchronizers, and the read side moves one
// beat per cycle into its output register whenever the FIFO is not empty.
module brx_async_fifo (
    input  wire        write_clk,
    input  wire        write_rst_n,
    input  wire [16:0] write_beat,
    input  wire        write_armed,
    input  wire        read_clk,
    input  wire        read_rst_n,
    input  wire        test_enable,
    output reg         read_valid,
    output reg  [16:0] read_beat
);

    reg  [3:0]   write_gray;
    reg  [3:0]   read_binary;
    reg  [3:0]   read_gray;
    wire [3:0]   write_gray_synced;
    wire [3:0]   read_gray_synced;
    wire [135:0] storage;

    // write side
    // The write side leaves reset on core_clk, so a carrier clock edge may
    // meet the release. Only the Gray pointer's bit 0 can change on the first
    // edge after it, and the binary count is decoded from the Gray register,
    // so the pointer either steps or stays and never splits.
    wire [3:0] write_binary = {write_gray[3],
                               write_gray[3] ^ write_gray[2],
                               write_gray[3] ^ write_gray[2] ^ write_gray[1],
                               write_gray[3] ^ write_gray[2] ^ write_gray[1] ^ write_gray[0]};
    wire [3:0] write_binary_next = write_binary + 4'd1;
    wire       full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
    wire       strobe = write_beat[16];
    reg        discarding;
    wire       write_enable = write_armed & ~full & (~discarding | strobe);
    wire [7:0] write_select = 8'd1 << write_binary[2:0];

    // After a lost beat, nothing more is stored until a strobe. The full flag
    // sees the read side two write-clock edges late, and the carrier's clock
    // stops between fragments, so the next fragment's strobe can be lost too.
    // Its other beats would then be spliced onto the cut fragment.
    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            discarding <= 1'b0;
        end else if (full) begin
            discarding <= 1'b1;
        end else if (strobe) begin
            discarding <= 1'b0;
        end
    end

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_gray <= 4'd0;
        end else if (write_enable) begin
            write_gray <= write_binary_next ^ {1'b0, write_binary_next[3:1]};
        end
    end

    // storage, one gated bank per entry
    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : bank
            wire       entry_clk;
            reg [16:0] value;

            brx_clock_gate u_gate (
                .clk(write_clk),
                .enable(write_enable & write_select[entry]),
                .test_enable(test_enable),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= write_beat;
            end

            assign storage[entry*17 +: 17] = value;
        end
    endgenerate

    // pointer crossings
    brx_sync #(
        .WIDTH(4)
    ) u_read_pointer_sync (
        .clk(write_clk),
        .rst_n(write_rst_n),
        .d(read_gray),
        .q(read_gray_synced)
    );

    brx_sync #(
        .WIDTH(4)
    ) u_write_pointer_sync (
        .clk(read_clk),
        .rst_n(read_rst_n),
        .d(write_gray),
        .q(write_gray_synced)
    );

    // read side
    wire [3:0] read_binary_next = read_binary + 4'd1;
    wire       empty = (read_gray == write_gray_synced);

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= 4'd0;
            read_gray <= 4'd0;
            read_valid <= 1'b0;
        end else begin
            read_valid <= ~empty;
            if (!empty) begin
                read_binary <= read_binary_next;
                read_gray <= read_binary_next ^ {1'b0, read_binary_next[3:1]};
            end
        end
    end

    // read select as an AND-OR tree; the entry is stable once its pointer has crossed
    reg [16:0] read_word;
    integer    index;

    always @(*) begin
        read_word = 17'd0;
        for (index = 0; index < 8; index = index + 1) begin
            read_word = read_word | (storage[index*17 +: 17] & {17{read_binary[2:0] == index[2:0]}});
        end
    end

    always @(posedge read_clk) begin
        read_beat <= read_word;
    end

endmodule
