// Register port across the clock crossing, with the core reset pipeline and
// four partition register stubs
`timescale 1ns/1ps
module brx_cfg_port_tb;

    reg core_clk = 1'b0;
    reg cfg_clk = 1'b0;
    reg core_clock_on = 1'b1;
    reg core_rst_n = 1'b1;
    reg cfg_rst_n = 1'b1;
    reg [3:0] rx_rst_n = 4'hF;

    always #4.255 core_clk = core_clock_on ? ~core_clk : core_clk;
    initial begin
        #3.1;
        forever #10 cfg_clk = ~cfg_clk;
    end

    reg         cfg_req = 1'b0;
    reg         cfg_we = 1'b0;
    reg  [11:0] cfg_addr = 12'd0;
    reg  [31:0] cfg_wdata = 32'd0;
    wire        cfg_ack;
    wire [31:0] cfg_rdata;

    wire        rst_n;
    wire [3:0]  partition_rst_n;
    wire        xfer_req;
    wire        xfer_we;
    wire [11:0] xfer_addr;
    wire [31:0] xfer_wdata;
    wire        xfer_ack;
    wire [31:0] xfer_rdata;

    wire [3:0]   reg_req;
    wire         reg_we;
    wire [7:0]   reg_addr;
    wire [31:0]  reg_wdata;
    reg  [3:0]   reg_ack = 4'd0;
    reg  [127:0] reg_rdata = 128'd0;

    reg  event_cyclic = 1'b0;
    wire cfg_target_auto;
    wire [3:0] cfg_carrier_enable;
    wire [31:0] cfg_guard;
    wire [31:0] cfg_target_manual;
    wire [31:0] cfg_hold_span;

    brx_core_reset u_reset (
        .clk(core_clk),
        .core_rst_n(core_rst_n),
        .scan_mode(1'b0),
        .rst_n(rst_n),
        .partition_rst_n(partition_rst_n)
    );

    brx_cfg_port u_port (
        .clk(cfg_clk),
        .cfg_rst_n(cfg_rst_n),
        .scan_mode(1'b0),
        .cfg_req(cfg_req),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .core_rst_n(rst_n),
        .rx_rst_n(rx_rst_n),
        .xfer_req(xfer_req),
        .xfer_we(xfer_we),
        .xfer_addr(xfer_addr),
        .xfer_wdata(xfer_wdata),
        .xfer_ack(xfer_ack),
        .xfer_rdata(xfer_rdata)
    );

    brx_core_regs u_regs (
        .clk(core_clk),
        .rst_n(rst_n),
        .xfer_req(xfer_req),
        .xfer_we(xfer_we),
        .xfer_addr(xfer_addr),
        .xfer_wdata(xfer_wdata),
        .xfer_ack(xfer_ack),
        .xfer_rdata(xfer_rdata),
        .cfg_target_auto(cfg_target_auto),
        .cfg_carrier_enable(cfg_carrier_enable),
        .cfg_guard(cfg_guard),
        .cfg_target_manual(cfg_target_manual),
        .cfg_hold_span(cfg_hold_span),
        .tb_time_local(32'h01234567),
        .dly_target_local(32'h00000456),
        .dly_target_valid_local(1'b1),
        .dly_valid(4'b1010),
        .fs_level(12'd77),
        .event_fragment(1'b0),
        .event_packet(1'b0),
        .event_cyclic(event_cyclic),
        .event_aborted(1'b0),
        .event_discarded(1'b0),
        .event_stall(1'b0),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata)
    );

    integer errors = 0;

    // Partition stubs: local reset stage, boundary input flops, one cycle of
    // access and the boundary output flops. Register nn reads as N*0x100+nn
    // until written.
    reg  [3:0]  local_rst_n = 4'd0;
    reg  [3:0]  stub_req = 4'd0;
    reg         stub_we = 1'b0;
    reg  [7:0]  stub_addr = 8'd0;
    reg  [31:0] stub_wdata = 32'd0;
    reg  [3:0]  stub_done = 4'd0;
    reg  [31:0] stub_mem [0:3][0:255];

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : stub
            always @(posedge core_clk or negedge partition_rst_n[n]) begin
                if (!partition_rst_n[n]) local_rst_n[n] <= 1'b0;
                else local_rst_n[n] <= 1'b1;
            end
            always @(posedge core_clk or negedge local_rst_n[n]) begin
                if (!local_rst_n[n]) begin
                    stub_req[n] <= 1'b0;
                    stub_done[n] <= 1'b0;
                    reg_ack[n] <= 1'b0;
                    for (int a = 0; a < 256; a = a + 1) stub_mem[n][a] = n * 256 + a;
                end else begin
                    stub_req[n] <= reg_req[n];
                    stub_done[n] <= stub_req[n];
                    reg_ack[n] <= stub_done[n];
                    if (stub_req[n] && stub_we) stub_mem[n][stub_addr] = stub_wdata;
                    if (stub_done[n]) reg_rdata[32 * n +: 32] <= stub_mem[n][stub_addr];
                end
            end
        end
    endgenerate

    always @(posedge core_clk) begin
        stub_we <= reg_we;
        stub_addr <= reg_addr;
        stub_wdata <= reg_wdata;
    end

    // Every core flop leaves reset in the same cycle
    always @(posedge core_clk) begin
        if (local_rst_n !== {4{rst_n}}) begin
            $display("ERROR %0t: partition reset %b against top %b", $time, local_rst_n, rst_n);
            errors = errors + 1;
        end
    end

    // cfg_ack stays low during cfg reset
    always @(posedge cfg_clk) begin
        if (!cfg_rst_n && cfg_ack) begin
            $display("ERROR %0t: cfg_ack high in cfg reset", $time);
            errors = errors + 1;
        end
    end

    // Processor side
    reg [31:0] data;
    reg        timed_out;
    integer    ack_cycles;
    integer    held_reads = 0;
    integer    repeated_reads = 0;

    task automatic access(input bit we, input [11:0] addr, input [31:0] wdata, input int limit);
        @(posedge cfg_clk);
        cfg_req <= 1'b1;
        cfg_we <= we;
        cfg_addr <= addr;
        cfg_wdata <= wdata;
        ack_cycles = 0;
        timed_out = 0;
        @(posedge cfg_clk);
        while (!cfg_ack && ack_cycles < limit) begin
            @(posedge cfg_clk);
            ack_cycles = ack_cycles + 1;
        end
        if (!cfg_ack) begin
            timed_out = 1;
        end
        data = cfg_rdata;
        cfg_req <= 1'b0;
        cfg_we <= 1'b0;
        cfg_addr <= 12'hABC;
        cfg_wdata <= 32'hDEADBEEF;
        @(posedge cfg_clk);
        while (cfg_ack) @(posedge cfg_clk);
    endtask

    task automatic write(input [11:0] addr, input [31:0] wdata);
        access(1'b1, addr, wdata, 200);
        if (timed_out) begin
            $display("ERROR: write to %h not acknowledged", addr);
            errors = errors + 1;
        end
    endtask

    task automatic read_check(input [11:0] addr, input [31:0] value);
        access(1'b0, addr, 32'd0, 200);
        if (timed_out || data !== value) begin
            $display("ERROR: read %h gave %h (timed out %0d), expected %h", addr, data, timed_out, value);
            errors = errors + 1;
        end
    endtask

    task automatic core_reset(input int cycles);
        core_rst_n = 1'b0;
        repeat (cycles) @(posedge core_clk);
        #1 core_rst_n = 1'b1;
    endtask

    initial begin
        #0.2;
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        repeat (20) @(posedge core_clk);
        cfg_rst_n = 1'b1;
        core_rst_n = 1'b1;
        repeat (10) @(posedge cfg_clk);

        // reset values and identification
        read_check(12'h001, 32'h42525801);
        read_check(12'h002, 32'h000000F1);
        read_check(12'h003, 32'd16);
        read_check(12'h004, 32'd0);
        read_check(12'h005, 32'd4096);
        read_check(12'h006, 32'h00000456);
        read_check(12'h007, 32'h01234567);
        read_check(12'h008, 32'h0000001A);
        read_check(12'h009, 32'd77);
        read_check(12'h00C, 32'd0);

        // settings, read-only and unused addresses
        write(12'h002, 32'hFFFFFF50);
        read_check(12'h002, 32'h00000050);
        if (cfg_target_auto !== 1'b0 || cfg_carrier_enable !== 4'h5) begin
            $display("ERROR: CONTROL outputs %b %h", cfg_target_auto, cfg_carrier_enable);
            errors = errors + 1;
        end
        write(12'h003, 32'h00001234);
        write(12'h004, 32'hCAFE0001);
        write(12'h005, 32'h00002000);
        read_check(12'h003, 32'h00001234);
        read_check(12'h004, 32'hCAFE0001);
        read_check(12'h005, 32'h00002000);
        if (cfg_guard !== 32'h1234 || cfg_target_manual !== 32'hCAFE0001 || cfg_hold_span !== 32'h2000) begin
            $display("ERROR: setting outputs");
            errors = errors + 1;
        end
        write(12'h001, 32'h0);
        read_check(12'h001, 32'h42525801);
        write(12'h0FF, 32'h11111111);
        read_check(12'h0FF, 32'h0);
        write(12'h5AA, 32'h11111111);
        read_check(12'h5AA, 32'h0);
        read_check(12'hFFF, 32'h0);

        // partition registers
        read_check(12'h105, 32'h00000005);
        read_check(12'h417, 32'h00000317);
        write(12'h203, 32'h00ABCDEF);
        write(12'h303, 32'h00123456);
        read_check(12'h203, 32'h00ABCDEF);
        read_check(12'h303, 32'h00123456);
        read_check(12'h103, 32'h00000003);

        // counter: events, a write in the cycle of an event, saturation
        repeat (3) begin
            @(negedge core_clk) event_cyclic = 1'b1;
            @(negedge core_clk) event_cyclic = 1'b0;
        end
        read_check(12'h00C, 32'd3);
        fork
            write(12'h00C, 32'h0);
            begin
                @(negedge core_clk);
                while (!(u_regs.state == 3'd0 && u_regs.req_seen)) @(negedge core_clk);
                event_cyclic = 1'b1;
                @(negedge core_clk) event_cyclic = 1'b0;
            end
        join
        read_check(12'h00C, 32'd1);
        u_regs.u_cyclic.value = 32'hFFFFFFFE;
        repeat (3) begin
            @(negedge core_clk) event_cyclic = 1'b1;
            @(negedge core_clk) event_cyclic = 1'b0;
        end
        read_check(12'h00C, 32'hFFFFFFFF);
        write(12'h00C, 32'h0);
        read_check(12'h00C, 32'd0);

        // STATUS, answered at once, also while the core is in reset
        access(1'b0, 12'h000, 32'd0, 200);
        if (data !== 32'h20 || ack_cycles > 1) begin
            $display("ERROR: STATUS %h after %0d cycles", data, ack_cycles);
            errors = errors + 1;
        end
        rx_rst_n = 4'b0101;
        core_rst_n = 1'b0;
        repeat (4) @(posedge cfg_clk);
        access(1'b0, 12'h000, 32'd0, 200);
        if (data !== 32'h35 || ack_cycles > 1) begin
            $display("ERROR: STATUS in reset %h after %0d cycles", data, ack_cycles);
            errors = errors + 1;
        end

        // a request waits while the core is in reset, then sees reset values
        fork
            access(1'b0, 12'h003, 32'd0, 400);
            begin
                repeat (100) @(posedge core_clk);
                if (cfg_ack) begin
                    $display("ERROR: access acknowledged while the core is in reset");
                    errors = errors + 1;
                end
                #1 core_rst_n = 1'b1;
            end
        join
        if (timed_out || data !== 32'd16) begin
            $display("ERROR: read after reset gave %h", data);
            errors = errors + 1;
        end
        rx_rst_n = 4'hF;
        repeat (4) @(posedge cfg_clk);
        read_check(12'h000, 32'h20);

        // a core reset in each cycle of a read: the read either completes
        // with the held data or is performed again after the reset
        for (int offset = 0; offset < 40; offset = offset + 1) begin
            write(12'h003, 32'h00005555);
            write(12'h204, 32'h00006666);
            fork
                access(1'b0, (offset % 2) ? 12'h204 : 12'h003, 32'd0, 400);
                begin
                    @(posedge cfg_clk);
                    repeat (offset) @(posedge core_clk);
                    #0.5 core_reset(16);
                end
            join
            if (timed_out) begin
                $display("ERROR: read with reset at %0d not acknowledged", offset);
                errors = errors + 1;
            end else if (data === 32'h5555 || data === 32'h6666) begin
                held_reads = held_reads + 1;
            end else if (data === 32'd16 || data === 32'h104) begin
                repeated_reads = repeated_reads + 1;
            end else if ((offset % 2) == 0) begin
                $display("ERROR: top read with reset at %0d gave %h", offset, data);
                errors = errors + 1;
            end else begin
                $display("ERROR: partition read with reset at %0d gave %h", offset, data);
                errors = errors + 1;
            end
            repeat (30) @(posedge core_clk);
        end

        $display("core reset during a read: %0d completed with held data, %0d performed again", held_reads, repeated_reads);
        if (held_reads == 0 || repeated_reads == 0) begin
            $display("ERROR: both outcomes of a core reset during a read must be seen");
            errors = errors + 1;
        end

        // a cfg reset in mid-access is abandoned, and the next access works
        for (int offset = 0; offset < 12; offset = offset + 1) begin
            fork
                access(1'b0, 12'h001, 32'd0, 30);
                begin
                    @(posedge cfg_clk);
                    repeat (offset) @(posedge core_clk);
                    #0.3 cfg_rst_n = 1'b0;
                    repeat (4) @(posedge cfg_clk);
                    repeat (16) @(posedge core_clk);
                    #0.3 cfg_rst_n = 1'b1;
                end
            join
            repeat (4) @(posedge cfg_clk);
            read_check(12'h001, 32'h42525801);
        end

        // a core reset with core_clk stopped reaches every partition
        core_clock_on = 1'b0;
        #50;
        core_rst_n = 1'b0;
        #1;
        if (rst_n !== 1'b0 || partition_rst_n !== 4'd0) begin
            $display("ERROR: reset with the clock stopped gave %b %b", rst_n, partition_rst_n);
            errors = errors + 1;
        end
        #50 core_clock_on = 1'b1;
        repeat (20) @(posedge core_clk);
        #1 core_rst_n = 1'b1;
        repeat (10) @(posedge core_clk);
        read_check(12'h003, 32'd16);

        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #3000000;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
