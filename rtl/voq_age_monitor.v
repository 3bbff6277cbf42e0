// Each queue keeps the 12-bit timestamp of its open frame's first packet, an aging flag (the open
// frame waits for its age limit) and the frames it has to send: its closed frames counted up to
// three, and a flag for an aged open frame. A frame has aged once its stamp lies outside the window
// of the last AGE_LIMIT+1 ticks, so we register the window start (now - limit, modulo 4096) once per
// class and give each queue two carry chains instead of a subtractor and a compare. A release
// decision loads the counts from the queue word that it has just changed.
module voq_age_monitor #(
    parameter NUM_CLASSES = 4
) (
    input  wire                      clk,
    input  wire                      core_rst,
    input  wire                      scan_en,
    input  wire [15:0]               cfg_tick_div,
    input  wire [12*NUM_CLASSES-1:0] cfg_age_limit,
    input  wire                      age_stamp_valid,
    input  wire [7:0]                age_stamp_queue,
    input  wire                      age_close_valid,
    input  wire [7:0]                age_close_queue,
    input  wire                      age_release_valid,
    input  wire [7:0]                age_release_queue,
    input  wire [1:0]                age_release_closed,
    input  wire                      age_release_open,
    output wire [32*NUM_CLASSES-1:0] queue_ready,
    output wire [32*NUM_CLASSES-1:0] queue_two_frames,
    output wire [32*NUM_CLASSES-1:0] queue_three_frames
);

    localparam NUM_QUEUES = 32 * NUM_CLASSES;

    // six-bit carry chain
    function ripple_carry;
        input [5:0] addend;
        input [5:0] other;
        input       carry_in;
        integer     i;
        reg         carry;
        begin
            carry = carry_in;
            for (i = 0; i < 6; i = i + 1) begin
                carry = (addend[i] & other[i]) | (carry & (addend[i] | other[i]));
            end
            ripple_carry = carry;
        end
    endfunction

    // tick prescaler
    // We register the tick instead of decoding a zero count, so that it selects the next timestamp
    // early in the cycle.
    // A count above the divider restarts, so that a lowered TICK_DIV applies at once.
    reg [15:0] tick_count;
    reg        tick;
    wire       restart = tick_count > cfg_tick_div;

    always @(posedge clk) begin
        if (core_rst | tick | restart) begin
            tick_count <= cfg_tick_div;
            tick <= cfg_tick_div == 16'd0;
        end else begin
            tick_count <= tick_count - 16'd1;
            tick <= tick_count == 16'd1;
        end
    end

    // timestamp counter
    reg  [11:0] now;
    reg  [11:0] now_plus_one;
    wire [11:0] now_advanced = tick ? now_plus_one : now;
    wire [11:0] now_next = core_rst ? 12'd0 : now_advanced;

    always @(posedge clk) begin
        now <= now_next;
        now_plus_one <= now_next + 12'd1;
    end

    // age window per class
    // The window start is registered from the next timestamp, so a new age limit reaches the
    // compare one core cycle after the control edge that writes it. It ignores the core reset,
    // which keeps the reset off this path and is harmless because no queue is aging then. The final
    // borrow marks a window that wraps through zero.
    reg [12*NUM_CLASSES-1:0] window_start;
    reg [NUM_CLASSES-1:0]    window_wraps;

    genvar c;
    generate
        for (c = 0; c < NUM_CLASSES; c = c + 1) begin : g_class
            wire [11:0] limit_inverse = ~cfg_age_limit[12*c +: 12];
            wire [6:0]  low = {1'b0, now_advanced[5:0]} + {1'b0, limit_inverse[5:0]} + 7'd1;
            wire [6:0]  high_0 = {1'b0, now_advanced[11:6]} + {1'b0, limit_inverse[11:6]};
            wire [6:0]  high_1 = {1'b0, now_advanced[11:6]} + {1'b0, limit_inverse[11:6]} + 7'd1;
            wire [6:0]  high = low[6] ? high_1 : high_0;

            always @(posedge clk) begin
                window_start[12*c +: 12] <= {high[5:0], low[5:0]};
                window_wraps[c] <= ~high[6];
            end
        end
    endgenerate

    // queue stamps and frame counts
    wire [11:0]           now_inverse = ~now;
    reg  [NUM_QUEUES-1:0] aging;

    genvar q;
    generate
        for (q = 0; q < NUM_QUEUES; q = q + 1) begin : g_queue
            wire stamp_hit = age_stamp_valid & (age_stamp_queue == q);
            wire close_hit = age_close_valid & (age_close_queue == q);
            wire release_hit = age_release_valid & (age_release_queue == q);

            // arrival timestamp
            wire       stamp_clk;
            reg [11:0] stamp;

            voq_clock_gate u_stamp_gate (
                .clk         (clk),
                .enable      (stamp_hit),
                .test_enable (scan_en),
                .gated_clk   (stamp_clk)
            );

            always @(posedge stamp_clk) begin
                stamp <= now;
            end

            // age compare
            // Each compare is the carry of stamp plus a common complement, with the upper half
            // formed for both carries in, so the chain is six cells deep rather than twelve.
            wire [11:0] start_inverse = ~window_start[12*(q/32) +: 12];
            wire        start_low = ripple_carry(stamp[5:0], start_inverse[5:0], 1'b1);
            wire        start_high_0 = ripple_carry(stamp[11:6], start_inverse[11:6], 1'b0);
            wire        start_high_1 = ripple_carry(stamp[11:6], start_inverse[11:6], 1'b1);
            wire        after_start = start_low ? start_high_1 : start_high_0;

            wire        now_low = ripple_carry(stamp[5:0], now_inverse[5:0], 1'b0);
            wire        now_high_0 = ripple_carry(stamp[11:6], now_inverse[11:6], 1'b0);
            wire        now_high_1 = ripple_carry(stamp[11:6], now_inverse[11:6], 1'b1);
            wire        after_now = now_low ? now_high_1 : now_high_0;

            wire in_window = window_wraps[q/32] ? (after_start | ~after_now) : (after_start & ~after_now);
            wire aged = aging[q] & ~in_window;

            always @(posedge clk) begin
                if (core_rst) begin
                    aging[q] <= 1'b0;
                end else if (close_hit | aged) begin
                    aging[q] <= 1'b0;
                end else if (stamp_hit) begin
                    aging[q] <= 1'b1;
                end
            end

            // frame counts
            // The release word holds every close whose event comes before the release, since closes
            // reach us in E cycles and releases in R cycles. An open frame that ages in the release's
            // own cycle keeps its flag, so the compare wins over the release.
            reg  [1:0] closed_frames;
            reg        aged_frame;
            wire [1:0] closed_base = release_hit ? age_release_closed : closed_frames;
            wire [1:0] closed_next = (close_hit & (closed_base != 2'd3)) ? closed_base + 2'd1 : closed_base;

            always @(posedge clk) begin
                if (core_rst) begin
                    closed_frames <= 2'd0;
                    aged_frame <= 1'b0;
                end else begin
                    closed_frames <= closed_next;
                    if (close_hit)
                        aged_frame <= 1'b0;
                    else if (aged)
                        aged_frame <= 1'b1;
                    else if (release_hit)
                        aged_frame <= age_release_open & ~aging[q];
                end
            end

            assign queue_ready[q] = closed_frames[1] | closed_frames[0] | aged_frame;
            assign queue_two_frames[q] = closed_frames[1] | (closed_frames[0] & aged_frame);
            assign queue_three_frames[q] = closed_frames[1] & (closed_frames[0] | aged_frame);
        end
    endgenerate

endmodule
