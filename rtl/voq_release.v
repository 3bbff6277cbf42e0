// The release takes one pick per cell time while at most three frames are in flight, and sends them
// in pick order. The chase reads one descriptor per cycle, goes straight on into the next frame of the
// same queue, and starts a frame of another queue one cycle after the previous one ends. Descriptors
// pass through a three-entry output stage whose port registers load on fab_ready, and return to the
// free list one cell time at a time. Each pick is counted in the statistics macro, which AXI reads
// through a four-phase handshake.
module voq_release (
    input  wire         clk,
    input  wire         core_rst_early,
    input  wire         core_rst,
    input  wire         slot,
    input  wire         core_ready,
    input  wire         init_valid,
    input  wire [8:0]   init_row,

    // fabric port
    output wire         fab_valid,
    input  wire         fab_ready,
    output wire         fab_last,
    output wire [31:0]  fab_data,

    // scheduler
    output wire         pick_enable,
    input  wire         pick_valid,
    input  wire [7:0]   pick_queue,
    output wire         hold0_valid,
    output wire [7:0]   hold0_queue,
    output wire         hold1_valid,
    output wire [7:0]   hold1_queue,

    // release decision to the age monitor
    output reg          age_release_valid,
    output reg  [7:0]   age_release_queue,
    output reg  [1:0]   age_release_closed,
    output reg          age_release_open,

    // pick decision and contexts from the queue state
    input  wire         pm_valid,
    input  wire [7:0]   pm_queue,
    input  wire         pm_full,
    input  wire         pm_aged,
    input  wire [4:0]   pm_count,
    input  wire [1:0]   pm_ctx,
    input  wire         pm_merge,
    input  wire [10:0]  pm_start,
    input  wire [1:0]   pm_closed,
    input  wire         pm_open,
    input  wire [2:0]   ctx_valid,
    input  wire [23:0]  ctx_queues,
    input  wire [32:0]  ctx_positions,
    output wire         pos_valid,
    output wire [1:0]   pos_ctx,
    output wire [10:0]  pos_value,
    output reg  [2:0]   ctx_busy,

    // chase read in the descriptor store
    input  wire         read_now,
    input  wire [10:0]  read_addr,
    input  wire         read_eof,
    input  wire [19:0]  read_handle,
    input  wire         read_continue,
    input  wire [10:0]  read_next,
    output wire         cont_any,
    output wire         cont_noeof,
    output wire         start_valid,
    output wire [10:0]  start_ptr,

    // sent descriptors, R cycles
    output wire         splice_valid,
    output wire [10:0]  splice_first,
    output wire [10:0]  splice_last,
    output wire [1:0]   splice_count,
    output wire         sent_valid,
    output wire [4:0]   sent_dest,
    output wire [1:0]   sent_count,

    // statistics reads
    input  wire         stat_req,
    input  wire [7:0]   stat_queue,
    output reg          stat_ack,
    output reg  [31:0]  stat_data
);

    // pick stages after pick_valid
    reg       rd_pick_valid;
    reg [7:0] rd_pick_queue;
    reg       mod_pick_valid;
    reg [7:0] mod_pick_queue;

    always @(posedge clk) begin
        if (core_rst) begin
            rd_pick_valid <= 1'b0;
            mod_pick_valid <= 1'b0;
        end else begin
            rd_pick_valid <= pick_valid;
            mod_pick_valid <= rd_pick_valid;
        end
    end

    always @(posedge clk) begin
        rd_pick_queue <= pick_queue;
        mod_pick_queue <= rd_pick_queue;
    end

    // release decision
    always @(posedge clk) begin
        if (core_rst) begin
            age_release_valid <= 1'b0;
        end else begin
            age_release_valid <= pm_valid;
        end
    end

    always @(posedge clk) begin
        age_release_queue <= pm_queue;
        age_release_closed <= pm_closed;
        age_release_open <= pm_open;
    end

    // contexts
    wire [7:0]  ctx_queue [0:2];
    wire [10:0] ctx_pos [0:2];

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : g_ctx
            assign ctx_queue[c] = ctx_queues[8*c +: 8];
            assign ctx_pos[c] = ctx_positions[11*c +: 11];
        end
    endgenerate

    // Holds. The age monitor takes in a release decision at the end of the R cycle after it, so in
    // an E cycle its frame counts still include the frames of the pick registered at the start of
    // the cycle and of the pick being decided. Requests are only used from E cycles, since picks are
    // made in R cycles.
    assign hold0_valid = pick_valid;
    assign hold0_queue = pick_queue;
    assign hold1_valid = mod_pick_valid;
    assign hold1_queue = mod_pick_queue;

    // frames in flight, oldest first
    reg [2:0]  frame_valid;
    reg [5:0]  frame_ctx;
    reg [23:0] frame_queue;
    reg [2:0]  frame_aged;
    reg [14:0] frame_count;

    // The frame read in the previous cycle ended. It leaves the list at the end of this cycle, so the
    // current frame is the second entry.
    reg ended;

    wire        current_valid = ended ? frame_valid[1] : frame_valid[0];
    wire [1:0]  current_ctx = ended ? frame_ctx[3:2] : frame_ctx[1:0];
    wire [7:0]  current_queue = ended ? frame_queue[15:8] : frame_queue[7:0];
    wire        current_aged = ended ? frame_aged[1] : frame_aged[0];
    wire [4:0]  current_count = ended ? frame_count[9:5] : frame_count[4:0];
    wire        current_last_aged = current_aged & (current_count == 5'd1);
    wire        next_valid = ended ? frame_valid[2] : frame_valid[1];
    wire [1:0]  next_ctx = ended ? frame_ctx[5:4] : frame_ctx[3:2];
    wire        next_same = next_valid & (next_ctx == current_ctx);
    wire [1:0]  frames_left = {1'b0, frame_valid[0]} + {1'b0, frame_valid[1]} + {1'b0, frame_valid[2]} - {1'b0, ended};

    // read in the previous cycle
    reg        last_read;
    reg [1:0]  last_ctx;
    reg [4:0]  cell_dest;
    reg [10:0] last_addr;

    // output stage
    reg [2:0]  out_valid;
    reg [31:0] out_data [0:2];
    reg [2:0]  out_last;
    wire [1:0] out_count = {1'b0, out_valid[0]} + {1'b0, out_valid[1]} + {1'b0, out_valid[2]};

    // chase control, which stops only for the output stage
    wire go = core_ready & (({1'b0, out_count} + {2'd0, read_now}) <= 3'd2);

    assign cont_any = read_now & go & (next_same | (current_aged & ~current_last_aged));
    assign cont_noeof = read_now & go & ~current_aged;

    wire frame_end = read_now & (current_aged ? current_last_aged : read_eof);

    // start or resume from the context position, or from the pick decided in this cycle
    wire       pick_takes = pm_full | pm_aged;
    wire       start_current = current_valid;
    wire       start_pick = ~current_valid & pick_takes;
    wire [1:0] start_ctx = start_current ? current_ctx : pm_ctx;
    wire       start_after_read = last_read & (last_ctx == start_ctx) & (start_current | pm_merge);

    assign start_valid = ~read_now & go & (start_current | start_pick);
    assign start_ptr = start_after_read ? read_next : (start_current ? ctx_pos[current_ctx] : pm_start);

    // context position after each read
    assign pos_valid = last_read;
    assign pos_ctx = last_ctx;
    assign pos_value = read_next;

    // A context is also kept while a pick of its queue waits for its decision, so that the decision
    // merges into it instead of reopening it after a write-back. Write-backs happen only in E cycles,
    // where a pick is in its first stage.
    always @(*) begin : find_busy
        integer index;
        integer frame;
        for (index = 0; index < 3; index = index + 1) begin
            ctx_busy[index] = (last_read & (last_ctx == index[1:0])) | (pick_takes & (pm_ctx == index[1:0]));
            if (pick_valid & (ctx_queue[index] == pick_queue))
                ctx_busy[index] = 1'b1;
            for (frame = 0; frame < 3; frame = frame + 1) begin
                if (frame_valid[frame] & (frame_ctx[2*frame +: 2] == index[1:0]))
                    ctx_busy[index] = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (core_rst) begin
            ended <= 1'b0;
            last_read <= 1'b0;
        end else begin
            ended <= frame_end;
            last_read <= read_now;
        end
    end

    always @(posedge clk) begin
        last_ctx <= current_ctx;
        last_addr <= read_addr;
    end

    // frame list update
    wire [2:0]  kept_valid = ended ? {1'b0, frame_valid[2:1]} : frame_valid;
    wire [5:0]  kept_ctx = ended ? {2'd0, frame_ctx[5:2]} : frame_ctx;
    wire [23:0] kept_queue = ended ? {8'd0, frame_queue[23:8]} : frame_queue;
    wire [2:0]  kept_aged = ended ? {1'b0, frame_aged[2:1]} : frame_aged;
    wire [14:0] shifted_count = ended ? {5'd0, frame_count[14:5]} : frame_count;
    wire [14:0] kept_count = {shifted_count[14:5], shifted_count[4:0] - {4'd0, read_now}};
    wire [2:0]  push_select = pick_takes ? (3'd1 << frames_left) : 3'd0;

    always @(posedge clk) begin
        if (core_rst) begin
            frame_valid <= 3'd0;
        end else begin
            frame_valid <= kept_valid | push_select;
        end
    end

    genvar f;
    generate
        for (f = 0; f < 3; f = f + 1) begin : g_frame
            always @(posedge clk) begin
                if (push_select[f]) begin
                    frame_ctx[2*f +: 2] <= pm_ctx;
                    frame_queue[8*f +: 8] <= pm_queue;
                    frame_aged[f] <= pm_aged;
                    frame_count[5*f +: 5] <= pm_count;
                end else begin
                    frame_ctx[2*f +: 2] <= kept_ctx[2*f +: 2];
                    frame_queue[8*f +: 8] <= kept_queue[8*f +: 8];
                    frame_aged[f] <= kept_aged[f];
                    frame_count[5*f +: 5] <= kept_count[5*f +: 5];
                end
            end
        end
    endgenerate

    // One pick per cell time while at most three frames are in flight. A pick decision then always
    // finds one of the three contexts free, which the release context proof shows.
    assign pick_enable = slot & core_ready & (({1'b0, frames_left} + {2'd0, rd_pick_valid}) <= 3'd2);

    // The descriptors sent in a cell time (the E-cycle read and the R-cycle read) belong to one queue,
    // and whether they are read is known at the end of the E cycle.
    reg       cell_sent;
    reg [1:0] cell_count;

    wire read_follows = read_continue | start_valid;

    always @(posedge clk) begin
        if (core_rst) begin
            cell_sent <= 1'b0;
        end else begin
            cell_sent <= ~slot & (read_now | read_follows);
        end
    end

    always @(posedge clk) begin
        cell_count <= {1'b0, read_now} + {1'b0, read_follows};
        cell_dest <= (read_now | start_current) ? current_queue[4:0] : pm_queue[4:0];
    end

    assign splice_valid = cell_sent;
    assign splice_first = last_read ? last_addr : read_addr;
    assign splice_last = read_now ? read_addr : last_addr;
    assign splice_count = cell_count;
    assign sent_valid = cell_sent;
    assign sent_dest = cell_dest;
    assign sent_count = cell_count;

    // Output stage. Entries stay packed from entry 0, which drives the port, and a transfer shifts them.
    wire        in_valid = read_now;
    wire [31:0] in_data = {4'd0, current_queue, read_handle};
    wire        in_last = frame_end;
    wire        shift = ~out_valid[0] | fab_ready;

    // The stage empties with the synchronizer's output, so a burst in progress ends at the edge at
    // which the core enters reset.
    always @(posedge clk) begin
        if (core_rst | core_rst_early) begin
            out_valid <= 3'd0;
            out_last <= 3'd0;
        end else if (shift) begin
            out_valid[0] <= out_valid[1] | in_valid;
            out_valid[1] <= out_valid[2] | (out_valid[1] & in_valid);
            out_valid[2] <= out_valid[2] & in_valid;
            out_last[0] <= out_valid[1] ? out_last[1] : in_last;
            out_last[1] <= out_valid[2] ? out_last[2] : in_last;
            out_last[2] <= in_last;
        end else begin
            out_valid[1] <= out_valid[1] | in_valid;
            out_valid[2] <= out_valid[2] | (out_valid[1] & in_valid);
            if (~out_valid[1])
                out_last[1] <= in_last;
            if (~out_valid[2])
                out_last[2] <= in_last;
        end
    end

    always @(posedge clk) begin
        if (shift) begin
            out_data[0] <= out_valid[1] ? out_data[1] : in_data;
            out_data[1] <= out_valid[2] ? out_data[2] : in_data;
            out_data[2] <= in_data;
        end else begin
            if (~out_valid[1])
                out_data[1] <= in_data;
            if (~out_valid[2])
                out_data[2] <= in_data;
        end
    end

    assign fab_valid = out_valid[0];
    assign fab_data = out_data[0];
    assign fab_last = out_last[0];

    // statistics
    reg        stat_read_axi;
    reg [7:0]  stat_read_queue;
    reg [31:0] stat_word;
    reg        stat_written_valid;
    reg [7:0]  stat_written_queue;
    reg [31:0] stat_written_word;

    wire        stat_start = slot & core_ready & stat_req & ~stat_ack;
    wire        stat_rd_valid = slot ? stat_start : pick_valid;
    wire [7:0]  stat_rd_queue = slot ? stat_queue : pick_queue;

    wire        stat_update = pm_full | pm_aged;
    wire [31:0] stat_update_word = {stat_word[31:16] + {15'd0, pm_aged}, stat_word[15:0] + {15'd0, pm_full}};

    wire        stat_wr_valid = init_valid ? ~init_row[8] : stat_update;
    wire [7:0]  stat_wr_queue = init_valid ? init_row[7:0] : pm_queue;
    wire [31:0] stat_wr_word = init_valid ? 32'd0 : stat_update_word;

    wire [31:0] stats_dout1;
    wire        stat_fwd_update = stat_update & (pm_queue == stat_read_queue);
    wire        stat_fwd_written = stat_written_valid & (stat_written_queue == stat_read_queue);
    wire [31:0] stat_fwd_word = stat_fwd_update ? stat_update_word : stat_written_word;

    // Half-cycle path: the macro output passes one mux into the registers.
    wire [31:0] stat_captured = (stat_fwd_update | stat_fwd_written) ? stat_fwd_word : stats_dout1;

    always @(posedge clk) begin
        stat_read_queue <= stat_rd_queue;
        stat_word <= stat_captured;
        stat_written_queue <= stat_wr_queue;
        stat_written_word <= stat_wr_word;
        if (stat_read_axi)
            stat_data <= stat_captured;
    end

    always @(posedge clk) begin
        if (core_rst) begin
            stat_read_axi <= 1'b0;
            stat_ack <= 1'b0;
            stat_written_valid <= 1'b0;
        end else begin
            stat_read_axi <= stat_start;
            stat_written_valid <= stat_wr_valid & ~init_valid;
            if (stat_read_axi) begin
                stat_ack <= 1'b1;
            end else if (~stat_req) begin
                stat_ack <= 1'b0;
            end
        end
    end

    voq_sram_256x32 u_stats (
        .clk    (clk),
        .csb0   (~stat_wr_valid),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (stat_wr_queue),
        .din0   (stat_wr_word),
        .dout0  (),
        .csb1   (~stat_rd_valid),
        .addr1  (stat_rd_queue),
        .dout1  (stats_dout1)
    );

endmodule
