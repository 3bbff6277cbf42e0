// Descriptors are interleaved over four 512-word banks on pointer bits 1:0. Port 1 of a bank takes
// every chase read, and otherwise the free list's read of its head. Port 0 only writes: the enqueue's
// packet write in R cycles, the splice write in E cycles and the initialization, so no write waits
// and no read needs forwarding.
module voq_desc_store (
    input  wire        clk,
    input  wire        core_rst,

    // initialization
    input  wire        init_valid,
    input  wire [8:0]  init_row,

    // packet write from the enqueue's modify stage, R cycles
    input  wire        enq_wr_valid,
    input  wire [10:0] enq_wr_addr,
    input  wire [31:0] enq_wr_word,

    // splice write from the free list, E cycles
    input  wire        splice_wr_valid,
    input  wire [10:0] splice_wr_addr,
    input  wire [10:0] splice_wr_next,

    // chase control from the release
    input  wire        cont_any,
    input  wire        cont_noeof,
    input  wire        start_valid,
    input  wire [10:0] start_ptr,

    // chase read
    output reg         read_now,
    output wire [10:0] read_addr,
    output wire        read_eof,
    output wire [19:0] read_handle,
    output wire        read_continue,
    output reg  [10:0] read_next,

    // free-list read of the head
    input  wire        list_read_valid,
    input  wire [10:0] list_read_addr,
    output wire        list_read_done,
    output wire [10:0] list_read_next
);

    genvar b;

    // chase address, the next field of the last read or a start pointer
    reg        read_from_next;
    reg [10:0] start_addr;

    assign read_addr = read_from_next ? read_next : start_addr;

    // bank ports
    wire [31:0] bank_dout1 [0:3];
    wire [3:0]  bank_csb0;
    wire [3:0]  bank_csb1;
    wire [31:0] bank_din0 [0:3];
    wire [8:0]  bank_addr1 [0:3];

    // Half-cycle path: the bank output passes the bank select, then goes straight to the next bank
    // address, the fab stage and read_next.
    wire [31:0] read_word = bank_dout1[read_addr[1:0]];

    assign read_eof = read_word[31];
    assign read_handle = read_word[19:0];

    wire [10:0] word_next = read_word[30:20];

    assign read_continue = read_now & (cont_any | (cont_noeof & ~read_word[31]));

    // The bank pins take the next pointer whenever the frame may go on, without waiting for the
    // end-of-frame bit, which keeps that bit off the half-cycle path to the address pins. A read
    // past the end of a frame is discarded.
    wire may_continue = read_now & (cont_any | cont_noeof);

    always @(posedge clk) begin
        if (core_rst) begin
            read_now <= 1'b0;
        end else begin
            read_now <= read_continue | start_valid;
        end
    end

    always @(posedge clk) begin
        read_from_next <= read_continue;
        read_next <= word_next;
        start_addr <= start_ptr;
    end

    // port 0 pins, shared by the banks apart from the chip selects
    wire [8:0]  write_addr = init_valid ? init_row : (enq_wr_valid ? enq_wr_addr[10:2] : splice_wr_addr[10:2]);
    wire [31:0] write_word = enq_wr_valid ? enq_wr_word : {1'b0, splice_wr_next, 20'd0};

    // port 1 pins
    wire [3:0] chase_bank;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_ports
            wire continue_here = may_continue & (word_next[1:0] == b);
            wire start_here = start_valid & (start_ptr[1:0] == b);
            wire list_here = list_read_valid & (list_read_addr[1:0] == b);
            wire [8:0] early_addr = start_here ? start_ptr[10:2] : list_read_addr[10:2];
            wire [10:0] init_next = {init_row, b[1:0]} + 11'd1;

            assign chase_bank[b] = continue_here | start_here;
            assign bank_addr1[b] = continue_here ? word_next[10:2] : early_addr;
            assign bank_csb1[b] = ~(chase_bank[b] | list_here);
            assign bank_din0[b] = init_valid ? {1'b0, init_next, 20'd0} : write_word;
            assign bank_csb0[b] = ~(init_valid | (enq_wr_valid & (enq_wr_addr[1:0] == b)) | (splice_wr_valid & (splice_wr_addr[1:0] == b)));
        end
    endgenerate

    // The chase takes a bank's port 1 from the list read, which then counts as not performed. The
    // head stays the same from the E cycle of a list read to the end of its R cycle, so its bank
    // selects the data.
    reg [3:0] chase_used;
    reg       list_issued;

    always @(posedge clk) begin
        if (core_rst) begin
            chase_used <= 4'd0;
            list_issued <= 1'b0;
        end else begin
            chase_used <= chase_bank;
            list_issued <= list_read_valid;
        end
    end

    assign list_read_done = list_issued & ~chase_used[list_read_addr[1:0]];
    assign list_read_next = bank_dout1[list_read_addr[1:0]][30:20];

    // banks
    voq_sram_512x32 u_bank0 (
        .clk    (clk),
        .csb0   (bank_csb0[0]),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (write_addr),
        .din0   (bank_din0[0]),
        .dout0  (),
        .csb1   (bank_csb1[0]),
        .addr1  (bank_addr1[0]),
        .dout1  (bank_dout1[0])
    );

    voq_sram_512x32 u_bank1 (
        .clk    (clk),
        .csb0   (bank_csb0[1]),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (write_addr),
        .din0   (bank_din0[1]),
        .dout0  (),
        .csb1   (bank_csb1[1]),
        .addr1  (bank_addr1[1]),
        .dout1  (bank_dout1[1])
    );

    voq_sram_512x32 u_bank2 (
        .clk    (clk),
        .csb0   (bank_csb0[2]),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (write_addr),
        .din0   (bank_din0[2]),
        .dout0  (),
        .csb1   (bank_csb1[2]),
        .addr1  (bank_addr1[2]),
        .dout1  (bank_dout1[2])
    );

    voq_sram_512x32 u_bank3 (
        .clk    (clk),
        .csb0   (bank_csb0[3]),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (write_addr),
        .din0   (bank_din0[3]),
        .dout0  (),
        .csb1   (bank_csb1[3]),
        .addr1  (bank_addr1[3]),
        .dout1  (bank_dout1[3])
    );

endmodule
