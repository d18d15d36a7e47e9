module dce_reset (
    input clk_core,
    input clk_cfg,
    input rst_core_n,
    input rst_cfg_n,
    output cfg_reset,
    output cfg_reset_pin,
    output core_reset_early,
    output core_reset
);

    reg cfg_capture;
    reg core_capture;
    reg core_stage;

    // capture at the pins
    always @(posedge clk_cfg) begin
        cfg_capture <= ~rst_cfg_n;
        core_capture <= ~rst_core_n;
    end

    // The engine reset crosses to clk_core here as a full clk_core cycle path, because the
    // 1.0 ns input delay leaves too little of that cycle for a direct capture.
    always @(posedge clk_core) begin
        core_stage <= core_capture;
    end

    assign cfg_reset = cfg_capture;
    assign cfg_reset_pin = ~rst_cfg_n;
    assign core_reset_early = core_capture;
    assign core_reset = core_stage;

endmodule
