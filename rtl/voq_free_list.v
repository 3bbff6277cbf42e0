// The free list is a linked list threaded through the descriptors' own next fields, with head, tail
// and length in registers, and an allocation register in front of it that every allocation takes.
// At the end of each R cycle with room, the register takes the first descriptor that the chase read
// in the cell time, else the list's head, read on bank port 1 in that R cycle. The other descriptor
// of the cell time is spliced onto the tail with one write from the splice register. After reset the
// sequencer walks the 512 bank rows once while the other units write their initial words.
module voq_free_list #(
    parameter NUM_CLASSES = 4
) (
    input  wire        clk,
    input  wire        core_rst_early,
    input  wire        core_rst,

    // phase and initialization
    output reg         slot,
    output reg         core_ready,
    output reg         init_valid,
    output reg  [8:0]  init_row,

    // allocation by the enqueue, R cycles only
    input  wire        alloc_next,
    input  wire        alloc_valid,
    output reg  [10:0] alloc_ptr,
    output wire [11:0] free_count,

    // sent descriptors from the release, R cycles only
    input  wire        splice_valid,
    input  wire [10:0] splice_first,
    input  wire [10:0] splice_last,
    input  wire [1:0]  splice_count,

    // write of the old tail's next field, on the pins in the E cycle after the splice
    output wire        splice_wr_valid,
    output reg  [10:0] splice_wr_addr,
    output reg  [10:0] splice_wr_next,

    // list read on bank port 1, pins in E cycles, performed in R cycles
    output wire        list_read_valid,
    output wire [10:0] list_read_addr,
    input  wire        list_read_done,
    input  wire [10:0] list_read_next
);

    localparam NUM_QUEUES = 32 * NUM_CLASSES;
    localparam [10:0] FIRST_FREE = NUM_QUEUES;
    localparam [10:0] SECOND_FREE = NUM_QUEUES + 1;
    localparam [11:0] LIST_AT_START = 2048 - NUM_QUEUES - 1;

    reg        alloc_full;
    reg [10:0] head;
    reg [10:0] tail;
    reg [11:0] length;
    reg        splice_pending;

    // phase and initialization
    always @(posedge clk) begin
        if (core_rst) begin
            slot <= 1'b0;
            init_valid <= 1'b1;
            init_row <= 9'd0;
        end else begin
            slot <= ~slot;
            if (init_valid) begin
                init_row <= init_row + 9'd1;
                if (init_row == 9'd511) begin
                    init_valid <= 1'b0;
                end
            end
        end
    end

    // Readiness falls with the synchronizer's output, at the edge at which the core enters reset.
    always @(posedge clk) begin
        if (core_rst | core_rst_early) begin
            core_ready <= 1'b0;
        end else if (init_valid & (init_row == 9'd511)) begin
            core_ready <= 1'b1;
        end
    end

    assign free_count = length + {11'd0, alloc_full};

    // List read. It is placed on the pins in an E cycle when the register may have room at the end
    // of the next R cycle. A head that waits for the splice write of its next field takes the next
    // pointer from the splice register, and the macro is not read.
    wire list_long = length >= 12'd2;
    wire list_wanted = ~slot & list_long & (~alloc_full | alloc_next);
    wire from_splice_now = splice_pending & (splice_wr_addr == head);
    reg  list_from_splice;

    assign list_read_valid = list_wanted & ~from_splice_now;
    assign list_read_addr = head;

    always @(posedge clk) begin
        if (core_rst) begin
            list_from_splice <= 1'b0;
        end else begin
            list_from_splice <= list_wanted & from_splice_now;
        end
    end

    wire        list_read_ok = list_from_splice | list_read_done;
    wire [10:0] next_of_head = list_from_splice ? splice_wr_next : list_read_next;

    // Refill at the end of an R cycle. The chase's first descriptor of the cell time comes first,
    // then the list read, then the last list entry, which needs no read. A list read or a move of the
    // last entry therefore never meets a splice on the same edge.
    wire room = ~alloc_full | alloc_valid;
    wire take_sent = room & splice_valid;
    wire take_read = room & ~splice_valid & list_read_ok;
    wire take_last = room & ~splice_valid & (length == 12'd1);

    // chunk that goes onto the list
    wire        chunk_valid = splice_valid & ~(take_sent & (splice_count == 2'd1));
    wire [10:0] chunk_first = take_sent ? splice_last : splice_first;
    wire [1:0]  chunk_count = take_sent ? 2'd1 : splice_count;
    wire        chunk_spliced = chunk_valid & (length != 12'd0);

    assign splice_wr_valid = ~slot & splice_pending;

    always @(posedge clk) begin
        if (core_rst) begin
            alloc_full <= 1'b1;
            alloc_ptr <= FIRST_FREE;
            head <= SECOND_FREE;
            tail <= 11'd2047;
            length <= LIST_AT_START;
            splice_pending <= 1'b0;
        end else if (slot) begin
            alloc_full <= (alloc_full & ~alloc_valid) | take_sent | take_read | take_last;
            if (take_sent)
                alloc_ptr <= splice_first;
            else if (take_read | take_last)
                alloc_ptr <= head;

            if (take_read) begin
                head <= next_of_head;
                length <= length - 12'd1;
            end else if (take_last) begin
                length <= 12'd0;
            end else if (chunk_valid) begin
                if (length == 12'd0)
                    head <= chunk_first;
                tail <= splice_last;
                length <= length + {10'd0, chunk_count};
            end

            splice_pending <= chunk_spliced;
        end
    end

    always @(posedge clk) begin
        if (slot) begin
            splice_wr_addr <= tail;
            splice_wr_next <= chunk_first;
        end
    end

endmodule
