// Allocation register at every allocation, on the queue core with free enqueue outputs, picks and
// memory contents
module free_list_allocation (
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

// The enqueue allocates only in an R cycle of the initialized core, after an E cycle with its
// modify stage loaded (alloc_next) and while the free count is above zero, as its reservation
// ensures.
module allocation_check (
    input wire        clk,
    input wire        core_rst,
    input wire        slot,
    input wire        core_ready,
    input wire        alloc_next,
    input wire        alloc_valid,
    input wire        alloc_full,
    input wire [11:0] free_count
);

    reg reset_seen = 1'b0;
    reg past_alloc_next = 1'b0;

    always @(posedge clk) begin
        if (core_rst)
            reset_seen <= 1'b1;
        past_alloc_next <= alloc_next;
    end

    // The self-test lets an allocation come without the modify stage, which the proof must refute.
    always @(*) begin
`ifdef UNANNOUNCED
        if (alloc_valid)
            assume (slot & core_ready & ~core_rst & (free_count != 12'd0));
`else
        if (alloc_valid)
            assume (slot & core_ready & ~core_rst & past_alloc_next & (free_count != 12'd0));
`endif
        if (reset_seen)
            assert (!alloc_valid | alloc_full);
    end

endmodule

bind voq_free_list allocation_check u_allocation_check (
    .clk         (clk),
    .core_rst    (core_rst),
    .slot        (slot),
    .core_ready  (core_ready),
    .alloc_next  (alloc_next),
    .alloc_valid (alloc_valid),
    .alloc_full  (alloc_full),
    .free_count  (free_count)
);
