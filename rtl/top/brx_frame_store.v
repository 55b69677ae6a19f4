// Frame store: 2048 words in four banks, interleaved on address bits 1:0.
// The merge writes its output register straight into the bank of the write
// pointer. The egress read is issued while the egress has room, the store
// holds a word and the write does not take the same bank, so a read that
// meets a write waits one cycle and the two streams then stay apart. Each
// bank output is captured in its own register before the bank select.
module brx_frame_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    // write side, from the merge output register
    input  wire        merge_valid,
    input  wire [63:0] merge_data,
    output reg         fs_ready,
    output reg  [11:0] fs_level,

    // read side, to the egress
    input  wire        read_enable,
    output wire        read_issue,
    output reg         word_valid,
    output wire [63:0] word_data
);

    localparam [11:0] READY_LEVEL = 12'd2046;

    reg  [10:0] write_pointer;
    reg  [10:0] read_pointer;
    reg         holds_word;

    wire bank_conflict = merge_valid && (write_pointer[1:0] == read_pointer[1:0]);

    assign read_issue = read_enable && holds_word && !bank_conflict;

    // Pointers and level
    reg [11:0] level_next;

    always @(*) begin
        case ({merge_valid, read_issue})
            2'b10: level_next = fs_level + 12'd1;
            2'b01: level_next = fs_level - 12'd1;
            default: level_next = fs_level;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 11'd0;
            read_pointer <= 11'd0;
            fs_level <= 12'd0;
            holds_word <= 1'b0;
            fs_ready <= 1'b0;
        end else begin
            if (merge_valid) begin
                write_pointer <= write_pointer + 11'd1;
            end
            if (read_issue) begin
                read_pointer <= read_pointer + 11'd1;
            end
            fs_level <= level_next;
            holds_word <= (level_next != 12'd0);
            fs_ready <= (level_next <= READY_LEVEL);
        end
    end

    // Banks
    reg  [3:0]   capture_enable;
    wire [3:0]   bank_read;
    wire [255:0] captured;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : bank_slice
            wire        bank_write = merge_valid && (write_pointer[1:0] == bank);
            wire [63:0] rdata;
            wire        capture_clk;
            reg  [63:0] capture_data;

            assign bank_read[bank] = read_issue && (read_pointer[1:0] == bank);

            brx_sram_512x64 u_sram (
                .clk(clk),
                .enable(bank_write || bank_read[bank]),
                .write(bank_write),
                .addr(bank_write ? write_pointer[10:2] : read_pointer[10:2]),
                .wdata(merge_data),
                .rdata(rdata)
            );

            // Read capture, straight from the macro output
            brx_clock_gate u_capture_gate (
                .clk(clk),
                .enable(capture_enable[bank]),
                .test_enable(test_enable),
                .gated_clk(capture_clk)
            );

            always @(posedge capture_clk) begin
                capture_data <= rdata;
            end

            assign captured[64 * bank +: 64] = capture_data;
        end
    endgenerate

    // Bank select after capture
    reg [3:0] word_select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_enable <= 4'd0;
            word_select <= 4'd0;
            word_valid <= 1'b0;
        end else begin
            capture_enable <= bank_read;
            word_select <= capture_enable;
            word_valid <= |capture_enable;
        end
    end

    assign word_data = ({64{word_select[0]}} & captured[63:0])
                     | ({64{word_select[1]}} & captured[127:64])
                     | ({64{word_select[2]}} & captured[191:128])
                     | ({64{word_select[3]}} & captured[255:192]);

endmodule
