module lp_duty_tb;

  dce_tb u_bench ();

  // gate enables and chip enables of the eight macros, back-pointer banks first
  wire [7:0] gate_enable = {
    u_bench.dut.u_table.ways[3].way3.u_way3.clock_enable,
    u_bench.dut.u_table.ways[2].way2.u_way2.clock_enable,
    u_bench.dut.u_table.ways[1].way1.u_way1.clock_enable,
    u_bench.dut.u_table.ways[0].way0.u_way0.clock_enable,
    u_bench.dut.u_bptr.banks[3].bank3.u_bank3.clock_enable,
    u_bench.dut.u_bptr.banks[2].bank2.u_bank2.clock_enable,
    u_bench.dut.u_bptr.banks[1].bank1.u_bank1.clock_enable,
    u_bench.dut.u_bptr.banks[0].bank0.u_bank0.clock_enable
  };

  wire [7:0] chip_enable = {
    u_bench.dut.u_table.ways[3].way3.u_way3.macro_enable,
    u_bench.dut.u_table.ways[2].way2.u_way2.macro_enable,
    u_bench.dut.u_table.ways[1].way1.u_way1.macro_enable,
    u_bench.dut.u_table.ways[0].way0.u_way0.macro_enable,
    u_bench.dut.u_bptr.banks[3].bank3.u_bank3.macro_enable,
    u_bench.dut.u_bptr.banks[2].bank2.u_bank2.macro_enable,
    u_bench.dut.u_bptr.banks[1].bank1.u_bank1.macro_enable,
    u_bench.dut.u_bptr.banks[0].bank0.u_bank0.macro_enable
  };

  longint cycles = 0;
  longint gate_cycles [8];
  longint enable_cycles [8];

  initial
    for (int i = 0; i < 8; i++) begin
      gate_cycles[i] = 0;
      enable_cycles[i] = 0;
    end

  // every clk_core edge of the run, the reset and the clear included
  always @(posedge u_bench.clk_core) begin
    cycles++;
    for (int i = 0; i < 8; i++) begin
      if (gate_enable[i] === 1'b1)
        gate_cycles[i]++;
      if (chip_enable[i] === 1'b1)
        enable_cycles[i]++;
    end
  end

  final begin
    if (cycles == 0)
      $error("no clk_core edge counted");
    $display("FIGURE duty_cycles %0d", cycles);
    for (int i = 0; i < 8; i++)
      $display("FIGURE duty_%s%0d chip_enable %0.1f %% gate %0.1f %%", (i < 4) ? "bank" : "way", i % 4,
               100.0 * enable_cycles[i] / cycles, 100.0 * gate_cycles[i] / cycles);
  end

endmodule
