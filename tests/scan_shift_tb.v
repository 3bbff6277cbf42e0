// Shift of a pseudo-random pattern through the eight scan chains of a gate-level netlist
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam real PERIOD = 40.0;
    localparam real DRIVE = 4.0;
    localparam real SAMPLE = 1.0;
    localparam CHAINS = 8;
    localparam EXTRA_SHIFTS = 256;
    localparam MAX_LENGTH = 4096;
    localparam REPORTED = 5;

    reg        clk = 1'b0;
    reg  [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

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

    // Test mode passes the reset pins straight through, so they are held inactive while the chains shift.
    assabet_voq dut (
        .clk           (clk),
        .ctrl_phase    (1'b0),
        .rst_n         (1'b1),
        .ctrl_rst_n    (1'b1),
        .enq_valid     (1'b0),
        .enq_ready     (enq_ready),
        .enq_desc      (32'd0),
        .fab_valid     (fab_valid),
        .fab_ready     (1'b0),
        .fab_last      (fab_last),
        .fab_data      (fab_data),
        .crd_valid     (1'b0),
        .crd_dest      (5'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (12'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (12'd0),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b0),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // chain lengths and polarities, from the netlist
    integer length [0:CHAINS-1];
    integer inverted [0:CHAINS-1];
    integer longest = 0;
    integer value;
    integer found;
    integer i;

    initial begin
        for (i = 0; i < CHAINS; i = i + 1) begin
            value = 0;
            found = $value$plusargs($sformatf("length%0d=%%d", i), value);
            length[i] = value;
            value = 0;
            found = $value$plusargs($sformatf("inverted%0d=%%d", i), value);
            inverted[i] = value;
            if (length[i] > longest)
                longest = length[i];
        end
    end

    // pattern, one 32-bit Galois LFSR per chain
    reg [31:0]         lfsr [0:CHAINS-1];
    reg [MAX_LENGTH+EXTRA_SHIFTS:0] sent [0:CHAINS-1];

    // results
    integer shifts = 0;
    integer early [0:CHAINS-1];
    integer compared [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer k;
    reg     expected;

    initial begin
        for (k = 0; k < CHAINS; k = k + 1) begin
            lfsr[k] = 32'h1234_5677 + 32'h0101_0101 * k;
            sent[k] = 0;
            early[k] = 0;
            compared[k] = 0;
            mismatches[k] = 0;
        end
        #(DRIVE);
        if (longest == 0 || longest > MAX_LENGTH) begin
            $display("scan_shift FAIL: chain lengths missing or above %0d", MAX_LENGTH);
            $finish;
        end

        // Bit t of each pattern is driven before edge t + 1 and must leave its chain after exactly length
        // shifts. Until then the chain's output holds the flops' unknown start value.
        while (shifts < longest + EXTRA_SHIFTS) begin
            for (k = 0; k < CHAINS; k = k + 1) begin
                scan_in[k] = lfsr[k][0];
                sent[k][shifts] = lfsr[k][0];
                lfsr[k] = lfsr[k][0] ? (lfsr[k] >> 1) ^ 32'h8020_0003 : lfsr[k] >> 1;
            end
            #(PERIOD / 2.0 - DRIVE) clk = 1'b0;
            #(PERIOD / 2.0 - SAMPLE);
            for (k = 0; k < CHAINS; k = k + 1) begin
                if (shifts < length[k]) begin
                    if (scan_out[k] !== 1'bx) begin
                        early[k] = early[k] + 1;
                        if (early[k] <= REPORTED)
                            $display("chain %0d: output %b after %0d shifts, before the first bit can arrive", k,
                                     scan_out[k], shifts);
                    end
                end else begin
                    expected = sent[k][shifts - length[k]] ^ (inverted[k] != 0);
                    compared[k] = compared[k] + 1;
                    if (scan_out[k] !== expected) begin
                        mismatches[k] = mismatches[k] + 1;
                        if (mismatches[k] <= REPORTED)
                            $display("chain %0d: output %b after %0d shifts, expected %b", k, scan_out[k], shifts,
                                     expected);
                    end
                end
            end
            #(SAMPLE) clk = 1'b1;
            shifts = shifts + 1;
            #(DRIVE);
        end

        for (k = 0; k < CHAINS; k = k + 1)
            $display("chain %0d: length %0d, %0d bits compared, %0d wrong, %0d known too early", k, length[k],
                     compared[k], mismatches[k], early[k]);
        $display("scan_shift done after %0d shifts", shifts);
        $finish;
    end

endmodule
