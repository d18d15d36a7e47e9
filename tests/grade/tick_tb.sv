`timescale 1ns/1ps

module tick_tb;

    localparam logic [11:0] INCREASE_PERIOD = 12'h01C;
    localparam logic [11:0] TIMER_PRESCALER = 12'h024;
    localparam int RECORDS = 1024;
    localparam int QUIET_CYCLES = 100;
    localparam int INTERVALS = 2;

    logic clk_core = 1'b0;
    logic clk_cfg = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_cfg_n = 1'b0;

    logic ing_valid = 1'b0;
    wire ing_ready;
    logic [1:0] ing_op = 2'd0;
    logic [11:0] ing_qp = 12'd0;
    logic [63:0] ing_key = 64'd0;

    wire egr_valid;
    wire egr_flow;
    wire [11:0] egr_qp;
    wire [9:0] egr_record;
    wire [4:0] egr_generation;
    wire [15:0] egr_rate;
    wire egr_stale;

    logic s_axi_awvalid = 1'b0;
    wire s_axi_awready;
    logic [11:0] s_axi_awaddr = 12'd0;
    logic s_axi_wvalid = 1'b0;
    wire s_axi_wready;
    logic [31:0] s_axi_wdata = 32'd0;
    logic [3:0] s_axi_wstrb = 4'd0;
    wire s_axi_bvalid;
    logic s_axi_bready = 1'b0;
    wire [1:0] s_axi_bresp;
    logic s_axi_arvalid = 1'b0;
    wire s_axi_arready;
    logic [11:0] s_axi_araddr = 12'd0;
    wire s_axi_rvalid;
    logic s_axi_rready = 1'b0;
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
        .ing_ecn(1'b0),
        .ing_cnp(1'b0),
        .ing_rtt_valid(1'b0),
        .ing_rtt(16'd0),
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

    // run settings
    int core_ps;
    int expect_reset_ns;
    int expect_written_ns;
    int written_prescaler;
    real core_ns;
    real high_ns;
    real low_ns;
    real watchdog_ns;
    int failures = 0;

    function automatic void fail(input string text);
        $display("FAIL %s", text);
        failures = failures + 1;
    endfunction

    function automatic void stop(input string text);
        fail(text);
        $display("FAIL %0d checks failed", failures);
        $fatal(1, "tick bench stopped");
    endfunction

    initial begin
        if (!$value$plusargs("core_ps=%d", core_ps) ||
            !$value$plusargs("expect_reset_ns=%d", expect_reset_ns) ||
            !$value$plusargs("expect_written_ns=%d", expect_written_ns) ||
            !$value$plusargs("prescaler=%d", written_prescaler))
            stop("the run needs +core_ps, +expect_reset_ns, +expect_written_ns and +prescaler");
        core_ns = core_ps / 1000.0;
        high_ns = (core_ps / 2) / 1000.0;
        low_ns = (core_ps - core_ps / 2) / 1000.0;
        watchdog_ns = 2.0 * (expect_written_ns > expect_reset_ns ? expect_written_ns : expect_reset_ns);

        // clk_cfg rises with every second rising edge of clk_core, in the same time step
        forever begin
            #(low_ns);
            clk_core = 1'b1;
            clk_cfg = ~clk_cfg;
            #(high_ns);
            clk_core = 1'b0;
        end
    end

    // register access on clk_cfg
    task automatic register_write(input logic [11:0] address, input logic [31:0] data);
        int cycles = 0;
        s_axi_awvalid <= 1'b1;
        s_axi_awaddr <= address;
        s_axi_wvalid <= 1'b1;
        s_axi_wdata <= data;
        s_axi_wstrb <= 4'hf;
        s_axi_bready <= 1'b1;
        do begin
            @(posedge clk_cfg);
            cycles++;
            if (cycles > 64)
                stop($sformatf("write to 0x%03h was not taken", address));
        end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        do begin
            @(posedge clk_cfg);
            cycles++;
            if (cycles > 64)
                stop($sformatf("write to 0x%03h got no response", address));
        end while (s_axi_bvalid !== 1'b1);
        s_axi_bready <= 1'b0;
        if (s_axi_bresp !== 2'b00)
            fail($sformatf("write to 0x%03h answered %b", address, s_axi_bresp));
    endtask

    task automatic register_read(input logic [11:0] address, output logic [31:0] data);
        int cycles = 0;
        s_axi_arvalid <= 1'b1;
        s_axi_araddr <= address;
        s_axi_rready <= 1'b1;
        do begin
            @(posedge clk_cfg);
            cycles++;
            if (cycles > 64)
                stop($sformatf("read of 0x%03h was not taken", address));
        end while (s_axi_arready !== 1'b1);
        s_axi_arvalid <= 1'b0;
        do begin
            @(posedge clk_cfg);
            cycles++;
            if (cycles > 64)
                stop($sformatf("read of 0x%03h got no response", address));
        end while (s_axi_rvalid !== 1'b1);
        s_axi_rready <= 1'b0;
        data = s_axi_rdata;
        if (s_axi_rresp !== 2'b00)
            fail($sformatf("read of 0x%03h answered %b", address, s_axi_rresp));
    endtask

    // key whose mix gives this tag and set, by undoing the three mixing steps
    function automatic logic [63:0] key_of(input logic [55:0] tag, input logic [7:0] set);
        logic [63:0] third = {tag, set};
        logic [63:0] second = third ^ (third >> 17) ^ (third >> 34) ^ (third >> 51);
        logic [63:0] first = second ^ (second << 23) ^ (second << 46);
        return first ^ (first >> 31) ^ (first >> 62);
    endfunction

    function automatic logic [63:0] mix(input logic [63:0] key);
        logic [63:0] first = key ^ (key >> 31);
        logic [63:0] second = first ^ (first << 23);
        return second ^ (second >> 17);
    endfunction

    // egress monitor
    int core_cycle = 0;
    bit running = 1'b0;
    int setup_updates = 0;
    bit [RECORDS-1:0] records_seen = '0;
    int last_record_cycle = 0;
    int bursts = 0;
    int burst_size = 0;
    real burst_time [0:15];
    int burst_record [0:15];

    // A period tick makes every record due, and with every record valid the walker's round
    // starts with the candidate of the tick's slot. The first record update after a quiet
    // stretch therefore marks the tick, a fixed number of cycles after it.
    always @(posedge clk_core) begin
        core_cycle++;
        if (running && $isunknown(egr_valid))
            fail($sformatf("egr_valid is unknown at %0.3f ns", $realtime));
        if (egr_valid === 1'b1 && egr_flow === 1'b1) begin
            setup_updates++;
            if (egr_stale !== 1'b0)
                fail($sformatf("setup of QP %0d sent a stale update", egr_qp));
            else if (!$isunknown(egr_record))
                records_seen[egr_record] = 1'b1;
        end
        if (egr_valid === 1'b1 && egr_flow === 1'b0) begin
            if (bursts == 0 || core_cycle - last_record_cycle > QUIET_CYCLES) begin
                if (bursts > 0 && burst_size != RECORDS)
                    fail($sformatf("round %0d of the walker sent %0d record updates, not %0d", bursts - 1, burst_size, RECORDS));
                if (bursts < 16) begin
                    burst_time[bursts] = $realtime;
                    burst_record[bursts] = egr_record;
                end
                bursts++;
                burst_size = 0;
            end
            burst_size++;
            last_record_cycle = core_cycle;
        end
    end

    task automatic wait_tick(input int count);
        real start = $realtime;
        int seen = bursts;
        while (bursts < count) begin
            @(posedge clk_core);
            if (bursts != seen) begin
                start = $realtime;
                seen = bursts;
            end
            if ($realtime - start > watchdog_ns)
                stop($sformatf("no tick seen within %0.0f ns (tick %0d)", watchdog_ns, bursts));
        end
    endtask

    // intervals between the ticks first .. first + INTERVALS, against the expected figure
    task automatic measure(input string name, input int first, input int prescaler, input int expected_ns);
        real interval [INTERVALS];
        real total = 0.0;
        int step;
        int step_expected = (prescaler + 1) % RECORDS;
        for (int k = 0; k < INTERVALS; k++) begin
            interval[k] = burst_time[first + k + 1] - burst_time[first + k];
            total = total + interval[k];
        end
        $display("FIGURE %s %0.3f", name, total / INTERVALS);
        for (int k = first; k < first + INTERVALS; k++) begin
            step = (burst_record[k + 1] - burst_record[k] + RECORDS) % RECORDS;
            if (step != step_expected)
                fail($sformatf("%s: round %0d starts at record %0d, %0d after round %0d, not %0d", name, k + 1, burst_record[k + 1], step, k, step_expected));
            if (interval[k - first] < expected_ns - core_ns || interval[k - first] > expected_ns + core_ns)
                fail($sformatf("%s %0.3f between ticks %0d and %0d, expected %0d within one clk_core cycle (%0.3f ns)",
                               name, interval[k - first], k, k + 1, expected_ns, core_ns));
        end
    endtask

    logic [31:0] value;

    initial begin
        // both resets from time 0, then the registers alone
        repeat (6) @(posedge clk_cfg);
        rst_cfg_n <= 1'b1;
        repeat (2) @(posedge clk_cfg);
        register_read(TIMER_PRESCALER, value);
        $display("TIMER_PRESCALER reads %0d after reset", value);
        if (value > 32'hffff)
            stop("TIMER_PRESCALER reads out of range");

        // Every tick is made a period tick. It is written while the engine is in reset, because
        // the count of ticks since the last period tick restarts only there.
        register_write(INCREASE_PERIOD, 32'd1);

        // engine out of reset and its SRAMs clear
        @(posedge clk_cfg);
        rst_core_n <= 1'b1;
        running = 1'b1;
        begin
            automatic int cycles = 0;
            do begin
                @(posedge clk_core);
                cycles++;
                if (cycles > 2000)
                    stop("ing_ready did not rise within 2000 cycles of the engine reset");
            end while (ing_ready !== 1'b1);
        end

        // one setup for each record, four tags in every set
        for (int index = 0; index < RECORDS; index++) begin
            automatic int cycles = 0;
            automatic logic [55:0] tag = 56'h5a0000 + index / 256;
            automatic logic [7:0] set = index % 256;
            automatic logic [63:0] key = key_of(tag, set);
            if (mix(key) !== {tag, set})
                stop("key inversion does not match the mix");
            ing_valid <= 1'b1;
            ing_op <= 2'd1;
            ing_qp <= index;
            ing_key <= key;
            do begin
                @(posedge clk_core);
                cycles++;
                if (cycles > 100)
                    stop($sformatf("setup %0d was not accepted", index));
            end while (ing_ready !== 1'b1);
        end
        ing_valid <= 1'b0;
        for (int cycles = 0; cycles < 200 && setup_updates < RECORDS; cycles++)
            @(posedge clk_core);
        if (setup_updates != RECORDS || records_seen !== '1)
            stop($sformatf("%0d setups sent %0d flow updates to %0d records", RECORDS, setup_updates, $countones(records_seen)));
        if (bursts != 0)
            stop("the walker sent record updates before the first tick");

        // ticks at the reset value
        wait_tick(INTERVALS + 1);
        measure("tick_reset_ns", 0, value, expect_reset_ns);

        // The interval across the write is not measured, because the slots counted since the
        // last tick carry over into the new setting.
        register_write(TIMER_PRESCALER, written_prescaler);
        register_read(TIMER_PRESCALER, value);
        $display("TIMER_PRESCALER reads %0d after the write of %0d", value, written_prescaler);
        if (value != written_prescaler)
            fail("TIMER_PRESCALER does not read back the value written");
        wait_tick(2 * INTERVALS + 2);
        measure("tick_written_ns", INTERVALS + 1, value, expect_written_ns);

        // the last round completes too
        while (core_cycle - last_record_cycle <= QUIET_CYCLES)
            @(posedge clk_core);
        if (burst_size != RECORDS)
            fail($sformatf("the last round of the walker sent %0d record updates, not %0d", burst_size, RECORDS));

        if (failures == 0) begin
            $display("PASS tick at clk_core %0.3f ns: %0d ns at the reset value, %0d ns at %0d", core_ns, expect_reset_ns, expect_written_ns, written_prescaler);
            $finish;
        end else begin
            $display("FAIL %0d checks failed", failures);
            $fatal(1, "tick bench failed");
        end
    end

    initial begin
        #200000;
        stop("the run did not finish in 200 us");
    end

endmodule
