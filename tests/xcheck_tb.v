// Unknown values on the control outputs of a gate-level netlist, from power-up through reset and a few transfers
`timescale 1ns / 1ps

module xcheck_tb;

    localparam real PERIOD = 13.333;
    localparam real DRIVE = 1.333;
    localparam real SAMPLE = 0.5;

    // The interface specification's minimum low times, which cover both synchronizer stages and one further
    // edge of every register that each reset clears. Outputs are judged from the end of these times on.
    localparam CORE_RESET_CYCLES = 4;
    localparam CTRL_RESET_CYCLES = 8;

    // The core reset starts at power-up or later. At power-up the interface keeps it low until the control reset has
    // been low for its minimum time.
    integer core_reset_start = 0;

    localparam INIT_LIMIT = 1500;
    localparam HANDSHAKE_LIMIT = 64;
    localparam LAST_CYCLE = 3000;
    localparam REPORTED = 10;

    localparam OKAY = 2'b00;
    localparam SLVERR = 2'b10;

    // stimulus
    reg        clk = 1'b0;
    reg        ctrl_phase = 1'b0;
    reg        rst_n = 1'b1;
    reg        ctrl_rst_n = 1'b0;
    reg        enq_valid = 1'b0;
    reg [31:0] enq_desc = 32'd0;
    reg        fab_ready = 1'b1;
    reg        crd_valid = 1'b0;
    reg [4:0]  crd_dest = 5'd0;
    reg        s_axi_awvalid = 1'b0;
    reg [11:0] s_axi_awaddr = 12'd0;
    reg        s_axi_wvalid = 1'b0;
    reg [31:0] s_axi_wdata = 32'd0;
    reg [3:0]  s_axi_wstrb = 4'd0;
    reg        s_axi_bready = 1'b0;
    reg        s_axi_arvalid = 1'b0;
    reg [11:0] s_axi_araddr = 12'd0;
    reg        s_axi_rready = 1'b0;

    wire        enq_ready;
    wire        fab_valid;
    wire        fab_last;
    wire [31:0] fab_data;
    wire        s_axi_awready;
    wire        s_axi_wready;
    wire        s_axi_bvalid;
    wire [1:0]  s_axi_bresp;
    wire        s_axi_arready;
    wire        s_axi_rvalid;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;
    wire [7:0]  scan_out;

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
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // core clock and control phase
    // The 37.5 MHz master clock rises on every second core edge, and ctrl_phase is high in the core cycle
    // that begins at each of its rising edges.
    integer cycle = 0;
    reg     master_clock = 1'b0;

    always begin
        #(PERIOD / 2.0) clk = 1'b1;
        cycle = cycle + 1;
        master_clock = ~master_clock;
        #(DRIVE) ctrl_phase = master_clock;
        #(PERIOD / 2.0 - DRIVE) clk = 1'b0;
    end

    // outputs just before each edge
    reg        seen_enq_ready;
    reg        seen_fab_valid;
    reg        seen_fab_last;
    reg        seen_awready;
    reg        seen_wready;
    reg        seen_bvalid;
    reg [1:0]  seen_bresp;
    reg        seen_arready;
    reg        seen_rvalid;
    reg [1:0]  seen_rresp;
    integer    unknown = 0;
    integer    judged_cycles = 0;
    integer    errors = 0;

    task judge(input [1:0] value, input [8*16-1:0] name);
        begin
            if (^value === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= REPORTED)
                    $display("cycle %0d: %0s unknown", cycle, name);
            end
        end
    endtask

    always @(negedge clk) begin
        #(PERIOD / 2.0 - SAMPLE);
        seen_enq_ready = enq_ready;
        seen_fab_valid = fab_valid;
        seen_fab_last = fab_last;
        seen_awready = s_axi_awready;
        seen_wready = s_axi_wready;
        seen_bvalid = s_axi_bvalid;
        seen_bresp = s_axi_bresp;
        seen_arready = s_axi_arready;
        seen_rvalid = s_axi_rvalid;
        seen_rresp = s_axi_rresp;
        if (cycle >= core_reset_start + CORE_RESET_CYCLES) begin
            judge(enq_ready, "enq_ready");
            judge(fab_valid, "fab_valid");
            judge(fab_last, "fab_last");
            judged_cycles = judged_cycles + 1;
        end
        if (cycle >= CTRL_RESET_CYCLES) begin
            judge(s_axi_awready, "s_axi_awready");
            judge(s_axi_wready, "s_axi_wready");
            judge(s_axi_bvalid, "s_axi_bvalid");
            judge(s_axi_bresp, "s_axi_bresp");
            judge(s_axi_arready, "s_axi_arready");
            judge(s_axi_rvalid, "s_axi_rvalid");
            judge(s_axi_rresp, "s_axi_rresp");
        end
    end

    // fabric transfers
    integer transfers = 0;
    integer frame_ends = 0;

    always @(posedge clk) begin
        if (seen_fab_valid === 1'b1 && fab_ready) begin
            transfers = transfers + 1;
            if (seen_fab_last === 1'b1)
                frame_ends = frame_ends + 1;
        end
    end

    task error(input [8*48-1:0] message);
        begin
            errors = errors + 1;
            $display("cycle %0d: %0s", cycle, message);
        end
    endtask

    task next_cycle;
        begin
            @(posedge clk);
            #(DRIVE);
        end
    endtask

    task next_control_cycle;
        begin
            next_cycle;
            while (!master_clock)
                next_cycle;
        end
    endtask

    // AXI4-Lite master on the control edges
    task axi_write(input [11:0] address, input [31:0] data, input [1:0] expected);
        integer waited;
        begin
            next_control_cycle;
            s_axi_awvalid = 1'b1;
            s_axi_awaddr = address;
            s_axi_wvalid = 1'b1;
            s_axi_wdata = data;
            s_axi_wstrb = 4'hf;
            waited = 0;
            next_control_cycle;
            while (!(seen_awready === 1'b1 && seen_wready === 1'b1) && waited < HANDSHAKE_LIMIT) begin
                next_control_cycle;
                waited = waited + 1;
            end
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            s_axi_bready = 1'b1;
            next_control_cycle;
            while (seen_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
                next_control_cycle;
                waited = waited + 1;
            end
            s_axi_bready = 1'b0;
            if (waited >= HANDSHAKE_LIMIT)
                error("AXI write timed out");
            else if (seen_bresp !== expected)
                error("AXI write response wrong");
        end
    endtask

    task axi_read(input [11:0] address, input [1:0] expected);
        integer waited;
        begin
            next_control_cycle;
            s_axi_arvalid = 1'b1;
            s_axi_araddr = address;
            waited = 0;
            next_control_cycle;
            while (seen_arready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
                next_control_cycle;
                waited = waited + 1;
            end
            s_axi_arvalid = 1'b0;
            s_axi_rready = 1'b1;
            next_control_cycle;
            while (seen_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
                next_control_cycle;
                waited = waited + 1;
            end
            s_axi_rready = 1'b0;
            if (waited >= HANDSHAKE_LIMIT)
                error("AXI read timed out");
            else if (seen_rresp !== expected)
                error("AXI read response wrong");
        end
    endtask

    task enqueue(input [31:0] descriptor);
        integer waited;
        begin
            enq_valid = 1'b1;
            enq_desc = descriptor;
            waited = 0;
            next_cycle;
            while (seen_enq_ready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
                next_cycle;
                waited = waited + 1;
            end
            enq_valid = 1'b0;
            if (waited >= HANDSHAKE_LIMIT)
                error("enqueue timed out");
        end
    endtask

    // sequence
    integer i;

    initial begin
        // both resets at their minimum lengths
        if (!$value$plusargs("core_reset_start=%d", core_reset_start))
            core_reset_start = 0;
        fork
            begin
                repeat (core_reset_start)
                    next_cycle;
                rst_n = 1'b0;
                repeat (CORE_RESET_CYCLES)
                    next_cycle;
                while (cycle < CTRL_RESET_CYCLES)
                    next_cycle;
                rst_n = 1'b1;
            end
            begin
                repeat (CTRL_RESET_CYCLES)
                    next_cycle;
                ctrl_rst_n = 1'b1;
            end
        join

        // initialization
        while (seen_enq_ready !== 1'b1 && cycle < INIT_LIMIT)
            next_cycle;
        if (cycle >= INIT_LIMIT)
            error("initialization did not end");

        // registers, and frames of two descriptors in class 0
        axi_read(12'h000, OKAY);
        axi_write(12'h100, {11'd0, 5'd2, 4'd0, 12'd1000}, OKAY);
        axi_read(12'h100, OKAY);

        // two full frames to destination 3, and one reserved descriptor that is dropped
        for (i = 0; i < 4; i = i + 1)
            enqueue({4'd0, 3'd0, 5'd3, 20'h00100 + i[19:0]});
        enqueue({4'h8, 3'd0, 5'd3, 20'h00200});
        i = 0;
        while (transfers < 4 && i < 200) begin
            next_cycle;
            i = i + 1;
        end
        if (transfers != 4 || frame_ends != 2)
            error("fabric port did not send two frames");

        // credit returns, statistics and an unmapped address
        crd_valid = 1'b1;
        crd_dest = 5'd3;
        next_cycle;
        next_cycle;
        crd_valid = 1'b0;
        axi_read(12'h80C, OKAY);
        axi_read(12'h010, OKAY);
        axi_read(12'hFFC, SLVERR);
        axi_write(12'h000, 32'd0, SLVERR);
        repeat (64)
            next_cycle;

        $display("xcheck %0s: %0d unknown control outputs in %0d cycles after reset, %0d transfer errors",
                 (unknown == 0 && errors == 0) ? "PASS" : "FAIL", unknown, judged_cycles, errors);
        $finish;
    end

    initial begin
        #(PERIOD * LAST_CYCLE);
        $display("xcheck FAIL: time-out at cycle %0d", cycle);
        $finish;
    end

endmodule
