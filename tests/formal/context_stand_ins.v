// Stand-ins for the release context proof. Their outputs are free in every cycle, except the free
// list's cell-time phase.

// enqueue, whose reads, writes and allocations may come in any cycle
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

// SRAMs with any read data
module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [7:0]  addr0,
    input  wire [31:0] din0,
    output wire [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [7:0]  addr1,
    output wire [31:0] dout1
);
endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [8:0]  addr0,
    input  wire [31:0] din0,
    output wire [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [8:0]  addr1,
    output wire [31:0] dout1
);
endmodule

// free list, of which only the cell-time phase is kept
module voq_free_list #(
    parameter NUM_CLASSES = 4
) (
    input  wire        clk,
    input  wire        core_rst_early,
    input  wire        core_rst,
    output reg         slot,
    output wire        core_ready,
    output wire        init_valid,
    output wire [8:0]  init_row,
    input  wire        alloc_next,
    input  wire        alloc_valid,
    output wire [10:0] alloc_ptr,
    output wire [11:0] free_count,
    input  wire        splice_valid,
    input  wire [10:0] splice_first,
    input  wire [10:0] splice_last,
    input  wire [1:0]  splice_count,
    output wire        splice_wr_valid,
    output wire [10:0] splice_wr_addr,
    output wire [10:0] splice_wr_next,
    output wire        list_read_valid,
    output wire [10:0] list_read_addr,
    input  wire        list_read_done,
    input  wire [10:0] list_read_next
);

    always @(posedge clk) begin
        if (core_rst)
            slot <= 1'b0;
        else
            slot <= ~slot;
    end

endmodule
