// Every queue-state read captures the newest word of its queue: the word being modified in this
// cycle, else a release context of the queue, else the write performed in this cycle, else the
// macro. A release context holds the word of a queue that the release has frames of in flight, so
// the pick's changes reach the macro with one write when the queue's last frame has been read.
// Enqueue reads are in E cycles and pick reads in R cycles, and the writes use the other port.
module voq_queue_state (
    input  wire         clk,
    input  wire         core_rst,
    input  wire         slot,
    input  wire         init_valid,
    input  wire [8:0]   init_row,

    // enqueue read request and write, R cycles
    input  wire         enq_rd_valid,
    input  wire [7:0]   enq_rd_queue,
    input  wire         enq_wr_valid,
    input  wire [7:0]   enq_wr_queue,
    input  wire [31:0]  enq_wr_word,

    // pick read request in E cycles
    input  wire         pick_valid,
    input  wire [7:0]   pick_queue,

    // captured word, valid in the cycle after the read
    output reg  [31:0]  rd_word,

    // pick decision, E cycles
    output wire         pm_valid,
    output wire [7:0]   pm_queue,
    output wire         pm_full,
    output wire         pm_aged,
    output wire [4:0]   pm_count,
    output wire [1:0]   pm_ctx,
    output wire         pm_merge,
    output wire [10:0]  pm_start,
    output wire [1:0]   pm_closed,
    output wire         pm_open,

    // release contexts
    output reg  [2:0]   ctx_valid,
    output wire [23:0]  ctx_queues,
    output wire [32:0]  ctx_positions,
    input  wire         pos_valid,
    input  wire [1:0]   pos_ctx,
    input  wire [10:0]  pos_value,
    input  wire [2:0]   ctx_busy
);

    genvar c;

    // contexts
    reg [7:0]  ctx_queue [0:2];
    reg [31:0] ctx_word [0:2];
    reg [10:0] ctx_pos [0:2];

    generate
        for (c = 0; c < 3; c = c + 1) begin : g_ctx_out
            assign ctx_queues[8*c +: 8] = ctx_queue[c];
            assign ctx_positions[11*c +: 11] = ctx_pos[c];
        end
    endgenerate

    // read in progress
    reg       read_pick;
    reg [7:0] read_queue;
    reg       pick_now;
    reg [7:0] pick_q;

    always @(posedge clk) begin
        if (core_rst) begin
            read_pick <= 1'b0;
            pick_now <= 1'b0;
        end else begin
            read_pick <= ~slot & pick_valid;
            pick_now <= read_pick;
        end
    end

    always @(posedge clk) begin
        read_queue <= slot ? enq_rd_queue : pick_queue;
        pick_q <= read_queue;
    end

    // pick decision on the word read in the previous cycle
    reg [2:0] pick_hit;
    reg [1:0] pick_hit_ctx;
    reg [1:0] free_ctx;

    always @(*) begin : find_pick_ctx
        integer index;
        pick_hit = 3'd0;
        pick_hit_ctx = 2'd0;
        free_ctx = 2'd0;
        for (index = 2; index >= 0; index = index - 1) begin
            pick_hit[index] = ctx_valid[index] & (ctx_queue[index] == pick_q);
            if (pick_hit[index])
                pick_hit_ctx = index[1:0];
            if (~ctx_valid[index])
                free_ctx = index[1:0];
        end
    end

    wire [4:0] rd_fill = rd_word[26:22];
    wire [4:0] rd_closed = rd_word[31:27];
    wire       frame_full = rd_closed != 5'd0;
    wire       frame_aged = ~frame_full & (rd_fill != 5'd0);
    wire       pick_takes = pick_now & (frame_full | frame_aged);

    wire [31:0] pick_word = frame_full ? {rd_closed - 5'd1, rd_word[26:0]} : {rd_closed, 5'd0, rd_word[21:0]};

    assign pm_valid = pick_now;
    assign pm_queue = pick_q;
    assign pm_full = pick_now & frame_full;
    assign pm_aged = pick_now & frame_aged;
    assign pm_count = rd_fill;
    assign pm_merge = |pick_hit;
    assign pm_ctx = pm_merge ? pick_hit_ctx : free_ctx;
    assign pm_start = pm_merge ? ctx_pos[pick_hit_ctx] : rd_word[10:0];
    assign pm_closed = (pick_word[31:29] != 3'd0) ? 2'd3 : pick_word[28:27];
    assign pm_open = pick_word[26:22] != 5'd0;

    // word modified in this cycle, by the enqueue in R cycles and the pick in E cycles
    wire        modify_valid = slot ? enq_wr_valid : pick_takes;
    wire [7:0]  modify_queue = slot ? enq_wr_queue : pick_q;
    wire [31:0] modify_word = slot ? enq_wr_word : pick_word;

    // write-back of an idle context, E cycles
    reg       writeback_valid;
    reg [1:0] writeback_ctx;

    always @(*) begin : find_writeback
        integer index;
        writeback_valid = 1'b0;
        writeback_ctx = 2'd0;
        for (index = 2; index >= 0; index = index - 1) begin
            if (ctx_valid[index] & ~ctx_busy[index]) begin
                writeback_valid = ~slot;
                writeback_ctx = index[1:0];
            end
        end
    end

    // port 0 pins
    wire        wr_pins_valid = init_valid ? ~init_row[8] : (slot ? enq_wr_valid : writeback_valid);
    wire [7:0]  wr_pins_queue = init_valid ? init_row[7:0] : (slot ? enq_wr_queue : ctx_queue[writeback_ctx]);
    wire [31:0] wr_pins_word = init_valid ? {10'd0, 3'd0, init_row[7:0], 3'd0, init_row[7:0]} : (slot ? enq_wr_word : {ctx_word[writeback_ctx][31:11], ctx_pos[writeback_ctx]});

    // write performed in this cycle
    reg        written_valid;
    reg [7:0]  written_queue;
    reg [31:0] written_word;

    always @(posedge clk) begin
        if (core_rst) begin
            written_valid <= 1'b0;
        end else begin
            written_valid <= wr_pins_valid & ~init_valid;
        end
    end

    always @(posedge clk) begin
        written_queue <= wr_pins_queue;
        written_word <= wr_pins_word;
    end

    // forwarding for the read of this cycle
    reg        ctx_hit;
    reg [31:0] ctx_hit_word;
    reg [10:0] ctx_hit_pos;

    always @(*) begin : compare_ctx
        integer index;
        ctx_hit = 1'b0;
        ctx_hit_word = 32'd0;
        ctx_hit_pos = 11'd0;
        for (index = 0; index < 3; index = index + 1) begin
            if (ctx_valid[index] & (ctx_queue[index] == read_queue)) begin
                ctx_hit = 1'b1;
                ctx_hit_word = ctx_word[index];
                ctx_hit_pos = ctx_pos[index];
            end
        end
    end

    wire        modify_hit = modify_valid & (modify_queue == read_queue);
    wire        written_hit = written_valid & (written_queue == read_queue);
    wire [31:0] newest_word = modify_hit ? modify_word : (ctx_hit ? ctx_hit_word : written_word);
    wire [31:0] forward_word = ctx_hit ? {newest_word[31:11], ctx_hit_pos} : newest_word;
    wire        forward = modify_hit | ctx_hit | written_hit;

    wire [31:0] qstate_dout1;

    // Half-cycle path: the macro output passes one mux into the capture register.
    always @(posedge clk) begin
        rd_word <= forward ? forward_word : qstate_dout1;
    end

    // context update
    always @(posedge clk) begin
        if (core_rst) begin
            ctx_valid <= 3'd0;
        end else begin
            if (writeback_valid & ~(pick_takes & pick_hit[writeback_ctx]))
                ctx_valid[writeback_ctx] <= 1'b0;
            if (pick_takes & ~pm_merge)
                ctx_valid[free_ctx] <= 1'b1;
        end
    end

    generate
        for (c = 0; c < 3; c = c + 1) begin : g_ctx_update
            always @(posedge clk) begin
                if (pick_takes & (pm_ctx == c)) begin
                    ctx_word[c] <= pick_word;
                    ctx_queue[c] <= pick_q;
                end else if (slot & enq_wr_valid & ctx_valid[c] & (ctx_queue[c] == enq_wr_queue)) begin
                    ctx_word[c] <= enq_wr_word;
                end
                if (pick_takes & ~pm_merge & (free_ctx == c))
                    ctx_pos[c] <= rd_word[10:0];
                else if (pos_valid & (pos_ctx == c))
                    ctx_pos[c] <= pos_value;
            end
        end
    endgenerate

    voq_sram_256x32 u_qstate (
        .clk    (clk),
        .csb0   (~wr_pins_valid),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (wr_pins_queue),
        .din0   (wr_pins_word),
        .dout0  (),
        .csb1   (~(init_valid ? 1'b0 : (slot ? enq_rd_valid : pick_valid))),
        .addr1  (slot ? enq_rd_queue : pick_queue),
        .dout1  (qstate_dout1)
    );

endmodule
