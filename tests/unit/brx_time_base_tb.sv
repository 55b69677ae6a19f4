// Time base, release target and broadcast
`timescale 1ns/1ps
module brx_time_base_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4.255 clk = ~clk;

    reg          cfg_target_auto = 1'b1;
    reg  [3:0]   cfg_carrier_enable = 4'hF;
    reg  [31:0]  cfg_guard = 32'd16;
    reg  [31:0]  cfg_target_manual = 32'd0;
    reg  [31:0]  cfg_hold_span = 32'd4096;
    reg  [127:0] dly_max = 128'd0;
    reg  [3:0]   dly_valid = 4'd0;
    wire [127:0] bcast_tb_time;
    wire [127:0] bcast_dly_target;
    wire [3:0]   bcast_dly_target_valid;
    wire [31:0]  tb_time_local;
    wire [31:0]  dly_target_local;
    wire         dly_target_valid_local;

    brx_time_base u_time_base (
        .clk(clk),
        .rst_n(rst_n),
        .cfg_target_auto(cfg_target_auto),
        .cfg_carrier_enable(cfg_carrier_enable),
        .cfg_guard(cfg_guard),
        .cfg_target_manual(cfg_target_manual),
        .cfg_hold_span(cfg_hold_span),
        .dly_max(dly_max),
        .dly_valid(dly_valid),
        .bcast_tb_time(bcast_tb_time),
        .bcast_dly_target(bcast_dly_target),
        .bcast_dly_target_valid(bcast_dly_target_valid),
        .tb_time_local(tb_time_local),
        .dly_target_local(dly_target_local),
        .dly_target_valid_local(dly_target_valid_local)
    );

    int     errors = 0;
    longint cycle = 0;

    // every copy equal, time two cycles behind the count since reset
    always @(posedge clk) begin
        if (rst_n) begin
            for (int n = 0; n < 4; n++) begin
                if (bcast_tb_time[32*n +: 32] != tb_time_local
                    || bcast_dly_target[32*n +: 32] != dly_target_local
                    || bcast_dly_target_valid[n] != dly_target_valid_local) begin
                    $display("ERROR copy %0d differs at cycle %0d", n, cycle);
                    errors++;
                end
            end
            if (tb_time_local != 32'((cycle < 2) ? 0 : cycle - 2)) begin
                $display("ERROR time %0d at cycle %0d", tb_time_local, cycle);
                errors++;
            end
            cycle <= cycle + 1;
        end
    end

    // set the partition values, then count the cycles until the target shows
    task automatic check(string name, logic [127:0] maximum, logic [3:0] valid,
                         logic [31:0] target, logic target_valid);
        int latency = 0;
        @(negedge clk);
        dly_max = maximum;
        dly_valid = valid;
        while (latency < 20 && !(dly_target_local == target && dly_target_valid_local == target_valid)) begin
            @(negedge clk);
            latency++;
        end
        repeat (12) @(negedge clk);
        if (dly_target_local != target || dly_target_valid_local != target_valid) begin
            $display("ERROR %s: target %h valid %b, expected %h %b", name,
                     dly_target_local, dly_target_valid_local, target, target_valid);
            errors++;
        end else begin
            $display("%s: target %h valid %b after %0d cycles at the partitions", name,
                     dly_target_local, dly_target_valid_local, latency);
        end
    endtask

    initial begin
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        // nothing valid since reset
        check("none", 128'd0, 4'b0000, 32'd0, 1'b0);

        // all valid across the wrap: maximum 0x10, plus 16
        check("all", {32'hFFFFFFFF, 32'h00000005, 32'h00000010, 32'hFFFFFFF0}, 4'b1111,
              32'h00000020, 1'b1);

        // carrier 2 without dly_valid: minimum 0xFFFFFFF0 plus 4096 is larger
        check("some", {32'hFFFFFFFF, 32'h00000005, 32'h00000010, 32'hFFFFFFF0}, 4'b1011,
              32'h00000FF0, 1'b1);

        // offsets from carrier 1, the lowest valid: carrier 3 lies behind it
        // and carrier 2 gives the maximum
        cfg_carrier_enable = 4'b1110;
        check("reference", {32'h80000010, 32'h7FFFFFF0, 32'h00000000, 32'h12345678}, 4'b1110,
              32'h80000000, 1'b1);

        // disabled carriers count as absent
        cfg_carrier_enable = 4'b0011;
        check("enable", {32'h00001000, 32'h00002000, 32'h00000100, 32'h00000200}, 4'b1111,
              32'h00000210, 1'b1);

        // nothing valid: the last value holds
        check("hold", {32'h00001000, 32'h00002000, 32'h00000100, 32'h00000200}, 4'b0000,
              32'h00000210, 1'b1);
        cfg_carrier_enable = 4'hF;

        // manual mode
        cfg_target_auto = 1'b0;
        cfg_target_manual = 32'h00ABCDEF;
        check("manual", 128'd0, 4'b0000, 32'h00ABCDEF, 1'b1);

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL with %0d errors", errors);
        $finish;
    end

    initial begin
        #100000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
