// ----------------------------------------------------------------------------
// gate_tb.sv  Clock gate outputs against the clk pad
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module gate_tb;

  yaffle_roc_tb bench ();

  int unsigned cells       = 0;
  int unsigned drain_cells = 0;
  int unsigned rises       = 0;
  int unsigned faults      = 0;
  int unsigned quiet_rises = 0;
  bit          quiet       = 0;

  // Train windows, from the end of the train_start pulse to train_end
  always @(negedge bench.train_start)
    quiet = 1;

  always @(posedge bench.train_end)
    quiet = 0;

  initial begin
    #(1.0);
    $display("GATES cells %0d drain %0d", cells, drain_cells);
  end

  final
    $display("GATES rises %0d faults %0d quiet_rises %0d", rises, faults, quiet_rises);

endmodule

module gate_check (
  input wire gated_clk
);

  bit drain_gate;

  // Registration
  initial begin
    string name;
    name = $sformatf("%m");
    drain_gate = 0;
    for (int i = 0; i + 12 <= name.len(); i++)
      if (name.substr(i, i + 11) == "u_gate_drain")
        drain_gate = 1;
    gate_tb.cells++;
    if (drain_gate)
      gate_tb.drain_cells++;
  end

  // The clock generator sets clk before any logic that follows it is
  // evaluated, so clk already holds its new level at the output's edge
  always @(posedge gated_clk) begin
    if ($realtime > 0) begin
      gate_tb.rises++;
      if (drain_gate && gate_tb.quiet)
        gate_tb.quiet_rises++;
      if (gate_tb.bench.clk !== 1'b1) begin
        gate_tb.faults++;
        $display("GATES FAULT %m rose at %.3f ns while clk is low at the pad", $realtime);
      end
    end
  end

  always @(negedge gated_clk) begin
    if ($realtime > 0 && gate_tb.bench.clk !== 1'b0) begin
      gate_tb.faults++;
      $display("GATES FAULT %m fell at %.3f ns while clk is high at the pad", $realtime);
    end
  end

endmodule

bind sg13g2_slgcp_1 gate_check u_gate_check (.gated_clk(GCLK));
