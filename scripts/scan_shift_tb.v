// Scan shift through the stitched netlist of the partition or, with BRX_TOP, of the top
`timescale 1ns/10ps
module scan_shift_tb;

    parameter FIRST_PORT = 0;
    parameter CYCLES = 1024;
    parameter PERIOD = 40.0;

    // length and polarity of each chain, as traced in the database
    parameter LENGTH0 = 0;
    parameter LENGTH1 = 0;
    parameter LENGTH2 = 0;
    parameter LENGTH3 = 0;
    parameter [3:0] INVERTED = 4'b0000;

    reg         core_clk = 1'b0;
    reg  [19:0] scan_in = 20'd0;
    wire [19:0] scan_out;

    always #(PERIOD / 2) core_clk = ~core_clk;

`ifdef BRX_TOP
    // rx_clkN and cfg_clk held low, because scan_mode selects core_clk at their muxes
    brx dut (
        .core_clk(core_clk),
        .core_rst_n(1'b1),
        .cfg_clk(1'b0),
        .cfg_rst_n(1'b1),
        .rx_clk0(1'b0),
        .rx_rst_n0(1'b1),
        .rx_data0(16'd0),
        .rx_frame0(1'b0),
        .rx_clk1(1'b0),
        .rx_rst_n1(1'b1),
        .rx_data1(16'd0),
        .rx_frame1(1'b0),
        .rx_clk2(1'b0),
        .rx_rst_n2(1'b1),
        .rx_data2(16'd0),
        .rx_frame2(1'b0),
        .rx_clk3(1'b0),
        .rx_rst_n3(1'b1),
        .rx_data3(16'd0),
        .rx_frame3(1'b0),
        .egr_valid(),
        .egr_ready(1'b1),
        .egr_data(),
        .egr_keep(),
        .egr_last(),
        .cfg_req(1'b0),
        .cfg_we(1'b0),
        .cfg_addr(12'd0),
        .cfg_wdata(32'd0),
        .cfg_ack(),
        .cfg_rdata(),
        .scan_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );
`else
    brx_carrier dut (
        .rx_clk(1'b0),
        .rx_rst_n(1'b1),
        .rx_data(16'd0),
        .rx_frame(1'b0),
        .out_valid(),
        .out_sof(),
        .out_data(),
        .out_credit(1'b0),
        .tb_time(32'd0),
        .dly_target(32'd0),
        .dly_target_valid(1'b0),
        .dly_max(),
        .dly_valid(),
        .reg_req(1'b0),
        .reg_we(1'b0),
        .reg_addr(8'd0),
        .reg_wdata(32'd0),
        .reg_ack(),
        .reg_rdata(),
        .core_clk(core_clk),
        .core_rst_n(1'b1),
        .scan_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in[3:0]),
        .scan_out(scan_out[3:0])
    );
    assign scan_out[19:4] = 16'd0;
`endif

    integer length [0:3];
    reg [CYCLES-1:0] sent [0:3];
    reg [CYCLES-1:0] seen [0:3];
    reg [CYCLES-1:0] unknown [0:3];
    reg [30:0] prbs [0:3];
    integer chain;
    integer cycle;
    integer delay;
    integer errors;
    integer failed;
    integer found;

    initial begin
        length[0] = LENGTH0;
        length[1] = LENGTH1;
        length[2] = LENGTH2;
        length[3] = LENGTH3;
        failed = 0;
        for (chain = 0; chain < 4; chain = chain + 1) begin
            if (length[chain] < 1 || length[chain] + 64 > CYCLES) begin
                $display("chain %0d: %0d cells, outside what the run covers", FIRST_PORT + chain, length[chain]);
                failed = 1;
            end
            prbs[chain] = 31'h1234567 * (chain + 1);
        end

        // Inputs change a quarter period before the rising edge, after the
        // falling edge, so that a falling-edge cell at the head of a chain
        // takes its bit in the same cycle as a rising-edge one would.
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge core_clk);
            #(PERIOD / 4);
            for (chain = 0; chain < 4; chain = chain + 1) begin
                seen[chain][cycle] = scan_out[FIRST_PORT + chain];
                unknown[chain][cycle] = (scan_out[FIRST_PORT + chain] !== 1'b0) && (scan_out[FIRST_PORT + chain] !== 1'b1);
                prbs[chain] = {prbs[chain][29:0], prbs[chain][30] ^ prbs[chain][27]};
                sent[chain][cycle] = prbs[chain][0];
                scan_in[FIRST_PORT + chain] = sent[chain][cycle];
            end
        end

        // compare scan_out at cycle n with scan_in at cycle n - length
        for (chain = 0; chain < 4; chain = chain + 1) begin
            errors = 0;
            for (cycle = length[chain]; cycle < CYCLES; cycle = cycle + 1) begin
                if (unknown[chain][cycle] || seen[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ INVERTED[chain])) begin
                    errors = errors + 1;
                end
            end

            // on a mismatch, look for the delay that the chain does give
            found = -1;
            if (errors) begin
                for (delay = 0; delay < CYCLES - 64 && found < 0; delay = delay + 1) begin
                    found = delay;
                    for (cycle = delay; cycle < CYCLES; cycle = cycle + 1) begin
                        if (unknown[chain][cycle] || seen[chain][cycle] !== (sent[chain][cycle - delay] ^ INVERTED[chain])) begin
                            found = -1;
                        end
                    end
                end
            end

            if (errors == 0) begin
                $display("chain %0d: pass, %0d cells, %0d bits back after exactly %0d cycles",
                         FIRST_PORT + chain, length[chain], CYCLES - length[chain], length[chain]);
            end else if (found >= 0) begin
                $display("chain %0d: FAIL, %0d of %0d bits wrong; the pattern comes back after %0d cycles, not %0d",
                         FIRST_PORT + chain, errors, CYCLES - length[chain], found, length[chain]);
                failed = 1;
            end else begin
                $display("chain %0d: FAIL, %0d of %0d bits wrong or unknown at any delay",
                         FIRST_PORT + chain, errors, CYCLES - length[chain]);
                failed = 1;
            end
        end

        if (failed) begin
            $display("SCAN SHIFT FAIL");
        end else begin
            $display("SCAN SHIFT PASS");
        end
        $finish;
    end

endmodule
