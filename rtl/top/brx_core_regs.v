// Register port, core_clk side, with the top registers.
// The synchronized request is taken once its held address and data have been
// captured. A top register is read or written in the next cycle, and a
// partition access goes out as a one-cycle request on the core register bus
// and waits for that partition's acknowledge. The acknowledge to the cfg_clk
// side rises one cycle after the read data is held, and falls once the
// request is seen low.
module brx_core_regs (
    input  wire         clk,
    input  wire         rst_n,

    // handshake from the cfg_clk side
    input  wire         xfer_req,
    input  wire         xfer_we,
    input  wire [11:0]  xfer_addr,
    input  wire [31:0]  xfer_wdata,
    output reg          xfer_ack,
    output reg  [31:0]  xfer_rdata,

    // settings for the time base
    output reg          cfg_target_auto,
    output reg  [3:0]   cfg_carrier_enable,
    output reg  [31:0]  cfg_guard,
    output reg  [31:0]  cfg_target_manual,
    output reg  [31:0]  cfg_hold_span,

    // state
    input  wire [31:0]  tb_time_local,
    input  wire [31:0]  dly_target_local,
    input  wire         dly_target_valid_local,
    input  wire [3:0]   dly_valid,
    input  wire [11:0]  fs_level,

    // events
    input  wire         event_fragment,
    input  wire         event_packet,
    input  wire         event_cyclic,
    input  wire         event_aborted,
    input  wire         event_discarded,
    input  wire         event_stall,
    // egress offers a word and the packet switch holds it off
    input  wire         egress_holdoff,

    // core register bus, partition N on bit N
    output reg  [3:0]   reg_req,
    output reg          reg_we,
    output reg  [7:0]   reg_addr,
    output reg  [31:0]  reg_wdata,
    input  wire [3:0]   reg_ack,
    input  wire [127:0] reg_rdata
);

    localparam IDLE      = 3'd0;
    localparam ACCESS    = 3'd1;
    localparam PARTITION = 3'd2;
    localparam RESPOND   = 3'd3;
    localparam HOLD      = 3'd4;

    // The low byte counts revisions of the register map: 2 adds EGRESS_HELD.
    localparam [31:0] ID_VALUE = 32'h42525802;

    wire req_seen;

    brx_sync u_req_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(xfer_req),
        .q(req_seen)
    );

    // Captured request
    reg  [2:0]  state;
    reg         access_we;
    reg  [11:0] access_addr;
    reg  [31:0] access_wdata;
    reg  [3:0]  partition_select;

    wire top_hit = (access_addr[11:8] == 4'd0);
    wire top_write = (state == ACCESS) && access_we && top_hit;

    reg  [3:0] partition_hit;

    always @(*) begin
        case (access_addr[11:8])
            4'd1: partition_hit = 4'b0001;
            4'd2: partition_hit = 4'b0010;
            4'd3: partition_hit = 4'b0100;
            4'd4: partition_hit = 4'b1000;
            default: partition_hit = 4'b0000;
        endcase
    end

    // Partition read data
    reg [31:0] partition_rdata;

    always @(*) begin
        case (partition_select)
            4'b0010: partition_rdata = reg_rdata[63:32];
            4'b0100: partition_rdata = reg_rdata[95:64];
            4'b1000: partition_rdata = reg_rdata[127:96];
            default: partition_rdata = reg_rdata[31:0];
        endcase
    end

    wire partition_done = |(reg_ack & partition_select);

    // Counters
    wire [31:0] fragments;
    wire [31:0] packets;
    wire [31:0] cyclic;
    wire [31:0] aborted;
    wire [31:0] discarded;
    wire [31:0] merge_stalls;
    reg         egress_held;

    brx_cfg_counter u_fragments (
        .clk(clk),
        .rst_n(rst_n),
        .clear(top_write && access_addr[7:0] == 8'h0A),
        .event_in(event_fragment),
        .value(fragments)
    );

    brx_cfg_counter u_packets (
        .clk(clk),
        .rst_n(rst_n),
        .clear(top_write && access_addr[7:0] == 8'h0B),
        .event_in(event_packet),
        .value(packets)
    );

    brx_cfg_counter u_cyclic (
        .clk(clk),
        .rst_n(rst_n),
        .clear(top_write && access_addr[7:0] == 8'h0C),
        .event_in(event_cyclic),
        .value(cyclic)
    );

    brx_cfg_counter u_aborted (
        .clk(clk),
        .rst_n(rst_n),
        .clear(top_write && access_addr[7:0] == 8'h0D),
        .event_in(event_aborted),
        .value(aborted)
    );

    brx_cfg_counter u_discarded (
        .clk(clk),
        .rst_n(rst_n),
        .clear(top_write && access_addr[7:0] == 8'h0E),
        .event_in(event_discarded),
        .value(discarded)
    );

    brx_cfg_counter u_merge_stalls (
        .clk(clk),
        .rst_n(rst_n),
        .clear(top_write && access_addr[7:0] == 8'h0F),
        .event_in(event_stall),
        .value(merge_stalls)
    );

    // Top register read
    reg [31:0] top_rdata;

    always @(*) begin
        case (access_addr[7:0])
            8'h01: top_rdata = ID_VALUE;
            8'h02: top_rdata = {24'd0, cfg_carrier_enable, 3'd0, cfg_target_auto};
            8'h03: top_rdata = cfg_guard;
            8'h04: top_rdata = cfg_target_manual;
            8'h05: top_rdata = cfg_hold_span;
            8'h06: top_rdata = dly_target_local;
            8'h07: top_rdata = tb_time_local;
            8'h08: top_rdata = {27'd0, dly_target_valid_local, dly_valid};
            8'h09: top_rdata = {20'd0, fs_level};
            8'h0A: top_rdata = fragments;
            8'h0B: top_rdata = packets;
            8'h0C: top_rdata = cyclic;
            8'h0D: top_rdata = aborted;
            8'h0E: top_rdata = discarded;
            8'h0F: top_rdata = merge_stalls;
            8'h10: top_rdata = {31'd0, egress_held};
            default: top_rdata = 32'd0;
        endcase
    end

    // EGRESS_HELD: set in every cycle in which egress is held off, cleared
    // by a write of any value; a hold-off in the cycle of the write wins.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            egress_held <= 1'b0;
        end else if (egress_holdoff) begin
            egress_held <= 1'b1;
        end else if (top_write && access_addr[7:0] == 8'h10) begin
            egress_held <= 1'b0;
        end
    end

    // Settings
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_target_auto <= 1'b1;
            cfg_carrier_enable <= 4'hF;
            cfg_guard <= 32'd16;
            cfg_target_manual <= 32'd0;
            cfg_hold_span <= 32'd4096;
        end else if (top_write) begin
            case (access_addr[7:0])
                8'h02: begin
                    cfg_target_auto <= access_wdata[0];
                    cfg_carrier_enable <= access_wdata[7:4];
                end
                8'h03: cfg_guard <= access_wdata;
                8'h04: cfg_target_manual <= access_wdata;
                8'h05: cfg_hold_span <= access_wdata;
                default: ;
            endcase
        end
    end

    // Access sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            xfer_ack <= 1'b0;
            reg_req <= 4'd0;
            partition_select <= 4'd0;
        end else begin
            reg_req <= 4'd0;
            case (state)
                IDLE: begin
                    if (req_seen) begin
                        state <= ACCESS;
                    end
                end
                ACCESS: begin
                    partition_select <= partition_hit;
                    if (|partition_hit) begin
                        reg_req <= partition_hit;
                        state <= PARTITION;
                    end else begin
                        state <= RESPOND;
                    end
                end
                PARTITION: begin
                    if (partition_done) begin
                        state <= RESPOND;
                    end
                end
                RESPOND: begin
                    xfer_ack <= 1'b1;
                    state <= HOLD;
                end
                default: begin
                    if (!req_seen) begin
                        xfer_ack <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Held request and bus data. These carry data only and are qualified by
    // the state, so they have no reset.
    always @(posedge clk) begin
        if (state == IDLE && req_seen) begin
            access_we <= xfer_we;
            access_addr <= xfer_addr;
            access_wdata <= xfer_wdata;
        end
        if (state == ACCESS) begin
            reg_we <= access_we;
            reg_addr <= access_addr[7:0];
            reg_wdata <= access_wdata;
        end
    end

    // The read data held for the cfg_clk side has no reset, so a core reset
    // after the cfg_clk side has seen the acknowledge can not clear it.
    always @(posedge clk) begin
        if (state == ACCESS) begin
            xfer_rdata <= top_hit ? top_rdata : 32'd0;
        end else if (state == PARTITION && partition_done) begin
            xfer_rdata <= partition_rdata;
        end
    end

endmodule
