`timescale 1ns / 1ps

// Assabet-VOQ top-level testbench
module assabet_voq_tb;

    localparam PHASE_RUN = 0;
    localparam PHASE_HELD = 1;
    localparam PHASE_INIT = 2;

    // A domain enters reset at the third edge of its clock after its pin falls, and its outputs are
    // low from that edge.
    localparam RESET_DELAY = 3;

    localparam RESPONSE_OKAY = 0;
    localparam RESPONSE_SLVERR = 2;
    localparam RESPONSE_LOST = -1;

    localparam AXI_TIMEOUT = 1500;

    localparam ADDRESS_ID = 12'h000;
    localparam ADDRESS_STATUS = 12'h004;
    localparam ADDRESS_TICK_DIV = 12'h008;
    localparam ADDRESS_DEST_RESERVE = 12'h00C;
    localparam ADDRESS_DROP_INVALID = 12'h010;
    localparam ADDRESS_DROP_CLOSED = 12'h014;
    localparam ADDRESS_DROP_SHARE = 12'h018;
    localparam ADDRESS_CREDIT_ERROR = 12'h01C;
    localparam ADDRESS_CLASS = 12'h100;
    localparam ADDRESS_CREDIT = 12'h200;
    localparam ADDRESS_STATS = 12'h800;

    // pins
    logic        clk = 0;
    logic        ctrl_phase = 0;
    logic        rst_n = 0;
    logic        ctrl_rst_n = 0;
    logic        enq_valid = 0;
    wire         enq_ready;
    logic [31:0] enq_desc = 0;
    wire         fab_valid;
    logic        fab_ready = 0;
    wire         fab_last;
    wire  [31:0] fab_data;
    logic        crd_valid = 0;
    logic [4:0]  crd_dest = 0;
    logic        s_axi_awvalid = 0;
    wire         s_axi_awready;
    logic [11:0] s_axi_awaddr = 0;
    logic        s_axi_wvalid = 0;
    wire         s_axi_wready;
    logic [31:0] s_axi_wdata = 0;
    logic [3:0]  s_axi_wstrb = 0;
    wire         s_axi_bvalid;
    logic        s_axi_bready = 0;
    wire  [1:0]  s_axi_bresp;
    logic        s_axi_arvalid = 0;
    wire         s_axi_arready;
    logic [11:0] s_axi_araddr = 0;
    wire         s_axi_rvalid;
    logic        s_axi_rready = 0;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    logic        scan_en = 0;
    logic        test_mode = 0;
    logic [7:0]  scan_in = 0;
    wire  [7:0]  scan_out;

    assabet_voq dut (
        .clk           (clk),
        .ctrl_phase    (ctrl_phase),
        .rst_n         (rst_n),
        .ctrl_rst_n    (ctrl_rst_n),
        .enq_valid     (enq_valid),
        .enq_ready     (enq_ready),
        .enq_desc      (enq_desc),
        .fab_valid     (fab_valid),
        .fab_ready     (fab_ready),
        .fab_last      (fab_last),
        .fab_data      (fab_data),
        .crd_valid     (crd_valid),
        .crd_dest      (crd_dest),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    voq_ref_model model ();

    // clocks

    // The 37.5 MHz master clock stands for the chip's clock generator. It rises on every second core
    // edge, and ctrl_phase is high in the core cycle that begins at each of its rising edges.
    real period_ns = 13.333;
    real drive_ns = 1.333;
    logic master_clock = 0;
    int core_edge = 0;
    realtime master_rise_time = 0;
    event core_tick;
    event ctrl_tick;
    event ctrl_sample;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 13.333;
        drive_ns = period_ns / 10.0;
        #(period_ns);
        forever begin
            core_edge++;
            master_clock = (core_edge % 2 == 0);
            if (master_clock)
                master_rise_time = $realtime;
            clk = 1;
            #(drive_ns);
            ctrl_phase = master_clock;
            -> core_tick;
            if (master_clock)
                -> ctrl_tick;
            else
                -> ctrl_sample;
            #(period_ns / 2.0 - drive_ns);
            clk = 0;
            #(period_ns - period_ns / 2.0);
        end
    end

    // random numbers

    longint unsigned random_state = 64'h2545F4914F6CDD1D;

    function automatic int unsigned random_word();
        random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
        return random_state[63:32];
    endfunction

    function automatic int random_below(int limit);
        if (limit <= 1)
            return 0;
        return int'(random_word() % limit);
    endfunction

    function automatic int random_range(int low, int high);
        return low + random_below(high - low + 1);
    endfunction

    function automatic bit random_percent(int percent);
        return random_below(100) < percent;
    endfunction

    // verdict

    string test_name = "workload";
    int seed = 1;
    int errors = 0;
    int watchdog_cycles = 20000;
    int latency_max = 0;
    int latency_frames = 0;

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL: edge %0d: %s", core_edge, message);
    endfunction

    function automatic void check(bit condition, string message);
        if (!condition)
            fail(message);
    endfunction

    task automatic end_run();
        $display("FIGURE release_latency_cycles %0d", latency_max);
        $display("frames %0d, packets %0d, latency measured on %0d frames, %0d core cycles",
                 model.frames_total, model.packets_total, latency_frames, core_edge);
        if (errors == 0 && model.errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in test %s", errors + model.errors, test_name);
        end
        $finish;
    endtask

    // resets

    int core_phase = PHASE_HELD;
    int core_fall = 0;
    int core_rise = -1;
    int core_reset_start = -1;
    int core_reset_length = 20;
    int init_end = -1;
    int init_cycles = 0;
    int first_ready_in_reset = -1;

    bit ctrl_held = 1;
    int ctrl_fall = 0;
    int ctrl_reset_start = -1;
    int ctrl_reset_length = 24;
    int ctrl_reset_edge = 4;
    int ctrl_quiet_from = 12;
    int ctrl_quiet_until = 28;
    bit master_reset = 1;

    function automatic int next_control_edge(int cycle);
        return (cycle % 2 == 0) ? cycle + 2 : cycle + 1;
    endfunction

    // enqueue source

    logic [31:0] source_queue [$];
    int source_period = 2;
    int source_tokens = 0;
    int source_token_cap = 64;
    bit source_holding = 0;
    logic [31:0] source_descriptor = 0;
    int handle_sequence = 1;
    int enqueue_edges [$];
    int enqueue_handles [$];
    bit record_enqueues = 0;
    int ready_low_run = 0;

    function automatic logic [31:0] make_descriptor(int class_index, int dest);
        int unsigned scrambled = handle_sequence * 32'h0009E3B5;
        handle_sequence++;
        return {4'b0000, class_index[2:0], dest[4:0], scrambled[19:0]};
    endfunction

    function automatic logic [31:0] make_invalid();
        logic [31:0] descriptor = make_descriptor(random_below(8), random_below(32));
        if (model.num_classes < 8 && random_percent(50))
            descriptor[27:25] = 3'(random_range(model.num_classes, 7));
        else
            descriptor[31:28] = 4'(random_range(1, 15));
        return descriptor;
    endfunction

    function automatic void push_packet(int class_index, int dest);
        source_queue.push_back(make_descriptor(class_index, dest));
    endfunction

    // random traffic

    bit traffic_on = 0;
    int traffic_dest_low = 0;
    int traffic_dest_high = 31;
    int traffic_exclude_dest = -1;
    int traffic_exclude_class = -1;
    int traffic_invalid_percent = 0;
    int traffic_hot_queue = -1;
    int traffic_hot_percent = 0;
    int traffic_guard = 24;

    function automatic void generate_traffic();
        int class_index;
        int dest;
        if (random_percent(traffic_invalid_percent)) begin
            source_queue.push_back(make_invalid());
            return;
        end
        for (int attempt = 0; attempt < 4; attempt++) begin
            if (traffic_hot_queue >= 0 && random_percent(traffic_hot_percent)) begin
                class_index = traffic_hot_queue / 32;
                dest = traffic_hot_queue % 32;
            end else begin
                class_index = random_below(model.num_classes);
                dest = random_range(traffic_dest_low, traffic_dest_high);
            end
            if (dest == traffic_exclude_dest || class_index == traffic_exclude_class)
                continue;
            if (model.predicted_closed(class_index * 32 + dest) >= traffic_guard)
                continue;
            push_packet(class_index, dest);
            return;
        end
    endfunction

    int last_enqueue_edge = 0;
    int first_enqueues = 0;

    // fabric sink

    localparam READY_ALWAYS = 0;
    localparam READY_RANDOM = 1;
    localparam READY_LOW = 2;
    localparam READY_PULSES = 3;

    int fab_ready_mode = READY_LOW;
    int fab_ready_percent = 80;
    int fab_pulse_left = 0;
    bit fab_prev_valid = 0;
    bit fab_prev_taken = 0;
    logic [31:0] fab_prev_data = 0;
    bit fab_prev_last = 0;
    bit fab_in_frame = 0;
    int fab_frame_queue = 0;
    int fab_frame_idle = 0;
    int fab_per_dest [32];
    int fab_edges [$];
    int fab_handles [$];
    bit record_fab = 0;
    int fab_idle_run = 0;
    int previous_frame_end = -1000;
    int fab_low_cycle = -1000;
    bit outputs_judged = 0;

    // credit returns

    bit hold_credit [32];
    int held_frames [32];
    int credit_delay_min = 2;
    int credit_delay_max = 20;
    int return_due [$];
    int return_dest [$];
    int forced_cycle [$];
    int forced_dest [$];
    int dest_outstanding [32];
    int frames_started [32];
    int return_edges [32][$];
    int credit_errors_expected = 0;

    function automatic void release_held(int dest, int count);
        for (int i = 0; i < count && held_frames[dest] > 0; i++) begin
            held_frames[dest]--;
            return_due.push_back(core_edge);
            return_dest.push_back(dest);
        end
    endfunction

    function automatic void force_return(int cycle, int dest);
        forced_cycle.push_back(cycle);
        forced_dest.push_back(dest);
    endfunction

    function automatic int returns_pending();
        return return_due.size() + forced_cycle.size();
    endfunction

    // scheduling order

    // The release can take up to five one-descriptor frames while the port is held.
    localparam DECOYS = 6;

    bit order_check = 0;
    bit order_skipping = 0;
    int order_decoy_class = 0;
    int order_checked = 0;
    int round_robin_last [8];
    bit record_order = 0;
    int order_seen [$];

    // core reset outcome

    function automatic void apply_core_reset();
        model.reset_core();
        fab_in_frame = 0;
        fab_prev_valid = 0;
        return_due.delete();
        return_dest.delete();
        for (int d = 0; d < 32; d++) begin
            held_frames[d] = 0;
            dest_outstanding[d] = 0;
            frames_started[d] = 0;
            return_edges[d].delete();
        end
        credit_errors_expected = 0;
        previous_frame_end = -1000;
        for (int q = 0; q < 256; q++)
            queue_start_edge[q] = -1000;

        // Each class starts at destination 0, as if 31 had been picked last.
        for (int c = 0; c < 8; c++)
            round_robin_last[c] = 31;
    endfunction

    // release latency

    // Eligibility in port terms, counted from the edges that the bench records: a closing packet's
    // handshake edge, the edge that samples a credit return, the last transfer edge of the frame
    // before, and an aged frame's first handshake edge plus its age limit, with one tick per cycle.
    localparam LATENCY_FROM_CLOSE = 5;
    localparam LATENCY_FROM_RETURN = 2;
    localparam LATENCY_FROM_PREVIOUS = -3;
    localparam LATENCY_FROM_AGE = 6;

    // A queue is not picked again until the release has decided its previous pick, which is done by
    // the first descriptor of that frame.
    localparam LATENCY_FROM_SAME_QUEUE = -1;
    localparam LATENCY_LIMIT = 7;

    int frame_start_edge = 0;
    int frame_same_queue_edge = -1000;
    int queue_start_edge [256];
    int frame_credit_edge = -1000;
    int frame_low_cycle = -1000;
    bit frame_measurable = 0;

    // Credit for a frame comes back with the return that brings the frames started before it below
    // the limit, or never left when fewer than the limit were started.
    function automatic int credit_ready_edge(int dest, int started_before, int limit);
        int needed = started_before - limit + 1;
        if (needed <= 0)
            return -1000;
        if (needed > return_edges[dest].size())
            return 1 << 30;
        return return_edges[dest][needed - 1];
    endfunction

    function automatic void note_frame_start(int queue, int edge_index);
        int dest = queue % 32;
        int limit = model.credit_limit_bound(dest, edge_index);
        frame_start_edge = edge_index;
        frame_same_queue_edge = queue_start_edge[queue];
        queue_start_edge[queue] = edge_index;
        frame_low_cycle = fab_low_cycle;
        frame_measurable = (model.credit_limit[dest] == limit) && (edge_index > model.limit_change_edge[dest] + 400);
        frame_credit_edge = credit_ready_edge(dest, frames_started[dest], limit);

        // credit use
        if (dest_outstanding[dest] + 1 > limit)
            fail($sformatf("destination %0d started a frame of queue %0d with %0d outstanding and limit %0d", dest,
                           queue, dest_outstanding[dest], limit));
        dest_outstanding[dest]++;
        frames_started[dest]++;

        check_order(queue);
        round_robin_last[queue / 32] = dest;
        if (record_order)
            order_seen.push_back(queue);
    endfunction

    function automatic void note_frame_end(int edge_index);
        int dest = model.done_queue % 32;
        int ready_edge;
        int eligible;

        // credit return from the destination
        if (hold_credit[dest]) begin
            held_frames[dest]++;
        end else begin
            return_due.push_back(edge_index + random_range(credit_delay_min, credit_delay_max));
            return_dest.push_back(dest);
        end

        // eligibility
        if (model.done_kind == model.KIND_FULL) begin
            ready_edge = model.done_close_accept + LATENCY_FROM_CLOSE;
        end else if (model.done_kind == model.KIND_AGED && model.done_age_stable && model.tick_div == 0) begin
            ready_edge = model.done_first_accept + model.age_limit[model.done_queue / 32] + LATENCY_FROM_AGE;
        end else begin
            ready_edge = -1;
        end
        if (ready_edge >= 0 && frame_measurable && frame_credit_edge < (1 << 30)) begin
            eligible = ready_edge;
            if (frame_credit_edge + LATENCY_FROM_RETURN > eligible)
                eligible = frame_credit_edge + LATENCY_FROM_RETURN;
            if (previous_frame_end + LATENCY_FROM_PREVIOUS > eligible)
                eligible = previous_frame_end + LATENCY_FROM_PREVIOUS;
            if (frame_same_queue_edge + LATENCY_FROM_SAME_QUEUE > eligible)
                eligible = frame_same_queue_edge + LATENCY_FROM_SAME_QUEUE;
            if (frame_low_cycle >= eligible)
                eligible = frame_low_cycle + 1;
            latency_frames++;
            if (frame_start_edge - 1 - eligible > latency_max)
                latency_max = frame_start_edge - 1 - eligible;
            if (model.done_kind == model.KIND_FULL && frame_start_edge - 1 - eligible > LATENCY_LIMIT)
                fail($sformatf("queue %0d frame started %0d cycles after it became eligible", model.done_queue,
                               frame_start_edge - 1 - eligible));
        end
        previous_frame_end = edge_index;
        check_age_bound();
    endfunction

    // Picks follow class priority, then round robin from the destination after the last one picked
    // in the class. Only used while no frame arrives between the pick and the port.
    function automatic void check_order(int queue);
        int best_class = -1;
        int expected_dest = -1;
        if (!order_check)
            return;
        if (order_skipping && queue / 32 == order_decoy_class && queue % 32 < DECOYS)
            return;
        order_skipping = 0;
        for (int c = 0; c < model.num_classes && best_class < 0; c++)
            for (int d = 0; d < 32; d++)
                if (model.queue_length(c * 32 + d) > 0)
                    best_class = c;
        if (best_class < 0)
            return;
        if (round_robin_last[best_class] >= 0) begin
            for (int i = 1; i <= 32; i++) begin
                int d = (round_robin_last[best_class] + i) % 32;
                if (model.queue_length(best_class * 32 + d) > 0) begin
                    expected_dest = d;
                    break;
                end
            end
        end
        order_checked++;
        if (queue / 32 != best_class)
            fail($sformatf("picked queue %0d of class %0d while class %0d waited", queue, queue / 32, best_class));
        else if (expected_dest >= 0 && queue % 32 != expected_dest)
            fail($sformatf("picked destination %0d of class %0d, round robin gives %0d", queue % 32, best_class,
                           expected_dest));
    endfunction

    // core engine

    function automatic void on_enqueue(logic [31:0] descriptor, int edge_index);
        void'(model.enqueue(descriptor, edge_index));
        last_enqueue_edge = edge_index;
        if (record_enqueues) begin
            enqueue_edges.push_back(edge_index);
            enqueue_handles.push_back(descriptor[19:0]);
        end
    endfunction

    function automatic void on_fab(logic [31:0] data, bit last, int edge_index);
        if (!fab_in_frame) begin
            fab_in_frame = 1;
            fab_frame_idle = 0;
            fab_frame_queue = data[27:20];
            note_frame_start(fab_frame_queue, edge_index);
        end
        fab_per_dest[data[24:20]]++;
        if (record_fab) begin
            fab_edges.push_back(edge_index);
            fab_handles.push_back(data[19:0]);
        end
        if (model.fab_transfer(data, last, edge_index)) begin
            if (fab_frame_idle > 0)
                $display("frame of queue %0d ended at edge %0d after %0d idle cycles", fab_frame_queue, edge_index,
                         fab_frame_idle);
            fab_in_frame = 0;
            note_frame_end(edge_index);
        end
    endfunction

    task automatic core_step();
        int k = core_edge;
        bit ready_sample;
        bit valid_sample;
        bit last_sample;
        logic [31:0] data_sample;
        bit any_axi_ready;
        bit port_judged;
        int chosen;

        // reset pins
        if (k == core_reset_start) begin
            rst_n = 0;
            core_fall = k;
            core_phase = PHASE_HELD;
            first_ready_in_reset = -1;
        end
        if (core_phase == PHASE_HELD && k == core_fall + core_reset_length) begin
            rst_n = 1;
            core_rise = k;
            core_phase = PHASE_INIT;
        end
        if (core_phase != PHASE_RUN && k == core_fall + RESET_DELAY) begin
            apply_core_reset();
            outputs_judged = 1;
        end

        if (k == ctrl_reset_start) begin
            ctrl_rst_n = 0;
            ctrl_held = 1;
            ctrl_fall = k;
            master_reset = 1;
            ctrl_reset_edge = next_control_edge(k) + 4;
            ctrl_quiet_from = ctrl_reset_edge + 2;
            ctrl_quiet_until = 1 << 30;
        end
        if (ctrl_held && k == ctrl_fall + ctrl_reset_length) begin
            ctrl_rst_n = 1;
            ctrl_held = 0;
            master_reset = 0;
            ctrl_quiet_until = next_control_edge(k) + 4;
        end
        if (k == ctrl_reset_edge && k > 8) begin
            model.reset_config(k);
            shadow_defaults();
        end

        // outputs in this cycle
        ready_sample = enq_ready;
        valid_sample = fab_valid;
        last_sample = fab_last;
        data_sample = fab_data;
        any_axi_ready = s_axi_awready || s_axi_wready || s_axi_arready;

        // outputs held by a core reset
        port_judged = outputs_judged && (core_phase == PHASE_RUN || k < core_fall + RESET_DELAY);
        if (core_phase != PHASE_RUN && k >= core_fall + RESET_DELAY) begin
            if (core_phase == PHASE_HELD || k <= core_rise + 2)
                check(ready_sample === 1'b0, "enq_ready high while the core is in reset");
            check(valid_sample === 1'b0, "fab_valid high during core reset or initialization");
            if (k >= core_fall + 6 && any_axi_ready !== 1'b0 && first_ready_in_reset < 0)
                first_ready_in_reset = k;
        end
        if (k >= ctrl_quiet_from && k < ctrl_quiet_until && k > 8)
            check(any_axi_ready === 1'b0 && s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0,
                  "AXI ready or response high during control reset");

        // end of initialization
        if (core_phase == PHASE_INIT && k > core_rise + 2 && ready_sample === 1'b1) begin
            core_phase = PHASE_RUN;
            init_end = k;
            init_cycles = k - core_rise;
            port_judged = 1;
            fab_prev_valid = 0;
            if (source_holding)
                first_enqueues++;
            // The slave follows CORE_READY, which may rise a few cycles before the first enq_ready.
            if (first_ready_in_reset >= 0 && first_ready_in_reset < init_end - 8)
                fail($sformatf("AXI ready high at edge %0d, before initialization ended at %0d", first_ready_in_reset,
                               init_end));
            if (init_cycles > 1100)
                fail($sformatf("initialization took %0d cycles", init_cycles));
        end
        if (core_phase == PHASE_INIT && k > core_rise + 1500)
            fail("core never left initialization");

        // fabric port rules
        if (port_judged) begin
            if (valid_sample !== 1'b0 && valid_sample !== 1'b1)
                fail("fab_valid unknown");
            if (fab_prev_valid && !fab_prev_taken) begin
                check(valid_sample === 1'b1, "fab_valid dropped before the descriptor was taken");
                check(data_sample === fab_prev_data && last_sample === fab_prev_last,
                      "fab_data or fab_last changed while fab_ready was low");
            end
            // A broken burst is failed once, and the frame's end reports how long it stood.
            if (fab_in_frame && valid_sample !== 1'b1) begin
                if (fab_frame_idle == 0)
                    fail($sformatf("idle cycle inside a frame of queue %0d", fab_frame_queue));
                fab_frame_idle++;
            end
        end

        // enqueue source
        if (source_period > 0 && k % source_period == 0 && source_tokens < source_token_cap)
            source_tokens++;
        if (traffic_on && source_queue.size() < 2)
            generate_traffic();
        if (!source_holding && source_queue.size() > 0 && (source_period == 0 || source_tokens > 0)) begin
            source_descriptor = source_queue.pop_front();
            source_holding = 1;
            if (source_period > 0)
                source_tokens--;
        end
        enq_valid = source_holding;
        enq_desc = source_holding ? source_descriptor : 32'h0;

        // one descriptor in every cell time
        if (core_phase == PHASE_RUN) begin
            if (ready_sample === 1'b1) begin
                ready_low_run = 0;
            end else begin
                ready_low_run++;
                if (ready_low_run == 2)
                    fail("enq_ready low for two cycles in a row");
            end
        end
        if (source_holding && ready_sample === 1'b1 && port_judged) begin
            on_enqueue(source_descriptor, k + 1);
            source_holding = 0;
        end

        // fabric ready
        case (fab_ready_mode)
            READY_ALWAYS: fab_ready = 1;
            READY_RANDOM: fab_ready = random_percent(fab_ready_percent);
            READY_LOW: fab_ready = 0;
            default: begin
                if (fab_pulse_left > 0) begin
                    fab_pulse_left--;
                    fab_ready = 0;
                end else if (fab_in_frame && random_percent(100 - fab_ready_percent)) begin
                    fab_pulse_left = random_range(0, 3);
                    fab_ready = 0;
                end else begin
                    fab_ready = 1;
                end
            end
        endcase
        if (!fab_ready)
            fab_low_cycle = k;

        // fabric transfer
        fab_prev_valid = (valid_sample === 1'b1) && port_judged;
        fab_prev_taken = fab_prev_valid && fab_ready;
        fab_prev_data = data_sample;
        fab_prev_last = last_sample;
        if (fab_prev_valid)
            fab_idle_run = 0;
        else
            fab_idle_run++;
        if (fab_prev_taken)
            on_fab(data_sample, last_sample, k + 1);

        // credit return, forced ones first
        crd_valid = 0;
        chosen = -1;
        foreach (forced_cycle[i]) begin
            if (forced_cycle[i] <= k) begin
                chosen = forced_dest[i];
                forced_cycle.delete(i);
                forced_dest.delete(i);
                break;
            end
        end
        if (chosen < 0 && core_phase == PHASE_RUN) begin
            int best = -1;
            foreach (return_due[i])
                if (return_due[i] <= k && (best < 0 || return_due[i] < return_due[best]))
                    best = i;
            if (best >= 0) begin
                chosen = return_dest[best];
                return_due.delete(best);
                return_dest.delete(best);
            end
        end
        if (chosen >= 0) begin
            crd_valid = 1;
            crd_dest = chosen[4:0];
            if (core_phase == PHASE_RUN) begin
                if (dest_outstanding[chosen] > 0) begin
                    dest_outstanding[chosen]--;
                    return_edges[chosen].push_back(k + 1);
                end else begin
                    credit_errors_expected++;
                end
            end
        end

        // watchdog
        if (k > watchdog_cycles) begin
            fail($sformatf("watchdog after %0d cycles", k));
            end_run();
        end
        if (errors + model.errors > 12)
            end_run();
    endtask

    initial begin
        forever begin
            @(core_tick);
            core_step();
        end
    end

    // AXI responses change only on the master's rising edges
    bit edge_check_on = 0;

    always @(s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_bresp or s_axi_arready or s_axi_rvalid
             or s_axi_rdata or s_axi_rresp) begin
        if (edge_check_on && $realtime != master_rise_time)
            fail($sformatf("AXI response changed at %0t, not on a rising edge of the master clock", $realtime));
    end

    // AXI protocol, sampled in the middle of each master cycle
    bit axi_write_expected = 0;
    bit axi_read_expected = 0;
    bit axi_b_stalled = 0;
    bit axi_r_stalled = 0;
    logic [1:0] axi_b_held = 0;
    logic [1:0] axi_r_held = 0;
    logic [31:0] axi_r_data_held = 0;
    bit axi_aw_seen = 0;
    bit axi_w_seen = 0;

    initial begin
        forever begin
            @(ctrl_sample);
            axi_monitor_step();
        end
    end

    task automatic axi_monitor_step();
        if (master_reset || core_edge < ctrl_quiet_until || core_edge < 40) begin
            axi_write_expected = 0;
            axi_read_expected = 0;
            axi_b_stalled = 0;
            axi_r_stalled = 0;
            axi_aw_seen = 0;
            axi_w_seen = 0;
            return;
        end

        if (axi_b_stalled)
            check(s_axi_bvalid === 1'b1 && s_axi_bresp === axi_b_held, "write response changed before bready");
        if (axi_r_stalled)
            check(s_axi_rvalid === 1'b1 && s_axi_rresp === axi_r_held && s_axi_rdata === axi_r_data_held,
                  "read response changed before rready");
        if (s_axi_bvalid === 1'b1 && !axi_write_expected)
            fail("write response without a write");
        if (s_axi_rvalid === 1'b1 && !axi_read_expected)
            fail("read response without a read");

        // one write and one read at a time
        if (s_axi_awvalid && s_axi_awready === 1'b1 && axi_write_expected && !(s_axi_bvalid === 1'b1 && s_axi_bready))
            fail("write address taken while another write was outstanding");
        if (s_axi_arvalid && s_axi_arready === 1'b1 && axi_read_expected && !(s_axi_rvalid === 1'b1 && s_axi_rready))
            fail("read address taken while another read was outstanding");

        // handshakes at the next master edge
        if (s_axi_awvalid && s_axi_awready === 1'b1)
            axi_aw_seen = 1;
        if (s_axi_wvalid && s_axi_wready === 1'b1)
            axi_w_seen = 1;
        if (axi_aw_seen && axi_w_seen) begin
            axi_write_expected = 1;
            axi_aw_seen = 0;
            axi_w_seen = 0;
        end
        if (s_axi_arvalid && s_axi_arready === 1'b1)
            axi_read_expected = 1;
        if (s_axi_bvalid === 1'b1 && s_axi_bready)
            axi_write_expected = 0;
        if (s_axi_rvalid === 1'b1 && s_axi_rready)
            axi_read_expected = 0;

        axi_b_stalled = (s_axi_bvalid === 1'b1) && !s_axi_bready;
        axi_r_stalled = (s_axi_rvalid === 1'b1) && !s_axi_rready;
        axi_b_held = s_axi_bresp;
        axi_r_held = s_axi_rresp;
        axi_r_data_held = s_axi_rdata;
    endtask

    // AXI master

    // The master drives just after its rising edge and samples the slave after the last core edge
    // before the next one, which is where a handshake is decided.
    int axi_ready_percent = 100;

    task automatic drop_write_channel();
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_bready = 0;
    endtask

    task automatic drop_read_channel();
        s_axi_arvalid = 0;
        s_axi_rready = 0;
    endtask

    // Each channel pair has one master process, so the protocol code exists once. The tasks that
    // the tests call only hand over a request and wait for its result.
    bit write_pending = 0;
    logic [11:0] write_request_address = 0;
    logic [31:0] write_request_data = 0;
    logic [3:0] write_request_strobe = 0;
    int write_result = 0;
    int write_result_edge = 0;
    bit read_pending = 0;
    logic [11:0] read_request_address = 0;
    logic [31:0] read_result_data = 0;
    int read_result = 0;
    int read_result_edge = 0;

    initial begin
        forever begin
            wait (write_pending);
            master_write(write_request_address, write_request_data, write_request_strobe, write_result,
                         write_result_edge);
            if (write_result != RESPONSE_OKAY && write_result != RESPONSE_LOST && is_config(write_request_address))
                fail($sformatf("write to %03h refused with response %0d", write_request_address, write_result));
            write_pending = 0;
        end
    end

    initial begin
        forever begin
            wait (read_pending);
            master_read(read_request_address, read_result_data, read_result, read_result_edge);
            read_pending = 0;
        end
    end

    // Returns the response, or RESPONSE_LOST when a control reset ends the transfer, and the core
    // edge at which the later of address and data was taken.
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output int response, output int taken_edge);
        while (write_pending)
            @(ctrl_tick);
        write_request_address = address;
        write_request_data = data;
        write_request_strobe = strobe;
        write_pending = 1;
        wait (!write_pending);
        response = write_result;
        taken_edge = write_result_edge;
    endtask

    // returns the core edge at which the address was taken
    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int response,
                            output int taken_edge);
        while (read_pending)
            @(ctrl_tick);
        read_request_address = address;
        read_pending = 1;
        wait (!read_pending);
        data = read_result_data;
        response = read_result;
        taken_edge = read_result_edge;
    endtask

    task automatic master_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output int response, output int write_edge);
        bit address_done = 0;
        bit data_done = 0;
        int waited = 0;

        response = RESPONSE_LOST;
        write_edge = -1;
        @(ctrl_tick);
        while (master_reset)
            @(ctrl_tick);

        s_axi_awaddr = address;
        s_axi_awvalid = 1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1;

        // address and data
        while (!(address_done && data_done)) begin
            bit address_fire;
            bit data_fire;
            @(ctrl_sample);
            address_fire = s_axi_awvalid && (s_axi_awready === 1'b1);
            data_fire = s_axi_wvalid && (s_axi_wready === 1'b1);
            @(ctrl_tick);
            if (address_fire) begin
                s_axi_awvalid = 0;
                address_done = 1;
            end
            if (data_fire) begin
                s_axi_wvalid = 0;
                data_done = 1;
            end
            if (address_fire || data_fire)
                write_edge = core_edge;

            // The block uses a new value from the edge that takes it, well before the response, and
            // keeps it until a control reset takes effect even when the master is reset first.
            if (address_done && data_done)
                note_write(address, data, strobe, write_edge);
            if (master_reset) begin
                drop_write_channel();
                return;
            end
            waited++;
            if (waited > AXI_TIMEOUT) begin
                fail($sformatf("AXI write to %03h never accepted", address));
                drop_write_channel();
                end_run();
            end
        end

        // response
        waited = 0;
        forever begin
            bit response_fire;
            logic [1:0] value;
            s_axi_bready = random_percent(axi_ready_percent);
            @(ctrl_sample);
            response_fire = (s_axi_bvalid === 1'b1) && s_axi_bready;
            value = s_axi_bresp;
            @(ctrl_tick);
            if (master_reset) begin
                drop_write_channel();
                return;
            end
            if (response_fire) begin
                s_axi_bready = 0;
                response = value;
                return;
            end
            waited++;
            if (waited > AXI_TIMEOUT) begin
                fail($sformatf("AXI write to %03h never answered", address));
                drop_write_channel();
                end_run();
            end
        end
    endtask

    task automatic master_read(input logic [11:0] address, output logic [31:0] data, output int response,
                               output int read_edge);
        int waited = 0;

        response = RESPONSE_LOST;
        data = 0;
        read_edge = -1;
        @(ctrl_tick);
        while (master_reset)
            @(ctrl_tick);

        s_axi_araddr = address;
        s_axi_arvalid = 1;

        // address
        forever begin
            bit address_fire;
            @(ctrl_sample);
            address_fire = (s_axi_arready === 1'b1);
            @(ctrl_tick);
            if (address_fire) begin
                s_axi_arvalid = 0;
                read_edge = core_edge;
            end
            if (master_reset) begin
                drop_read_channel();
                return;
            end
            if (address_fire)
                break;
            waited++;
            if (waited > AXI_TIMEOUT) begin
                fail($sformatf("AXI read of %03h never accepted", address));
                drop_read_channel();
                end_run();
            end
        end

        // data
        waited = 0;
        forever begin
            bit response_fire;
            logic [1:0] value;
            logic [31:0] word;
            s_axi_rready = random_percent(axi_ready_percent);
            @(ctrl_sample);
            response_fire = (s_axi_rvalid === 1'b1) && s_axi_rready;
            value = s_axi_rresp;
            word = s_axi_rdata;
            @(ctrl_tick);
            if (master_reset) begin
                drop_read_channel();
                return;
            end
            if (response_fire) begin
                s_axi_rready = 0;
                response = value;
                data = word;
                return;
            end
            waited++;
            if (waited > AXI_TIMEOUT) begin
                fail($sformatf("AXI read of %03h never answered", address));
                drop_read_channel();
                end_run();
            end
        end
    endtask

    // registers

    int shadow_tick_div = 74;
    int shadow_reserve = 16;
    logic [31:0] shadow_class [8];
    logic [31:0] shadow_limit [32];

    function automatic void shadow_defaults();
        shadow_tick_div = 74;
        shadow_reserve = 16;
        for (int c = 0; c < 8; c++)
            shadow_class[c] = (32'd8 << 16) | 32'd1000;
        for (int d = 0; d < 32; d++)
            shadow_limit[d] = 8;
    endfunction

    function automatic bit is_config(logic [11:0] address);
        if (address == ADDRESS_TICK_DIV || address == ADDRESS_DEST_RESERVE)
            return 1;
        if (address >= ADDRESS_CLASS && address < ADDRESS_CLASS + 4 * model.num_classes && address[1:0] == 0)
            return 1;
        if (address >= ADDRESS_CREDIT && address < ADDRESS_CREDIT + 128 && address[1:0] == 0)
            return 1;
        return 0;
    endfunction

    function automatic logic [31:0] config_mask(logic [11:0] address);
        if (address == ADDRESS_TICK_DIV)
            return 32'h0000FFFF;
        if (address == ADDRESS_DEST_RESERVE)
            return 32'h0000001F;
        if (address >= ADDRESS_CLASS && address < ADDRESS_CREDIT)
            return 32'h001F0FFF;
        return 32'h0000003F;
    endfunction

    function automatic logic [31:0] shadow_value(logic [11:0] address);
        if (address == ADDRESS_TICK_DIV)
            return shadow_tick_div;
        if (address == ADDRESS_DEST_RESERVE)
            return shadow_reserve;
        if (address >= ADDRESS_CLASS && address < ADDRESS_CREDIT)
            return shadow_class[(address - ADDRESS_CLASS) / 4];
        return shadow_limit[(address - ADDRESS_CREDIT) / 4];
    endfunction

    // applies a write that the block took to the shadow registers and the model
    function automatic void note_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int edge_index);
        logic [31:0] lanes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
        logic [31:0] value;
        if (!is_config(address))
            return;
        value = ((shadow_value(address) & ~lanes) | (data & lanes)) & config_mask(address);
        if (address == ADDRESS_TICK_DIV) begin
            shadow_tick_div = value;
            model.set_tick_div(value, edge_index);
        end else if (address == ADDRESS_DEST_RESERVE) begin
            shadow_reserve = value;
            model.set_dest_reserve(value, edge_index);
        end else if (address < ADDRESS_CREDIT) begin
            int class_index = (address - ADDRESS_CLASS) / 4;
            shadow_class[class_index] = value;
            model.set_age_limit(class_index, value[11:0], edge_index);
            model.set_frame_size(class_index, value[20:16], edge_index);
        end else begin
            int dest = (address - ADDRESS_CREDIT) / 4;
            shadow_limit[dest] = value;
            model.set_credit_limit(dest, value[5:0], edge_index);
        end
    endfunction

    task automatic set_class(int class_index, int age_limit, int frame_size);
        write_register(ADDRESS_CLASS + 4 * class_index, (frame_size << 16) | age_limit);
    endtask

    task automatic set_all_classes(int age_limit, int frame_size);
        for (int c = 0; c < model.num_classes; c++)
            set_class(c, age_limit, frame_size);
    endtask

    task automatic set_limit(int dest, int limit);
        write_register(ADDRESS_CREDIT + 4 * dest, limit);
    endtask

    // waits

    task automatic wait_cycles(int count);
        repeat (count) @(core_tick);
    endtask

    task automatic wait_source_empty();
        while (source_queue.size() > 0 || source_holding)
            @(core_tick);
    endtask

    task automatic wait_run();
        while (core_phase != PHASE_RUN)
            @(core_tick);
    endtask

    // The idle run must lie after the call, so that packets still inside the block come out first.
    task automatic wait_port_idle(int cycles);
        int start = core_edge;
        while (fab_idle_run < cycles || fab_in_frame || core_edge - start < cycles)
            @(core_tick);
    endtask

    // service process

    // Each call of a task is compiled as a copy of its body, so the longer routines run in one service
    // process and the tests only post a request and wait for it. This keeps the build short.
    localparam SERVICE_WRITE = 0;
    localparam SERVICE_READ = 1;
    localparam SERVICE_EXPECT = 2;
    localparam SERVICE_DRAIN = 3;
    localparam SERVICE_COUNTERS = 4;
    localparam SERVICE_CREDITS = 5;
    localparam SERVICE_STATS = 6;
    localparam SERVICE_TOUCHED_STATS = 7;
    localparam SERVICE_QUEUE_EMPTY = 8;
    localparam SERVICE_SETTLE = 9;
    localparam SERVICE_CONFIG = 10;
    localparam SERVICE_RESPONSE = 11;

    bit service_pending = 0;
    int service_operation = 0;
    logic [11:0] service_address = 0;
    logic [31:0] service_value = 0;
    int service_count = 0;
    string service_name = "";
    logic [31:0] service_result = 0;

    task automatic request(int operation, logic [11:0] address, logic [31:0] value, int count, string name);
        while (service_pending)
            @(core_tick);
        service_operation = operation;
        service_address = address;
        service_value = value;
        service_count = count;
        service_name = name;
        service_pending = 1;
        wait (!service_pending);
    endtask

    initial begin
        forever begin
            wait (service_pending);
            case (service_operation)
                SERVICE_WRITE: run_write_register(service_address, service_value);
                SERVICE_READ: run_read_register(service_address, service_result);
                SERVICE_EXPECT: run_expect_register(service_address, service_value, service_name);
                SERVICE_DRAIN: run_drain(service_count);
                SERVICE_COUNTERS: run_check_counters();
                SERVICE_CREDITS: run_check_credits();
                SERVICE_STATS: run_check_stats(service_address, service_count);
                SERVICE_TOUCHED_STATS: run_check_touched_stats();
                SERVICE_QUEUE_EMPTY: run_wait_queue_empty(service_address, service_count, service_name);
                SERVICE_CONFIG: run_check_config_registers();
                SERVICE_RESPONSE: run_expect_response(service_address, service_count, service_value);
                default: run_settle();
            endcase
            service_pending = 0;
        end
    end

    task automatic write_register(logic [11:0] address, logic [31:0] value);
        request(SERVICE_WRITE, address, value, 0, "");
    endtask

    task automatic read_register(logic [11:0] address, output logic [31:0] value);
        request(SERVICE_READ, address, 0, 0, "");
        value = service_result;
    endtask

    task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
        request(SERVICE_EXPECT, address, expected, 0, name);
    endtask

    task automatic drain(int limit_cycles);
        request(SERVICE_DRAIN, 0, 0, limit_cycles, "");
    endtask

    task automatic check_counters();
        request(SERVICE_COUNTERS, 0, 0, 0, "");
    endtask

    task automatic check_credits();
        request(SERVICE_CREDITS, 0, 0, 0, "");
    endtask

    task automatic check_stats(int first, int count);
        request(SERVICE_STATS, first, 0, count, "");
    endtask

    task automatic check_touched_stats();
        request(SERVICE_TOUCHED_STATS, 0, 0, 0, "");
    endtask

    task automatic wait_queue_empty(int queue, int limit_cycles, string what);
        request(SERVICE_QUEUE_EMPTY, queue, 0, limit_cycles, what);
    endtask

    // Stops new traffic and waits until every frame that can leave has left and every credit is back.
    task automatic settle();
        request(SERVICE_SETTLE, 0, 0, 0, "");
    endtask

    task automatic check_config_registers();
        request(SERVICE_CONFIG, 0, 0, 0, "");
    endtask

    task automatic expect_response(logic [11:0] address, bit write, int expected);
        request(SERVICE_RESPONSE, address, expected, write, "");
    endtask

    task automatic final_checks();
        drain(20000);
        check_counters();
        check_credits();
        check_touched_stats();
    endtask

    // service routines

    task automatic run_write_register(logic [11:0] address, logic [31:0] value);
        int response;
        int write_edge;
        axi_write(address, value, 4'hF, response, write_edge);
        if (response != RESPONSE_OKAY)
            fail($sformatf("write of %08h to %03h got response %0d", value, address, response));
    endtask

    task automatic run_read_register(logic [11:0] address, output logic [31:0] value);
        int response;
        int read_edge;
        axi_read(address, value, response, read_edge);
        if (response != RESPONSE_OKAY)
            fail($sformatf("read of %03h got response %0d", address, response));
    endtask

    task automatic run_expect_register(logic [11:0] address, logic [31:0] expected, string name);
        logic [31:0] value;
        run_read_register(address, value);
        if (value !== expected)
            fail($sformatf("%s at %03h reads %08h, expected %08h", name, address, value, expected));
    endtask

    // Sends everything that waits: open frames age at once and every destination gets its credit.
    task automatic run_drain(int limit_cycles);
        int start = core_edge;
        traffic_on = 0;
        wait_source_empty();
        fab_ready_mode = READY_ALWAYS;
        for (int d = 0; d < 32; d++) begin
            hold_credit[d] = 0;
            release_held(d, held_frames[d]);
            if (shadow_limit[d] == 0)
                run_write_register(ADDRESS_CREDIT + 4 * d, 8);
        end
        run_write_register(ADDRESS_TICK_DIV, 0);
        for (int c = 0; c < model.num_classes; c++)
            run_write_register(ADDRESS_CLASS + 4 * c, shadow_class[c] & 32'h001F0000);
        if (model.tick_settle_edge > start)
            limit_cycles += model.tick_settle_edge - start;
        while (model.total_must() > 0 || model.active || fab_idle_run < 80) begin
            @(core_tick);
            if (core_edge > start + limit_cycles) begin
                int queue = model.first_must_queue();
                fail($sformatf("drain timed out, queue %0d still holds %0d packets", queue, model.must_length(queue)));
                end_run();
            end
        end
        model.settle_drops();
        while (returns_pending() > 0)
            @(core_tick);
        wait_cycles(8);
    endtask

    task automatic run_check_counters();
        logic [31:0] value;
        run_expect_register(ADDRESS_DROP_INVALID, model.drop_invalid % 65536, "DROP_INVALID");
        run_expect_register(ADDRESS_DROP_CLOSED, model.drop_closed % 65536, "DROP_CLOSED");
        run_expect_register(ADDRESS_DROP_SHARE, model.drop_share % 65536, "DROP_SHARE");
        run_expect_register(ADDRESS_CREDIT_ERROR, credit_errors_expected % 65536, "CREDIT_ERROR");
        run_read_register(ADDRESS_STATUS, value);
        check(value[0] === 1'b1, "STATUS.CORE_READY low while the port answers");
        if (model.total_waiting == 0 && !model.active)
            check(value[27:16] == model.free_total, $sformatf("FREE_COUNT %0d with nothing waiting, expected %0d",
                                                             value[27:16], model.free_total));
    endtask

    task automatic run_check_credits();
        for (int d = 0; d < 32; d++)
            run_expect_register(ADDRESS_CREDIT + 4 * d, (dest_outstanding[d] << 8) | shadow_limit[d],
                                $sformatf("CREDIT[%0d]", d));
    endtask

    task automatic run_check_stats(int first, int count);
        for (int q = first; q < first + count && q < model.num_queues; q++) begin
            longint expected = model.stats_word(q);
            logic [31:0] value;
            run_read_register(ADDRESS_STATS + 4 * q, value);
            if (expected >= 0 && value !== expected[31:0])
                fail($sformatf("STATS[%0d] reads %08h, expected %08h", q, value, expected[31:0]));
        end
    endtask

    task automatic run_check_touched_stats();
        for (int q = 0; q < model.num_queues; q++)
            if (model.stat_full[q] != 0 || model.stat_aged[q] != 0 || !model.stat_known[q])
                run_check_stats(q, 1);
    endtask

    task automatic run_wait_queue_empty(int queue, int limit_cycles, string what);
        int start = core_edge;
        while (model.queue_length(queue) > 0 || (model.active && model.active_queue == queue)) begin
            @(core_tick);
            if (core_edge > start + limit_cycles) begin
                fail($sformatf("%s: queue %0d still holds %0d packets after %0d cycles", what, queue,
                               model.queue_length(queue), limit_cycles));
                return;
            end
        end
    endtask

    // An access outside the map or a write to a read-only register gets SLVERR, and such a read
    // returns zero.
    task automatic run_expect_response(logic [11:0] address, bit write, int expected);
        int response;
        int transfer_edge;
        logic [31:0] value;
        if (write) begin
            axi_write(address, 32'hFFFFFFFF, 4'hF, response, transfer_edge);
        end else begin
            axi_read(address, value, response, transfer_edge);
            if (expected == RESPONSE_SLVERR && value !== 32'h0)
                fail($sformatf("read of unmapped %03h returns %08h", address, value));
        end
        if (response != expected)
            fail($sformatf("%s of %03h got response %0d, expected %0d", write ? "write" : "read", address, response,
                           expected));
    endtask

    task automatic run_check_config_registers();
        run_expect_register(ADDRESS_TICK_DIV, shadow_tick_div, "TICK_DIV");
        run_expect_register(ADDRESS_DEST_RESERVE, shadow_reserve, "DEST_RESERVE");
        for (int c = 0; c < model.num_classes; c++)
            run_expect_register(ADDRESS_CLASS + 4 * c, shadow_class[c], $sformatf("CLASS_CFG[%0d]", c));
        for (int d = 0; d < 32; d++)
            run_expect_register(ADDRESS_CREDIT + 4 * d, (dest_outstanding[d] << 8) | shadow_limit[d],
                                $sformatf("CREDIT[%0d]", d));
    endtask

    task automatic run_settle();
        traffic_on = 0;
        wait_source_empty();
        wait_port_idle(40);
        while (returns_pending() > 0)
            @(core_tick);
        wait_port_idle(40);
    endtask

    // bring-up

    task automatic bring_up();
        logic [31:0] id;
        wait_run();
        edge_check_on = 1;
        fab_ready_mode = READY_ALWAYS;
        read_register(ADDRESS_ID, id);
        check(id[31:16] == 16'h5651, $sformatf("ID reads %08h", id));
        check(id[15:8] == 8'h01, $sformatf("ID version %02h", id[15:8]));
        if (id[7:0] < 3 || id[7:0] > 5) begin
            fail($sformatf("ID gives %0d classes", id[7:0]));
            end_run();
        end
        model.configure(id[7:0]);
        $display("test %s, seed %0d, %0d classes, initialization %0d cycles", test_name, seed, model.num_classes,
                 init_cycles);
    endtask

    // resets driven by the tests

    task automatic core_reset(int length);
        core_reset_length = length;
        core_reset_start = core_edge + 1;
        wait_cycles(2);
        wait_run();
    endtask

    // The slave is back a few control edges after the pin rises.
    task automatic control_reset(int length);
        ctrl_reset_length = length;
        ctrl_reset_start = core_edge + 1;
        wait_cycles(length + 16);
    endtask

    // random state

    task automatic random_config(int first_class, int last_dest);
        write_register(ADDRESS_TICK_DIV, random_range(0, 20));
        write_register(ADDRESS_DEST_RESERVE, random_range(10, 24));
        for (int c = first_class; c < model.num_classes; c++)
            set_class(c, random_range(5, 300), random_range(0, 12));
        for (int i = 0; i < 6; i++)
            set_limit(random_range(0, last_dest), random_range(2, 12));
    endtask

    task automatic random_port_conditions();
        case (random_below(3))
            0: fab_ready_mode = READY_ALWAYS;
            1: begin
                fab_ready_mode = READY_RANDOM;
                fab_ready_percent = random_range(60, 95);
            end
            default: begin
                fab_ready_mode = READY_PULSES;
                fab_ready_percent = random_range(70, 95);
            end
        endcase
        credit_delay_min = random_range(1, 10);
        credit_delay_max = credit_delay_min + random_range(0, 40);
        source_period = random_range(0, 1) * 2;
    endtask

    // workload

    int window_first_handle = -1;
    int window_last_handle = -1;
    bit window_handles [int];

    // Pushes whole frames of random queues with their packets interleaved, so every open frame is
    // empty again at the end of the round.
    function automatic void push_round(int frames, bit in_window);
        int queue_of [$];
        int left [$];
        int total = 0;
        for (int i = 0; i < frames; i++) begin
            int class_index;
            int pick = random_below(100);
            if (pick < 35)
                class_index = 0;
            else if (pick < 60)
                class_index = 1;
            else if (pick < 80)
                class_index = 2;
            else if (model.num_classes > 3)
                class_index = 3 + random_below(model.num_classes - 3);
            else
                class_index = random_below(model.num_classes);
            queue_of.push_back(class_index * 32 + random_below(32));
            left.push_back(model.effective_size(shadow_class[class_index][20:16]));
            total += left[i];
        end
        while (total > 0) begin
            int i = random_below(queue_of.size());
            if (left[i] == 0)
                continue;
            left[i]--;
            total--;
            push_tracked(queue_of[i] / 32, queue_of[i] % 32, in_window);

            // Invalid descriptors are never released, so they stay out of the measured window.
            if (!in_window && random_percent(2))
                source_queue.push_back(make_invalid());
        end
    endfunction

    function automatic void push_tracked(int class_index, int dest, bit in_window);
        logic [31:0] descriptor = make_descriptor(class_index, dest);
        source_queue.push_back(descriptor);
        if (in_window) begin
            window_handles[descriptor[19:0]] = 1;
            if (window_first_handle < 0)
                window_first_handle = descriptor[19:0];
            window_last_handle = descriptor[19:0];
        end
    endfunction

    task automatic feed_rounds(int packets, bit in_window);
        int pushed = 0;
        while (pushed < packets) begin
            int queued;
            while (source_queue.size() > 48)
                @(core_tick);
            queued = source_queue.size();
            push_round(random_range(2, 6), in_window);
            pushed += source_queue.size() - queued;
        end
    endtask

    task automatic test_workload();
        int enqueue_first = -1;
        int enqueue_last = -1;
        int enqueue_window = 0;
        int release_first = 1 << 30;
        int release_last = -1;
        int release_window = 0;
        int opening_dest;
        real cycles_per_enqueue;
        real cycles_per_release;

        watchdog_cycles = 40000;
        set_class(0, 1000, 1);
        set_class(1, 1000, 8);
        set_class(2, 1000, 4);
        for (int c = 3; c < model.num_classes; c++)
            set_class(c, 1000, 2);
        credit_delay_min = 4;
        credit_delay_max = 30;
        source_period = 2;
        record_enqueues = 1;
        record_fab = 1;

        // warm-up with backpressure
        fab_ready_mode = READY_PULSES;
        fab_ready_percent = 92;
        feed_rounds(400, 0);
        while (source_queue.size() > 4)
            @(core_tick);
        fab_ready_mode = READY_ALWAYS;

        // steady-state window, opened by a full frame and closed by a one-packet frame
        opening_dest = random_below(32);
        for (int i = 0; i < 8; i++)
            push_tracked(1, opening_dest, 1);
        feed_rounds(2000, 1);
        push_tracked(0, random_below(32), 1);

        // cool-down with backpressure
        while (source_queue.size() > 4)
            @(core_tick);
        feed_rounds(100, 0);
        fab_ready_mode = READY_PULSES;
        feed_rounds(200, 0);
        wait_source_empty();
        drain(6000);
        record_enqueues = 0;
        record_fab = 0;

        // figures
        foreach (enqueue_edges[i]) begin
            if (enqueue_handles[i] == window_first_handle && enqueue_first < 0)
                enqueue_first = i;
            if (enqueue_handles[i] == window_last_handle)
                enqueue_last = i;
        end
        foreach (fab_edges[i]) begin
            if (window_handles.exists(fab_handles[i])) begin
                if (fab_edges[i] < release_first)
                    release_first = fab_edges[i];
                if (fab_edges[i] > release_last)
                    release_last = fab_edges[i];
            end
        end
        foreach (fab_edges[i])
            if (fab_edges[i] >= release_first && fab_edges[i] <= release_last)
                release_window++;
        if (enqueue_first < 0 || enqueue_last <= enqueue_first || release_window < 2) begin
            fail("workload window not seen");
            return;
        end
        enqueue_window = enqueue_last - enqueue_first;
        cycles_per_enqueue = real'(enqueue_edges[enqueue_last] - enqueue_edges[enqueue_first]) /
                             real'(enqueue_window);
        cycles_per_release = real'(release_last - release_first) / real'(release_window - 1);
        $display("window: %0d enqueues over %0d cycles, %0d releases over %0d cycles", enqueue_window + 1,
                 enqueue_edges[enqueue_last] - enqueue_edges[enqueue_first], release_window,
                 release_last - release_first);
        $display("FIGURE cycles_per_enqueue %.3f", cycles_per_enqueue);
        $display("FIGURE cycles_per_release %.3f", cycles_per_release);

        check_counters();
        check_credits();
        check_touched_stats();
    endtask

    // registers

    // A read and a write of one register taken at the same edge return the old value. A read
    // taken after the write returns the new one, and one taken before may return either.
    task automatic read_during_write(logic [11:0] address, logic [31:0] value, int offset, inout int same_edge);
        logic [31:0] old_value = shadow_value(address);
        logic [31:0] after;
        logic [31:0] read_value;
        int write_response;
        int write_edge;
        int read_response;
        int read_edge;
        fork
            begin
                if (offset < 0)
                    repeat (-offset) @(ctrl_tick);
                axi_write(address, value, 4'hF, write_response, write_edge);
            end
            begin
                if (offset > 0)
                    repeat (offset) @(ctrl_tick);
                axi_read(address, read_value, read_response, read_edge);
            end
        join
        check(write_response == RESPONSE_OKAY && read_response == RESPONSE_OKAY, "read during write failed");
        after = shadow_value(address);
        if (read_edge == write_edge) begin
            same_edge++;
            check(read_value === old_value,
                  $sformatf("read taken with the write at %03h returns %08h, expected old %08h", address, read_value,
                            old_value));
        end else if (read_edge > write_edge) begin
            check(read_value === after, $sformatf("read after the write at %03h returns %08h, expected %08h",
                                                 address, read_value, after));
        end else begin
            check(read_value === old_value || read_value === after,
                  $sformatf("read before the write at %03h returns %08h", address, read_value));
        end
    endtask

    // The master offers a second read at once and holds rready low over the first response. The
    // slave must not take the second address until the first response is gone.
    task automatic read_behind_held_response(logic [11:0] first_address, logic [31:0] first_expected,
                                             logic [11:0] second_address, logic [31:0] second_expected);
        logic [31:0] data [2];
        logic [1:0] response [2];
        int stage = 0;
        int held = 0;
        int waited = 0;

        @(ctrl_tick);
        s_axi_araddr = first_address;
        s_axi_arvalid = 1;
        s_axi_rready = 0;
        while (stage < 4) begin
            bit address_fire;
            bit response_fire;
            @(ctrl_sample);
            address_fire = s_axi_arvalid && (s_axi_arready === 1'b1);
            response_fire = s_axi_rready && (s_axi_rvalid === 1'b1);
            if (response_fire) begin
                data[stage / 3] = s_axi_rdata;
                response[stage / 3] = s_axi_rresp;
            end
            @(ctrl_tick);

            // first address, held response, first response, second read
            case (stage)
                0: if (address_fire) begin
                    s_axi_araddr = second_address;
                    stage = 1;
                end
                1: begin
                    if (s_axi_rvalid === 1'b1)
                        held++;
                    if (held == 6) begin
                        s_axi_rready = 1;
                        stage = 2;
                    end
                end
                2: if (response_fire) begin
                    s_axi_rready = 0;
                    stage = 3;
                end
                default: begin
                    if (address_fire)
                        s_axi_arvalid = 0;
                    s_axi_rready = !s_axi_arvalid;
                    if (response_fire)
                        stage = 4;
                end
            endcase
            waited++;
            if (waited > AXI_TIMEOUT) begin
                fail($sformatf("read of %03h behind a held response never finished", second_address));
                drop_read_channel();
                return;
            end
        end
        drop_read_channel();
        check(response[0] == RESPONSE_OKAY && data[0] === first_expected,
              $sformatf("read of %03h with its response held returns %08h, response %0d", first_address, data[0],
                        response[0]));
        check(response[1] == RESPONSE_OKAY && data[1] === second_expected,
              $sformatf("read of %03h offered behind a held response returns %08h, response %0d", second_address,
                        data[1], response[1]));
    endtask

    task automatic test_registers();
        logic [31:0] value;
        int response;
        int transfer_edge;
        int same_edge = 0;
        logic [11:0] unmapped [$];

        watchdog_cycles = 40000;

        // reset values
        check_config_registers();
        expect_register(ADDRESS_STATUS, (model.free_total << 16) | 1, "STATUS");
        expect_register(ADDRESS_DROP_INVALID, 0, "DROP_INVALID");
        expect_register(ADDRESS_DROP_CLOSED, 0, "DROP_CLOSED");
        expect_register(ADDRESS_DROP_SHARE, 0, "DROP_SHARE");
        expect_register(ADDRESS_CREDIT_ERROR, 0, "CREDIT_ERROR");
        check_stats(0, 4);
        check_stats(model.num_queues - 2, 2);

        // every writable bit
        for (int pass = 0; pass < 3; pass++) begin
            logic [31:0] pattern = (pass == 0) ? 32'hFFFFFFFF : (pass == 1) ? 32'h0 : 32'h5A5AA5A5;
            write_register(ADDRESS_TICK_DIV, pattern);
            write_register(ADDRESS_DEST_RESERVE, pattern);
            for (int c = 0; c < model.num_classes; c++)
                write_register(ADDRESS_CLASS + 4 * c, pattern ^ (c << 3));
            for (int d = 0; d < 32; d++)
                write_register(ADDRESS_CREDIT + 4 * d, pattern ^ d);
            check_config_registers();
        end

        // byte strobes
        write_register(ADDRESS_TICK_DIV, 0);
        for (int lane = 0; lane < 4; lane++) begin
            axi_write(ADDRESS_TICK_DIV, 32'hA5C3_9611 + lane, 4'b0001 << lane, response, transfer_edge);
            check(response == RESPONSE_OKAY, "strobed write failed");
            expect_register(ADDRESS_TICK_DIV, shadow_tick_div, "TICK_DIV after a strobed write");
        end

        // byte 0 alone over bit 8 set
        for (int pass = 0; pass < 2; pass++) begin
            logic [31:0] start_value = (pass == 0) ? 32'h0000_01FF : 32'h0000_FF00;
            logic [31:0] end_value = (pass == 0) ? 32'h0000_015A : 32'h0000_FFA5;
            write_register(ADDRESS_TICK_DIV, start_value);
            axi_write(ADDRESS_TICK_DIV, (pass == 0) ? 32'hFFFF_FE5A : 32'h0000_00A5, 4'b0001, response,
                      transfer_edge);
            check(response == RESPONSE_OKAY, "write of byte 0 alone failed");
            expect_register(ADDRESS_TICK_DIV, end_value,
                            $sformatf("TICK_DIV after byte 0 alone over %08h", start_value));
        end

        for (int lane = 0; lane < 4; lane++) begin
            axi_write(ADDRESS_CLASS + 4, 32'h3CE7_5AF1 ^ (lane << 8), 4'b0001 << lane, response, transfer_edge);
            check(response == RESPONSE_OKAY, "strobed write failed");
            expect_register(ADDRESS_CLASS + 4, shadow_class[1], "CLASS_CFG[1] after a strobed write");
        end
        axi_write(ADDRESS_CREDIT + 12, 32'h0000_3F2A, 4'b0010, response, transfer_edge);
        check(response == RESPONSE_OKAY, "write to the read-only field of CREDIT[3] refused");
        axi_write(ADDRESS_DEST_RESERVE, 32'h0000_0013, 4'b0000, response, transfer_edge);
        check(response == RESPONSE_OKAY, "write without strobes failed");
        check_config_registers();

        // read-only registers
        expect_response(ADDRESS_ID, 1, RESPONSE_SLVERR);
        expect_response(ADDRESS_STATUS, 1, RESPONSE_SLVERR);
        expect_response(ADDRESS_DROP_INVALID, 1, RESPONSE_SLVERR);
        expect_response(ADDRESS_DROP_CLOSED, 1, RESPONSE_SLVERR);
        expect_response(ADDRESS_DROP_SHARE, 1, RESPONSE_SLVERR);
        expect_response(ADDRESS_CREDIT_ERROR, 1, RESPONSE_SLVERR);
        expect_response(ADDRESS_STATS, 1, RESPONSE_SLVERR);
        expect_response(ADDRESS_STATS + 4 * (model.num_queues - 1), 1, RESPONSE_SLVERR);
        expect_register(ADDRESS_ID, 32'h5651_0100 | model.num_classes, "ID");
        expect_register(ADDRESS_DROP_INVALID, 0, "DROP_INVALID after a write");
        check_stats(0, 1);

        // addresses outside the map
        unmapped = '{12'h020, 12'h024, 12'h0FC, 12'h1FC, 12'h280, 12'h2FC, 12'h400, 12'h7FC, 12'hFFC};
        unmapped.push_back(ADDRESS_CLASS + 4 * model.num_classes);
        unmapped.push_back(ADDRESS_STATS + 4 * model.num_queues);
        foreach (unmapped[i]) begin
            expect_response(unmapped[i], 0, RESPONSE_SLVERR);
            expect_response(unmapped[i], 1, RESPONSE_SLVERR);
        end
        check_config_registers();

        // read and write of one register in one cycle
        for (int offset = -2; offset <= 2; offset++) begin
            read_during_write(ADDRESS_TICK_DIV, 32'h1000 + offset * 17 + 5, offset, same_edge);
            read_during_write(ADDRESS_CLASS + 8, 32'h0005_0200 + offset, offset, same_edge);
            read_during_write(ADDRESS_CREDIT + 4 * (offset + 4), offset + 20, offset, same_edge);
        end
        $display("read and write taken at one edge %0d times", same_edge);
        check(same_edge > 0, "no read was taken at the edge of a write to the same register");

        // a second read offered while the first response is held
        read_behind_held_response(ADDRESS_ID, 32'h5651_0100 | model.num_classes, ADDRESS_TICK_DIV, shadow_tick_div);
        read_behind_held_response(ADDRESS_STATS + 4 * (model.num_queues - 1), model.stats_word(model.num_queues - 1),
                                  ADDRESS_ID, 32'h5651_0100 | model.num_classes);

        // slow master
        axi_ready_percent = 40;
        for (int i = 0; i < 40; i++) begin
            logic [11:0] address = ADDRESS_TICK_DIV;
            if (i % 3 == 1)
                address = ADDRESS_CLASS + 4 * random_below(model.num_classes);
            else if (i % 3 == 2)
                address = ADDRESS_CREDIT + 4 * random_below(32);
            write_register(address, random_word());
            expect_register(address, shadow_value(address), "register with a slow master");
        end
        axi_ready_percent = 100;

        // control registers across a core reset
        write_register(ADDRESS_TICK_DIV, 0);
        core_reset(4);
        check_config_registers();

        // counters and statistics after traffic
        write_register(ADDRESS_DEST_RESERVE, 16);
        for (int d = 0; d < 32; d++)
            set_limit(d, 8);
        set_class(0, 1000, 1);
        set_class(1, 30, 4);
        for (int c = 2; c < model.num_classes; c++)
            set_class(c, 60 + c, 3);
        fab_ready_mode = READY_RANDOM;
        fab_ready_percent = 85;
        traffic_invalid_percent = 5;
        traffic_on = 1;
        wait_cycles(2500);
        traffic_invalid_percent = 0;

        // FREE_COUNT with packets waiting
        settle();
        set_limit(6, 0);
        for (int i = 0; i < 10; i++)
            push_packet(0, 6);
        wait_source_empty();
        wait_cycles(30);
        read_register(ADDRESS_STATUS, value);
        check(value === ((model.free_total - model.total_waiting) << 16 | 1),
              $sformatf("STATUS reads %08h with %0d waiting", value, model.total_waiting));
        expect_register(ADDRESS_CREDIT + 24, 0, "CREDIT[6] with limit zero");
        set_limit(6, 8);

        drain(20000);
        check_counters();
        check_credits();
        check_stats(0, model.num_queues);
    endtask

    // closed-frame limit

    function automatic int other_dest(int dest);
        int other = random_below(31);
        return (other >= dest) ? other + 1 : other;
    endfunction

    task automatic closed_limit_case(int size, int dest, bit by_limit);
        int queue = dest;
        int started = fab_per_dest[dest];
        int drops_earlier = model.drop_closed;
        int sent_before;
        int count;

        set_class(0, 1000, size);
        if (by_limit) begin
            set_limit(dest, 0);
            count = 31 * size + (size - 1) + 12;
        end else begin
            hold_credit[dest] = 1;
            count = 39 * size + (size - 1) + 12;
        end

        // other destinations keep flowing
        for (int i = 0; i < count; i++) begin
            push_packet(0, dest);
            if (i % 2 == 0)
                push_packet(1, other_dest(dest));
        end
        wait_source_empty();
        for (int i = 0; i < 30; i++)
            push_packet(1, other_dest(dest));
        wait_source_empty();
        wait_port_idle(40);

        check(model.drop_closed - drops_earlier == 12,
              $sformatf("model dropped %0d at the limit, expected 12", model.drop_closed - drops_earlier));
        check(model.predicted_closed(queue) == 31, $sformatf("queue %0d holds %0d closed frames", queue,
                                                            model.predicted_closed(queue)));
        expect_register(ADDRESS_DROP_CLOSED, model.drop_closed % 65536, "DROP_CLOSED at the limit");
        check(fab_per_dest[dest] - started == (by_limit ? 0 : 8 * size),
              $sformatf("destination %0d sent %0d descriptors without credit", dest, fab_per_dest[dest] - started));

        // credit back: the 31 frames leave and the open frame stays
        sent_before = fab_per_dest[dest];
        if (by_limit) begin
            set_limit(dest, 8);
        end else begin
            hold_credit[dest] = 0;
            release_held(dest, held_frames[dest]);
        end
        while (fab_per_dest[dest] - sent_before < 31 * size)
            @(core_tick);
        wait_port_idle(60);
        check(model.queue_length(queue) == size - 1, $sformatf("queue %0d keeps %0d packets, expected %0d", queue,
                                                              model.queue_length(queue), size - 1));

        // the queue works again
        push_packet(0, dest);
        wait_source_empty();
        wait_queue_empty(queue, 200, "closed-frame limit");
    endtask

    task automatic test_closed_limit();
        watchdog_cycles = 30000;
        credit_delay_min = 2;
        credit_delay_max = 12;
        set_class(1, 1000, 2);

        // frame sizes 1 and 8, with the credit held by a zero limit and by a destination that
        // stops returning credit
        for (int i = 0; i < 4; i++)
            closed_limit_case((i == 0 || i == 3) ? 1 : 8, (i < 2) ? 5 : 9 + i, i < 2);
        final_checks();
    endtask

    // aging

    bit age_bound_check = 0;

    // On an idle block an aged frame leaves within AGE_LIMIT + 1 tick periods of its first packet,
    // plus the pipeline on either side.
    function automatic void check_age_bound();
        int class_index = model.done_queue / 32;
        int waited = model.done_first_edge - model.done_first_accept;
        int most = (model.age_limit[class_index] + 1) * (model.tick_div + 1) + 16;
        if (!age_bound_check || model.done_kind != model.KIND_AGED || !model.done_age_stable)
            return;
        if (waited > most)
            fail($sformatf("queue %0d aged frame left %0d cycles after its first packet, limit %0d", model.done_queue,
                           waited, most));
    endfunction

    task automatic single_aged_frames(int class_index, int count);
        for (int i = 0; i < count; i++) begin
            int dest = random_below(32);
            push_packet(class_index, dest);
            wait_source_empty();
            wait_queue_empty(class_index * 32 + dest, 4000, "single aged frame");
            wait_cycles(random_range(0, 9));
        end
    endtask

    // One packet for every queue, one per cell time, so that the frames age and leave in turn. With
    // four cycles per tick each pass starts one tick later modulo 8 than the one before, so every
    // queue's stamp takes each value of its low three bits once.
    task automatic age_sweep(int age_limit);
        int start = 0;
        write_register(ADDRESS_TICK_DIV, 3);
        for (int c = 0; c < model.num_classes; c++)
            set_class(c, age_limit, 8);
        for (int pass = 0; pass < 8; pass++) begin
            wait_port_idle(10);
            while (pass > 0 && (core_edge - start) % 32 != 4 * pass)
                @(core_tick);
            if (pass == 0)
                start = core_edge;
            for (int q = 0; q < model.num_queues; q++)
                push_packet(q / 32, q % 32);
            wait_source_empty();
            for (int q = 0; q < model.num_queues; q++)
                wait_queue_empty(q, 400, "age sweep");
        end
    endtask

    // Every queue waits out an age limit of 4079 ticks, 16 short of the timestamp range, so the
    // frames age while their stamps lie just ahead of the time modulo 4096. The core reset restarts
    // the timestamp, and the first queue's packet, pushed 16 cycles modulo 64 after rst_n rises, gets
    // a stamp of 18 modulo 64. With one tick per cycle the sweep takes about 4,300 cycles.
    localparam LONG_AGE_LIMIT = 4079;
    localparam LONG_AGE_START = 16;
    localparam LONG_AGE_QUEUE = 68;

    task automatic long_age_sweep();
        write_register(ADDRESS_TICK_DIV, 0);
        for (int c = 0; c < model.num_classes; c++)
            set_class(c, LONG_AGE_LIMIT, 8);
        core_reset(4);
        wait_cycles(8);
        while ((core_edge - core_rise) % 64 != LONG_AGE_START)
            @(core_tick);
        for (int i = 0; i < model.num_queues; i++) begin
            int queue = (LONG_AGE_QUEUE + i) % model.num_queues;
            push_packet(queue / 32, queue % 32);
        end
        wait_source_empty();
        for (int q = 0; q < model.num_queues; q++)
            wait_queue_empty(q, LONG_AGE_LIMIT + 400, "long age sweep");
    endtask

    // The full frame ahead of an aging open frame is picked when its credit returns, which the
    // sweep moves across the cycle in which the open frame ages.
    task automatic age_during_release(int dest, int offset);
        int queue = dest;
        int age_edge;
        for (int i = 0; i < 9; i++)
            push_packet(0, dest);
        wait_source_empty();
        age_edge = last_enqueue_edge;
        held_frames[dest]--;
        force_return(age_edge + offset, dest);
        while (model.queue_length(queue) > 1 || model.active)
            @(core_tick);
        wait_cycles(40);
        release_held(dest, 1);
        wait_queue_empty(queue, 300, $sformatf("aged frame behind a release, offset %0d", offset));
    endtask

    task automatic test_aging();
        int write_edge;
        int response;
        int full_earlier;
        int aged_earlier;

        watchdog_cycles = 40000;
        credit_delay_min = 2;
        credit_delay_max = 6;

        // age limits with one tick per cycle, then with the tick divider
        for (int c = 3; c < model.num_classes; c++)
            set_class(c, 4095, 8);
        age_bound_check = 1;
        for (int step = 0; step < 6; step++) begin
            int class_index = (step < 3) ? step : 0;
            write_register(ADDRESS_TICK_DIV, (step == 3) ? 9 : (step == 4) ? 3 : (step == 5) ? 49 : 0);
            set_class(class_index, (step == 0) ? 10 : (step == 1) ? 40 : (step == 2) ? 100 : (step == 4) ? 20 : 3, 8);
            single_aged_frames(class_index, (step == 2) ? 3 : 5);
        end

        // a lowered TICK_DIV applies at once
        write_register(ADDRESS_TICK_DIV, 60000);
        wait_cycles(40);
        write_register(ADDRESS_TICK_DIV, 0);
        wait_cycles(12);
        set_class(0, 10, 8);
        push_packet(0, 5);
        wait_source_empty();
        wait_queue_empty(5, 100, "frame after TICK_DIV was lowered from 60000");

        // every queue at a short limit and near the top of the timestamp range
        age_sweep(3);
        long_age_sweep();
        age_bound_check = 0;

        // an aged frame leaves up to its tail and the next packet opens a new frame
        write_register(ADDRESS_TICK_DIV, 0);
        set_class(0, 20, 8);
        full_earlier = model.stat_full[7];
        aged_earlier = model.stat_aged[7];
        for (int i = 0; i < 3; i++)
            push_packet(0, 7);
        wait_source_empty();
        wait_queue_empty(7, 200, "three-packet aged frame");
        for (int i = 0; i < 8; i++)
            push_packet(0, 7);
        wait_source_empty();
        wait_queue_empty(7, 200, "full frame after an aged one");
        check(model.stat_full[7] == full_earlier + 1 && model.stat_aged[7] == aged_earlier + 1,
              "queue 7 frames are not one aged and one full");

        // packets keep arriving while frames age and leave
        source_period = 6;
        for (int i = 0; i < 60; i++)
            push_packet(0, 8 + i % 2);
        wait_source_empty();
        source_period = 2;
        wait_queue_empty(8, 300, "slow stream");
        wait_queue_empty(9, 300, "slow stream");

        // a limit of 4095 never ages, and a lower limit applies to a waiting frame
        set_class(model.num_classes - 1, 4095, 8);
        push_packet(model.num_classes - 1, 3);
        wait_source_empty();
        wait_cycles(300);
        check(model.queue_length((model.num_classes - 1) * 32 + 3) == 1, "frame with age limit 4095 left");
        axi_write(ADDRESS_CLASS + 4 * (model.num_classes - 1), (8 << 16) | 10, 4'hF, response, write_edge);
        wait_queue_empty((model.num_classes - 1) * 32 + 3, 60, "frame after lowering its age limit");
        check(model.done_first_edge <= write_edge + 2 + LATENCY_LIMIT + 4,
              $sformatf("frame left %0d cycles after its age limit was lowered", model.done_first_edge - write_edge));

        // aging while the queue's previous frame ends
        set_class(0, 16, 8);
        set_class(1, 1000, 1);
        for (int d = 10; d < 30; d++) begin
            set_limit(d, 1);
            hold_credit[d] = 1;
            push_packet(1, d);
        end
        wait_source_empty();
        wait_port_idle(20);
        for (int offset = 4; offset < 24; offset++)
            age_during_release(10 + offset - 4, offset);
        for (int d = 10; d < 30; d++) begin
            hold_credit[d] = 0;
            release_held(d, held_frames[d]);
        end

        // the timestamp wraps under random aged traffic
        for (int c = 0; c < model.num_classes; c++)
            set_class(c, random_range(20, 200), random_range(4, 12));
        fab_ready_mode = READY_RANDOM;
        fab_ready_percent = 90;
        source_period = 8;
        traffic_on = 1;
        while (core_edge < 9000)
            wait_cycles(100);
        traffic_on = 0;
        source_period = 2;
        final_checks();
    endtask

    // bank conflicts and a nearly empty free list

    // After reset the tail slot of queue q is descriptor q, so the first packet of each queue whose
    // destination is a multiple of four lands in bank 0. With the rest of the pool held behind zero
    // credit limits only those packets leave, so queue 0's next frames are chained through bank 0
    // alone, and the packets arriving behind them write into bank 0 while the chase holds its port.
    localparam SAME_BANK_SIZE = 11;

    task automatic same_bank_burst();
        int bank_queues = 8 * model.num_classes;
        int fill_dest = 0;
        int fill_class = 1;
        int sent_before;
        int frame_first = -1;
        int frames_whole = 0;
        logic [31:0] value;

        // no reserve, nothing leaves, one-packet frames
        write_register(ADDRESS_DEST_RESERVE, 0);
        for (int d = 0; d < 32; d++)
            set_limit(d, 0);
        set_all_classes(1000, 1);
        wait_cycles(80);

        // first packets into bank 0
        for (int c = 0; c < model.num_classes; c++)
            for (int d = 0; d < 32; d += 4)
                push_packet(c, d);
        wait_source_empty();

        // rest of the pool on the other destinations
        for (int c = 1; c < model.num_classes; c++)
            set_class(c, 1000, 16);
        while (model.total_waiting + source_queue.size() + source_holding < model.free_total) begin
            fill_dest = (fill_dest + 1) % 32;
            if (fill_dest % 4 == 0)
                fill_dest++;
            if (fill_dest == 1)
                fill_class = (fill_class == model.num_classes - 1) ? 1 : fill_class + 1;
            push_packet(fill_class, fill_dest);
            while (source_queue.size() > 4)
                @(core_tick);
        end
        wait_source_empty();
        wait_cycles(20);
        read_register(ADDRESS_STATUS, value);
        check(value[27:16] == 0, $sformatf("FREE_COUNT %0d with the pool filled", value[27:16]));

        // Only the first packets leave, so every free descriptor is in bank 0.
        for (int d = 0; d < 32; d += 4)
            set_limit(d, 8);
        wait_port_idle(40);
        read_register(ADDRESS_STATUS, value);
        check(value[27:16] == bank_queues, $sformatf("FREE_COUNT %0d after the bank 0 frames left, expected %0d",
                                                    value[27:16], bank_queues));

        // queue 0 holds two frames from bank 0 behind a zero limit
        set_limit(0, 0);
        set_class(0, 1000, SAME_BANK_SIZE);
        for (int i = 0; i < 2 * SAME_BANK_SIZE; i++)
            push_packet(0, 0);
        wait_source_empty();
        wait_cycles(20);

        // Both frames leave back to back while a third arrives behind them.
        sent_before = fab_per_dest[0];
        record_fab = 1;
        fab_edges.delete();
        fab_handles.delete();
        set_limit(0, 8);
        for (int i = 0; i < SAME_BANK_SIZE; i++)
            push_packet(0, 0);
        wait_source_empty();
        wait_queue_empty(0, 400, "same-bank frames");
        wait_port_idle(20);
        record_fab = 0;

        // Each frame must leave in one burst of consecutive cycles.
        foreach (fab_edges[i]) begin
            if (i % SAME_BANK_SIZE == 0) begin
                frame_first = fab_edges[i];
            end else if (fab_edges[i] != frame_first + i % SAME_BANK_SIZE) begin
                fail($sformatf("same-bank frame %0d broken at descriptor %0d: edge %0d after edge %0d",
                               i / SAME_BANK_SIZE, i % SAME_BANK_SIZE, fab_edges[i], fab_edges[i - 1]));
                break;
            end
            if (i % SAME_BANK_SIZE == SAME_BANK_SIZE - 1)
                frames_whole++;
        end
        check(fab_per_dest[0] - sent_before == 3 * SAME_BANK_SIZE,
              $sformatf("destination 0 sent %0d descriptors, expected %0d", fab_per_dest[0] - sent_before,
                        3 * SAME_BANK_SIZE));
        $display("same-bank frames: %0d of 3 in one burst", frames_whole);
    endtask

    task automatic test_same_bank();
        watchdog_cycles = 30000;
        same_bank_burst();
        final_checks();

        // The one-bank cases start again from the allocation order after a reset.
        core_reset(4);
        test_one_bank();

        // two classes in turn
        core_reset(4);
        test_two_class();
    endtask

    task automatic test_banks();
        int next_queue = 0;
        logic [31:0] value;

        watchdog_cycles = 40000;
        write_register(ADDRESS_TICK_DIV, 0);

        // one-packet frames age at once, so the chase reads descriptors just written
        set_class(0, 1000, 1);
        for (int c = 1; c < model.num_classes; c++)
            set_class(c, 0, 8);
        credit_delay_min = 1;
        credit_delay_max = 8;
        fab_ready_mode = READY_RANDOM;
        fab_ready_percent = 90;
        source_period = 0;
        traffic_hot_queue = 32 + 5;
        traffic_hot_percent = 30;
        traffic_on = 1;
        wait_cycles(1200);
        traffic_hot_queue = -1;
        traffic_dest_low = 0;
        traffic_dest_high = 3;
        wait_cycles(800);
        traffic_dest_high = 31;
        fab_ready_mode = READY_ALWAYS;
        wait_cycles(600);
        settle();

        // fill the pool with every destination out of credit
        set_class(1, 1000, 1);
        for (int d = 0; d < 32; d++)
            hold_credit[d] = 1;
        source_period = 2;
        while (model.total_waiting < model.free_total + 40) begin
            int class_index = (next_queue / 32) % model.num_classes;
            int dest = next_queue % 32;
            next_queue++;
            if (model.predicted_closed(class_index * 32 + dest) >= 24)
                continue;
            push_packet(class_index, dest);
            while (source_queue.size() > 4)
                @(core_tick);
        end
        wait_source_empty();
        wait_cycles(20);
        read_register(ADDRESS_STATUS, value);
        $display("pool filled: FREE_COUNT %0d, %0d packets waiting in the model", value[27:16], model.total_waiting);
        check(value[27:16] < 8, $sformatf("FREE_COUNT %0d after filling the pool", value[27:16]));

        // frames leave one by one while arrivals take every freed descriptor
        traffic_on = 1;
        source_period = 0;
        for (int i = 0; i < 300; i++) begin
            int dest = random_below(32);
            if (held_frames[dest] > 0)
                release_held(dest, 1);
            wait_cycles(random_range(1, 4));
        end
        traffic_on = 0;
        source_period = 2;
        for (int d = 0; d < 32; d++)
            hold_credit[d] = 0;
        final_checks();
        last_free();
        pool_cycle();
        final_checks();
    endtask

    // one-bank free list

    // The state is built from the allocation order after a core reset: the tail slot of queue q is
    // descriptor q, the free list starts at descriptor 32 x NUM_CLASSES in address order, and an
    // allocation takes the list's head whenever the head lies in another bank than the queue's tail
    // slot, with or without bank avoidance. Nothing leaves while the placement below runs, so the bench
    // knows the bank of every descriptor it allocates. No port shows a descriptor's bank, so the state
    // rests on that order alone.
    localparam BANK_FRAME_QUEUE = 0;
    localparam BANK_SINGLE_QUEUE = 36;
    localparam BANK_OTHER_QUEUE = 44;
    localparam COLLECTORS = 16;
    localparam BANK_FRAME_SIZE = 31;
    localparam BANK_ARRIVALS = 28;

    int bank_pool_free = 0;
    int bank_collector [$];

    function automatic int bank_pool_count();
        return model.free_total - model.total_waiting;
    endfunction

    task automatic expect_free_count(int expected, string what);
        logic [31:0] value;
        read_register(ADDRESS_STATUS, value);
        check(value[27:16] == expected && bank_pool_count() == expected,
              $sformatf("%s: FREE_COUNT %0d, expected %0d (model %0d)", what, value[27:16], expected,
                        bank_pool_count()));
    endtask

    // Leaves every free descriptor in bank 0, with queues 0, 36 and 44 still on their first tail
    // slots (bank 0) and destinations 0 and 4 at their credit limit with the credit held.
    task automatic one_bank_pool();
        int filler [$];
        int first [$];
        int tail_bank [256];
        int head;
        int collector_next = 0;
        int second_next = 0;
        int first_next = 0;
        int filler_next = 0;
        logic [31:0] value;

        // Each collector queue (class 0, one destination each) takes one packet into its own slot
        // outside bank 0 while the head is in bank 0, and a second packet into that bank 0 descriptor.
        bank_collector.delete();
        for (int d = 1; d < 32; d++) begin
            if (d % 4 == 0)
                continue;
            if (bank_collector.size() < COLLECTORS)
                bank_collector.push_back(d);
            else
                for (int c = 1; c < model.num_classes; c++)
                    filler.push_back(c * 32 + d);
        end
        for (int c = 0; c < model.num_classes; c++)
            for (int d = 0; d < 32; d += 4)
                if (c * 32 + d != BANK_FRAME_QUEUE && c * 32 + d != BANK_SINGLE_QUEUE && c * 32 + d != BANK_OTHER_QUEUE)
                    first.push_back(c * 32 + d);
        for (int q = 0; q < 256; q++)
            tail_bank[q] = q % 4;

        // nothing leaves, no reserve, one-packet frames
        write_register(ADDRESS_DEST_RESERVE, 0);
        for (int d = 0; d < 32; d++)
            set_limit(d, 0);
        set_all_classes(1000, 1);
        source_period = 2;
        fab_ready_mode = READY_ALWAYS;
        wait_cycles(80);

        // placement
        head = model.num_queues;
        while (second_next < COLLECTORS || first_next < first.size()) begin
            int bank = head % 4;
            int queue = -1;
            if (bank == 0 && collector_next < COLLECTORS) begin
                queue = bank_collector[collector_next];
                collector_next++;
            end else if (bank != 0 && second_next < collector_next) begin
                queue = bank_collector[second_next];
                second_next++;
            end else if (bank != 0 && first_next < first.size()) begin
                queue = first[first_next];
                first_next++;
            end else begin
                for (int i = 0; i < filler.size() && queue < 0; i++) begin
                    int candidate = filler[(filler_next + i) % filler.size()];
                    if (tail_bank[candidate] != bank)
                        queue = candidate;
                end
                filler_next++;
            end
            push_packet(queue / 32, queue % 32);
            tail_bank[queue] = bank;
            head++;
            while (source_queue.size() > 4)
                @(core_tick);
        end
        wait_source_empty();
        wait_cycles(20);

        // The collectors' first frames come back now, and the fill below takes them again.
        for (int i = 0; i < COLLECTORS; i++) begin
            hold_credit[bank_collector[i]] = 1;
            set_limit(bank_collector[i], 1);
        end
        wait_port_idle(40);

        // rest of the pool, held behind zero limits
        for (int c = 1; c < model.num_classes; c++)
            set_class(c, 1000, 16);
        wait_cycles(20);
        while (model.total_waiting + source_queue.size() + source_holding < model.free_total) begin
            int queue = filler[filler_next % filler.size()];
            filler_next++;
            if (model.predicted_closed(queue) >= 29)
                continue;
            push_packet(queue / 32, queue % 32);
            while (source_queue.size() > 4)
                @(core_tick);
        end
        wait_source_empty();
        wait_cycles(20);
        expect_free_count(0, "pool filled");

        // Only descriptors in bank 0 come back: the collectors' second frames and the first packets of
        // the queues whose first slot is in bank 0.
        for (int i = 0; i < COLLECTORS; i++)
            set_limit(bank_collector[i], 2);
        hold_credit[BANK_FRAME_QUEUE % 32] = 1;
        hold_credit[BANK_SINGLE_QUEUE % 32] = 1;
        for (int d = 0; d < 32; d += 4)
            set_limit(d, (d == BANK_FRAME_QUEUE % 32 || d == BANK_SINGLE_QUEUE % 32) ? model.num_classes - 1 : 8);
        wait_port_idle(40);
        bank_pool_free = first.size() + COLLECTORS;
        expect_free_count(bank_pool_free, "one-bank free list");

        // Credit limits stay put long enough for the latency to be measured.
        wait_cycles(400);
    endtask

    // Queue 36 sends the one-descriptor frame P and queue 0 then sends F (31 descriptors), both from
    // bank 0, while a packet arrives into queue 0's bank 0 tail slot in every cell time (design
    // review DR-16). With other_queue set, a one-packet frame of queue 44 closes during F's burst and
    // must start within the release latency of F's end (DR-17).
    task automatic burst_behind_single(bit other_queue);
        int start;
        int drops_before;
        int p_handle;
        int f_handle;
        int g_handle = -1;
        int p_index = -1;
        int f_index = -1;
        int g_index = -1;
        int g_close = -1;
        logic [31:0] descriptor;
        logic [31:0] value;

        set_class(0, 1000, BANK_FRAME_SIZE);
        set_class(1, 1000, 1);
        wait_cycles(20);
        for (int i = 0; i < BANK_FRAME_SIZE; i++) begin
            descriptor = make_descriptor(0, BANK_FRAME_QUEUE % 32);
            if (i == 0)
                f_handle = descriptor[19:0];
            source_queue.push_back(descriptor);
        end
        descriptor = make_descriptor(1, BANK_SINGLE_QUEUE % 32);
        p_handle = descriptor[19:0];
        source_queue.push_back(descriptor);
        wait_source_empty();
        wait_cycles(20);
        expect_free_count(bank_pool_free - BANK_FRAME_SIZE - 1, "F and P waiting");
        read_register(ADDRESS_DROP_SHARE, value);
        drops_before = value[15:0];

        // P's credit comes back a cell time ahead of F's, so P is picked alone.
        record_fab = 1;
        record_enqueues = 1;
        fab_edges.delete();
        fab_handles.delete();
        enqueue_edges.delete();
        enqueue_handles.delete();
        start = core_edge;
        held_frames[BANK_SINGLE_QUEUE % 32]--;
        force_return(start + 2, BANK_SINGLE_QUEUE % 32);
        held_frames[BANK_FRAME_QUEUE % 32]--;
        force_return(start + 4, BANK_FRAME_QUEUE % 32);
        while (core_edge < start + 6)
            @(core_tick);
        for (int i = 0; i < BANK_ARRIVALS; i++) begin
            push_packet(0, BANK_FRAME_QUEUE % 32);
            if (other_queue && i == 9) begin
                descriptor = make_descriptor(1, BANK_OTHER_QUEUE % 32);
                g_handle = descriptor[19:0];
                source_queue.push_back(descriptor);
            end
        end
        wait_source_empty();
        wait_queue_empty(BANK_SINGLE_QUEUE, 400, "one-descriptor frame P");
        if (other_queue)
            wait_queue_empty(BANK_OTHER_QUEUE, 400, "frame behind the burst");
        while (model.queue_length(BANK_FRAME_QUEUE) > BANK_ARRIVALS || model.active) begin
            @(core_tick);
            if (core_edge > start + 2000) begin
                fail("frame F never left");
                break;
            end
        end
        wait_port_idle(20);
        record_fab = 0;
        record_enqueues = 0;

        // P, then F in one burst
        foreach (fab_handles[i]) begin
            if (fab_handles[i] == p_handle)
                p_index = i;
            if (fab_handles[i] == f_handle)
                f_index = i;
            if (fab_handles[i] == g_handle)
                g_index = i;
        end
        if (p_index < 0 || f_index < 0 || p_index > f_index || f_index + BANK_FRAME_SIZE > fab_edges.size()) begin
            fail($sformatf("P and F not sent in that order (positions %0d and %0d)", p_index, f_index));
        end else begin
            for (int i = 1; i < BANK_FRAME_SIZE; i++)
                if (fab_edges[f_index + i] != fab_edges[f_index] + i) begin
                    fail($sformatf("frame F broken at descriptor %0d: edge %0d after edge %0d", i,
                                   fab_edges[f_index + i], fab_edges[f_index + i - 1]));
                    break;
                end
            $display("P sent at edge %0d, F from edge %0d to %0d", fab_edges[p_index], fab_edges[f_index],
                     fab_edges[f_index + BANK_FRAME_SIZE - 1]);
        end

        // The frame behind F is eligible from the later of its close and two cycles before F's last
        // transfer, in the bench's edge counting.
        if (other_queue) begin
            foreach (enqueue_handles[i])
                if (enqueue_handles[i] == g_handle)
                    g_close = enqueue_edges[i];
            if (g_index < 0 || g_close < 0 || f_index < 0 || g_index < f_index + BANK_FRAME_SIZE) begin
                fail($sformatf("frame of queue %0d not sent behind F (position %0d)", BANK_OTHER_QUEUE, g_index));
            end else begin
                int f_end = fab_edges[f_index + BANK_FRAME_SIZE - 1];
                int eligible = g_close + LATENCY_FROM_CLOSE;
                int latency;
                if (f_end + LATENCY_FROM_PREVIOUS > eligible)
                    eligible = f_end + LATENCY_FROM_PREVIOUS;
                latency = fab_edges[g_index] - 1 - eligible;
                $display("frame behind the burst: closed at edge %0d, F ended at %0d, started at %0d, latency %0d",
                         g_close, f_end, fab_edges[g_index], latency);
                if (g_close + LATENCY_FROM_CLOSE > f_end + LATENCY_FROM_PREVIOUS)
                    fail("frame behind the burst closed too late to wait for F");
                if (latency > LATENCY_LIMIT)
                    fail($sformatf("frame behind a one-bank burst started %0d cycles after it became eligible",
                                   latency));
            end
        end

        // Every descriptor sent came back and every arrival holds one.
        read_register(ADDRESS_DROP_SHARE, value);
        expect_free_count(bank_pool_free - BANK_ARRIVALS + (value[15:0] - drops_before), "after F");
        hold_credit[BANK_FRAME_QUEUE % 32] = 0;
        release_held(BANK_FRAME_QUEUE % 32, held_frames[BANK_FRAME_QUEUE % 32]);
        set_class(0, 1, BANK_FRAME_SIZE);
        wait_queue_empty(BANK_FRAME_QUEUE, 1000, "arrivals behind F");
        set_class(0, 1000, BANK_FRAME_SIZE);
        wait_port_idle(20);
        expect_free_count(bank_pool_free, "arrivals sent");
    endtask

    task automatic open_single_queues();
        hold_credit[BANK_SINGLE_QUEUE % 32] = 0;
        release_held(BANK_SINGLE_QUEUE % 32, held_frames[BANK_SINGLE_QUEUE % 32]);
        set_limit(BANK_SINGLE_QUEUE % 32, 63);
        set_limit(BANK_OTHER_QUEUE % 32, 63);
    endtask

    // One-descriptor frames of queues 36 and 44, all from bank 0, with a packet in every cell time,
    // must leave at one frame per cell time with no gap.
    task automatic one_bank_rate();
        real cycles_per_release;
        int worst_span = 0;

        open_single_queues();
        set_class(1, 1000, 1);
        credit_delay_min = 8;
        credit_delay_max = 12;
        wait_port_idle(20);
        record_fab = 1;
        fab_edges.delete();
        fab_handles.delete();

        // A release that falls behind would run the pool dry or take the queues to their closed-frame
        // limit, where the model cannot tell which packet the block drops, so the source waits there.
        for (int i = 0; i < 800; i++) begin
            int dest = (i % 2 == 0) ? BANK_SINGLE_QUEUE % 32 : BANK_OTHER_QUEUE % 32;
            while (model.predicted_closed(32 + dest) >= 24 || bank_pool_count() < 8)
                @(core_tick);
            push_packet(1, dest);
            while (source_queue.size() > 2)
                @(core_tick);
        end
        wait_source_empty();
        wait_queue_empty(BANK_SINGLE_QUEUE, 4000, "one-bank frames");
        wait_queue_empty(BANK_OTHER_QUEUE, 4000, "one-bank frames");
        record_fab = 0;
        if (fab_edges.size() < 800) begin
            fail($sformatf("only %0d of 800 one-bank frames seen", fab_edges.size()));
            return;
        end
        cycles_per_release = real'(fab_edges[700] - fab_edges[100]) / 600.0;
        for (int i = 100; i + 16 <= 700; i++)
            if (fab_edges[i + 16] - fab_edges[i] > worst_span)
                worst_span = fab_edges[i + 16] - fab_edges[i];
        $display("FIGURE one_bank_cycles_per_release %.3f", cycles_per_release);
        $display("one-bank frames: longest span of 16 frames %0d cycles", worst_span);
        check(cycles_per_release < 2.01, $sformatf("one-descriptor frames from one bank take %.3f cycles per frame",
                                                  cycles_per_release));

        // One cycle of jitter at either end of a span of 16 cell times.
        check(worst_span <= 34, $sformatf("16 one-bank frames took %0d cycles", worst_span));
        wait_port_idle(20);
        expect_free_count(bank_pool_free, "one-bank frames sent");
    endtask

    // An aged frame of queue 36 picked while its next packet is linked, with the time from the first
    // packet to the second swept over 16 cell times (DR-6). Queue 44 keeps a packet arriving into
    // bank 0 in every other cell time, so the chase reads descriptors just written in the same bank.
    task automatic read_after_write();
        open_single_queues();
        write_register(ADDRESS_TICK_DIV, 0);
        set_class(1, 0, BANK_FRAME_SIZE);
        wait_cycles(40);
        for (int spacing = 1; spacing <= 16; spacing++) begin
            push_packet(1, BANK_SINGLE_QUEUE % 32);
            for (int i = 1; i < spacing; i++)
                push_packet(1, BANK_OTHER_QUEUE % 32);
            push_packet(1, BANK_SINGLE_QUEUE % 32);
            for (int i = 0; i < 6; i++)
                push_packet(1, BANK_OTHER_QUEUE % 32);
            wait_source_empty();
            wait_queue_empty(BANK_SINGLE_QUEUE, 400, $sformatf("aged frames at spacing %0d", spacing));
            wait_queue_empty(BANK_OTHER_QUEUE, 400, $sformatf("aged frames at spacing %0d", spacing));
        end
        wait_port_idle(20);
        expect_free_count(bank_pool_free, "aged one-bank frames sent");
        write_register(ADDRESS_TICK_DIV, 74);
        set_class(1, 1000, 1);
    endtask

    // Every free descriptor is allocated once and sent, so a break in the free list shows as a wrong
    // or repeated handle.
    task automatic pool_cycle();
        settle();
        drain(20000);
        write_register(ADDRESS_DEST_RESERVE, 0);
        for (int d = 0; d < 32; d++)
            set_limit(d, 0);
        set_all_classes(1000, 8);
        wait_cycles(40);
        for (int i = 0; i < model.free_total; i++) begin
            push_packet(i % model.num_classes, (i / model.num_classes) % 32);
            while (source_queue.size() > 4)
                @(core_tick);
        end
        wait_source_empty();
        wait_cycles(20);
        expect_free_count(0, "pool cycle");
    endtask

    // A one-descriptor frame is sent while a packet takes a free descriptor, over 16 offsets between
    // the credit return and the packet. Every credit is held, so the free count must come back to
    // free_left after each frame.
    task automatic splice_sweep(int free_left, int rounds, int dest_step, inout int next_queue);
        for (int i = 0; i < 16 * rounds; i++) begin
            int offset = i % 16;
            int dest = (i * dest_step + 3) % 32;
            int start = core_edge + 2;
            int frames_before = model.frames_total;
            int queue;
            held_frames[dest]--;
            force_return(start, dest);
            while (core_edge < start + offset)
                @(core_tick);
            do begin
                queue = next_queue % model.num_queues;
                next_queue++;
            end while (model.predicted_closed(queue) >= 29);
            push_packet(queue / 32, queue % 32);
            wait_source_empty();
            while (model.frames_total == frames_before)
                @(core_tick);
            wait_port_idle(20);
            expect_free_count(free_left, $sformatf("splice with %0d free descriptors, offset %0d", free_left, offset));
        end
    endtask

    // The pool is run down to one free descriptor, which the allocation register holds, and the sweep
    // sends each frame into an empty list (R2-2). With two free descriptors the list holds only F, so
    // the returned descriptor D joins it and F.next = D waits in the splice register. At the offsets
    // where the packet is allocated a cell time after D comes back, the list read of F goes on the pins
    // before that write is performed and must take D from the splice register. A wrong next pointer
    // leaves the free count right and hands out a descriptor in use, which the drain and the pass
    // through the pool afterwards show as wrong or repeated handles.
    task automatic last_free();
        int next_queue = 0;
        int frames_before;

        write_register(ADDRESS_DEST_RESERVE, 0);
        set_all_classes(1000, 1);
        for (int d = 0; d < 32; d++)
            hold_credit[d] = 1;
        fab_ready_mode = READY_ALWAYS;
        source_period = 2;
        wait_cycles(40);
        for (int round = 0; round < 4; round++) begin
            while (model.total_waiting + source_queue.size() + source_holding < model.free_total - 1) begin
                int queue = next_queue % model.num_queues;
                next_queue++;
                if (model.predicted_closed(queue) >= 29)
                    continue;
                push_packet(queue / 32, queue % 32);
                while (source_queue.size() > 4)
                    @(core_tick);
            end
            wait_source_empty();
            wait_port_idle(40);
        end
        expect_free_count(1, "pool run down");
        splice_sweep(1, 1, 7, next_queue);

        // one frame back without a packet
        frames_before = model.frames_total;
        release_held(0, 1);
        while (model.frames_total == frames_before)
            @(core_tick);
        wait_port_idle(20);
        expect_free_count(2, "list of one");
        splice_sweep(2, 4, 5, next_queue);

        for (int d = 0; d < 32; d++)
            hold_credit[d] = 0;
    endtask

    task automatic test_one_bank();
        watchdog_cycles = 60000;
        one_bank_pool();
        if (test_name == "splice_after_single")
            burst_behind_single(0);
        if (test_name == "frame_behind_burst" || test_name == "same_bank")
            burst_behind_single(1);
        if (test_name == "one_bank_rate" || test_name == "same_bank")
            one_bank_rate();
        if (test_name == "read_after_write" || test_name == "same_bank")
            read_after_write();
        pool_cycle();
        final_checks();
    endtask

    task automatic test_last_free();
        watchdog_cycles = 60000;
        last_free();
        pool_cycle();
        final_checks();
    endtask

    // per-destination reservation

    // A destination without credit fills its reserve and the shared part, and the others' reserves
    // stay free. Expects every destination empty and the reserve already in use.
    task automatic reservation_fill(int blocked, int reserve);
        int capacity = model.free_total - 31 * reserve;
        int sent_blocked = 0;
        int other_dest = 0;
        int other_left = 0;
        int out_before = fab_per_dest[blocked];
        int drops_before = model.drop_share;
        int expected_free;
        logic [31:0] drops_read_before;
        logic [31:0] value;

        set_all_classes(1000, 16);
        read_register(ADDRESS_DROP_SHARE, drops_read_before);
        set_limit(blocked, 0);
        fab_ready_mode = READY_RANDOM;
        fab_ready_percent = 90;

        // two packets for the blocked destination to one for the others, whose frames stay short
        while (sent_blocked < capacity + 160) begin
            push_packet(random_below(model.num_classes), blocked);
            push_packet(random_below(model.num_classes), blocked);
            sent_blocked += 2;
            if (other_left == 0) begin
                other_dest = (other_dest + 1) % 32;
                if (other_dest == blocked)
                    other_dest = (other_dest + 1) % 32;
                other_left = 16;
            end
            push_packet(0, other_dest);
            other_left--;
            while (source_queue.size() > 6)
                @(core_tick);
        end
        wait_source_empty();
        wait_port_idle(60);

        for (int d = 0; d < 32; d++)
            if (d != blocked)
                for (int c = 0; c < model.num_classes; c++)
                    check(model.predicted_closed(c * 32 + d) == 0,
                          $sformatf("queue %0d has a closed frame waiting behind the blocked destination", c * 32 + d));
        read_register(ADDRESS_STATUS, value);
        expected_free = 31 * reserve - ((other_left == 0) ? 0 : 16 - other_left);
        check(value[27:16] == expected_free, $sformatf("FREE_COUNT %0d with destination %0d full, expected %0d",
                                                      value[27:16], blocked, expected_free));
        read_register(ADDRESS_DROP_SHARE, value);
        check(value[15:0] - drops_read_before[15:0] == 16'(sent_blocked - capacity),
              $sformatf("DROP_SHARE rose by %0d with destination %0d full, expected %0d",
                        16'(value[15:0] - drops_read_before[15:0]), blocked, sent_blocked - capacity));
        check(fab_per_dest[blocked] == out_before, "blocked destination sent without credit");

        // credit back
        set_limit(blocked, 8);
        drain(20000);
        check(fab_per_dest[blocked] - out_before == capacity,
              $sformatf("blocked destination sent %0d descriptors, its share was %0d",
                        fab_per_dest[blocked] - out_before, capacity));
        check(model.drop_share - drops_before == sent_blocked - capacity,
              $sformatf("model counts %0d reservation drops, expected %0d", model.drop_share - drops_before,
                        sent_blocked - capacity));
    endtask

    task automatic test_reservation();
        int reserve = 31;

        watchdog_cycles = 60000;
        credit_delay_min = 2;
        credit_delay_max = 16;
        source_period = 2;
        write_register(ADDRESS_DEST_RESERVE, reserve);
        wait_cycles(2 * reserve);
        reservation_fill(7, reserve);
        check_counters();

        // The reserve steps down by four and up again while each destination in turn sends a backlog
        // two descriptors per cell time, well above the reserve. Sixty packets for each destination
        // fill the pool to within 32 descriptors.
        set_all_classes(1000, 16);
        for (int d = 0; d < 32; d++)
            set_limit(d, 0);
        for (int i = 0; i < 60; i++)
            for (int d = 0; d < 32; d++)
                push_packet(0, d);
        wait_source_empty();
        wait_cycles(20);
        fab_ready_mode = READY_ALWAYS;
        for (int d = 0; d < 32; d++) begin
            write_register(ADDRESS_DEST_RESERVE, reserve - 4);
            set_limit(d, 63);
            write_register(ADDRESS_DEST_RESERVE, reserve);
            wait_port_idle(10);
        end
        drain(20000);
        check_counters();

        // the same shares after the changes
        reservation_fill(21, reserve);
        check_counters();
        check_credits();
        check_touched_stats();
    endtask

    // credit

    task automatic expect_sent(int dest, int sent_earlier, int count, string what);
        check(fab_per_dest[dest] - sent_earlier == count,
              $sformatf("%s: destination %0d sent %0d frames, expected %0d", what,
                                                             dest, fab_per_dest[dest] - sent_earlier, count));
    endtask

    task automatic test_credit();
        int sent_earlier;
        real cycles_per_release;
        int first_limit [32];
        int second_limit [32];
        int sent_before [32];
        int sent_expected [32];

        watchdog_cycles = 40000;
        set_all_classes(1000, 1);
        credit_delay_min = 2;
        credit_delay_max = 10;

        // limits
        set_limit(3, 2);
        hold_credit[3] = 1;
        sent_earlier = fab_per_dest[3];
        for (int i = 0; i < 5; i++)
            push_packet(0, 3);
        wait_source_empty();
        wait_cycles(100);
        expect_sent(3, sent_earlier, 2, "limit 2");
        expect_register(ADDRESS_CREDIT + 12, (2 << 8) | 2, "CREDIT[3] at its limit");
        release_held(3, 1);
        wait_cycles(60);
        expect_sent(3, sent_earlier, 3, "one return");
        set_limit(3, 0);
        release_held(3, 2);
        wait_cycles(100);
        expect_sent(3, sent_earlier, 3, "limit 0");
        expect_register(ADDRESS_CREDIT + 12, 0, "CREDIT[3] with limit 0");
        set_limit(3, 63);
        for (int i = 0; i < 70; i++)
            push_packet(1, 3);
        wait_source_empty();
        wait_port_idle(60);
        expect_sent(3, sent_earlier, 66, "limit 63");
        expect_register(ADDRESS_CREDIT + 12, (63 << 8) | 63, "CREDIT[3] at limit 63");
        hold_credit[3] = 0;
        release_held(3, held_frames[3]);
        wait_queue_empty(32 + 3, 400, "after limit 63");
        set_limit(3, 8);

        // returns with nothing outstanding
        wait_port_idle(40);
        force_return(core_edge + 3, 20);
        force_return(core_edge + 4, 20);
        force_return(core_edge + 9, 21);
        wait_cycles(16);
        expect_register(ADDRESS_CREDIT_ERROR, credit_errors_expected % 65536, "CREDIT_ERROR");
        expect_register(ADDRESS_CREDIT + 80, 8, "CREDIT[20] after stray returns");

        // a return in every cycle around the pick of the same destination
        set_limit(9, 2);
        hold_credit[9] = 1;
        push_packet(0, 9);
        wait_source_empty();
        wait_port_idle(20);
        for (int offset = 0; offset < 14; offset++) begin
            push_packet(0, 9);
            held_frames[9]--;
            force_return(core_edge + 1 + offset, 9);
            wait_source_empty();
            wait_cycles(30);
            wait_port_idle(10);
            expect_register(ADDRESS_CREDIT + 36, (1 << 8) | 2,
                            $sformatf("CREDIT[9] after a return at offset %0d", offset));
        end
        expect_register(ADDRESS_CREDIT_ERROR, credit_errors_expected % 65536, "CREDIT_ERROR after the sweep");
        hold_credit[9] = 0;
        release_held(9, held_frames[9]);

        // one queue at frame size 1
        set_limit(4, 63);
        credit_delay_min = 8;
        credit_delay_max = 12;
        wait_port_idle(20);
        record_fab = 1;
        fab_edges.delete();
        fab_handles.delete();
        for (int i = 0; i < 800; i++)
            push_packet(0, 4);
        wait_source_empty();
        wait_queue_empty(4, 400, "single queue");
        record_fab = 0;
        cycles_per_release = real'(fab_edges[700] - fab_edges[100]) / 600.0;
        $display("FIGURE single_queue_cycles_per_release %.3f", cycles_per_release);

        // Packets arrive exactly one per cell time, so only a cycle or two of jitter at the window's
        // ends separates a queue that keeps up from 2.000.
        check(cycles_per_release < 2.01, $sformatf("one queue at frame size 1 takes %.3f cycles per frame",
                                                  cycles_per_release));
        expect_register(ADDRESS_DROP_CLOSED, model.drop_closed % 65536, "DROP_CLOSED after one busy queue");
        set_limit(4, 8);

        // every queue in turn at frame size 1, one frame per cell time
        wait_port_idle(20);
        record_fab = 1;
        fab_edges.delete();
        fab_handles.delete();
        for (int i = 0; i < 800; i++)
            push_packet((i / 32) % model.num_classes, i % 32);
        wait_source_empty();
        wait_port_idle(40);
        record_fab = 0;
        cycles_per_release = real'(fab_edges[700] - fab_edges[100]) / 600.0;
        check(cycles_per_release < 2.01, $sformatf("queues in turn at frame size 1 take %.3f cycles per frame",
                                                  cycles_per_release));

        // core reset with frames held at a destination
        settle();
        set_limit(3, 4);
        hold_credit[3] = 1;
        sent_earlier = fab_per_dest[3];
        for (int i = 0; i < 6; i++)
            push_packet(0, 3);
        wait_source_empty();
        wait_port_idle(40);
        expect_sent(3, sent_earlier, 4, "limit 4 before the reset");
        for (int i = 1; i < 8; i++)
            force_return(core_edge + 1 + i, 3);
        core_reset(4);
        hold_credit[3] = 1;
        expect_register(ADDRESS_CREDIT + 12, 4, "CREDIT[3] after the core reset");
        expect_register(ADDRESS_CREDIT_ERROR, 0, "CREDIT_ERROR after the core reset");
        sent_earlier = fab_per_dest[3];
        for (int i = 0; i < 5; i++)
            push_packet(0, 3);
        wait_source_empty();
        wait_port_idle(40);
        expect_sent(3, sent_earlier, 4, "full credit after the core reset");
        expect_register(ADDRESS_CREDIT + 12, (4 << 8) | 4, "CREDIT[3] after four frames");
        hold_credit[3] = 0;
        release_held(3, held_frames[3]);

        // every limit value and bit
        // Each destination takes one value of a complementary pair and then the other, so the 64
        // values appear once each, and every limit bit is both set and clear on every destination.
        settle();
        for (int d = 0; d < 32; d++) begin
            int value = (13 * d + 7) % 32;
            first_limit[d] = (d % 2 == 0) ? value : 63 - value;
            second_limit[d] = 63 - first_limit[d];
            sent_before[d] = fab_per_dest[d];
            hold_credit[d] = 1;
            set_limit(d, first_limit[d]);
        end

        // one frame over each limit
        for (int i = 0; i < 64; i++)
            for (int d = 0; d < 32; d++)
                if (i <= first_limit[d])
                    push_packet(i % model.num_classes, d);
        wait_source_empty();
        wait_port_idle(60);
        for (int d = 0; d < 32; d++)
            expect_register(ADDRESS_CREDIT + 4 * d, (first_limit[d] << 8) | first_limit[d],
                            $sformatf("CREDIT[%0d] held at limit %0d", d, first_limit[d]));
        for (int d = 0; d < 32; d++)
            expect_sent(d, sent_before[d], first_limit[d], $sformatf("limit %0d", first_limit[d]));

        // A raised limit lets the waiting frame and the new ones go up to it. A lowered one stops
        // picks until the returns bring OUTSTANDING down to it, and one more return lets one frame go.
        for (int d = 0; d < 32; d++)
            set_limit(d, second_limit[d]);
        for (int d = 0; d < 32; d++) begin
            if (second_limit[d] > first_limit[d]) begin
                for (int i = first_limit[d] + 1; i <= second_limit[d]; i++)
                    push_packet(i % model.num_classes, d);
                sent_expected[d] = second_limit[d];
            end else begin
                push_packet(0, d);
                release_held(d, first_limit[d] - second_limit[d]);
                sent_expected[d] = first_limit[d];
            end
        end
        for (int round = 0; round < 2; round++) begin
            wait_source_empty();
            while (returns_pending() > 0)
                @(core_tick);
            wait_port_idle(60);
            for (int d = 0; d < 32; d++)
                expect_register(ADDRESS_CREDIT + 4 * d, (second_limit[d] << 8) | second_limit[d],
                                $sformatf("CREDIT[%0d] held at limit %0d after %0d", d, second_limit[d],
                                          first_limit[d]));
            for (int d = 0; d < 32; d++)
                expect_sent(d, sent_before[d], sent_expected[d],
                            $sformatf("limit %0d after %0d", second_limit[d], first_limit[d]));
            for (int d = 0; d < 32; d++) begin
                if (round == 0 && second_limit[d] < first_limit[d] && second_limit[d] > 0) begin
                    release_held(d, 1);
                    sent_expected[d]++;
                end
            end
        end
        final_checks();
    endtask

    // class priority, round robin, backpressure and frame-size writes

    task automatic priority_round(int frames, bit random_ready);
        int used [int];
        fab_ready_mode = READY_LOW;
        wait_port_idle(1);

        // decoys take the picks the release makes while the port is held
        for (int d = 0; d < DECOYS; d++)
            push_packet(model.num_classes - 1, d);
        wait_source_empty();
        wait_cycles(60);
        for (int i = 0; i < frames; i++) begin
            int queue;
            do
                queue = random_below(model.num_queues);
            while (used.exists(queue) || (queue / 32 == model.num_classes - 1 && queue % 32 < DECOYS));
            used[queue] = 1;
            push_packet(queue / 32, queue % 32);
        end
        wait_source_empty();
        wait_cycles(30);

        order_check = 1;
        order_skipping = 1;
        order_decoy_class = model.num_classes - 1;
        order_checked = 0;
        fab_ready_mode = random_ready ? READY_RANDOM : READY_ALWAYS;
        fab_ready_percent = 70;
        wait_port_idle(30);
        order_check = 0;
        check(order_checked >= frames, $sformatf("order checked on %0d of %0d frames", order_checked, frames));
    endtask

    // pick order of queues that stay ready

    function automatic string queue_list(int queues [$]);
        string text = "";
        foreach (queues[i])
            text = {text, (i == 0) ? "" : ", ", $sformatf("%0d", queues[i])};
        return text;
    endfunction

    function automatic void expect_order(string name, int expected [$]);
        bit same = (order_seen.size() == expected.size());
        foreach (expected[i])
            if (same && order_seen[i] != expected[i])
                same = 0;
        $display("%s: frames of queues %s", name, queue_list(order_seen));
        if (!same)
            fail($sformatf("%s: frames left from queues %s, expected %s", name, queue_list(order_seen),
                           queue_list(expected)));
    endfunction

    // Queues 14 (class 0) and 68 (class 2) hold two closed frames each behind zero limits, and a
    // control reset gives every destination its credit in one cycle. Queue 14 is still ready after
    // its first pick, so class priority sends both of its frames first.
    task automatic two_closed_each();
        int first_queue = 14;
        int second_queue = 2 * 32 + 4;
        int expected [$];

        set_all_classes(1000, 1);
        for (int d = 0; d < 32; d++)
            set_limit(d, 0);
        for (int i = 0; i < 2; i++) begin
            push_packet(first_queue / 32, first_queue % 32);
            push_packet(second_queue / 32, second_queue % 32);
        end
        wait_source_empty();
        wait_cycles(40);

        order_seen.delete();
        record_order = 1;
        control_reset(8);
        wait_port_idle(40);
        record_order = 0;
        expected = '{first_queue, first_queue, second_queue, second_queue};
        expect_order("two closed frames on each of classes 0 and 2", expected);
    endtask

    // Queue A (class 0) holds a closed frame and an open frame that ages 21 cycles after its packet,
    // and queue B (highest class) two closed frames, on one destination with a zero limit. After its
    // closed frame is picked, A is still ready with the aged frame and wins over B.
    task automatic aged_behind_closed();
        int dest = 9;
        int top = model.num_classes - 1;
        int aged_queue = dest;
        int closed_queue = top * 32 + dest;
        int expected [$];

        write_register(ADDRESS_TICK_DIV, 0);
        set_class(0, 20, 2);
        set_class(top, 1000, 1);
        set_limit(dest, 0);
        wait_cycles(20);
        for (int i = 0; i < 2; i++)
            push_packet(0, dest);
        for (int i = 0; i < 2; i++)
            push_packet(top, dest);
        push_packet(0, dest);
        wait_source_empty();
        wait_cycles(60);

        order_seen.delete();
        record_order = 1;
        set_limit(dest, 8);
        wait_port_idle(40);
        record_order = 0;
        expected = '{aged_queue, aged_queue, closed_queue, closed_queue};
        expect_order("aged open frame behind a closed frame in class 0", expected);
    endtask

    // Every queue in turn holds a closed frame and an aged open frame behind a zero limit, with no
    // other queue waiting, so it is picked in two R cycles in a row and then holds no frame. A third
    // pick would send nothing but keep its credit, so OUTSTANDING is read once the credits are back.
    localparam SWEEP_AGE_LIMIT = 16;

    task automatic aged_behind_closed_sweep();
        logic [31:0] saved_class [8];
        int saved_tick_div = shadow_tick_div;

        for (int c = 0; c < model.num_classes; c++)
            saved_class[c] = shadow_class[c];
        write_register(ADDRESS_TICK_DIV, 0);

        for (int c = 0; c < model.num_classes; c++) begin
            set_class(c, SWEEP_AGE_LIMIT, 2);
            wait_cycles(10);
            for (int dest = 0; dest < 32; dest++) begin
                int queue = c * 32 + dest;
                int saved_limit = shadow_limit[dest];
                int full_before = model.stat_full[queue];
                int aged_before = model.stat_aged[queue];
                string name = $sformatf("aged open frame behind a closed frame on queue %0d", queue);
                int expected [$];

                set_limit(dest, 0);
                for (int i = 0; i < 3; i++)
                    push_packet(c, dest);
                wait_source_empty();
                wait_cycles(SWEEP_AGE_LIMIT + 16);

                order_seen.delete();
                record_order = 1;
                set_limit(dest, saved_limit);
                wait_port_idle(24);
                record_order = 0;
                expected = '{queue, queue};
                expect_order(name, expected);
                check(model.stat_full[queue] == full_before + 1 && model.stat_aged[queue] == aged_before + 1,
                      $sformatf("%s: %0d closed and %0d aged frames left, expected one of each", name,
                                model.stat_full[queue] - full_before, model.stat_aged[queue] - aged_before));

                // credit back
                while (returns_pending() > 0)
                    @(core_tick);
                wait_cycles(4);
                expect_register(ADDRESS_CREDIT + 4 * dest, saved_limit,
                                $sformatf("CREDIT[%0d] after the frames of queue %0d", dest, queue));
            end
            set_class(c, saved_class[c][11:0], saved_class[c][20:16]);
        end
        write_register(ADDRESS_TICK_DIV, saved_tick_div);
    endtask

    // Class 0 last picks destination d, and a core reset follows in traffic of the other classes. After
    // it, class 0 frames wait at a destination above d and at one at or below d, both behind zero
    // limits, and a control reset gives both their credit in one cycle. The round robin starts again
    // at destination 0, so the lower destination must leave first.
    task automatic round_robin_after_reset();
        int last_dest = random_range(1, 30);
        int low_dest = random_range(0, last_dest);
        int high_dest = random_range(last_dest + 1, 31);
        int start;
        int class_zero [$];
        int expected [$];
        string name = $sformatf("class 0 after a core reset, last pick %0d, frames at %0d and %0d", last_dest,
                                low_dest, high_dest);

        set_all_classes(1000, 1);
        fab_ready_mode = READY_RANDOM;
        fab_ready_percent = 80;
        traffic_exclude_class = 0;
        traffic_on = 1;
        wait_cycles(100);

        // last pick of class 0 before the reset
        order_seen.delete();
        record_order = 1;
        push_packet(0, last_dest);
        start = core_edge;
        while (!(last_dest inside {order_seen})) begin
            @(core_tick);
            if (core_edge > start + 400) begin
                fail($sformatf("%s: the frame at %0d never left", name, last_dest));
                break;
            end
        end
        record_order = 0;
        set_limit(low_dest, 0);
        set_limit(high_dest, 0);
        wait_cycles(random_range(20, 80));
        core_reset(4);

        // the higher destination closes first
        push_packet(0, high_dest);
        push_packet(0, low_dest);
        start = core_edge;
        while (model.queue_length(high_dest) == 0 || model.queue_length(low_dest) == 0) begin
            @(core_tick);
            if (core_edge > start + 400) begin
                fail($sformatf("%s: frames not accepted", name));
                break;
            end
        end
        wait_cycles(40);
        traffic_on = 0;
        traffic_exclude_class = -1;
        wait_source_empty();
        fab_ready_mode = READY_ALWAYS;
        wait_port_idle(40);
        check(model.queue_length(high_dest) == 1 && model.queue_length(low_dest) == 1,
              $sformatf("%s: a frame left behind a zero limit", name));

        order_seen.delete();
        record_order = 1;
        control_reset(8);
        wait_port_idle(40);
        record_order = 0;
        foreach (order_seen[i])
            if (order_seen[i] < 32)
                class_zero.push_back(order_seen[i]);
        order_seen = class_zero;
        expected = '{low_dest, high_dest};
        expect_order(name, expected);
    endtask

    task automatic test_arbitration();
        watchdog_cycles = 40000;
        set_all_classes(1000, 1);
        credit_delay_min = 2;
        credit_delay_max = 8;

        // priority and round robin from a held port
        for (int round = 0; round < 3; round++)
            priority_round(40 + 10 * round, round == 1);

        // backpressure inside bursts
        set_class(0, 1000, 31);
        set_class(1, 1000, 16);
        set_class(2, 1000, 8);
        for (int c = 3; c < model.num_classes; c++)
            set_class(c, 1000, 3);
        write_register(ADDRESS_TICK_DIV, 0);
        fab_ready_mode = READY_PULSES;
        fab_ready_percent = 70;
        source_period = 0;
        traffic_on = 1;
        wait_cycles(2000);
        fab_ready_mode = READY_RANDOM;
        fab_ready_percent = 50;
        wait_cycles(1000);
        settle();

        // frame-size writes during traffic
        for (int c = 0; c < model.num_classes; c++)
            set_class(c, 200, 6);
        fab_ready_mode = READY_RANDOM;
        fab_ready_percent = 90;
        traffic_dest_high = 7;
        traffic_on = 1;
        for (int i = 0; i < 40; i++) begin
            int class_index = random_below(model.num_classes);
            wait_cycles(random_range(30, 80));
            set_class(class_index, shadow_class[class_index][11:0], random_range(0, 12));
        end
        traffic_dest_high = 31;
        final_checks();

        // picks of a queue that is still ready
        two_closed_each();
        aged_behind_closed();
        aged_behind_closed_sweep();
        final_checks();

        // round robin across a core reset
        round_robin_after_reset();
        final_checks();
    endtask

    // two classes in turn

    // A queue of a lower and one of a higher class are fed in turn, one descriptor in every enqueue
    // slot, at frame size 1 with every credit back a cycle or so after its frame. The window opens
    // once any backlog has settled, and the pair must release one frame in every cell time.
    localparam TWO_CLASS_SETTLE = 400;
    localparam TWO_CLASS_WINDOW = 2000;

    // Two queues of one class keep at most 7 descriptors waiting in this traffic, and one queue alone
    // 16, so more than 16 means that the release is falling behind.
    localparam TWO_CLASS_BACKLOG = 16;

    // The source waits here, because near the closed-frame limit the model cannot tell which
    // descriptor the block drops.
    localparam TWO_CLASS_GUARD = 24;

    task automatic two_class_pair(int first_queue, int second_queue, string name, output real cycles_per_release);
        int window_start;
        int window_end;
        int release_first = -1;
        int release_last = -1;
        int releases = 0;
        int enqueues = 0;
        int backlog = 0;
        int backlog_max = 0;
        string label = $sformatf("two classes, queues %0d and %0d, %s", first_queue, second_queue, name);

        set_limit(first_queue % 32, 8);
        set_limit(second_queue % 32, 8);
        wait_port_idle(20);
        record_fab = 1;
        record_enqueues = 1;
        fab_edges.delete();
        fab_handles.delete();
        enqueue_edges.delete();
        enqueue_handles.delete();
        window_start = core_edge + TWO_CLASS_SETTLE;
        window_end = window_start + TWO_CLASS_WINDOW;

        // feed
        for (int i = 0; core_edge < window_end; i++) begin
            int queue = (i % 2 == 0) ? first_queue : second_queue;
            while (model.predicted_closed(queue) >= TWO_CLASS_GUARD)
                @(core_tick);
            push_packet(queue / 32, queue % 32);
            while (source_queue.size() > 1)
                @(core_tick);
            backlog = model.queue_length(first_queue) + model.queue_length(second_queue);
            if (core_edge >= window_start && backlog > backlog_max)
                backlog_max = backlog;
        end
        wait_source_empty();
        wait_queue_empty(first_queue, 1000, label);
        wait_queue_empty(second_queue, 1000, label);
        record_fab = 0;
        record_enqueues = 0;

        // window figures
        foreach (fab_edges[i]) begin
            if (fab_edges[i] >= window_start && fab_edges[i] < window_end) begin
                if (release_first < 0)
                    release_first = fab_edges[i];
                release_last = fab_edges[i];
                releases++;
            end
        end
        foreach (enqueue_edges[i])
            if (enqueue_edges[i] >= window_start && enqueue_edges[i] < window_end)
                enqueues++;
        if (releases < 2) begin
            fail($sformatf("%s: %0d frames in the window", label, releases));
            cycles_per_release = TWO_CLASS_WINDOW;
            return;
        end
        cycles_per_release = real'(release_last - release_first) / real'(releases - 1);
        $display("%s: %0d enqueues and %0d frames in %0d cycles, %.3f cycles per frame, at most %0d waiting", label,
                 enqueues, releases, TWO_CLASS_WINDOW, cycles_per_release, backlog_max);

        // The limit applies to the figure as printed, to three decimals.
        check(cycles_per_release < 2.0005, $sformatf("%s: %.3f cycles per frame", label, cycles_per_release));
        check(backlog_max <= TWO_CLASS_BACKLOG, $sformatf("%s: %0d descriptors waiting", label, backlog_max));
        check(model.drop_closed == 0, $sformatf("%s: %0d descriptors over the closed-frame limit", label,
                                               model.drop_closed));
        expect_register(ADDRESS_DROP_CLOSED, 0, $sformatf("DROP_CLOSED after %s", label));
    endtask

    task automatic test_two_class();
        int top = model.num_classes - 1;
        real cycles_per_release;
        real worst = 0.0;

        watchdog_cycles = 40000;
        set_all_classes(1000, 1);
        credit_delay_min = 0;
        credit_delay_max = 1;

        // class 0 with the highest class, then with class 1, then class 1 with the highest
        two_class_pair(5, top * 32 + 5, "same destination", cycles_per_release);
        if (cycles_per_release > worst)
            worst = cycles_per_release;
        two_class_pair(12, top * 32 + 21, "different destinations", cycles_per_release);
        if (cycles_per_release > worst)
            worst = cycles_per_release;
        two_class_pair(30, 32 + 2, "different destinations", cycles_per_release);
        if (cycles_per_release > worst)
            worst = cycles_per_release;
        two_class_pair(32 + 17, top * 32 + 17, "same destination", cycles_per_release);
        if (cycles_per_release > worst)
            worst = cycles_per_release;
        $display("FIGURE two_class_cycles_per_release %.3f", worst);
        final_checks();
    endtask

    // resets in mid-traffic

    localparam TRANSFER_STATS = 0;
    localparam TRANSFER_WRITE = 1;
    localparam TRANSFER_READ = 2;

    localparam STATS_QUEUE = 31;

    int reset_points = 0;

    // Gives the statistics queue a count that differs from zero, with no frame of it in flight.
    task automatic refresh_stats_queue();
        bit traffic_was_on = traffic_on;
        int count = model.effective_size(shadow_class[0][20:16]) * random_range(1, 2);
        traffic_on = 0;
        wait_source_empty();
        for (int i = 0; i < count; i++)
            push_packet(0, STATS_QUEUE);
        wait_source_empty();
        wait_queue_empty(STATS_QUEUE, 800, "statistics queue");
        wait_cycles(20);
        traffic_on = traffic_was_on;
    endtask

    task automatic reset_point(int transfer, int offset, bit core, bit control, int control_offset);
        longint stats_before;
        logic [31:0] data;
        logic [31:0] write_value;
        logic [31:0] extra_value;
        logic [31:0] extra_data;
        int response;
        int transfer_edge;
        int extra_response;
        int extra_edge;
        int base;
        int enqueues_before = first_enqueues;
        string name;

        name = $sformatf("%s reset at offset %0d of a %s", core ? (control ? "core and control" : "core") : "control",
                         offset, (transfer == TRANSFER_STATS) ? "statistics read" :
                                 (transfer == TRANSFER_WRITE) ? "write" : "read");

        // random state before the reset
        random_config(1, 30);
        random_port_conditions();
        traffic_exclude_dest = STATS_QUEUE;
        traffic_invalid_percent = 2;
        traffic_on = 1;
        wait_cycles(random_range(40, 160));
        refresh_stats_queue();
        stats_before = model.stats_word(STATS_QUEUE);
        write_value = (random_range(0, 12) << 16) | random_range(5, 300);
        extra_value = (random_range(0, 12) << 16) | random_range(5, 300);
        axi_ready_percent = 100;

        fork
            begin
                case (transfer)
                    TRANSFER_STATS: axi_read(ADDRESS_STATS + 4 * STATS_QUEUE, data, response, transfer_edge);
                    TRANSFER_WRITE: axi_write(ADDRESS_CLASS + 4, write_value, 4'hF, response, transfer_edge);
                    TRANSFER_READ: axi_read(ADDRESS_TICK_DIV, data, response, transfer_edge);
                endcase
            end
            begin
                wait_cycles(offset);
                base = core_edge + 1;
                if (core) begin
                    core_reset_length = 4;
                    core_reset_start = base + ((control_offset < 0) ? -control_offset : 0);
                end
                if (control) begin
                    ctrl_reset_length = 8;
                    ctrl_reset_start = base + ((control_offset > 0) ? control_offset : 0);
                end

                // the access waiting for the first ready after the reset
                wait_cycles(8 + ((control_offset < 0) ? -control_offset : control_offset));
                if (transfer == TRANSFER_WRITE)
                    axi_read(ADDRESS_STATS + 4 * STATS_QUEUE, extra_data, extra_response, extra_edge);
                else
                    axi_write(ADDRESS_CLASS + 8, extra_value, 4'hF, extra_response, extra_edge);
            end
        join
        wait_run();
        wait_cycles(4);

        // the transfer under reset
        case (transfer)
            TRANSFER_STATS: begin
                bit taken_before = (transfer_edge >= 0 && transfer_edge <= base + 6);
                if (response == RESPONSE_LOST)
                    check(control, $sformatf("%s: lost without a control reset", name));
                else if (response == RESPONSE_SLVERR)
                    check(core && taken_before,
                          $sformatf("%s: SLVERR for a read taken at edge %0d", name, transfer_edge));
                else if (taken_before || !core)
                    check(data === stats_before[31:0], $sformatf("%s: read returned %08h, expected %08h", name, data,
                                                                 stats_before[31:0]));
                else
                    check(data === 32'h0, $sformatf("%s: read after the reset returned %08h", name, data));
            end
            TRANSFER_WRITE: begin
                if (response == RESPONSE_LOST)
                    check(control, $sformatf("%s: lost without a control reset", name));
                else if (response != RESPONSE_OKAY)
                    fail($sformatf("%s: response %0d", name, response));
            end
            default: begin
                if (response == RESPONSE_LOST)
                    check(control, $sformatf("%s: lost without a control reset", name));
                else
                    check(response == RESPONSE_OKAY, $sformatf("%s: response %0d", name, response));
            end
        endcase

        // the first access after the reset
        check(extra_response == RESPONSE_OKAY,
              $sformatf("%s: first access after the reset got %0d", name, extra_response));
        if (transfer == TRANSFER_WRITE) begin
            longint expected = core ? 0 : model.stats_word(STATS_QUEUE);
            check(extra_data === expected[31:0],
                  $sformatf("%s: statistics after the reset read %08h, expected %08h", name, extra_data,
                            expected[31:0]));
        end
        expect_register(ADDRESS_CLASS + 4, shadow_class[1], $sformatf("%s: CLASS_CFG[1]", name));
        expect_register(ADDRESS_CLASS + 8, shadow_class[2], $sformatf("%s: CLASS_CFG[2]", name));
        expect_register(ADDRESS_TICK_DIV, shadow_tick_div, $sformatf("%s: TICK_DIV", name));
        if (core)
            check(first_enqueues > enqueues_before, $sformatf("%s: no enqueue in the first ready cycle", name));

        // counters and credit at a quiet point now and then
        reset_points++;
        if (reset_points % 8 == 0) begin
            drain(20000);
            check_counters();
            check_credits();
        end
    endtask

    // Each reset in turn starts at every cycle offset of a statistics read, a register write and a
    // register read. The runs with both resets also stagger them by three cycles either way.
    task automatic test_resets();
        bit core = (test_name != "ctrl_reset");
        bit control = (test_name != "core_reset");
        int offsets = (core && control) ? 6 : core ? 10 : 14;
        int points = 3 * offsets + ((core && control) ? 8 : 0);
        watchdog_cycles = 60000;
        set_class(0, 1000, 1);
        for (int point = 0; point < points; point++) begin
            bit staggered = (point >= 3 * offsets);
            int transfer = staggered ? TRANSFER_STATS : point / offsets;
            int offset = staggered ? (point - 3 * offsets) / 2 : point % offsets;
            int stagger = !staggered ? 0 : (point % 2 == 0) ? 3 : -3;
            reset_point(transfer, offset, core, control, stagger);
        end
        final_checks();
    endtask

    // main

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = random_state ^ (64'(seed) * 64'h9E3779B97F4A7C15);
        for (int c = 0; c < 8; c++)
            round_robin_last[c] = -1;
        for (int d = 0; d < 32; d++) begin
            hold_credit[d] = 0;
            held_frames[d] = 0;
            dest_outstanding[d] = 0;
            frames_started[d] = 0;
        end
        shadow_defaults();

        bring_up();
        case (test_name)
            "workload": test_workload();
            "registers": test_registers();
            "closed_limit": test_closed_limit();
            "aging": test_aging();
            "banks": test_banks();
            "same_bank": test_same_bank();
            "splice_after_single", "frame_behind_burst", "one_bank_rate", "read_after_write": test_one_bank();
            "last_free": test_last_free();
            "reservation": test_reservation();
            "credit": test_credit();
            "arbitration": test_arbitration();
            "two_class": test_two_class();
            "core_reset", "ctrl_reset", "both_reset": test_resets();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        end_run();
    end

endmodule
