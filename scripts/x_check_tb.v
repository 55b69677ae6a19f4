// Four-state reset check of the top's RTL: no control output unknown after reset
`timescale 1ns/1ps
module x_check_tb;

    parameter CORE_PERIOD = 8.5106;
    parameter CFG_PERIOD = 20.0;
    parameter RX_PERIOD0 = 10.0;
    parameter RX_PERIOD1 = 10.1;
    parameter RX_PERIOD2 = 12.5;
    parameter RX_PERIOD3 = 20.0;
    parameter CYCLES = 200;

    // clocks, all running from the start; the carriers at different rates
    reg core_clk = 1'b0;
    reg cfg_clk = 1'b0;
    reg [3:0] rx_clk = 4'b0000;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
    initial begin
        #1.3;
        forever #(RX_PERIOD0 / 2) rx_clk[0] = ~rx_clk[0];
    end
    initial begin
        #2.9;
        forever #(RX_PERIOD1 / 2) rx_clk[1] = ~rx_clk[1];
    end
    initial begin
        #0.7;
        forever #(RX_PERIOD2 / 2) rx_clk[2] = ~rx_clk[2];
    end
    initial begin
        #4.1;
        forever #(RX_PERIOD3 / 2) rx_clk[3] = ~rx_clk[3];
    end

    // resets start inactive so that asserting them is an edge
    reg       core_rst_n = 1'b1;
    reg       cfg_rst_n = 1'b1;
    reg [3:0] rx_rst_n = 4'b1111;

    wire        egr_valid;
    wire [63:0] egr_data;
    wire [7:0]  egr_keep;
    wire        egr_last;
    wire        cfg_ack;
    wire [31:0] cfg_rdata;
    wire [19:0] scan_out;

    // inputs at their idle values
    brx dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .cfg_clk(cfg_clk),
        .cfg_rst_n(cfg_rst_n),
        .rx_clk0(rx_clk[0]),
        .rx_rst_n0(rx_rst_n[0]),
        .rx_data0(16'd0),
        .rx_frame0(1'b0),
        .rx_clk1(rx_clk[1]),
        .rx_rst_n1(rx_rst_n[1]),
        .rx_data1(16'd0),
        .rx_frame1(1'b0),
        .rx_clk2(rx_clk[2]),
        .rx_rst_n2(rx_rst_n[2]),
        .rx_data2(16'd0),
        .rx_frame2(1'b0),
        .rx_clk3(rx_clk[3]),
        .rx_rst_n3(rx_rst_n[3]),
        .rx_data3(16'd0),
        .rx_frame3(1'b0),
        .egr_valid(egr_valid),
        .egr_ready(1'b1),
        .egr_data(egr_data),
        .egr_keep(egr_keep),
        .egr_last(egr_last),
        .cfg_req(1'b0),
        .cfg_we(1'b0),
        .cfg_addr(12'd0),
        .cfg_wdata(32'd0),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .scan_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(20'd0),
        .scan_out(scan_out)
    );

    // Minimum reset lengths: core_rst_n covers 16 core_clk cycles and 4 of
    // every rx_clk and of cfg_clk, rx_rst_nN 4 rx_clkN and 16 core_clk
    // cycles, cfg_rst_n 4 cfg_clk and 16 core_clk cycles.
    function real longest;
        input real first;
        input real second;
        longest = first > second ? first : second;
    endfunction

    real core_length;
    real cfg_length;
    real rx_length [0:3];

    initial begin
        core_length = longest(16 * CORE_PERIOD, longest(4 * CFG_PERIOD,
                      4 * longest(longest(RX_PERIOD0, RX_PERIOD1), longest(RX_PERIOD2, RX_PERIOD3)))) + 0.01;
        cfg_length = longest(16 * CORE_PERIOD, 4 * CFG_PERIOD) + 0.01;
        rx_length[0] = longest(16 * CORE_PERIOD, 4 * RX_PERIOD0) + 0.01;
        rx_length[1] = longest(16 * CORE_PERIOD, 4 * RX_PERIOD1) + 0.01;
        rx_length[2] = longest(16 * CORE_PERIOD, 4 * RX_PERIOD2) + 0.01;
        rx_length[3] = longest(16 * CORE_PERIOD, 4 * RX_PERIOD3) + 0.01;
    end

    task pulse_core;
        begin
            core_rst_n = 1'b0;
            #(core_length) core_rst_n = 1'b1;
        end
    endtask

    task pulse_cfg;
        begin
            cfg_rst_n = 1'b0;
            #(cfg_length) cfg_rst_n = 1'b1;
        end
    endtask

    task pulse_rx;
        input integer carrier;
        begin
            rx_rst_n[carrier] = 1'b0;
            #(rx_length[carrier]) rx_rst_n[carrier] = 1'b1;
        end
    endtask

    // A reset named by +skip= is left out of the first assertion, which
    // leaves its state unknown.
    reg [8*16-1:0] skip;

    initial begin
        if (!$value$plusargs("skip=%s", skip)) begin
            skip = "none";
        end
    end

    // Control outputs are sampled by the switch and the processor in every
    // cycle. egr_data and cfg_rdata are read only with egr_valid or cfg_ack,
    // so they are checked only then and otherwise counted.
    integer control_unknown = 0;
    integer egr_checked = 0;
    integer cfg_checked = 0;
    integer data_unknown = 0;
    integer data_idle_unknown = 0;
    integer cfg_idle_unknown = 0;
    reg reported = 1'b0;
    reg checking = 1'b0;

    always @(negedge core_clk) begin
        if (checking) begin
            egr_checked = egr_checked + 1;
            if (^{egr_valid, egr_last, egr_keep, scan_out} === 1'bx) begin
                control_unknown = control_unknown + 1;
                if (!reported) begin
                    reported = 1'b1;
                    $display("%0.2f ns: egr_valid %b egr_last %b egr_keep %b scan_out %b",
                             $realtime, egr_valid, egr_last, egr_keep, scan_out);
                end
            end
            if (^egr_data === 1'bx) begin
                if (egr_valid === 1'b1) begin
                    data_unknown = data_unknown + 1;
                end else begin
                    data_idle_unknown = data_idle_unknown + 1;
                end
            end
        end
    end

    always @(negedge cfg_clk) begin
        if (checking) begin
            cfg_checked = cfg_checked + 1;
            if (^cfg_ack === 1'bx) begin
                control_unknown = control_unknown + 1;
                if (!reported) begin
                    reported = 1'b1;
                    $display("%0.2f ns: cfg_ack %b", $realtime, cfg_ack);
                end
            end
            if (^cfg_rdata === 1'bx) begin
                if (cfg_ack === 1'b1) begin
                    data_unknown = data_unknown + 1;
                end else begin
                    cfg_idle_unknown = cfg_idle_unknown + 1;
                end
            end
        end
    end

    // Every reset together from the unknown start, then each alone in the
    // checked run, each held for its minimum length.
    integer carrier;

    initial begin
        #3.3;
        fork
            if (skip != "core_rst_n") pulse_core;
            if (skip != "cfg_rst_n") pulse_cfg;
            if (skip != "rx_rst_n0") pulse_rx(0);
            if (skip != "rx_rst_n1") pulse_rx(1);
            if (skip != "rx_rst_n2") pulse_rx(2);
            if (skip != "rx_rst_n3") pulse_rx(3);
        join
        $display("resets released at %0.2f ns, core_rst_n held %0.2f ns, skipped: %0s", $realtime, core_length, skip);
        checking = 1'b1;
        repeat (CYCLES) @(posedge core_clk);

        #1.7 pulse_core;
        repeat (CYCLES / 2) @(posedge core_clk);
        for (carrier = 0; carrier < 4; carrier = carrier + 1) begin
            #2.3 pulse_rx(carrier);
            repeat (CYCLES / 2) @(posedge core_clk);
        end
        #0.9 pulse_cfg;
        repeat (CYCLES / 2) @(posedge core_clk);

        checking = 1'b0;
        $display("checked %0d core_clk and %0d cfg_clk cycles after reset", egr_checked, cfg_checked);
        $display("control outputs unknown: %0d samples", control_unknown);
        $display("data outputs unknown while qualified: %0d samples", data_unknown);
        $display("egr_data unknown while egr_valid low: %0d of %0d samples", data_idle_unknown, egr_checked);
        $display("cfg_rdata unknown while cfg_ack low: %0d of %0d samples", cfg_idle_unknown, cfg_checked);
        $display("final: egr_valid %b egr_last %b egr_keep %h cfg_ack %b egr_data %h cfg_rdata %h",
                 egr_valid, egr_last, egr_keep, cfg_ack, egr_data, cfg_rdata);
        if (control_unknown == 0 && data_unknown == 0) begin
            $display("X CHECK PASS");
        end else begin
            $display("X CHECK FAIL");
        end
        $finish;
    end

endmodule
