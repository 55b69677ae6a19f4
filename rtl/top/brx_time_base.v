// Time base, release target and their broadcast to the partitions.
// tb_time counts core cycles from the release of core reset. In automatic mode
// the target is computed from offsets to the lowest-numbered valid carrier's
// dly_max in five registered stages (capture, offsets, maximum and minimum,
// sums, target). Time, target and its valid flag then pass one shared
// register and one register per partition, so every partition sees a new
// target in the same cycle.
module brx_time_base (
    input  wire         clk,
    input  wire         rst_n,

    // settings
    input  wire         cfg_target_auto,
    input  wire [3:0]   cfg_carrier_enable,
    input  wire [31:0]  cfg_guard,
    input  wire [31:0]  cfg_target_manual,
    input  wire [31:0]  cfg_hold_span,

    // partitions, carrier N on bit N
    input  wire [127:0] dly_max,
    input  wire [3:0]   dly_valid,
    output wire [127:0] bcast_tb_time,
    output wire [127:0] bcast_dly_target,
    output wire [3:0]   bcast_dly_target_valid,

    // copies for TIME, TARGET and CARRIER_STATE
    output wire [31:0]  tb_time_local,
    output wire [31:0]  dly_target_local,
    output wire         dly_target_valid_local
);

    // Capture, with the lowest-numbered valid carrier's dly_max as reference
    wire [3:0]  valid_now = dly_valid & cfg_carrier_enable;
    wire [3:0]  first_valid = valid_now & (~valid_now + 4'd1);
    wire [31:0] reference_now = ({32{first_valid[0]}} & dly_max[31:0])
                              | ({32{first_valid[1]}} & dly_max[63:32])
                              | ({32{first_valid[2]}} & dly_max[95:64])
                              | ({32{first_valid[3]}} & dly_max[127:96]);

    reg [127:0] max_in;
    reg [31:0]  reference_in;
    reg [3:0]   valid_in;
    reg [3:0]   enable_in;

    always @(posedge clk) begin
        max_in <= dly_max;
        reference_in <= reference_now;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_in <= 4'd0;
            enable_in <= 4'd0;
        end else begin
            valid_in <= valid_now;
            enable_in <= cfg_carrier_enable;
        end
    end

    // Offsets to the reference
    // The registered 32-bit sums use carry-select adders, because the area
    // mapping turned plain adds into full-width ripple chains that missed the
    // period once wired. The target compare maps shallow enough as it is.
    wire [127:0] difference;

    genvar carrier;
    generate
        for (carrier = 0; carrier < 4; carrier = carrier + 1) begin : g_difference
            brx_carry_select_adder u_difference (
                .a(max_in[32*carrier +: 32]),
                .b(~reference_in),
                .carry_in(1'b1),
                .sum(difference[32*carrier +: 32])
            );
        end
    endgenerate

    reg signed [31:0] offset0;
    reg signed [31:0] offset1;
    reg signed [31:0] offset2;
    reg signed [31:0] offset3;
    reg        [31:0] reference_guard;
    reg               any_offset;
    reg               all_offset;

    // GUARD joins the reference here, so both bounds below carry it
    wire [31:0] guard_sum;

    brx_carry_select_adder u_guard_sum (
        .a(reference_in),
        .b(cfg_guard),
        .carry_in(1'b0),
        .sum(guard_sum)
    );

    always @(posedge clk) begin
        offset0 <= valid_in[0] ? difference[31:0] : 32'd0;
        offset1 <= valid_in[1] ? difference[63:32] : 32'd0;
        offset2 <= valid_in[2] ? difference[95:64] : 32'd0;
        offset3 <= valid_in[3] ? difference[127:96] : 32'd0;
        reference_guard <= guard_sum;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            any_offset <= 1'b0;
            all_offset <= 1'b0;
        end else begin
            any_offset <= (valid_in != 4'd0);
            all_offset <= (valid_in == enable_in);
        end
    end

    // Maximum and minimum offset
    // An invalid carrier has offset 0, the reference's own, so it moves
    // neither. Each pair is compared once and the outcome serves both.
    wire at_least01 = (offset0 >= offset1);
    wire at_least02 = (offset0 >= offset2);
    wire at_least03 = (offset0 >= offset3);
    wire at_least12 = (offset1 >= offset2);
    wire at_least13 = (offset1 >= offset3);
    wire at_least23 = (offset2 >= offset3);

    wire [3:0] top;
    wire [3:0] bottom;

    assign top[0] = at_least01 && at_least02 && at_least03;
    assign top[1] = !at_least01 && at_least12 && at_least13;
    assign top[2] = !at_least02 && !at_least12 && at_least23;
    assign top[3] = !at_least03 && !at_least13 && !at_least23;
    assign bottom[0] = !at_least01 && !at_least02 && !at_least03;
    assign bottom[1] = at_least01 && !at_least12 && !at_least13;
    assign bottom[2] = at_least02 && at_least12 && !at_least23;
    assign bottom[3] = at_least03 && at_least13 && at_least23;

    wire [31:0] top_offset = ({32{top[0]}} & offset0)
                           | ({32{top[1]}} & offset1)
                           | ({32{top[2]}} & offset2)
                           | ({32{top[3]}} & offset3);
    wire [31:0] bottom_offset = ({32{bottom[0]}} & offset0)
                              | ({32{bottom[1]}} & offset1)
                              | ({32{bottom[2]}} & offset2)
                              | ({32{bottom[3]}} & offset3);

    wire [31:0] hold_sum;

    brx_carry_select_adder u_hold_sum (
        .a(reference_guard),
        .b(cfg_hold_span),
        .carry_in(1'b0),
        .sum(hold_sum)
    );

    reg [31:0] high_offset;
    reg [31:0] low_offset;
    reg [31:0] reference_high;
    reg [31:0] reference_hold;
    reg        any_extreme;
    reg        all_extreme;

    always @(posedge clk) begin
        high_offset <= top_offset;
        low_offset <= bottom_offset;
        reference_high <= reference_guard;
        reference_hold <= hold_sum;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            any_extreme <= 1'b0;
            all_extreme <= 1'b0;
        end else begin
            any_extreme <= any_offset;
            all_extreme <= all_offset;
        end
    end

    // Wrapped maximum plus GUARD, wrapped minimum plus HOLD_SPAN and GUARD
    wire [31:0] high_sum;
    wire [31:0] low_sum;

    brx_carry_select_adder u_high_sum (
        .a(reference_high),
        .b(high_offset),
        .carry_in(1'b0),
        .sum(high_sum)
    );

    brx_carry_select_adder u_low_sum (
        .a(reference_hold),
        .b(low_offset),
        .carry_in(1'b0),
        .sum(low_sum)
    );

    reg [31:0] high;
    reg [31:0] low;
    reg        any_sum;
    reg        all_sum;

    always @(posedge clk) begin
        high <= high_sum;
        low <= low_sum;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            any_sum <= 1'b0;
            all_sum <= 1'b0;
        end else begin
            any_sum <= any_extreme;
            all_sum <= all_extreme;
        end
    end

    // Target
    // Manual mode loads TARGET_MANUAL every cycle. With no valid carrier the
    // target holds, and its flag stays as it was, low until a first value.
    wire signed [31:0] high_over_low = high - low;
    wire        [31:0] automatic_target = (all_sum || (high_over_low >= 32'sd0)) ? high : low;

    reg [31:0] target;
    reg        target_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            target <= 32'd0;
            target_valid <= 1'b0;
        end else if (!cfg_target_auto) begin
            target <= cfg_target_manual;
            target_valid <= 1'b1;
        end else if (any_sum) begin
            target <= automatic_target;
            target_valid <= 1'b1;
        end
    end

    // Time base
    reg  [31:0] tb_time;
    wire [31:0] tb_time_next;

    brx_carry_select_adder u_tb_time_next (
        .a(tb_time),
        .b(32'd0),
        .carry_in(1'b1),
        .sum(tb_time_next)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tb_time <= 32'd0;
        end else begin
            tb_time <= tb_time_next;
        end
    end

    // Broadcast, first register shared
    reg [64:0] spread;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spread <= 65'd0;
        end else begin
            spread <= {target_valid, target, tb_time};
        end
    end

    // Broadcast, second register, one copy per partition and one for the
    // registers, all at the same depth. The keep on the process stops
    // synthesis from merging the copies, which are placed near their
    // partitions.
    wire [324:0] copies;

    genvar copy;
    generate
        for (copy = 0; copy < 5; copy = copy + 1) begin : g_copy
            (* keep *) reg [64:0] held;

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    held <= 65'd0;
                end else begin
                    held <= spread;
                end
            end

            assign copies[65*copy +: 65] = held;
        end
    endgenerate

    genvar partition;
    generate
        for (partition = 0; partition < 4; partition = partition + 1) begin : g_port
            assign bcast_tb_time[32*partition +: 32] = copies[65*partition +: 32];
            assign bcast_dly_target[32*partition +: 32] = copies[65*partition+32 +: 32];
            assign bcast_dly_target_valid[partition] = copies[65*partition+64];
        end
    endgenerate

    assign tb_time_local = copies[291:260];
    assign dly_target_local = copies[323:292];
    assign dly_target_valid_local = copies[324];

endmodule
