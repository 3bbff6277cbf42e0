// Release contexts in use, on the queue core with free packets, picks and memory contents
module release_contexts (
    input  wire        clk,
    input  wire        core_rst_early,
    input  wire        core_rst,
    input  wire        pick_request,
    input  wire [7:0]  pick_request_queue,
    input  wire        fab_ready,
    input  wire        stat_req,
    input  wire [7:0]  stat_queue
);

    // reset in the first cycle
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started)
            assume (core_rst);
    end

    // The scheduler registers a pick only at the edge after a cycle with pick_enable.
    wire       pick_enable;
    reg        pick_valid;
    reg  [7:0] pick_queue;

    always @(posedge clk) begin
        if (core_rst)
            pick_valid <= 1'b0;
        else
            pick_valid <= pick_enable & pick_request;
        pick_queue <= pick_request_queue;
    end

    voq_core #(
        .NUM_CLASSES (3)
    ) u_core (
        .clk                (clk),
        .core_rst_early     (core_rst_early),
        .core_rst           (core_rst),
        .enq_valid          (1'b0),
        .enq_ready          (),
        .enq_desc           (32'd0),
        .fab_valid          (),
        .fab_ready          (fab_ready),
        .fab_last           (),
        .fab_data           (),
        .cfg_frame_size     (15'd0),
        .cfg_dest_reserve   (5'd0),
        .core_ready         (),
        .sts_free_count     (),
        .sts_drop_invalid   (),
        .sts_drop_closed    (),
        .sts_drop_share     (),
        .stat_req           (stat_req),
        .stat_queue         (stat_queue),
        .stat_ack           (),
        .stat_data          (),
        .age_stamp_valid    (),
        .age_stamp_queue    (),
        .age_close_valid    (),
        .age_close_queue    (),
        .age_release_valid  (),
        .age_release_queue  (),
        .age_release_closed (),
        .age_release_open   (),
        .pick_enable        (pick_enable),
        .pick_valid         (pick_valid),
        .pick_queue         (pick_queue),
        .hold0_valid        (),
        .hold0_queue        (),
        .hold1_valid        (),
        .hold1_queue        ()
    );

endmodule

module context_limit (
    input wire       clk,
    input wire       core_rst,
    input wire [2:0] ctx_valid,
    input wire       allocate
);

    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (core_rst)
            reset_seen <= 1'b1;
    end

    // A pick decision that needs a new context always finds one of the three free. The self-test
    // claims one context fewer, which the proof must refute.
    always @(*) begin
        if (reset_seen) begin
`ifdef TWO_CONTEXTS
            assert (!(ctx_valid[0] & ctx_valid[1] & ctx_valid[2]));
`else
            assert (!(allocate & ctx_valid[0] & ctx_valid[1] & ctx_valid[2]));
`endif
        end
    end

endmodule

// pick_enable has no free-context term. When it admits a pick while another pick is in its read
// stage, at most two contexts are in use by other queues. The read-stage pick's own queue may keep
// its context, which that pick's decision then reuses.
module context_free_at_pick (
    input wire        clk,
    input wire        core_rst,
    input wire        pick_enable,
    input wire        rd_pick_valid,
    input wire [7:0]  rd_pick_queue,
    input wire [2:0]  ctx_valid,
    input wire [23:0] ctx_queues
);

    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (core_rst)
            reset_seen <= 1'b1;
    end

    wire [2:0] other_queue;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : g_ctx
            assign other_queue[c] = ctx_valid[c] & (ctx_queues[8*c +: 8] != rd_pick_queue);
        end
    endgenerate

`ifndef TWO_CONTEXTS
    always @(*) begin
        if (reset_seen)
            assert (!(pick_enable & rd_pick_valid & (&other_queue)));
    end
`endif

endmodule

bind voq_queue_state context_limit u_context_limit (
    .clk       (clk),
    .core_rst  (core_rst),
    .ctx_valid (ctx_valid),
    .allocate  (pick_takes & ~pm_merge)
);

bind voq_release context_free_at_pick u_context_free_at_pick (
    .clk           (clk),
    .core_rst      (core_rst),
    .pick_enable   (pick_enable),
    .rd_pick_valid (rd_pick_valid),
    .rd_pick_queue (rd_pick_queue),
    .ctx_valid     (ctx_valid),
    .ctx_queues    (ctx_queues)
);
