// Egress: turns the stored fragments into payload words for the switch.
// A header sets up its fragment (payload count, eop, keep of the last word)
// and checks the fragment sequence. It sends nothing, or the abort word when
// it shows a gap in an open packet, so each word read gives at most one word
// out. Reads run against four credits, one more than the three cycles from a
// read to the output register, so a ready switch sees one word per cycle
// within a fragment, and the output register with a three-word queue holds
// every credited word while the switch is not ready.
module brx_egress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    // frame store read side
    output reg         read_enable,
    input  wire        read_issue,
    input  wire        word_valid,
    input  wire [63:0] word_data,

    // packet switch
    output reg         egr_valid,
    input  wire        egr_ready,
    output reg  [63:0] egr_data,
    output reg  [7:0]  egr_keep,
    output reg         egr_last,

    // events
    output reg         event_packet,
    output reg         event_aborted,
    output reg         event_discarded
);

    localparam [2:0] CREDITS = 3'd4;

    // Header fields
    wire [4:0] head_length = word_data[31:27];
    wire       head_eop = word_data[26];
    wire [2:0] head_last_bytes = word_data[25:23];
    wire       head_sop = word_data[22];
    wire [5:0] head_index = word_data[21:16];

    // Fragment state
    reg       expect_header;
    reg [4:0] remaining;
    reg       fragment_eop;
    reg [7:0] fragment_keep;
    reg       fragment_send;
    reg       packet_open;
    reg [5:0] expected_index;

    // Sequence check
    wire header = word_valid && expect_header;
    wire payload = word_valid && !expect_header;
    wire head_start = head_sop && (head_index == 6'd0);
    wire head_follows = !head_sop && (head_index == expected_index);
    wire head_send = head_start || (packet_open && head_follows);
    wire head_abort = header && packet_open && !head_follows;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expect_header <= 1'b1;
            remaining <= 5'd0;
            fragment_eop <= 1'b0;
            fragment_keep <= 8'hFF;
            fragment_send <= 1'b0;
            packet_open <= 1'b0;
            expected_index <= 6'd0;
        end else if (header) begin
            expect_header <= 1'b0;
            remaining <= head_length;
            fragment_eop <= head_eop;
            fragment_keep <= 8'hFF >> (3'd7 - head_last_bytes);
            fragment_send <= head_send;
            packet_open <= head_send && !head_eop;
            expected_index <= head_index + 6'd1;
        end else if (payload) begin
            remaining <= remaining - 5'd1;
            if (remaining == 5'd0) begin
                expect_header <= 1'b1;
            end
        end
    end

    // Word leaving the check: a payload word of a sent fragment, or the
    // abort word in the place of the header that showed the gap
    wire        packet_end = (remaining == 5'd0) && fragment_eop;
    wire        landing_valid = (payload && fragment_send) || head_abort;
    wire        landing_end = !expect_header && packet_end;
    wire        landing_last = expect_header || packet_end;
    wire [7:0]  landing_keep = expect_header ? 8'h00 : (packet_end ? fragment_keep : 8'hFF);
    wire [63:0] landing_data = expect_header ? 64'd0 : word_data;
    wire        word_dropped = word_valid && !landing_valid;

    // Output register and its queue
    wire [221:0] queue_storage;
    reg  [1:0]   queue_head;
    reg  [1:0]   queue_tail;
    reg  [1:0]   queue_count;
    reg          egr_end;
    reg  [73:0]  queue_out;

    wire [73:0] landing_entry = {landing_end, landing_last, landing_keep, landing_data};
    wire        output_free = !egr_valid || egr_ready;
    wire        queue_empty = (queue_count == 2'd0);
    wire        queue_pop = output_free && !queue_empty;
    wire        queue_push = landing_valid && !(output_free && queue_empty);
    wire        transfer = egr_valid && egr_ready;

    always @(*) begin
        case (queue_head)
            2'd1: queue_out = queue_storage[147:74];
            2'd2: queue_out = queue_storage[221:148];
            default: queue_out = queue_storage[73:0];
        endcase
    end

    wire [73:0] next_entry = queue_empty ? landing_entry : queue_out;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            egr_valid <= 1'b0;
            egr_end <= 1'b0;
            egr_last <= 1'b0;
            egr_keep <= 8'd0;
            egr_data <= 64'd0;
        end else if (output_free) begin
            egr_valid <= !queue_empty || landing_valid;
            egr_end <= next_entry[73];
            egr_last <= next_entry[72];
            egr_keep <= next_entry[71:64];
            egr_data <= next_entry[63:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 2'd0;
        end else begin
            if (queue_pop) begin
                queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
            end
            if (queue_push) begin
                queue_tail <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
            end
            case ({queue_push, queue_pop})
                2'b10: queue_count <= queue_count + 2'd1;
                2'b01: queue_count <= queue_count - 2'd1;
                default: ;
            endcase
        end
    end

    // Queue storage. A landing word is always written into the tail slot,
    // which the credits keep free, and the tail moves on only when the word
    // does not go straight to the output register. This keeps egr_ready out
    // of the clock gate enables.

    genvar slot;
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : queue_slot
            wire        slot_clk;
            reg  [73:0] entry;

            brx_clock_gate u_gate (
                .clk(clk),
                .enable(landing_valid && queue_tail == slot),
                .test_enable(test_enable),
                .gated_clk(slot_clk)
            );

            always @(posedge slot_clk) begin
                entry <= landing_entry;
            end

            assign queue_storage[74 * slot +: 74] = entry;
        end
    endgenerate

    // Read credits: words in flight, queued or in the output register
    reg  [2:0] credit_used;
    reg  [2:0] credit_next;

    always @(*) begin
        credit_next = credit_used;
        if (read_issue) begin
            credit_next = credit_next + 3'd1;
        end
        if (transfer) begin
            credit_next = credit_next - 3'd1;
        end
        if (word_dropped) begin
            credit_next = credit_next - 3'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_used <= 3'd0;
            read_enable <= 1'b0;
        end else begin
            credit_used <= credit_next;
            read_enable <= (credit_next < CREDITS);
        end
    end

    // Events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_packet <= 1'b0;
            event_aborted <= 1'b0;
            event_discarded <= 1'b0;
        end else begin
            event_packet <= transfer && egr_end;
            event_aborted <= head_abort;
            event_discarded <= header && !head_send;
        end
    end

endmodule
