// The scheduler against its form before the request register stopped looking at the pick
module scheduler_miter #(
    parameter NUM_CLASSES = 3
) (
    input  wire                      clk,
    input  wire                      core_rst,
    input  wire                      core_ready,
    input  wire                      crd_valid,
    input  wire [4:0]                crd_dest,
    input  wire [6*32-1:0]           cfg_credit_limit,
    input  wire [32*NUM_CLASSES-1:0] queue_ready,
    input  wire [32*NUM_CLASSES-1:0] queue_two_frames,
    input  wire [32*NUM_CLASSES-1:0] queue_three_frames,
    input  wire                      hold0_valid,
    input  wire [7:0]                hold0_queue_before,
    input  wire [7:0]                hold0_queue_after,
    input  wire                      hold1_valid,
    input  wire [7:0]                hold1_queue_before,
    input  wire [7:0]                hold1_queue_after,
    input  wire                      pick_enable
);

    wire                  pick_valid_before;
    wire [7:0]            pick_queue_before;
    wire [6*32-1:0]       outstanding_before;
    wire [15:0]           credit_error_before;
    wire                  pick_valid_after;
    wire [7:0]            pick_queue_after;
    wire [6*32-1:0]       outstanding_after;
    wire [15:0]           credit_error_after;

    voq_scheduler_before #(
        .NUM_CLASSES (NUM_CLASSES)
    ) reference (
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
        .hold0_queue        (hold0_queue_before),
        .hold1_valid        (hold1_valid),
        .hold1_queue        (hold1_queue_before),
        .pick_enable        (pick_enable),
        .pick_valid         (pick_valid_before),
        .pick_queue         (pick_queue_before),
        .sts_outstanding    (outstanding_before),
        .sts_credit_error   (credit_error_before)
    );

    voq_scheduler #(
        .NUM_CLASSES (NUM_CLASSES)
    ) revised (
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
        .hold0_queue        (hold0_queue_after),
        .hold1_valid        (hold1_valid),
        .hold1_queue        (hold1_queue_after),
        .pick_enable        (pick_enable),
        .pick_valid         (pick_valid_after),
        .pick_queue         (pick_queue_after),
        .sts_outstanding    (outstanding_after),
        .sts_credit_error   (credit_error_after)
    );

    // cycles since the first reset cycle, up to 2
    reg       first_cycle = 1'b1;
    reg [1:0] age = 2'd0;
    reg       past_enable;
    reg       past_pick_valid;
    reg       past_take;

    always @(posedge clk) begin
        first_cycle <= 1'b0;
        if (age != 2'd2)
            age <= age + 2'd1;
        past_enable <= pick_enable;
        past_pick_valid <= pick_valid_after;
        past_take <= reference.take;
    end

    // environment
    // The release raises pick_enable only in the second cycle of a cell time, and a hold queue
    // is only compared while its hold is valid, so the two copies may see different queues then.
    always @(*) begin
        if (first_cycle)
            assume (core_rst);
`ifndef ANY_PICK_ENABLE
        if (past_enable)
            assume (!pick_enable);
`endif
        if (hold0_valid)
            assume (hold0_queue_before == hold0_queue_after);
        if (hold1_valid)
            assume (hold1_queue_before == hold1_queue_after);
    end

    // outputs
    always @(*) begin
        if (age != 2'd0) begin
            assert (pick_valid_before == pick_valid_after);
            assert (outstanding_before == outstanding_after);
            assert (credit_error_before == credit_error_after);
            if (pick_valid_after)
                assert (pick_queue_before == pick_queue_after);
        end

        // The pick queue differs at most in the cycle after a valid pick.
        if (age == 2'd2 && !past_pick_valid)
            assert (pick_queue_before == pick_queue_after);
    end

    // state, for the induction
    always @(*) begin
        if (age != 2'd0) begin
            assert (reference.pointer_mask == revised.pointer_mask);
            assert (reference.return_valid == revised.return_valid);
            assert (reference.return_dest == revised.return_dest);
            if (!past_take)
                assert (reference.request == revised.request);
        end
    end

endmodule
