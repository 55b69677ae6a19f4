// Bonding receiver top: four carrier partitions, time base, merge, frame
// store, egress and the register port.
module brx (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,

    // carriers
    input  wire        rx_clk0,
    input  wire        rx_rst_n0,
    input  wire [15:0] rx_data0,
    input  wire        rx_frame0,
    input  wire        rx_clk1,
    input  wire        rx_rst_n1,
    input  wire [15:0] rx_data1,
    input  wire        rx_frame1,
    input  wire        rx_clk2,
    input  wire        rx_rst_n2,
    input  wire [15:0] rx_data2,
    input  wire        rx_frame2,
    input  wire        rx_clk3,
    input  wire        rx_rst_n3,
    input  wire [15:0] rx_data3,
    input  wire        rx_frame3,

    // egress
    output wire        egr_valid,
    input  wire        egr_ready,
    output wire [63:0] egr_data,
    output wire [7:0]  egr_keep,
    output wire        egr_last,

    // register port
    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [11:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire [31:0] cfg_rdata,

    // test
    input  wire        scan_mode,
    input  wire        scan_en,
    // scan_in[19:16] feed the top's own chains, which are stitched in the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [19:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [19:0] scan_out
);

    // Clocks and core reset
    wire       cfg_clock;
    wire       rst_n;
    wire [3:0] partition_rst_n;

    brx_clock_mux u_cfg_clock_mux (
        .func_clk(cfg_clk),
        .test_clk(core_clk),
        .test_select(scan_mode),
        .clk_out(cfg_clock)
    );

    brx_core_reset u_core_reset (
        .clk(core_clk),
        .core_rst_n(core_rst_n),
        .scan_mode(scan_mode),
        .rst_n(rst_n),
        .partition_rst_n(partition_rst_n)
    );

    assign scan_out[19:16] = 4'b0000;

    // Partition buses, carrier N on bit N or slice N
    wire [3:0]   out_valid;
    wire [3:0]   out_sof;
    wire [255:0] out_data;
    wire [3:0]   out_credit;
    wire [127:0] dly_max;
    wire [3:0]   dly_valid;
    wire [127:0] bcast_tb_time;
    wire [127:0] bcast_dly_target;
    wire [3:0]   bcast_dly_target_valid;
    wire [3:0]   reg_req;
    wire         reg_we;
    wire [7:0]   reg_addr;
    wire [31:0]  reg_wdata;
    wire [3:0]   reg_ack;
    wire [127:0] reg_rdata;

    // Carrier partitions
    brx_carrier u_carrier0 (
        .rx_clk(rx_clk0),
        .rx_rst_n(rx_rst_n0),
        .rx_data(rx_data0),
        .rx_frame(rx_frame0),
        .out_valid(out_valid[0]),
        .out_sof(out_sof[0]),
        .out_data(out_data[63:0]),
        .out_credit(out_credit[0]),
        .tb_time(bcast_tb_time[31:0]),
        .dly_target(bcast_dly_target[31:0]),
        .dly_target_valid(bcast_dly_target_valid[0]),
        .dly_max(dly_max[31:0]),
        .dly_valid(dly_valid[0]),
        .reg_req(reg_req[0]),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack[0]),
        .reg_rdata(reg_rdata[31:0]),
        .core_clk(core_clk),
        .core_rst_n(partition_rst_n[0]),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[3:0]),
        .scan_out(scan_out[3:0])
    );

    brx_carrier u_carrier1 (
        .rx_clk(rx_clk1),
        .rx_rst_n(rx_rst_n1),
        .rx_data(rx_data1),
        .rx_frame(rx_frame1),
        .out_valid(out_valid[1]),
        .out_sof(out_sof[1]),
        .out_data(out_data[127:64]),
        .out_credit(out_credit[1]),
        .tb_time(bcast_tb_time[63:32]),
        .dly_target(bcast_dly_target[63:32]),
        .dly_target_valid(bcast_dly_target_valid[1]),
        .dly_max(dly_max[63:32]),
        .dly_valid(dly_valid[1]),
        .reg_req(reg_req[1]),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack[1]),
        .reg_rdata(reg_rdata[63:32]),
        .core_clk(core_clk),
        .core_rst_n(partition_rst_n[1]),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[7:4]),
        .scan_out(scan_out[7:4])
    );

    brx_carrier u_carrier2 (
        .rx_clk(rx_clk2),
        .rx_rst_n(rx_rst_n2),
        .rx_data(rx_data2),
        .rx_frame(rx_frame2),
        .out_valid(out_valid[2]),
        .out_sof(out_sof[2]),
        .out_data(out_data[191:128]),
        .out_credit(out_credit[2]),
        .tb_time(bcast_tb_time[95:64]),
        .dly_target(bcast_dly_target[95:64]),
        .dly_target_valid(bcast_dly_target_valid[2]),
        .dly_max(dly_max[95:64]),
        .dly_valid(dly_valid[2]),
        .reg_req(reg_req[2]),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack[2]),
        .reg_rdata(reg_rdata[95:64]),
        .core_clk(core_clk),
        .core_rst_n(partition_rst_n[2]),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[11:8]),
        .scan_out(scan_out[11:8])
    );

    brx_carrier u_carrier3 (
        .rx_clk(rx_clk3),
        .rx_rst_n(rx_rst_n3),
        .rx_data(rx_data3),
        .rx_frame(rx_frame3),
        .out_valid(out_valid[3]),
        .out_sof(out_sof[3]),
        .out_data(out_data[255:192]),
        .out_credit(out_credit[3]),
        .tb_time(bcast_tb_time[127:96]),
        .dly_target(bcast_dly_target[127:96]),
        .dly_target_valid(bcast_dly_target_valid[3]),
        .dly_max(dly_max[127:96]),
        .dly_valid(dly_valid[3]),
        .reg_req(reg_req[3]),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack[3]),
        .reg_rdata(reg_rdata[127:96]),
        .core_clk(core_clk),
        .core_rst_n(partition_rst_n[3]),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[15:12]),
        .scan_out(scan_out[15:12])
    );

    // Staging buffers
    wire [3:0]   staged_valid;
    wire [255:0] staged_data;
    wire [3:0]   staged_pop;
    wire [3:0]   staged_fresh;
    wire [3:0]   second_fresh;
    wire [3:0]   head_valid;
    wire [3:0]   head_more;
    wire [127:0] head_time;
    wire [3:0]   time_pop;

    brx_staging u_staging0 (
        .clk(core_clk),
        .rst_n(rst_n),
        .test_enable(scan_en),
        .in_valid(out_valid[0]),
        .in_sof(out_sof[0]),
        .in_data(out_data[63:0]),
        .credit(out_credit[0]),
        .word_valid(staged_valid[0]),
        .word_data(staged_data[63:0]),
        .word_pop(staged_pop[0]),
        .word_fresh(staged_fresh[0]),
        .second_fresh(second_fresh[0]),
        .head_valid(head_valid[0]),
        .head_more(head_more[0]),
        .head_time(head_time[31:0]),
        .time_pop(time_pop[0])
    );

    brx_staging u_staging1 (
        .clk(core_clk),
        .rst_n(rst_n),
        .test_enable(scan_en),
        .in_valid(out_valid[1]),
        .in_sof(out_sof[1]),
        .in_data(out_data[127:64]),
        .credit(out_credit[1]),
        .word_valid(staged_valid[1]),
        .word_data(staged_data[127:64]),
        .word_pop(staged_pop[1]),
        .word_fresh(staged_fresh[1]),
        .second_fresh(second_fresh[1]),
        .head_valid(head_valid[1]),
        .head_more(head_more[1]),
        .head_time(head_time[63:32]),
        .time_pop(time_pop[1])
    );

    brx_staging u_staging2 (
        .clk(core_clk),
        .rst_n(rst_n),
        .test_enable(scan_en),
        .in_valid(out_valid[2]),
        .in_sof(out_sof[2]),
        .in_data(out_data[191:128]),
        .credit(out_credit[2]),
        .word_valid(staged_valid[2]),
        .word_data(staged_data[191:128]),
        .word_pop(staged_pop[2]),
        .word_fresh(staged_fresh[2]),
        .second_fresh(second_fresh[2]),
        .head_valid(head_valid[2]),
        .head_more(head_more[2]),
        .head_time(head_time[95:64]),
        .time_pop(time_pop[2])
    );

    brx_staging u_staging3 (
        .clk(core_clk),
        .rst_n(rst_n),
        .test_enable(scan_en),
        .in_valid(out_valid[3]),
        .in_sof(out_sof[3]),
        .in_data(out_data[255:192]),
        .credit(out_credit[3]),
        .word_valid(staged_valid[3]),
        .word_data(staged_data[255:192]),
        .word_pop(staged_pop[3]),
        .word_fresh(staged_fresh[3]),
        .second_fresh(second_fresh[3]),
        .head_valid(head_valid[3]),
        .head_more(head_more[3]),
        .head_time(head_time[127:96]),
        .time_pop(time_pop[3])
    );

    // Merge
    wire        fs_ready;
    wire        merge_valid;
    wire [63:0] merge_data;
    wire        event_fragment;
    wire        event_cyclic;
    wire        event_stall;

    // The store keeps no header flag: egress finds every header from the
    // length field of the one before it.
    /* verilator lint_off UNUSEDSIGNAL */
    wire        merge_sof;
    /* verilator lint_on UNUSEDSIGNAL */

    brx_merge u_merge (
        .clk(core_clk),
        .rst_n(rst_n),
        .word_valid(staged_valid),
        .word_data(staged_data),
        .word_pop(staged_pop),
        .word_fresh(staged_fresh),
        .second_fresh(second_fresh),
        .head_valid(head_valid),
        .head_more(head_more),
        .head_time(head_time),
        .time_pop(time_pop),
        .fs_ready(fs_ready),
        .merge_valid(merge_valid),
        .merge_sof(merge_sof),
        .merge_data(merge_data),
        .event_fragment(event_fragment),
        .event_cyclic(event_cyclic),
        .event_stall(event_stall)
    );

    // Frame store and egress
    wire [11:0] fs_level;
    wire        read_enable;
    wire        read_issue;
    wire        word_valid;
    wire [63:0] word_data;
    wire        event_packet;
    wire        event_aborted;
    wire        event_discarded;

    brx_frame_store u_frame_store (
        .clk(core_clk),
        .rst_n(rst_n),
        .test_enable(scan_en),
        .merge_valid(merge_valid),
        .merge_data(merge_data),
        .fs_ready(fs_ready),
        .fs_level(fs_level),
        .read_enable(read_enable),
        .read_issue(read_issue),
        .word_valid(word_valid),
        .word_data(word_data)
    );

    brx_egress u_egress (
        .clk(core_clk),
        .rst_n(rst_n),
        .test_enable(scan_en),
        .read_enable(read_enable),
        .read_issue(read_issue),
        .word_valid(word_valid),
        .word_data(word_data),
        .egr_valid(egr_valid),
        .egr_ready(egr_ready),
        .egr_data(egr_data),
        .egr_keep(egr_keep),
        .egr_last(egr_last),
        .event_packet(event_packet),
        .event_aborted(event_aborted),
        .event_discarded(event_discarded)
    );

    // Time base and release target
    wire        cfg_target_auto;
    wire [3:0]  cfg_carrier_enable;
    wire [31:0] cfg_guard;
    wire [31:0] cfg_target_manual;
    wire [31:0] cfg_hold_span;
    wire [31:0] tb_time_local;
    wire [31:0] dly_target_local;
    wire        dly_target_valid_local;

    brx_time_base u_time_base (
        .clk(core_clk),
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

    // Register port
    wire        xfer_req;
    wire        xfer_we;
    wire [11:0] xfer_addr;
    wire [31:0] xfer_wdata;
    wire        xfer_ack;
    wire [31:0] xfer_rdata;

    brx_cfg_port u_cfg_port (
        .clk(cfg_clock),
        .cfg_rst_n(cfg_rst_n),
        .scan_mode(scan_mode),
        .cfg_req(cfg_req),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .core_rst_n(rst_n),
        .rx_rst_n({rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0}),
        .xfer_req(xfer_req),
        .xfer_we(xfer_we),
        .xfer_addr(xfer_addr),
        .xfer_wdata(xfer_wdata),
        .xfer_ack(xfer_ack),
        .xfer_rdata(xfer_rdata)
    );

    brx_core_regs u_core_regs (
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
        .tb_time_local(tb_time_local),
        .dly_target_local(dly_target_local),
        .dly_target_valid_local(dly_target_valid_local),
        .dly_valid(dly_valid),
        .fs_level(fs_level),
        .event_fragment(event_fragment),
        .event_packet(event_packet),
        .event_cyclic(event_cyclic),
        .event_aborted(event_aborted),
        .event_discarded(event_discarded),
        .event_stall(event_stall),
        .egress_holdoff(egr_valid && !egr_ready),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata)
    );

endmodule
