// Register port, cfg_clk side.
// STATUS at address 0 is answered here from synchronized reset flags. Every
// other access is handed to the core side through one four-phase handshake,
// with address, write data and write enable held until the core acknowledges.
// A new crossing waits until the previous acknowledge has been seen low.
module brx_cfg_port (
    input  wire        clk,
    input  wire        cfg_rst_n,
    input  wire        scan_mode,

    // processor side
    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [11:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output reg         cfg_ack,
    output reg  [31:0] cfg_rdata,

    // reset flags of the other domains
    input  wire        core_rst_n,
    input  wire [3:0]  rx_rst_n,

    // handshake to the core side
    output reg         xfer_req,
    output reg         xfer_we,
    output reg  [11:0] xfer_addr,
    output reg  [31:0] xfer_wdata,
    input  wire        xfer_ack,
    input  wire [31:0] xfer_rdata
);

    localparam IDLE = 2'd0;
    localparam WAIT = 2'd1;
    localparam DONE = 2'd2;

    wire rst_n;

    brx_reset_sync u_reset_sync (
        .clk(clk),
        .rst_in_n(cfg_rst_n),
        .scan_mode(scan_mode),
        .rst_out_n(rst_n)
    );

    // Acknowledge into cfg_clk
    wire       ack_seen;
    wire [4:0] running;

    brx_sync u_ack_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(xfer_ack),
        .q(ack_seen)
    );

    // Each flag is set at once by its reset and cleared on cfg_clk, so
    // STATUS shows a reset in the same cycle even with the other clock stopped.
    wire [4:0] domain_rst_n = {rx_rst_n, core_rst_n};

    genvar flag;
    generate
        for (flag = 0; flag < 5; flag = flag + 1) begin : status_flag
            brx_reset_sync u_flag_sync (
                .clk(clk),
                .rst_in_n(domain_rst_n[flag]),
                .scan_mode(scan_mode),
                .rst_out_n(running[flag])
            );
        end
    endgenerate

    wire [31:0] status = {26'd0, 1'b1, ~running};
    wire        status_hit = (cfg_addr == 12'h000);

    // Handshake
    reg [1:0] state;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            cfg_ack <= 1'b0;
            cfg_rdata <= 32'd0;
            xfer_req <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (cfg_req && status_hit) begin
                        cfg_rdata <= status;
                        cfg_ack <= 1'b1;
                        state <= DONE;
                    end else if (cfg_req && !ack_seen) begin
                        xfer_req <= 1'b1;
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (ack_seen) begin
                        cfg_rdata <= xfer_rdata;
                        cfg_ack <= 1'b1;
                        xfer_req <= 1'b0;
                        state <= DONE;
                    end
                end
                default: begin
                    if (!cfg_req) begin
                        cfg_ack <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Held request, qualified by xfer_req
    always @(posedge clk) begin
        if (state == IDLE && cfg_req) begin
            xfer_we <= cfg_we;
            xfer_addr <= cfg_addr;
            xfer_wdata <= cfg_wdata;
        end
    end

endmodule
