module dce_ingress_queue #(
    parameter INGRESS_DEPTH = 16
) (
    input clock,
    input reset,
    input test_enable,
    input accept_enable,
    input in_valid,
    output in_ready,
    input [1:0] in_op,
    input [11:0] in_qp,
    input [63:0] in_key,
    input in_ecn,
    input in_cnp,
    input in_rtt_valid,
    input [8:0] in_rtt_sample,
    output head_valid,
    output head_new,
    output [1:0] head_op,
    output [11:0] head_qp,
    output [63:0] head_key,
    output head_ecn,
    output head_cnp,
    output head_rtt_valid,
    output [8:0] head_rtt_sample,
    input pop
);

    localparam ENTRY_WIDTH = 90;
    localparam POINTER_WIDTH = (INGRESS_DEPTH > 16) ? 5 : (INGRESS_DEPTH > 8) ? 4 : 3;
    localparam COUNT_WIDTH = (INGRESS_DEPTH > 15) ? 5 : 4;
    localparam [POINTER_WIDTH-1:0] LAST = INGRESS_DEPTH[POINTER_WIDTH-1:0] - 1'b1;
    localparam [POINTER_WIDTH-1:0] POINTER_STEP = 1;
    localparam [POINTER_WIDTH-1:0] SECOND = 1;
    localparam [COUNT_WIDTH-1:0] COUNT_STEP = 1;
    localparam [COUNT_WIDTH-1:0] FULL = INGRESS_DEPTH[COUNT_WIDTH-1:0];

    reg ready;
    reg occupied;
    reg fresh;
    reg [COUNT_WIDTH-1:0] count;
    reg [POINTER_WIDTH-1:0] write_pointer;
    reg [POINTER_WIDTH-1:0] follow_pointer;
    reg [COUNT_WIDTH-1:0] count_next;

    wire push = in_valid & ready;
    wire head_from_input = push & (count_next == COUNT_STEP);

    // occupancy after this edge
    always @(*) begin
        case ({push, pop})
            2'b10: count_next = count + COUNT_STEP;
            2'b01: count_next = count - COUNT_STEP;
            default: count_next = count;
        endcase
    end

    // Ready is registered for the west port budget. It is raised only when the entry it offers is
    // free whether or not the head leaves at the next edge, so a full queue takes one command in
    // the cycle after each pop and loses no slot.
    always @(posedge clock) begin
        if (reset) begin
            ready <= 1'b0;
            occupied <= 1'b0;
            fresh <= 1'b0;
            count <= {COUNT_WIDTH{1'b0}};
        end else begin
            ready <= accept_enable & (count_next != FULL);
            occupied <= (count_next != {COUNT_WIDTH{1'b0}});
            fresh <= head_from_input;
            count <= count_next;
        end
    end

    // pointers
    always @(posedge clock) begin
        if (reset)
            write_pointer <= {POINTER_WIDTH{1'b0}};
        else if (push)
            write_pointer <= (write_pointer == LAST) ? {POINTER_WIDTH{1'b0}} : write_pointer + POINTER_STEP;
    end

    // the entry behind the head, which becomes the head at a pop
    always @(posedge clock) begin
        if (reset)
            follow_pointer <= SECOND;
        else if (pop)
            follow_pointer <= (follow_pointer == LAST) ? {POINTER_WIDTH{1'b0}} : follow_pointer + POINTER_STEP;
    end

    // entries
    wire [ENTRY_WIDTH-1:0] in_entry = {in_op, in_qp, in_key, in_ecn, in_cnp, in_rtt_valid, in_rtt_sample};
    wire [ENTRY_WIDTH-1:0] entry_word [0:INGRESS_DEPTH-1];

    genvar index;

    generate
        for (index = 0; index < INGRESS_DEPTH; index = index + 1) begin : entry
            localparam [POINTER_WIDTH-1:0] SLOT = index[POINTER_WIDTH-1:0];
            wire entry_clock;
            reg [ENTRY_WIDTH-1:0] data;

            dce_clock_gate u_gate (
                .clock(clock),
                .enable((push & (write_pointer == SLOT)) | reset),
                .test_enable(test_enable),
                .gated_clock(entry_clock)
            );

            always @(posedge entry_clock) begin
                data <= in_entry;
            end

            assign entry_word[index] = data;
        end
    endgenerate

    // head register
    // The head is kept as a copy of its entry, so that the issue register is loaded from flip-flops
    // and the entry multiplexer has the whole cycle. A command that arrives at an empty head goes
    // straight in.
    reg [ENTRY_WIDTH-1:0] head;
    wire head_clock;

    dce_clock_gate u_head_gate (
        .clock(clock),
        .enable(pop | (push & ~occupied) | reset),
        .test_enable(test_enable),
        .gated_clock(head_clock)
    );

    always @(posedge head_clock) begin
        head <= head_from_input ? in_entry : entry_word[follow_pointer];
    end

    assign in_ready = ready;
    assign head_valid = occupied;
    assign head_new = fresh;
    assign {head_op, head_qp, head_key, head_ecn, head_cnp, head_rtt_valid, head_rtt_sample} = head;

endmodule
