// SRAM that may return any word on every read
module brx_sram_512x64 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [8:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    (* anyseq *) reg [63:0] any_word;

    assign rdata = any_word;

endmodule
