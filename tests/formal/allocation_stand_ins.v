// Stand-ins for the allocation proof: the enqueue, whose outputs are free in every cycle, and the
// SRAMs with any read data

module voq_enqueue #(
    parameter NUM_CLASSES = 4
) (
    input  wire                     clk,
    input  wire                     core_rst_early,
    input  wire                     core_rst,
    input  wire                     slot,
    input  wire                     core_ready,
    input  wire                     enq_valid,
    output wire                     enq_ready,
    input  wire [31:0]              enq_desc,
    input  wire [5*NUM_CLASSES-1:0] cfg_frame_size,
    input  wire [4:0]               cfg_dest_reserve,
    output wire                     qs_rd_valid,
    output wire [7:0]               qs_rd_queue,
    input  wire [31:0]              qs_rd_word,
    output wire                     qs_wr_valid,
    output wire [7:0]               qs_wr_queue,
    output wire [31:0]              qs_wr_word,
    output wire                     alloc_next,
    output wire                     alloc_valid,
    input  wire [10:0]              alloc_ptr,
    input  wire [11:0]              free_count,
    output wire                     desc_wr_valid,
    output wire [10:0]              desc_wr_addr,
    output wire [31:0]              desc_wr_word,
    input  wire                     sent_valid,
    input  wire [4:0]               sent_dest,
    input  wire [1:0]               sent_count,
    output wire                     age_stamp_valid,
    output wire [7:0]               age_stamp_queue,
    output wire                     age_close_valid,
    output wire [7:0]               age_close_queue,
    output wire [15:0]              sts_drop_invalid,
    output wire [15:0]              sts_drop_closed,
    output wire [15:0]              sts_drop_share
);
endmodule
