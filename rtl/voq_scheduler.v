// Each cycle we register the request vector from the queues' frame counts, the destination credit
// and the release's holds. In a cycle with pick_enable we pick the lowest class that has a request and,
// within it, the first requesting destination at or after that class's round-robin pointer. The
// pick and its credit are registered at the same edge, and a credit return that meets a pick on
// the same destination cancels it.
module voq_scheduler #(
    parameter NUM_CLASSES = 4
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
    input  wire [7:0]                hold0_queue,
    input  wire                      hold1_valid,
    input  wire [7:0]                hold1_queue,
    input  wire                      pick_enable,
    output reg                       pick_valid,
    output reg  [7:0]                pick_queue,
    output wire [6*32-1:0]           sts_outstanding,
    output wire [15:0]               sts_credit_error
);

    localparam NUM_QUEUES = 32 * NUM_CLASSES;

    // prefix OR toward the upper bits
    function [31:0] prefix_or;
        input [31:0] vector;
        integer      span;
        reg   [31:0] result;
        begin
            result = vector;
            for (span = 1; span < 32; span = span * 2) begin
                result = result | (result << span);
            end
            prefix_or = result;
        end
    endfunction

    // credit return register
    // Returns are ignored until initialization ends, as they are in reset.
    reg       return_valid;
    reg [4:0] return_dest;

    always @(posedge clk) begin
        if (core_rst) begin
            return_valid <= 1'b0;
        end else begin
            return_valid <= crd_valid & core_ready;
        end
    end

    always @(posedge clk) begin
        return_dest <= crd_dest;
    end

    // round robin within each class
    // Each pointer is kept as a mask of the destinations after the last one picked in its class.
    reg  [NUM_QUEUES-1:0]  request;
    reg  [NUM_QUEUES-1:0]  pointer_mask;
    wire [NUM_QUEUES-1:0]  class_grant;
    wire [NUM_QUEUES-1:0]  next_mask;
    wire [NUM_CLASSES-1:0] class_active;

    genvar c;
    generate
        for (c = 0; c < NUM_CLASSES; c = c + 1) begin : g_class
            wire [31:0] class_request = request[32*c +: 32];
            wire [31:0] masked = class_request & pointer_mask[32*c +: 32];
            wire [31:0] masked_prefix = prefix_or(masked);
            wire [31:0] request_prefix = prefix_or(class_request);
            wire [31:0] masked_after = {masked_prefix[30:0], 1'b0};
            wire [31:0] request_after = {request_prefix[30:0], 1'b0};
            wire        masked_active = masked_prefix[31];

            assign class_grant[32*c +: 32] = masked_active ? (masked & ~masked_after) : (class_request & ~request_after);
            assign next_mask[32*c +: 32] = masked_active ? masked_after : request_after;
            assign class_active[c] = request_prefix[31];
        end
    endgenerate

    // class priority
    reg  [NUM_CLASSES-1:0] class_select;
    reg  [2:0]             class_number;
    reg  [31:0]            dest_grant;
    wire [4:0]             dest_number;
    wire                   take = pick_enable & (|class_active);
    integer                k;
    integer                j;

    always @(*) begin
        class_select = {NUM_CLASSES{1'b0}};
        class_number = 3'd0;
        for (k = NUM_CLASSES - 1; k >= 0; k = k - 1) begin
            if (class_active[k]) begin
                class_select = {NUM_CLASSES{1'b0}};
                class_select[k] = 1'b1;
                class_number = k[2:0];
            end
        end
    end

    always @(*) begin
        dest_grant = 32'd0;
        for (j = 0; j < NUM_CLASSES; j = j + 1) begin
            dest_grant = dest_grant | (class_grant[32*j +: 32] & {32{class_select[j]}});
        end
    end

    // destination encoder
    assign dest_number[0] = |(dest_grant & 32'haaaa_aaaa);
    assign dest_number[1] = |(dest_grant & 32'hcccc_cccc);
    assign dest_number[2] = |(dest_grant & 32'hf0f0_f0f0);
    assign dest_number[3] = |(dest_grant & 32'hff00_ff00);
    assign dest_number[4] = |(dest_grant & 32'hffff_0000);

    // pick register
    always @(posedge clk) begin
        if (core_rst) begin
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= take;
        end
    end

    always @(posedge clk) begin
        pick_queue <= {class_number, dest_number};
    end

    generate
        for (c = 0; c < NUM_CLASSES; c = c + 1) begin : g_pointer
            always @(posedge clk) begin
                if (core_rst) begin
                    pointer_mask[32*c +: 32] <= {32{1'b1}};
                end else if (take & class_select[c]) begin
                    pointer_mask[32*c +: 32] <= next_mask[32*c +: 32];
                end
            end
        end
    endgenerate

    // outstanding credit per destination
    // A return with nothing outstanding is ignored and counted, even when a pick takes a credit
    // on that destination at the same edge.
    wire [31:0] credit_ok;
    wire [31:0] return_empty;

    genvar e;
    generate
        for (e = 0; e < 32; e = e + 1) begin : g_dest
            wire [5:0] limit = cfg_credit_limit[6*e +: 6];
            reg  [5:0] outstanding;
            wire       taken = take & dest_grant[e];
            wire       return_hit = return_valid & (return_dest == e);
            wire       returned = return_hit & (outstanding != 6'd0);

            assign credit_ok[e] = outstanding < limit;
            assign return_empty[e] = return_hit & (outstanding == 6'd0);
            assign sts_outstanding[6*e +: 6] = outstanding;

            always @(posedge clk) begin
                if (core_rst) begin
                    outstanding <= 6'd0;
                end else if (taken & ~returned) begin
                    outstanding <= outstanding + 6'd1;
                end else if (returned & ~taken) begin
                    outstanding <= outstanding - 6'd1;
                end
            end
        end
    endgenerate

    // credit errors
    reg [15:0] credit_error;

    always @(posedge clk) begin
        if (core_rst) begin
            credit_error <= 16'd0;
        end else if (|return_empty) begin
            credit_error <= credit_error + 16'd1;
        end
    end

    assign sts_credit_error = credit_error;

    // request vector
    // A queue requests while it has a frame that no pick has taken. Each hold is a pick whose frame
    // the counts still include. The pick of this cycle is left out, to keep the arbiter out of the
    // request loop. A request registered at a pick's edge is only seen in the next cycle, which never
    // has pick_enable, and the release holds the picked queue from that cycle on.
    genvar q;
    generate
        for (q = 0; q < NUM_QUEUES; q = q + 1) begin : g_request
            wire first_held = hold0_valid & (hold0_queue == q);
            wire second_held = hold1_valid & (hold1_queue == q);
            wire frame_left = (first_held & second_held) ? queue_three_frames[q] :
                              ((first_held | second_held) ? queue_two_frames[q] : queue_ready[q]);

            always @(posedge clk) begin
                if (core_rst) begin
                    request[q] <= 1'b0;
                end else begin
                    request[q] <= frame_left & credit_ok[q % 32];
                end
            end
        end
    endgenerate

endmodule
