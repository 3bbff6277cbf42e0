// Timing of picks against the cell-time slot, on the scheduler and the queue core
module scheduler_pick_slots #(
    parameter NUM_CLASSES = 3
) (
    input  wire                      clk,
    input  wire                      core_rst_early,
    input  wire                      core_rst,
    input  wire                      enq_valid,
    input  wire [31:0]               enq_desc,
    input  wire                      fab_ready,
    input  wire [5*NUM_CLASSES-1:0]  cfg_frame_size,
    input  wire [4:0]                cfg_dest_reserve,
    input  wire                      stat_req,
    input  wire [7:0]                stat_queue,
    input  wire                      crd_valid,
    input  wire [4:0]                crd_dest,
    input  wire [6*32-1:0]           cfg_credit_limit,
    input  wire [32*NUM_CLASSES-1:0] queue_ready,
    input  wire [32*NUM_CLASSES-1:0] queue_two_frames,
    input  wire [32*NUM_CLASSES-1:0] queue_three_frames
);

    wire       core_ready;
    wire       pick_enable;
    wire       pick_valid;
    wire [7:0] pick_queue;
    wire       hold0_valid;
    wire [7:0] hold0_queue;
    wire       hold1_valid;
    wire [7:0] hold1_queue;

    voq_scheduler #(
        .NUM_CLASSES (NUM_CLASSES)
    ) scheduler (
        .clk                (clk),
        .core_rst           (core_rst),
        .core_ready         (core_ready),
        .crd_valid          (crd_valid),
        .crd_dest           (crd_dest),
        .cfg_credit_limit   (cfg_credit_limit),
        .queue_ready        (queue_ready),
        .queue_two_frames   (queue_two_frames),
        .queue_three_frames (queue_three_frames),
        .hold0_valid        (hold0_valid),
        .hold0_queue        (hold0_queue),
        .hold1_valid        (hold1_valid),
        .hold1_queue        (hold1_queue),
        .pick_enable        (pick_enable),
        .pick_valid         (pick_valid),
        .pick_queue         (pick_queue),
        .sts_outstanding    (),
        .sts_credit_error   ()
    );

    voq_core #(
        .NUM_CLASSES (NUM_CLASSES)
    ) core (
        .clk                (clk),
        .core_rst_early     (core_rst_early),
        .core_rst           (core_rst),
        .enq_valid          (enq_valid),
        .enq_ready          (),
        .enq_desc           (enq_desc),
        .fab_valid          (),
        .fab_ready          (fab_ready),
        .fab_last           (),
        .fab_data           (),
        .cfg_frame_size     (cfg_frame_size),
        .cfg_dest_reserve   (cfg_dest_reserve),
        .core_ready         (core_ready),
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
        .hold0_valid        (hold0_valid),
        .hold0_queue        (hold0_queue),
        .hold1_valid        (hold1_valid),
        .hold1_queue        (hold1_queue)
    );

    // history
    reg       first_cycle = 1'b1;
    reg       past_enable;
    reg       past_pick_valid;
    reg [2:0] past_core_rst;

    always @(posedge clk) begin
        first_cycle <= 1'b0;
        past_enable <= pick_enable;
        past_pick_valid <= pick_valid;
        past_core_rst <= {past_core_rst[1:0], core_rst};
    end

    always @(*) begin
        if (first_cycle)
            assume (core_rst);
    end

    // Readers of pick_queue take it only with slot low or under a pick valid, so these show that its
    // value in the cycle after a valid pick is not used. That cycle has slot low only after a core
    // reset, and the three cycles after a core reset cycle only initialize.
    wire initializing = core.init_valid & ~core_ready & ~pick_valid & ~core.u_queue_state.read_pick
                        & ~core.u_queue_state.pick_now & ~core.u_enqueue.mod_valid & ~core.read_now;

    always @(*) begin
        if (!first_cycle) begin
            assert (!(pick_enable && past_enable));
            if (pick_valid)
                assert (!core.slot);
            if (past_pick_valid && !past_core_rst[0])
                assert (core.slot);
            if (past_core_rst != 3'd0)
                assert (initializing);
        end
    end

endmodule
