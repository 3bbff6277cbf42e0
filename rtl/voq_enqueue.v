// One descriptor is accepted per cell time, in the E cycle. It is checked in the next cycle, its
// queue word is read in the following E cycle and modified in the R cycle after that, where the
// packet is written into the queue's unwritten tail slot with a newly allocated descriptor as its
// next pointer. Drops are decided in the order invalid, reservation, 31 closed frames, and nothing
// ever stalls the input.
module voq_enqueue #(
    parameter NUM_CLASSES = 4
) (
    input  wire                     clk,
    input  wire                     core_rst_early,
    input  wire                     core_rst,
    input  wire                     slot,
    input  wire                     core_ready,

    // descriptor input
    input  wire                     enq_valid,
    output reg                      enq_ready,
    input  wire [31:0]              enq_desc,

    // configuration
    input  wire [5*NUM_CLASSES-1:0] cfg_frame_size,
    input  wire [4:0]               cfg_dest_reserve,

    // queue-state read in the next E cycle, and the word captured by it
    output wire                     qs_rd_valid,
    output wire [7:0]               qs_rd_queue,
    input  wire [31:0]              qs_rd_word,

    // queue-state write, R cycles
    output wire                     qs_wr_valid,
    output wire [7:0]               qs_wr_queue,
    output wire [31:0]              qs_wr_word,

    // allocation and descriptor write
    output wire                     alloc_next,
    output wire                     alloc_valid,
    input  wire [10:0]              alloc_ptr,
    input  wire [11:0]              free_count,
    output wire                     desc_wr_valid,
    output wire [10:0]              desc_wr_addr,
    output wire [31:0]              desc_wr_word,

    // descriptors sent, R cycles
    input  wire                     sent_valid,
    input  wire [4:0]               sent_dest,
    input  wire [1:0]               sent_count,

    // age events
    output reg                      age_stamp_valid,
    output reg  [7:0]               age_stamp_queue,
    output reg                      age_close_valid,
    output reg  [7:0]               age_close_queue,

    // drop counters
    output reg  [15:0]              sts_drop_invalid,
    output reg  [15:0]              sts_drop_closed,
    output reg  [15:0]              sts_drop_share
);

    // input register
    // The ready falls with the synchronizer's output, so it is low from the edge at which the core
    // enters reset.
    reg        in_valid;
    reg [31:0] in_desc;

    always @(posedge clk) begin
        if (core_rst | core_rst_early) begin
            enq_ready <= 1'b0;
        end else begin
            enq_ready <= core_ready & slot;
        end
    end

    always @(posedge clk) begin
        if (core_rst) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= enq_valid & enq_ready;
        end
    end

    always @(posedge clk) begin
        if (enq_ready)
            in_desc <= enq_desc;
    end

    // checks
    wire in_invalid = (in_desc[27:25] >= NUM_CLASSES) | (in_desc[31:28] != 4'd0);

    assign qs_rd_valid = in_valid & ~in_invalid;
    assign qs_rd_queue = in_desc[27:20];

    // read and modify stages
    reg        read_valid;
    reg [27:0] read_desc;
    reg        mod_valid;
    reg [27:0] mod_desc;

    always @(posedge clk) begin
        if (core_rst) begin
            read_valid <= 1'b0;
            mod_valid <= 1'b0;
        end else begin
            read_valid <= qs_rd_valid;
            mod_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        read_desc <= in_desc[27:0];
        mod_desc <= read_desc;
    end

    // registered copy of the frame sizes
    reg [5*NUM_CLASSES-1:0] frame_size;

    always @(posedge clk) begin
        frame_size <= cfg_frame_size;
    end

    // The frame size and the reservation flag of the packet are selected in the read stage, so that
    // the modify stage starts from registers.
    wire [2:0]  read_class = read_desc[27:25];
    wire [4:0]  read_dest = read_desc[24:20];
    wire [4:0]  read_class_size = frame_size[5*read_class +: 5];
    reg  [4:0]  size;
    reg         dest_below;

    // reservation state
    reg [10:0] waiting [0:31];
    reg [4:0]  reserve;
    reg [9:0]  unused;
    reg [31:0] below_reserve;
    reg        free_left;
    reg        shared_left;

    // reservation decision
    wire [4:0]  dest = mod_desc[24:20];
    wire        reserve_ok = (dest_below & free_left) | shared_left;

    // frame fill
    wire [10:0] head = qs_rd_word[10:0];
    wire [10:0] tail = qs_rd_word[21:11];
    wire [4:0]  fill = qs_rd_word[26:22];
    wire [4:0]  closed = qs_rd_word[31:27];
    wire        closing = ({1'b0, fill} + 6'd1) >= {1'b0, size};
    wire        closed_full = closing & (closed == 5'd31);
    wire        accept = mod_valid & reserve_ok & ~closed_full;

    wire [4:0]  new_fill = closing ? 5'd0 : fill + 5'd1;
    wire [4:0]  new_closed = closing ? closed + 5'd1 : closed;

    assign qs_wr_valid = accept;
    assign qs_wr_queue = mod_desc[27:20];
    assign qs_wr_word = {new_closed, new_fill, alloc_ptr, head};

    assign alloc_next = read_valid;
    assign alloc_valid = accept;
    assign desc_wr_valid = accept;
    assign desc_wr_addr = tail;
    assign desc_wr_word = {closing, alloc_ptr, mod_desc[19:0]};

    // age events
    always @(posedge clk) begin
        if (core_rst) begin
            age_stamp_valid <= 1'b0;
            age_close_valid <= 1'b0;
        end else begin
            age_stamp_valid <= accept & (fill == 5'd0) & ~closing;
            age_close_valid <= accept & closing;
        end
    end

    always @(posedge clk) begin
        age_stamp_queue <= mod_desc[27:20];
        age_close_queue <= mod_desc[27:20];
    end

    // drop counters
    always @(posedge clk) begin
        if (core_rst) begin
            sts_drop_invalid <= 16'd0;
            sts_drop_closed <= 16'd0;
            sts_drop_share <= 16'd0;
        end else begin
            if (in_valid & in_invalid)
                sts_drop_invalid <= sts_drop_invalid + 16'd1;
            if (mod_valid & reserve_ok & closed_full)
                sts_drop_closed <= sts_drop_closed + 16'd1;
            if (mod_valid & ~reserve_ok)
                sts_drop_share <= sts_drop_share + 16'd1;
        end
    end

    // waiting counts
    wire same_dest = accept & sent_valid & (sent_dest == dest);
    wire sent_alone = sent_valid & ~same_dest;

    // Counts change only at the end of R cycles. The sent descriptors are known early in the cycle
    // and the accepted packet late, so the packet enters only as the carry of an incrementer whose
    // carry chain is prepared from the early part.
    genvar d;
    generate
        for (d = 0; d < 32; d = d + 1) begin : g_waiting
            wire        add_one = accept & (dest == d);
            wire        take_sent = sent_valid & (sent_dest == d);
            wire [10:0] after_sent = waiting[d] - (take_sent ? {9'd0, sent_count} : 11'd0);
            wire [10:0] carry_mask;

            assign carry_mask[0] = 1'b1;

            genvar b;
            for (b = 1; b < 11; b = b + 1) begin : g_carry
                assign carry_mask[b] = carry_mask[b - 1] & after_sent[b - 1];
            end

            always @(posedge clk) begin
                if (core_rst)
                    waiting[d] <= 11'd0;
                else
                    waiting[d] <= after_sent ^ (carry_mask & {11{add_one}});
            end
        end
    endgenerate

    // Each count is compared with the effective reserve R in five flags (count <= R - 2, < R, <= R,
    // <= R + 1, <= R + 2), recomputed at the end of every E cycle after the R cycle's count changes.
    reg [31:0] two_below_reserve;
    reg [31:0] at_or_below_reserve;
    reg [31:0] one_above_reserve;
    reg [31:0] two_above_reserve;

    // next reserve step, prepared in the R cycle
    reg [4:0] reserve_target;
    reg       step_up;
    reg       step_down;
    reg [4:0] reserve_next;

    wire       target_up = reserve < reserve_target;
    wire       target_down = reserve > reserve_target;

    always @(posedge clk) begin
        reserve_target <= cfg_dest_reserve;
    end

    always @(posedge clk) begin
        if (core_rst) begin
            step_up <= 1'b0;
            step_down <= 1'b0;
            reserve_next <= 5'd0;
        end else if (slot) begin
            step_up <= target_up;
            step_down <= target_down;
            reserve_next <= target_up ? reserve + 5'd1 : (target_down ? reserve - 5'd1 : reserve);
        end
    end


    // read stage (E cycle), with the flag the destination will have after this cycle
    always @(posedge clk) begin
        size <= (read_class_size == 5'd0) ? 5'd1 : read_class_size;
        dest_below <= waiting[read_dest] < {6'd0, reserve_next};
    end

    // Flags from the difference of count and R. A count of 64 or more is above R + 2.
    generate
        for (d = 0; d < 32; d = d + 1) begin : g_flags
            wire       count_small = waiting[d][10:6] == 5'd0;
            wire [6:0] difference = {1'b0, waiting[d][5:0]} - {2'd0, reserve_next};
            wire       negative = difference[6];

            always @(posedge clk) begin
                if (core_rst) begin
                    two_below_reserve[d] <= 1'b0;
                    below_reserve[d] <= 1'b0;
                    at_or_below_reserve[d] <= 1'b1;
                    one_above_reserve[d] <= 1'b1;
                    two_above_reserve[d] <= 1'b1;
                end else if (~slot) begin
                    two_below_reserve[d] <= count_small & negative & (difference != 7'h7f);
                    below_reserve[d] <= count_small & negative;
                    at_or_below_reserve[d] <= count_small & (negative | (difference == 7'd0));
                    one_above_reserve[d] <= count_small & (negative | (difference <= 7'd1));
                    two_above_reserve[d] <= count_small & (negative | (difference <= 7'd2));
                end
            end
        end
    endgenerate

    // The unused total is the sum over destinations of max(0, R - count). In an R cycle an accepted
    // packet uses one reservation if its count was below R, and each sent descriptor frees one if
    // the count falls below R.
    wire       sent_two = sent_count == 2'd2;
    wire       dest_used = accept & ~same_dest & dest_below;
    wire       first_freed = (sent_alone | (same_dest & sent_two)) & at_or_below_reserve[sent_dest];
    wire       second_freed = sent_alone & sent_two & one_above_reserve[sent_dest];
    wire [9:0] unused_counted = unused + {9'd0, first_freed} + {9'd0, second_freed} - {9'd0, dest_used};

    // The step of R in the next E cycle needs the number of destinations below or at R after this
    // cycle's changes, which is prepared here from the flags and the changed destinations.
    reg [5:0] at_or_below_count;
    reg [5:0] below_count;

    always @(*) begin : count_flags
        integer index;
        at_or_below_count = 6'd0;
        below_count = 6'd0;
        for (index = 0; index < 32; index = index + 1) begin
            at_or_below_count = at_or_below_count + {5'd0, at_or_below_reserve[index]};
            below_count = below_count + {5'd0, below_reserve[index]};
        end
    end

    wire       dest_up = accept & ~same_dest;
    wire       sent_down = sent_alone | (same_dest & sent_two);
    wire       sent_down_two = sent_alone & sent_two;
    wire       sent_below_after = sent_down_two ? one_above_reserve[sent_dest] : at_or_below_reserve[sent_dest];
    wire       sent_at_or_below_after = sent_down_two ? two_above_reserve[sent_dest] : one_above_reserve[sent_dest];
    wire [6:0] below_after_changes = {1'b0, below_count}
                                   + (dest_up ? {6'd0, two_below_reserve[dest]} - {6'd0, below_reserve[dest]} : 7'd0)
                                   + (sent_down ? {6'd0, sent_below_after} - {6'd0, below_reserve[sent_dest]} : 7'd0);
    wire [6:0] at_or_below_after_changes = {1'b0, at_or_below_count}
                                         + (dest_up ? {6'd0, below_reserve[dest]} - {6'd0, at_or_below_reserve[dest]} : 7'd0)
                                         + (sent_down ? {6'd0, sent_at_or_below_after} - {6'd0, at_or_below_reserve[sent_dest]} : 7'd0);

    reg [6:0] below_total;
    reg [6:0] at_or_below_total;

    always @(posedge clk) begin
        if (core_rst) begin
            below_total <= 7'd0;
            at_or_below_total <= 7'd32;
        end else if (slot) begin
            below_total <= below_after_changes;
            at_or_below_total <= at_or_below_after_changes;
        end
    end

    // one step of R toward DEST_RESERVE in an E cycle
    wire [9:0] unused_stepped = step_up ? unused + {3'd0, at_or_below_total} : (step_down ? unused - {3'd0, below_total} : unused);

    always @(posedge clk) begin
        if (core_rst) begin
            reserve <= 5'd0;
            unused <= 10'd0;
            free_left <= 1'b0;
            shared_left <= 1'b0;
        end else if (slot) begin
            unused <= unused_counted;
        end else begin
            reserve <= reserve_next;
            unused <= unused_stepped;
            free_left <= free_count != 12'd0;
            shared_left <= free_count > {2'd0, unused_stepped};
        end
    end

endmodule
