// Partition registers. A request is decoded in the cycle after the boundary register, and the
// acknowledge with its read data leaves from the register that drives the partition port.
module brx_carrier_regs (
    input  wire        clk,
    input  wire        rst_n,

    // register bus, registered at the boundary
    input  wire        request,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [31:0] write_data,
    output reg         ack,
    output reg  [31:0] read_data,

    // settings
    output reg  [31:0] sample_interval,
    output reg  [31:0] sample_timeout,
    output reg  [31:0] sample_limit,
    output reg  [31:0] release_limit,
    output reg  [31:0] acquire_count,
    output reg         interval_written,

    // status
    input  wire [31:0] dly_max,
    input  wire [31:0] window_min,
    input  wire [31:0] rate,
    input  wire [15:0] word_period,
    input  wire [10:0] line_level,
    input  wire        dly_valid,
    input  wire        carrier_in_reset,
    input  wire        release_waiting,

    // events
    input  wire        event_written,
    input  wire        event_crc_error,
    input  wire        event_length_error,
    input  wire        event_cut_short,
    input  wire        event_outlier,
    input  wire        event_line_full,
    input  wire        event_late,
    input  wire        event_head_drop,
    input  wire        event_reset_drop
);

    localparam [7:0] SAMPLE_INTERVAL = 8'h00;
    localparam [7:0] SAMPLE_TIMEOUT  = 8'h01;
    localparam [7:0] SAMPLE_LIMIT    = 8'h02;
    localparam [7:0] RELEASE_LIMIT   = 8'h03;
    localparam [7:0] ACQUIRE_COUNT   = 8'h04;
    localparam [7:0] DLY_MAX         = 8'h05;
    localparam [7:0] WINDOW_MIN      = 8'h06;
    localparam [7:0] RATE            = 8'h07;
    localparam [7:0] WORD_PERIOD     = 8'h08;
    localparam [7:0] LINE_LEVEL      = 8'h09;
    localparam [7:0] STATE           = 8'h0A;
    localparam [7:0] FRAGMENTS       = 8'h10;
    localparam [7:0] CRC_ERRORS      = 8'h11;
    localparam [7:0] LENGTH_ERRORS   = 8'h12;
    localparam [7:0] CUT_SHORT       = 8'h13;
    localparam [7:0] OUTLIERS        = 8'h14;
    localparam [7:0] LINE_FULL       = 8'h15;
    localparam [7:0] LATE            = 8'h16;
    localparam [7:0] HEAD_DROPS      = 8'h17;
    localparam [7:0] RESET_DROPS     = 8'h18;

    wire write_access = request & write;

    // settings
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_interval <= 32'd1024;
            sample_timeout <= 32'd16;
            sample_limit <= 32'd64;
            release_limit <= 32'd8192;
            acquire_count <= 32'd3;
            interval_written <= 1'b0;
        end else begin
            interval_written <= write_access & (address == SAMPLE_INTERVAL);
            if (write_access & (address == SAMPLE_INTERVAL))
                sample_interval <= write_data;
            if (write_access & (address == SAMPLE_TIMEOUT))
                sample_timeout <= write_data;
            if (write_access & (address == SAMPLE_LIMIT))
                sample_limit <= write_data;
            if (write_access & (address == RELEASE_LIMIT))
                release_limit <= write_data;
            if (write_access & (address == ACQUIRE_COUNT))
                acquire_count <= write_data;
        end
    end

    // counters
    wire [31:0] fragments;
    wire [31:0] crc_errors;
    wire [31:0] length_errors;
    wire [31:0] cut_short;
    wire [31:0] outliers;
    wire [31:0] line_full;
    wire [31:0] late;
    wire [31:0] head_drops;
    wire [31:0] reset_drops;

    brx_carrier_counter u_fragments (
        .clk(clk),
        .rst_n(rst_n),
        .clear(write_access & (address == FRAGMENTS)),
        .event_pulse(event_written),
        .count(fragments)
    );

    brx_carrier_counter u_crc_errors (
        .clk(clk),
        .rst_n(rst_n),
        .clear(write_access & (address == CRC_ERRORS)),
        .event_pulse(event_crc_error),
        .count(crc_errors)
    );

    brx_carrier_counter u_length_errors (
        .clk(clk),
        .rst_n(rst_n),
        .clear(write_access & (address == LENGTH_ERRORS)),
        .event_pulse(event_length_error),
        .count(length_errors)
    );

    brx_carrier_counter u_cut_short (
        .clk(clk),
        .rst_n(rst_n),
        .clear(write_access & (address == CUT_SHORT)),
        .event_pulse(event_cut_short),
        .count(cut_short)
    );

    brx_carrier_counter u_outliers (
        .clk(clk),
        .rst_n(rst_n),
        .clear(write_access & (address == OUTLIERS)),
        .event_pulse(event_outlier),
        .count(outliers)
    );

    brx_carrier_counter u_line_full (
        .clk(clk),
        .rst_n(rst_n),
        .clear(write_access & (address == LINE_FULL)),
        .event_pulse(event_line_full),
        .count(line_full)
    );

    brx_carrier_counter u_late (
        .clk(clk),
        .rst_n(rst_n),
        .clear(write_access & (address == LATE)),
        .event_pulse(event_late),
        .count(late)
    );

    brx_carrier_counter u_head_drops (
        .clk(clk),
        .rst_n(rst_n),
        .clear(write_access & (address == HEAD_DROPS)),
        .event_pulse(event_head_drop),
        .count(head_drops)
    );

    brx_carrier_counter u_reset_drops (
        .clk(clk),
        .rst_n(rst_n),
        .clear(write_access & (address == RESET_DROPS)),
        .event_pulse(event_reset_drop),
        .count(reset_drops)
    );

    // read select
    reg [31:0] read_value;

    always @(*) begin
        case (address)
            SAMPLE_INTERVAL: read_value = sample_interval;
            SAMPLE_TIMEOUT:  read_value = sample_timeout;
            SAMPLE_LIMIT:    read_value = sample_limit;
            RELEASE_LIMIT:   read_value = release_limit;
            ACQUIRE_COUNT:   read_value = acquire_count;
            DLY_MAX:         read_value = dly_max;
            WINDOW_MIN:      read_value = window_min;
            RATE:            read_value = rate;
            WORD_PERIOD:     read_value = {16'd0, word_period};
            LINE_LEVEL:      read_value = {21'd0, line_level};
            STATE:           read_value = {29'd0, release_waiting, carrier_in_reset, dly_valid};
            FRAGMENTS:       read_value = fragments;
            CRC_ERRORS:      read_value = crc_errors;
            LENGTH_ERRORS:   read_value = length_errors;
            CUT_SHORT:       read_value = cut_short;
            OUTLIERS:        read_value = outliers;
            LINE_FULL:       read_value = line_full;
            LATE:            read_value = late;
            HEAD_DROPS:      read_value = head_drops;
            RESET_DROPS:     read_value = reset_drops;
            default:         read_value = 32'd0;
        endcase
    end

    // acknowledge, the partition's output register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack <= 1'b0;
            read_data <= 32'd0;
        end else begin
            ack <= request;
            if (request)
                read_data <= read_value;
        end
    end

endmodule
