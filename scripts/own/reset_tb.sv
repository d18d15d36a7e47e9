`timescale 1ns/1ps

module reset_tb;

    // clk_cfg rises with every second rising edge of clk_core, in the same time step
    reg clk_core = 1'b0;
    reg clk_cfg = 1'b0;
    always begin
        #0.556;
        clk_core = 1'b1;
        clk_cfg = ~clk_cfg;
        #0.555;
        clk_core = 1'b0;
    end

    reg rst_core_n = 1'b0;
    reg rst_cfg_n = 1'b0;
    reg ing_valid = 1'b0;
    reg [1:0] ing_op = 2'd0;
    reg [11:0] ing_qp = 12'd0;
    reg [63:0] ing_key = 64'd0;
    reg ing_ecn = 1'b0;
    reg ing_cnp = 1'b0;
    reg ing_rtt_valid = 1'b0;
    reg [15:0] ing_rtt = 16'd0;
    reg s_axi_awvalid = 1'b0;
    reg [11:0] s_axi_awaddr = 12'd0;
    reg s_axi_wvalid = 1'b0;
    reg [31:0] s_axi_wdata = 32'd0;
    reg [3:0] s_axi_wstrb = 4'd0;
    reg s_axi_bready = 1'b1;
    reg s_axi_arvalid = 1'b0;
    reg [11:0] s_axi_araddr = 12'd0;
    reg s_axi_rready = 1'b1;

    wire ing_ready;
    wire egr_valid;
    wire egr_flow;
    wire [11:0] egr_qp;
    wire [9:0] egr_record;
    wire [4:0] egr_generation;
    wire [15:0] egr_rate;
    wire egr_stale;
    wire s_axi_awready;
    wire s_axi_wready;
    wire s_axi_bvalid;
    wire [1:0] s_axi_bresp;
    wire s_axi_arready;
    wire s_axi_rvalid;
    wire [31:0] s_axi_rdata;
    wire [1:0] s_axi_rresp;
    wire [7:0] scan_out;

    dce dut (
        .clk_core(clk_core),
        .clk_cfg(clk_cfg),
        .rst_core_n(rst_core_n),
        .rst_cfg_n(rst_cfg_n),
        .ing_valid(ing_valid),
        .ing_ready(ing_ready),
        .ing_op(ing_op),
        .ing_qp(ing_qp),
        .ing_key(ing_key),
        .ing_ecn(ing_ecn),
        .ing_cnp(ing_cnp),
        .ing_rtt_valid(ing_rtt_valid),
        .ing_rtt(ing_rtt),
        .egr_valid(egr_valid),
        .egr_flow(egr_flow),
        .egr_qp(egr_qp),
        .egr_record(egr_record),
        .egr_generation(egr_generation),
        .egr_rate(egr_rate),
        .egr_stale(egr_stale),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .scan_en(1'b0),
        .scan_mode(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    // outputs sampled in the middle of each clk_core cycle once checking starts
    localparam integer OUTPUTS = 15;
    reg checking = 1'b0;
    reg [OUTPUTS-1:0] unknown = {OUTPUTS{1'b0}};
    reg [OUTPUTS-1:0] now;
    integer core_cycles = 0;
    integer updates = 0;
    integer reads = 0;
    integer responses = 0;
    integer index;
    reg [16*8-1:0] names [0:OUTPUTS-1];

    initial begin
        names[0] = "ing_ready";
        names[1] = "egr_valid";
        names[2] = "s_axi_awready";
        names[3] = "s_axi_wready";
        names[4] = "s_axi_bvalid";
        names[5] = "s_axi_arready";
        names[6] = "s_axi_rvalid";
        names[7] = "scan_out";
        names[8] = "egr_flow";
        names[9] = "egr_qp";
        names[10] = "egr_record";
        names[11] = "egr_generation";
        names[12] = "egr_rate";
        names[13] = "egr_stale";
        names[14] = "s_axi_rdata";
    end

    always @(negedge clk_core) begin
        core_cycles = core_cycles + 1;
        if (checking) begin
            now = {OUTPUTS{1'b0}};
            now[0] = $isunknown(ing_ready);
            now[1] = $isunknown(egr_valid);
            now[2] = $isunknown(s_axi_awready);
            now[3] = $isunknown(s_axi_wready);
            now[4] = $isunknown(s_axi_bvalid) || (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp));
            now[5] = $isunknown(s_axi_arready);
            now[6] = $isunknown(s_axi_rvalid) || (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp));
            now[7] = $isunknown(scan_out);
            if (egr_valid === 1'b1) begin
                now[8] = $isunknown(egr_flow);
                now[9] = $isunknown(egr_qp);
                now[10] = $isunknown(egr_record);
                now[11] = $isunknown(egr_generation);
                now[12] = $isunknown(egr_rate);
                now[13] = $isunknown(egr_stale);
                updates = updates + 1;
            end
            if (s_axi_rvalid === 1'b1) begin
                now[14] = $isunknown(s_axi_rdata);
                reads = reads + 1;
            end
            if (s_axi_bvalid === 1'b1)
                responses = responses + 1;
            for (index = 0; index < OUTPUTS; index = index + 1)
                if (now[index] && !unknown[index])
                    $display("%0.3f ns: %0s is unknown", $realtime, names[index]);
            unknown = unknown | now;
        end
    end

    task automatic core_wait(input integer cycles);
        repeat (cycles) @(negedge clk_core);
    endtask

    // one command, held until it is accepted
    task automatic command(input [1:0] op, input [11:0] qp, input [63:0] key, input ecn);
        begin
            ing_valid = 1'b1;
            ing_op = op;
            ing_qp = qp;
            ing_key = key;
            ing_ecn = ecn;
            @(posedge clk_core);
            while (ing_ready !== 1'b1)
                @(posedge clk_core);
            @(negedge clk_core);
            ing_valid = 1'b0;
        end
    endtask

    task automatic register_write(input [11:0] address, input [31:0] data);
        begin
            @(negedge clk_cfg);
            s_axi_awvalid = 1'b1;
            s_axi_awaddr = address;
            s_axi_wvalid = 1'b1;
            s_axi_wdata = data;
            s_axi_wstrb = 4'hf;
            @(posedge clk_cfg);
            while (s_axi_awready !== 1'b1)
                @(posedge clk_cfg);
            @(negedge clk_cfg);
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
        end
    endtask

    task automatic register_read(input [11:0] address);
        begin
            @(negedge clk_cfg);
            s_axi_arvalid = 1'b1;
            s_axi_araddr = address;
            @(posedge clk_cfg);
            while (s_axi_arready !== 1'b1)
                @(posedge clk_cfg);
            @(negedge clk_cfg);
            s_axi_arvalid = 1'b0;
        end
    endtask

    integer waited;
    integer count;
    initial begin
        // both resets held for 16 clk_cfg cycles, outputs checked from the eighth on
        core_wait(16);
        checking = 1'b1;
        core_wait(16);
        rst_core_n = 1'b1;
        rst_cfg_n = 1'b1;

        // a register write and read while the SRAMs clear
        register_write(12'h00c, 32'd50);
        register_read(12'h004);

        // a setup and an event once the engine is ready
        waited = 0;
        while (ing_ready !== 1'b1 && waited < 2000) begin
            core_wait(1);
            waited = waited + 1;
        end
        if (ing_ready === 1'b1) begin
            command(2'd1, 12'd5, 64'h0123_4567_89ab_cdef, 1'b0);
            command(2'd0, 12'd5, 64'd0, 1'b1);
        end
        core_wait(64);
        register_read(12'h100);
        core_wait(16);

        count = 0;
        for (index = 0; index < OUTPUTS; index = index + 1)
            if (unknown[index])
                count = count + 1;
        $display("%0d flow updates, %0d read responses and %0d write responses seen", updates, reads, responses);
        $display("FIGURE unknown_control_outputs %0d", count);
        if (count)
            $display("FAIL %0d outputs are unknown after reset", count);
        else if (updates < 2 || reads < 2 || responses < 1)
            $display("FAIL the run did not reach two flow updates and both register accesses");
        else
            $display("PASS no control output is unknown after reset");
        $finish;
    end

    initial begin
        #20000;
        $display("FIGURE unknown_control_outputs unknown");
        $display("FAIL the run did not finish in 20 us");
        $finish;
    end

endmodule
