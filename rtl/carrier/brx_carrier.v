// Carrier partition: capture, clock crossing, gearbox, header check, tracker, delay path and registers.
// Every core-side port is registered here except the clock, the core reset and the test controls,
// and core_rst_n enters one local reset stage that clears at once, even with core_clk stopped.
module brx_carrier #(
    parameter HISTORY_DEPTH = 12
) (
    input  wire        rx_clk,
    input  wire        rx_rst_n,
    input  wire [15:0] rx_data,
    input  wire        rx_frame,
    output wire        out_valid,
    output wire        out_sof,
    output wire [63:0] out_data,
    input  wire        out_credit,
    input  wire [31:0] tb_time,
    input  wire [31:0] dly_target,
    input  wire        dly_target_valid,
    output reg  [31:0] dly_max,
    output reg         dly_valid,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    // chains are stitched in the flow
    assign scan_out = 4'b0000;

    // local core reset stage
    reg  reset_stage;
    wire rst_n = reset_stage | scan_mode;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            reset_stage <= 1'b0;
        else
            reset_stage <= 1'b1;
    end

    // boundary input registers
    reg        credit_in;
    reg        target_valid_in;
    reg        request_in;
    reg        write_in;
    reg [7:0]  address_in;
    reg [31:0] write_data_in;
    reg [31:0] time_in;
    reg [31:0] target_in;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_in <= 1'b0;
            target_valid_in <= 1'b0;
            request_in <= 1'b0;
        end else begin
            credit_in <= out_credit;
            target_valid_in <= dly_target_valid;
            request_in <= reg_req;
        end
    end

    always @(posedge core_clk) begin
        write_in <= reg_we;
        address_in <= reg_addr;
        write_data_in <= reg_wdata;
        time_in <= tb_time;
        target_in <= dly_target;
    end

    // carrier clock and resets
    wire rx_clock;
    wire fifo_rst_n;
    wire carrier_reset;

    brx_clock_mux u_rx_clock_mux (
        .func_clk(rx_clk),
        .test_clk(core_clk),
        .test_select(scan_mode),
        .clk_out(rx_clock)
    );

    // The FIFO write side runs on the falling edge, so a beat captured on a rising edge is stored
    // half a cycle later and needs no further edge when the carrier stops its clock after it.
    wire rx_clock_fall = ~rx_clock;

    wire carrier_or_core_rst_n = rx_rst_n & rst_n;

    // Both FIFO sides leave reset on core_clk. A demodulator with nothing to send stops its clock,
    // so a release timed by rx_clk would swallow the first beats after it.
    brx_reset_sync u_fifo_reset_sync (
        .clk(core_clk),
        .rst_in_n(carrier_or_core_rst_n),
        .scan_mode(scan_mode),
        .rst_out_n(fifo_rst_n)
    );

    // A beat captured on a rising edge during a reset is written on the falling edge that follows,
    // which may come after the write side's release when the carrier clock is slow or stopped high.
    // capture_armed is cleared with the write side and set by the first rising edge that finds it
    // released, so it is high after an edge only if that edge came with the FIFO out of reset. A beat
    // captured in reset is never stored, and one on the first edge after the release is.
    reg capture_armed;

    always @(posedge rx_clock or negedge fifo_rst_n) begin
        if (!fifo_rst_n)
            capture_armed <= 1'b0;
        else
            capture_armed <= 1'b1;
    end

    brx_sync u_carrier_reset_sync (
        .clk(core_clk),
        .rst_n(rst_n),
        .d(~rx_rst_n),
        .q(carrier_reset)
    );

    // capture and crossing
    wire [16:0] captured_beat;
    wire        beat_valid;
    wire [16:0] beat;

    brx_rx_capture u_capture (
        .clk(rx_clock),
        .rx_data(rx_data),
        .rx_frame(rx_frame),
        .beat(captured_beat)
    );

    brx_async_fifo u_fifo (
        .write_clk(rx_clock_fall),
        .write_rst_n(fifo_rst_n),
        .write_beat(captured_beat),
        .write_armed(capture_armed),
        .read_clk(core_clk),
        .read_rst_n(fifo_rst_n),
        .test_enable(scan_en),
        .read_valid(beat_valid),
        .read_beat(beat)
    );

    // gearbox
    wire        word_valid;
    wire        word_sof;
    wire        word_last;
    wire [63:0] word_data;
    wire        word_cut_short;
    wire        word_reset_drop;
    wire        word_length_error;

    brx_gearbox u_gearbox (
        .clk(core_clk),
        .rst_n(rst_n),
        .test_enable(scan_en),
        .carrier_reset(carrier_reset),
        .beat_valid(beat_valid),
        .beat(beat),
        .word_valid(word_valid),
        .word_sof(word_sof),
        .word_last(word_last),
        .word_data(word_data),
        .cut_short(word_cut_short),
        .reset_drop(word_reset_drop),
        .length_error(word_length_error)
    );

    // header check
    wire        checked_valid;
    wire        checked_sof;
    wire        checked_last;
    wire [63:0] checked_data;
    wire        checked_cut_short;
    wire        checked_reset_drop;
    wire        checked_length_error;
    wire        event_crc_error;

    brx_header_check u_header_check (
        .clk(core_clk),
        .rst_n(rst_n),
        .word_valid(word_valid),
        .word_sof(word_sof),
        .word_last(word_last),
        .word_data(word_data),
        .cut_short(word_cut_short),
        .reset_drop(word_reset_drop),
        .length_error(word_length_error),
        .out_valid(checked_valid),
        .out_sof(checked_sof),
        .out_last(checked_last),
        .out_data(checked_data),
        .out_cut_short(checked_cut_short),
        .out_reset_drop(checked_reset_drop),
        .out_length_error(checked_length_error),
        .crc_error(event_crc_error)
    );

    // tracker
    wire [31:0] sample_interval;
    wire [31:0] sample_timeout;
    wire [31:0] sample_limit;
    wire [31:0] release_limit;
    wire [31:0] acquire_count;
    wire        interval_written;
    wire        frag_valid;
    wire        frag_sof;
    wire        frag_last;
    wire [63:0] frag_data;
    wire        frag_abort;
    wire        event_outlier;
    wire        event_cut_short;
    wire        event_reset_drop;
    wire        event_length_error;
    wire [31:0] tracker_dly_max;
    wire        tracker_dly_valid;
    wire [31:0] window_min;
    wire [31:0] rate;
    wire [15:0] word_period;

    brx_tracker #(
        .HISTORY_DEPTH(HISTORY_DEPTH)
    ) u_tracker (
        .clk(core_clk),
        .rst_n(rst_n),
        .test_enable(scan_en),
        .carrier_reset(carrier_reset),
        .in_valid(checked_valid),
        .in_sof(checked_sof),
        .in_last(checked_last),
        .in_data(checked_data),
        .in_cut_short(checked_cut_short),
        .in_reset_drop(checked_reset_drop),
        .in_length_error(checked_length_error),
        .tb_time(time_in),
        .sample_interval(sample_interval),
        .sample_timeout(sample_timeout),
        .sample_limit(sample_limit),
        .acquire_count(acquire_count),
        .interval_written(interval_written),
        .frag_valid(frag_valid),
        .frag_sof(frag_sof),
        .frag_last(frag_last),
        .frag_data(frag_data),
        .frag_abort(frag_abort),
        .event_outlier(event_outlier),
        .event_cut_short(event_cut_short),
        .event_reset_drop(event_reset_drop),
        .event_length_error(event_length_error),
        .dly_max(tracker_dly_max),
        .dly_valid(tracker_dly_valid),
        .window_min(window_min),
        .rate(rate),
        .word_period(word_period)
    );

    // delay line, release and head buffer
    wire [10:0] line_level;
    wire        release_waiting;
    wire        event_written;
    wire        event_line_full;
    wire        event_late;
    wire        event_head_drop;

    brx_delay_path u_delay_path (
        .clk(core_clk),
        .rst_n(rst_n),
        .test_enable(scan_en),
        .frag_valid(frag_valid),
        .frag_sof(frag_sof),
        .frag_last(frag_last),
        .frag_data(frag_data),
        .frag_abort(frag_abort),
        .tb_time(time_in),
        .dly_target(target_in),
        .dly_target_valid(target_valid_in),
        .release_limit(release_limit),
        .credit(credit_in),
        .out_valid(out_valid),
        .out_sof(out_sof),
        .out_data(out_data),
        .line_level(line_level),
        .release_waiting(release_waiting),
        .event_written(event_written),
        .event_line_full(event_line_full),
        .event_late(event_late),
        .event_head_drop(event_head_drop)
    );

    // registers
    brx_carrier_regs u_regs (
        .clk(core_clk),
        .rst_n(rst_n),
        .request(request_in),
        .write(write_in),
        .address(address_in),
        .write_data(write_data_in),
        .ack(reg_ack),
        .read_data(reg_rdata),
        .sample_interval(sample_interval),
        .sample_timeout(sample_timeout),
        .sample_limit(sample_limit),
        .release_limit(release_limit),
        .acquire_count(acquire_count),
        .interval_written(interval_written),
        .dly_max(tracker_dly_max),
        .window_min(window_min),
        .rate(rate),
        .word_period(word_period),
        .line_level(line_level),
        .dly_valid(tracker_dly_valid),
        .carrier_in_reset(carrier_reset),
        .release_waiting(release_waiting),
        .event_written(event_written),
        .event_crc_error(event_crc_error),
        .event_length_error(event_length_error),
        .event_cut_short(event_cut_short),
        .event_outlier(event_outlier),
        .event_line_full(event_line_full),
        .event_late(event_late),
        .event_head_drop(event_head_drop),
        .event_reset_drop(event_reset_drop)
    );

    // boundary output registers
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            dly_max <= 32'd0;
            dly_valid <= 1'b0;
        end else begin
            dly_max <= tracker_dly_max;
            dly_valid <= tracker_dly_valid;
        end
    end

endmodule
