// Queue core: enqueue, queue state, descriptor store, free list and release
module voq_core #(
    parameter NUM_CLASSES = 4
) (
    input  wire                     clk,
    input  wire                     core_rst_early,
    input  wire                     core_rst,

    // descriptor input
    input  wire                     enq_valid,
    output wire                     enq_ready,
    input  wire [31:0]              enq_desc,

    // fabric port
    output wire                     fab_valid,
    input  wire                     fab_ready,
    output wire                     fab_last,
    output wire [31:0]              fab_data,

    // configuration
    input  wire [5*NUM_CLASSES-1:0] cfg_frame_size,
    input  wire [4:0]               cfg_dest_reserve,

    // status
    output wire                     core_ready,
    output wire [11:0]              sts_free_count,
    output wire [15:0]              sts_drop_invalid,
    output wire [15:0]              sts_drop_closed,
    output wire [15:0]              sts_drop_share,

    // statistics reads
    input  wire                     stat_req,
    input  wire [7:0]               stat_queue,
    output wire                     stat_ack,
    output wire [31:0]              stat_data,

    // age events
    output wire                     age_stamp_valid,
    output wire [7:0]               age_stamp_queue,
    output wire                     age_close_valid,
    output wire [7:0]               age_close_queue,
    output wire                     age_release_valid,
    output wire [7:0]               age_release_queue,
    output wire [1:0]               age_release_closed,
    output wire                     age_release_open,

    // picks
    output wire                     pick_enable,
    input  wire                     pick_valid,
    input  wire [7:0]               pick_queue,
    output wire                     hold0_valid,
    output wire [7:0]               hold0_queue,
    output wire                     hold1_valid,
    output wire [7:0]               hold1_queue
);

    // phase and initialization
    wire       slot;
    wire       init_valid;
    wire [8:0] init_row;

    // enqueue to queue state
    wire        qs_rd_valid;
    wire [7:0]  qs_rd_queue;
    wire [31:0] qs_rd_word;
    wire        qs_wr_valid;
    wire [7:0]  qs_wr_queue;
    wire [31:0] qs_wr_word;

    // allocation and descriptor writes
    wire        alloc_next;
    wire        alloc_valid;
    wire [10:0] alloc_ptr;
    wire        desc_wr_valid;
    wire [10:0] desc_wr_addr;
    wire [31:0] desc_wr_word;
    wire        splice_wr_valid;
    wire [10:0] splice_wr_addr;
    wire [10:0] splice_wr_next;
    wire        list_read_valid;
    wire [10:0] list_read_addr;
    wire        list_read_done;
    wire [10:0] list_read_next;

    // pick decisions and release contexts
    wire        pm_valid;
    wire [7:0]  pm_queue;
    wire        pm_full;
    wire        pm_aged;
    wire [4:0]  pm_count;
    wire [1:0]  pm_ctx;
    wire        pm_merge;
    wire [10:0] pm_start;
    wire [1:0]  pm_closed;
    wire        pm_open;
    wire [2:0]  ctx_valid;
    wire [23:0] ctx_queues;
    wire [32:0] ctx_positions;
    wire        pos_valid;
    wire [1:0]  pos_ctx;
    wire [10:0] pos_value;
    wire [2:0]  ctx_busy;

    // chase
    wire        read_now;
    wire [10:0] read_addr;
    wire        read_eof;
    wire [19:0] read_handle;
    wire        read_continue;
    wire [10:0] read_next;
    wire        cont_any;
    wire        cont_noeof;
    wire        start_valid;
    wire [10:0] start_ptr;

    // sent descriptors
    wire        splice_valid;
    wire [10:0] splice_first;
    wire [10:0] splice_last;
    wire [1:0]  splice_count;
    wire        sent_valid;
    wire [4:0]  sent_dest;
    wire [1:0]  sent_count;

    voq_enqueue #(
        .NUM_CLASSES (NUM_CLASSES)
    ) u_enqueue (
        .clk              (clk),
        .core_rst_early   (core_rst_early),
        .core_rst         (core_rst),
        .slot             (slot),
        .core_ready       (core_ready),
        .enq_valid        (enq_valid),
        .enq_ready        (enq_ready),
        .enq_desc         (enq_desc),
        .cfg_frame_size   (cfg_frame_size),
        .cfg_dest_reserve (cfg_dest_reserve),
        .qs_rd_valid      (qs_rd_valid),
        .qs_rd_queue      (qs_rd_queue),
        .qs_rd_word       (qs_rd_word),
        .qs_wr_valid      (qs_wr_valid),
        .qs_wr_queue      (qs_wr_queue),
        .qs_wr_word       (qs_wr_word),
        .alloc_next       (alloc_next),
        .alloc_valid      (alloc_valid),
        .alloc_ptr        (alloc_ptr),
        .free_count       (sts_free_count),
        .desc_wr_valid    (desc_wr_valid),
        .desc_wr_addr     (desc_wr_addr),
        .desc_wr_word     (desc_wr_word),
        .sent_valid       (sent_valid),
        .sent_dest        (sent_dest),
        .sent_count       (sent_count),
        .age_stamp_valid  (age_stamp_valid),
        .age_stamp_queue  (age_stamp_queue),
        .age_close_valid  (age_close_valid),
        .age_close_queue  (age_close_queue),
        .sts_drop_invalid (sts_drop_invalid),
        .sts_drop_closed  (sts_drop_closed),
        .sts_drop_share   (sts_drop_share)
    );

    voq_queue_state u_queue_state (
        .clk           (clk),
        .core_rst      (core_rst),
        .slot          (slot),
        .init_valid    (init_valid),
        .init_row      (init_row),
        .enq_rd_valid  (qs_rd_valid),
        .enq_rd_queue  (qs_rd_queue),
        .enq_wr_valid  (qs_wr_valid),
        .enq_wr_queue  (qs_wr_queue),
        .enq_wr_word   (qs_wr_word),
        .pick_valid    (pick_valid),
        .pick_queue    (pick_queue),
        .rd_word       (qs_rd_word),
        .pm_valid      (pm_valid),
        .pm_queue      (pm_queue),
        .pm_full       (pm_full),
        .pm_aged       (pm_aged),
        .pm_count      (pm_count),
        .pm_ctx        (pm_ctx),
        .pm_merge      (pm_merge),
        .pm_start      (pm_start),
        .pm_closed     (pm_closed),
        .pm_open       (pm_open),
        .ctx_valid     (ctx_valid),
        .ctx_queues    (ctx_queues),
        .ctx_positions (ctx_positions),
        .pos_valid     (pos_valid),
        .pos_ctx       (pos_ctx),
        .pos_value     (pos_value),
        .ctx_busy      (ctx_busy)
    );

    voq_desc_store u_desc_store (
        .clk              (clk),
        .core_rst         (core_rst),
        .init_valid       (init_valid),
        .init_row         (init_row),
        .enq_wr_valid     (desc_wr_valid),
        .enq_wr_addr      (desc_wr_addr),
        .enq_wr_word      (desc_wr_word),
        .splice_wr_valid  (splice_wr_valid),
        .splice_wr_addr   (splice_wr_addr),
        .splice_wr_next   (splice_wr_next),
        .cont_any         (cont_any),
        .cont_noeof       (cont_noeof),
        .start_valid      (start_valid),
        .start_ptr        (start_ptr),
        .read_now         (read_now),
        .read_addr        (read_addr),
        .read_eof         (read_eof),
        .read_handle      (read_handle),
        .read_continue    (read_continue),
        .read_next        (read_next),
        .list_read_valid  (list_read_valid),
        .list_read_addr   (list_read_addr),
        .list_read_done   (list_read_done),
        .list_read_next   (list_read_next)
    );

    voq_free_list #(
        .NUM_CLASSES (NUM_CLASSES)
    ) u_free_list (
        .clk              (clk),
        .core_rst_early   (core_rst_early),
        .core_rst         (core_rst),
        .slot             (slot),
        .core_ready       (core_ready),
        .init_valid       (init_valid),
        .init_row         (init_row),
        .alloc_next       (alloc_next),
        .alloc_valid      (alloc_valid),
        .alloc_ptr        (alloc_ptr),
        .free_count       (sts_free_count),
        .splice_valid     (splice_valid),
        .splice_first     (splice_first),
        .splice_last      (splice_last),
        .splice_count     (splice_count),
        .splice_wr_valid  (splice_wr_valid),
        .splice_wr_addr   (splice_wr_addr),
        .splice_wr_next   (splice_wr_next),
        .list_read_valid  (list_read_valid),
        .list_read_addr   (list_read_addr),
        .list_read_done   (list_read_done),
        .list_read_next   (list_read_next)
    );

    voq_release u_release (
        .clk                (clk),
        .core_rst_early     (core_rst_early),
        .core_rst           (core_rst),
        .slot               (slot),
        .core_ready         (core_ready),
        .init_valid         (init_valid),
        .init_row           (init_row),
        .fab_valid          (fab_valid),
        .fab_ready          (fab_ready),
        .fab_last           (fab_last),
        .fab_data           (fab_data),
        .pick_enable        (pick_enable),
        .pick_valid         (pick_valid),
        .pick_queue         (pick_queue),
        .hold0_valid        (hold0_valid),
        .hold0_queue        (hold0_queue),
        .hold1_valid        (hold1_valid),
        .hold1_queue        (hold1_queue),
        .age_release_valid  (age_release_valid),
        .age_release_queue  (age_release_queue),
        .age_release_closed (age_release_closed),
        .age_release_open   (age_release_open),
        .pm_valid           (pm_valid),
        .pm_queue           (pm_queue),
        .pm_full            (pm_full),
        .pm_aged            (pm_aged),
        .pm_count           (pm_count),
        .pm_ctx             (pm_ctx),
        .pm_merge           (pm_merge),
        .pm_start           (pm_start),
        .pm_closed          (pm_closed),
        .pm_open            (pm_open),
        .ctx_valid          (ctx_valid),
        .ctx_queues         (ctx_queues),
        .ctx_positions      (ctx_positions),
        .pos_valid          (pos_valid),
        .pos_ctx            (pos_ctx),
        .pos_value          (pos_value),
        .ctx_busy           (ctx_busy),
        .read_now           (read_now),
        .read_addr          (read_addr),
        .read_eof           (read_eof),
        .read_handle        (read_handle),
        .read_continue      (read_continue),
        .read_next          (read_next),
        .cont_any           (cont_any),
        .cont_noeof         (cont_noeof),
        .start_valid        (start_valid),
        .start_ptr          (start_ptr),
        .splice_valid       (splice_valid),
        .splice_first       (splice_first),
        .splice_last        (splice_last),
        .splice_count       (splice_count),
        .sent_valid         (sent_valid),
        .sent_dest          (sent_dest),
        .sent_count         (sent_count),
        .stat_req           (stat_req),
        .stat_queue         (stat_queue),
        .stat_ack           (stat_ack),
        .stat_data          (stat_data)
    );

endmodule
