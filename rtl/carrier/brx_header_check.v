// Header CRC check. A header whose CRC-8 (polynomial 0x07, initial value 0, bits 63 down to 8)
// differs from bits 7:0 is dropped and counted, and so is everything the gearbox sends for its
// fragment up to the next header.
module brx_header_check (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        word_valid,
    input  wire        word_sof,
    input  wire        word_last,
    input  wire [63:0] word_data,
    input  wire        cut_short,
    input  wire        reset_drop,
    input  wire        length_error,
    output reg         out_valid,
    output reg         out_sof,
    output reg         out_last,
    output reg  [63:0] out_data,
    output reg         out_cut_short,
    output reg         out_reset_drop,
    output reg         out_length_error,
    output reg         crc_error
);

    function [7:0] crc8;
        input [55:0] bits;
        integer      position;
        reg   [7:0]  remainder;
        begin
            remainder = 8'h00;
            for (position = 55; position >= 0; position = position - 1) begin
                if (remainder[7] ^ bits[position])
                    remainder = {remainder[6:0], 1'b0} ^ 8'h07;
                else
                    remainder = {remainder[6:0], 1'b0};
            end
            crc8 = remainder;
        end
    endfunction

    wire header = word_valid & word_sof;
    wire crc_match = (crc8(word_data[63:8]) == word_data[7:0]);
    reg  dropping;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropping <= 1'b1;
            out_valid <= 1'b0;
            out_sof <= 1'b0;
            out_last <= 1'b0;
            out_cut_short <= 1'b0;
            out_reset_drop <= 1'b0;
            out_length_error <= 1'b0;
            crc_error <= 1'b0;
        end else begin
            if (header)
                dropping <= ~crc_match;
            out_valid <= word_valid & (header ? crc_match : ~dropping);
            out_sof <= word_sof;
            out_last <= word_last;
            out_cut_short <= cut_short & ~dropping;
            out_reset_drop <= reset_drop & ~dropping;
            out_length_error <= length_error & ~dropping;
            crc_error <= header & ~crc_match;
        end
    end

    always @(posedge clk) begin
        out_data <= word_data;
    end

endmodule
