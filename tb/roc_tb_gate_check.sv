// ----------------------------------------------------------------------------
// roc_tb_gate_check.sv  Clock gate output against the clk pad
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module roc_tb_gate_check (
  input wire gated_clk
);

  import roc_tb_pkg::*;

  bit drain_gate;

  // Registration
  initial begin
    drain_gate = has_text($sformatf("%m"), "u_gate_drain");
    gate_cells++;
    if (drain_gate)
      drain_gates++;
  end

  // The output may rise only in the time step in which clk rises at the pad,
  // and fall only in the one in which it falls. The clock generator sets
  // pad_clk and pad_edge before any logic that follows clk is evaluated.
  always @(posedge gated_clk) begin
    if ($realtime > 0) begin
      gate_rises++;
      if (drain_gate && drain_quiet)
        quiet_rises++;
      if (pad_clk !== 1'b1 || pad_edge != $realtime) begin
        gate_fault($sformatf("clock gate %m rose with clk at the pad %b since %.3f ns",
                             pad_clk, pad_edge));
        $error("clock gate output rose without a rising edge of clk at the pad");
      end
    end
  end

  always @(negedge gated_clk) begin
    if ($realtime > 0 && (pad_clk !== 1'b0 || pad_edge != $realtime)) begin
      gate_fault($sformatf("clock gate %m fell with clk at the pad %b since %.3f ns",
                           pad_clk, pad_edge));
      $error("clock gate output high after clk fell at the pad");
    end
  end

endmodule

bind sg13g2_slgcp_1 roc_tb_gate_check u_gate_check (.gated_clk(GCLK));
