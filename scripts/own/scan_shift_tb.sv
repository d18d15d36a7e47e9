`timescale 1ns/1ps

module scan_shift_tb;

    // both clocks at 100 MHz in shift mode
    reg clock = 1'b0;
    always #5 clock = ~clock;

    reg [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    dce dut (
        .clk_core(clock),
        .clk_cfg(clock),
        .rst_core_n(1'b1),
        .rst_cfg_n(1'b1),
        .ing_valid(1'b0),
        .ing_ready(),
        .ing_op(2'd0),
        .ing_qp(12'd0),
        .ing_key(64'd0),
        .ing_ecn(1'b0),
        .ing_cnp(1'b0),
        .ing_rtt_valid(1'b0),
        .ing_rtt(16'd0),
        .egr_valid(),
        .egr_flow(),
        .egr_qp(),
        .egr_record(),
        .egr_generation(),
        .egr_rate(),
        .egr_stale(),
        .s_axi_awvalid(1'b0),
        .s_axi_awready(),
        .s_axi_awaddr(12'd0),
        .s_axi_wvalid(1'b0),
        .s_axi_wready(),
        .s_axi_wdata(32'd0),
        .s_axi_wstrb(4'd0),
        .s_axi_bvalid(),
        .s_axi_bready(1'b0),
        .s_axi_bresp(),
        .s_axi_arvalid(1'b0),
        .s_axi_arready(),
        .s_axi_araddr(12'd0),
        .s_axi_rvalid(),
        .s_axi_rready(1'b0),
        .s_axi_rdata(),
        .s_axi_rresp(),
        .scan_en(1'b1),
        .scan_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // chain lengths and inversions from the layout, as +lengthN=... and +invertN=...
    localparam integer EXTRA = 300;
    localparam integer LONGEST = 8192;
    integer length [0:7];
    integer invert [0:7];
    integer cycles;
    reg [LONGEST+EXTRA-1:0] pattern [0:7];
    integer errors [0:7];
    integer compared [0:7];
    integer chain;
    integer bit_index;
    integer cycle;
    integer passing;
    reg expected;

    initial begin
        cycles = 0;
        for (chain = 0; chain < 8; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
                !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
                $display("FAIL no length or inversion given for chain %0d", chain);
                $finish;
            end
            if (length[chain] < 1 || length[chain] > LONGEST) begin
                $display("FAIL chain %0d length %0d is out of range", chain, length[chain]);
                $finish;
            end
            if (length[chain] + EXTRA > cycles)
                cycles = length[chain] + EXTRA;
            for (bit_index = 0; bit_index < LONGEST + EXTRA; bit_index = bit_index + 1)
                pattern[chain][bit_index] = $urandom(chain * 65536 + bit_index) & 1;
            errors[chain] = 0;
            compared[chain] = 0;
        end

        // drive bit n in cycle n, and read it at scan_out once the chain has shifted it through
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clock);
            for (chain = 0; chain < 8; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    expected = pattern[chain][cycle - length[chain]] ^ invert[chain][0];
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 4)
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
                        errors[chain] = errors[chain] + 1;
                    end
                end
                scan_in[chain] = pattern[chain][cycle];
            end
        end

        passing = 0;
        for (chain = 0; chain < 8; chain = chain + 1) begin
            $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain], compared[chain]);
            if (errors[chain] == 0 && compared[chain] >= EXTRA)
                passing = passing + 1;
        end
        $display("FIGURE scan_chains_passing %0d/8", passing);
        if (passing == 8)
            $display("PASS every chain shifts its pattern through");
        else
            $display("FAIL %0d of 8 chains shift their pattern through", passing);
        $finish;
    end

endmodule
