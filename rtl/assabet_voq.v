// Assabet-VOQ top level
module assabet_voq #(
    parameter NUM_CLASSES = 3
) (
    // clock and resets
    input  wire        clk,
    input  wire        ctrl_phase,
    input  wire        rst_n,
    input  wire        ctrl_rst_n,

    // descriptor input
    input  wire        enq_valid,
    output wire        enq_ready,
    input  wire [31:0] enq_desc,

    // fabric port
    output wire        fab_valid,
    input  wire        fab_ready,
    output wire        fab_last,
    output wire [31:0] fab_data,

    // credit return
    input  wire        crd_valid,
    input  wire [4:0]  crd_dest,

    // control
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    output wire [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [11:0] s_axi_araddr,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,

    // test
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam NUM_QUEUES = 32 * NUM_CLASSES;

    // scan chains are stitched in the layout flow
    assign scan_out = 8'b0;

    // clocks and resets
    wire clk_ctrl;
    wire core_rst_early;
    wire core_rst;
    wire ctrl_rst_early;
    wire ctrl_rst;

    voq_clock_reset u_clock_reset (
        .clk            (clk),
        .ctrl_phase     (ctrl_phase),
        .rst_n          (rst_n),
        .ctrl_rst_n     (ctrl_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .clk_ctrl       (clk_ctrl),
        .core_rst_early (core_rst_early),
        .core_rst       (core_rst),
        .ctrl_rst_early (ctrl_rst_early),
        .ctrl_rst       (ctrl_rst)
    );

    // configuration, from the control domain
    wire [15:0]               cfg_tick_div;
    wire [12*NUM_CLASSES-1:0] cfg_age_limit;
    wire [5*NUM_CLASSES-1:0]  cfg_frame_size;
    wire [6*32-1:0]           cfg_credit_limit;
    wire [4:0]                cfg_dest_reserve;

    // status, from the core domain
    wire        core_ready;
    wire [11:0] sts_free_count;
    wire [15:0] sts_drop_invalid;
    wire [15:0] sts_drop_closed;
    wire [15:0] sts_drop_share;
    wire [15:0] sts_credit_error;
    wire [6*32-1:0] sts_outstanding;

    // statistics reads
    wire        stat_req;
    wire [7:0]  stat_queue;
    wire        stat_ack;
    wire [31:0] stat_data;

    // age events
    wire       age_stamp_valid;
    wire [7:0] age_stamp_queue;
    wire       age_close_valid;
    wire [7:0] age_close_queue;
    wire       age_release_valid;
    wire [7:0] age_release_queue;
    wire [1:0] age_release_closed;
    wire       age_release_open;
    wire [NUM_QUEUES-1:0] queue_ready;
    wire [NUM_QUEUES-1:0] queue_two_frames;
    wire [NUM_QUEUES-1:0] queue_three_frames;

    // picks
    wire       pick_enable;
    wire       pick_valid;
    wire [7:0] pick_queue;
    wire       hold0_valid;
    wire [7:0] hold0_queue;
    wire       hold1_valid;
    wire [7:0] hold1_queue;

    voq_axi_ctrl #(
        .NUM_CLASSES (NUM_CLASSES)
    ) u_axi_ctrl (
        .clk_ctrl         (clk_ctrl),
        .ctrl_rst_early   (ctrl_rst_early),
        .ctrl_rst         (ctrl_rst),
        .scan_en          (scan_en),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .cfg_tick_div     (cfg_tick_div),
        .cfg_age_limit    (cfg_age_limit),
        .cfg_frame_size   (cfg_frame_size),
        .cfg_credit_limit (cfg_credit_limit),
        .cfg_dest_reserve (cfg_dest_reserve),
        .core_ready       (core_ready),
        .sts_free_count   (sts_free_count),
        .sts_drop_invalid (sts_drop_invalid),
        .sts_drop_closed  (sts_drop_closed),
        .sts_drop_share   (sts_drop_share),
        .sts_credit_error (sts_credit_error),
        .sts_outstanding  (sts_outstanding),
        .stat_req         (stat_req),
        .stat_queue       (stat_queue),
        .stat_ack         (stat_ack),
        .stat_data        (stat_data)
    );

    voq_age_monitor #(
        .NUM_CLASSES (NUM_CLASSES)
    ) u_age_monitor (
        .clk                (clk),
        .core_rst           (core_rst),
        .scan_en            (scan_en),
        .cfg_tick_div       (cfg_tick_div),
        .cfg_age_limit      (cfg_age_limit),
        .age_stamp_valid    (age_stamp_valid),
        .age_stamp_queue    (age_stamp_queue),
        .age_close_valid    (age_close_valid),
        .age_close_queue    (age_close_queue),
        .age_release_valid  (age_release_valid),
        .age_release_queue  (age_release_queue),
        .age_release_closed (age_release_closed),
        .age_release_open   (age_release_open),
        .queue_ready        (queue_ready),
        .queue_two_frames   (queue_two_frames),
        .queue_three_frames (queue_three_frames)
    );

    voq_scheduler #(
        .NUM_CLASSES (NUM_CLASSES)
    ) u_scheduler (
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
        .sts_outstanding    (sts_outstanding),
        .sts_credit_error   (sts_credit_error)
    );

    // queue core: enqueue, queue state, descriptor store, free list, release
    voq_core #(
        .NUM_CLASSES (NUM_CLASSES)
    ) u_core (
        .clk                (clk),
        .core_rst_early     (core_rst_early),
        .core_rst           (core_rst),
        .enq_valid          (enq_valid),
        .enq_ready          (enq_ready),
        .enq_desc           (enq_desc),
        .fab_valid          (fab_valid),
        .fab_ready          (fab_ready),
        .fab_last           (fab_last),
        .fab_data           (fab_data),
        .cfg_frame_size     (cfg_frame_size),
        .cfg_dest_reserve   (cfg_dest_reserve),
        .core_ready         (core_ready),
        .sts_free_count     (sts_free_count),
        .sts_drop_invalid   (sts_drop_invalid),
        .sts_drop_closed    (sts_drop_closed),
        .sts_drop_share     (sts_drop_share),
        .stat_req           (stat_req),
        .stat_queue         (stat_queue),
        .stat_ack           (stat_ack),
        .stat_data          (stat_data),
        .age_stamp_valid    (age_stamp_valid),
        .age_stamp_queue    (age_stamp_queue),
        .age_close_valid    (age_close_valid),
        .age_close_queue    (age_close_queue),
        .age_release_valid  (age_release_valid),
        .age_release_queue  (age_release_queue),
        .age_release_closed (age_release_closed),
        .age_release_open   (age_release_open),
        .pick_enable        (pick_enable),
        .pick_valid         (pick_valid),
        .pick_queue         (pick_queue),
        .hold0_valid        (hold0_valid),
        .hold0_queue        (hold0_queue),
        .hold1_valid        (hold1_valid),
        .hold1_queue        (hold1_queue)
    );

endmodule
