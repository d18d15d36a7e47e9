module dce_bptr (
    input clock,
    input reset,
    input test_enable,
    input scan_mode,
    input clear_active,
    input [7:0] clear_address,
    input pick_token,
    input base_token,
    input write_token,
    input write_cycle,
    input read_enable,
    input [9:0] read_word,
    input [11:0] issue_qp,
    input match_entry_write,
    input [11:0] match_qp,
    input [15:0] match_entry,
    output [15:0] picked_entry
);

    reg write_q;
    reg [9:0] write_word_q;
    reg [63:0] write_data_q;

    wire write_now = write_cycle & write_q;

    // banks
    wire [63:0] read_data [0:3];

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : banks
            wire bank_read = read_enable & (read_word[9:8] == bank);
            wire bank_write = write_now & (write_word_q[9:8] == bank);
            wire chip_enable = bank_read | bank_write | clear_active;
            wire write_enable = bank_write | clear_active;
            wire [7:0] address = clear_active ? clear_address : (bank_write ? write_word_q[7:0] : read_word[7:0]);
            wire [63:0] data = clear_active ? 64'd0 : write_data_q;

            if (bank == 0) begin : bank0
                dce_sram_256x64 u_bank0 (
                    .clock(clock),
                    .scan_mode(scan_mode),
                    .chip_enable(chip_enable),
                    .write_enable(write_enable),
                    .address(address),
                    .write_data(data),
                    .read_data(read_data[bank])
                );
            end else if (bank == 1) begin : bank1
                dce_sram_256x64 u_bank1 (
                    .clock(clock),
                    .scan_mode(scan_mode),
                    .chip_enable(chip_enable),
                    .write_enable(write_enable),
                    .address(address),
                    .write_data(data),
                    .read_data(read_data[bank])
                );
            end else if (bank == 2) begin : bank2
                dce_sram_256x64 u_bank2 (
                    .clock(clock),
                    .scan_mode(scan_mode),
                    .chip_enable(chip_enable),
                    .write_enable(write_enable),
                    .address(address),
                    .write_data(data),
                    .read_data(read_data[bank])
                );
            end else begin : bank3
                dce_sram_256x64 u_bank3 (
                    .clock(clock),
                    .scan_mode(scan_mode),
                    .chip_enable(chip_enable),
                    .write_enable(write_enable),
                    .address(address),
                    .write_data(data),
                    .read_data(read_data[bank])
                );
            end
        end
    endgenerate

    // pick, with the word written two slots ahead forwarded
    wire forward_pick = write_now & (write_word_q == issue_qp[11:2]);
    wire [63:0] picked_word = forward_pick ? write_data_q : read_data[issue_qp[11:10]];

    assign picked_entry = picked_word[16 * issue_qp[1:0] +: 16];

    reg [63:0] picked_word_q;
    reg [9:0] picked_word_address_q;

    wire pick_clock;

    dce_clock_gate u_pick_gate (
        .clock(clock),
        .enable(pick_token | reset),
        .test_enable(test_enable),
        .gated_clock(pick_clock)
    );

    always @(posedge pick_clock) begin
        picked_word_q <= picked_word;
        picked_word_address_q <= issue_qp[11:2];
    end

    // merge base at the match, with the word written one slot ahead
    wire forward_merge = write_now & (write_word_q == picked_word_address_q);
    reg [63:0] base_word_q;

    wire base_clock;

    dce_clock_gate u_base_gate (
        .clock(clock),
        .enable(base_token | reset),
        .test_enable(test_enable),
        .gated_clock(base_clock)
    );

    always @(posedge base_clock) begin
        base_word_q <= forward_merge ? write_data_q : picked_word_q;
    end

    // write register, loaded at I+4 for the write at I+5
    wire [63:0] entry_mask = {48'd0, 16'hffff} << (16 * match_qp[1:0]);
    wire [63:0] entry_value = {48'd0, match_entry} << (16 * match_qp[1:0]);

    wire write_clock;

    dce_clock_gate u_write_gate (
        .clock(clock),
        .enable(write_token | reset),
        .test_enable(test_enable),
        .gated_clock(write_clock)
    );

    always @(posedge write_clock) begin
        if (reset)
            write_q <= 1'b0;
        else
            write_q <= match_entry_write;
    end

    always @(posedge write_clock) begin
        write_word_q <= match_qp[11:2];
        write_data_q <= (base_word_q & ~entry_mask) | entry_value;
    end

endmodule
