// 32-bit adder, carry select in 8-bit blocks
// The upper three blocks are summed for both carry-in values while block 0
// ripples, and the block carries then pick one sum per block. Block sums and
// carries are kept nets, so ABC sees them as boundaries and cannot remap the
// whole sum into one area-optimized ripple chain. The select is AND-OR rather
// than a mux to keep yosys from folding the two sums of a block into one adder.
module brx_carry_select_adder (
    input  wire [31:0] a,
    input  wire [31:0] b,
    input  wire        carry_in,
    output wire [31:0] sum
);

    (* keep *) wire [3:1] carry;

    assign {carry[1], sum[7:0]} = a[7:0] + b[7:0] + carry_in;

    genvar block;
    generate
        for (block = 1; block < 4; block = block + 1) begin : g_block
            // The top block's carry out is left unused. Trimming it to 8 bits
            // made ABC map a slower carry chain.
            /* verilator lint_off UNUSEDSIGNAL */
            (* keep *) wire [8:0] sum_zero;
            (* keep *) wire [8:0] sum_one;
            /* verilator lint_on UNUSEDSIGNAL */

            assign sum_zero = a[8*block +: 8] + b[8*block +: 8];
            assign sum_one = a[8*block +: 8] + b[8*block +: 8] + 9'd1;

            assign sum[8*block +: 8] = ({8{!carry[block]}} & sum_zero[7:0])
                                     | ({8{carry[block]}} & sum_one[7:0]);

            if (block < 3) begin : g_carry
                assign carry[block+1] = sum_zero[8] | (carry[block] & sum_one[8]);
            end
        end
    endgenerate

endmodule
