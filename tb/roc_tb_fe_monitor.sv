// ----------------------------------------------------------------------------
// roc_tb_fe_monitor.sv  Front-end control checks at the pins
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module roc_tb_fe_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       launch,
  input logic [5:0] controls
);

  import roc_tb_pkg::*;

  localparam int unsigned ANALOG     = 0;
  localparam int unsigned DIGITAL    = 1;
  localparam int unsigned SHUTTER    = 2;
  localparam int unsigned TIME_RESET = 3;
  localparam int unsigned DRAIN      = 4;
  localparam int unsigned INJECT     = 5;

  bit          check         = 0;
  real         period        = 10.0;
  bit          power_pulsing = 1;
  int unsigned control_order [6] = '{DRAIN, ANALOG, DIGITAL, SHUTTER, TIME_RESET, INJECT};
  string       names [6] = '{"fe_pwr_analog", "fe_pwr_digital", "fe_shutter", "fe_time_reset",
                             "fe_drain", "fe_inject"};

  // Expected changes
  bit          pending [6];
  bit          pending_level [6];
  realtime     deadline [6];
  bit          pulse [6];
  realtime     rise_time [6];
  int unsigned pulses [6];
  realtime     last_rise [6];
  realtime     last_fall [6];

  // Launch edges
  bit          launch_sampled = 0;
  bit          edge_launch    = 0;
  realtime     edge_time      = 0;
  realtime     change_times [$];
  logic [5:0]  previous;

  initial begin
    previous = '0;
    foreach (pending[i]) begin
      pending[i]   = 0;
      pulse[i]     = 0;
      pulses[i]    = 0;
      rise_time[i] = 0;
      deadline[i]  = 0;
      last_rise[i] = 0;
      last_fall[i] = 0;
    end
  end

  function automatic void clear();
    foreach (pending[i]) begin
      pending[i] = 0;
      pulse[i]   = 0;
    end
    change_times.delete();
  endfunction

  // A level change allowed from now until within_ns from now
  function automatic void expect_level(int unsigned index, bit level, real within_ns);
    pending[index]       = 1;
    pending_level[index] = level;
    deadline[index]      = $realtime + within_ns;
    pulse[index]         = 0;
  endfunction

  // A single pulse of two core periods
  function automatic void expect_pulse(int unsigned index, real within_ns);
    expect_level(index, 1, within_ns);
    pulse[index] = 1;
  endfunction

  function automatic bit idle(int unsigned index);
    return !pending[index];
  endfunction

  // scan_out[2] is taken at the falling clock edge, half a period before the
  // rising edge that it marks, to stay clear of the edge.
  always @(negedge clk) begin
    launch_sampled = launch;
    // Launch rule for the changes seen since the last falling edge
    foreach (change_times[i])
      if (check && rst_n) begin
        if (!edge_launch || change_times[i] < edge_time || change_times[i] > edge_time + 12.0)
          fail($sformatf("front-end control changed at %.1f ns, %.1f ns after a clk edge with scan_out[2] %s",
                         change_times[i], change_times[i] - edge_time,
                         edge_launch ? "high" : "low"));
      end
    change_times.delete();
  end

  always @(posedge clk) begin
    edge_launch = launch_sampled;
    edge_time   = $realtime;
    if (check && rst_n)
      foreach (pending[i])
        if (pending[i] && $realtime > deadline[i]) begin
          fail($sformatf("%s did not go %s in time", names[i], pending_level[i] ? "high" : "low"));
          pending[i] = 0;
        end
  end

  always @(controls) begin
    if (!check || !rst_n) begin
      previous = controls;
    end else begin
      change_times.push_back($realtime);
      foreach (control_order[k]) begin
        int unsigned i;
        i = control_order[k];
        if (controls[i] === previous[i])
          continue;
        if (controls[i])
          last_rise[i] = $realtime;
        else
          last_fall[i] = $realtime;
        if (pending[i] && pending_level[i] == controls[i]) begin
          pending[i] = 0;
          if (pulse[i]) begin
            // The pulse must end after exactly two core periods
            expect_level(i, 0, 2.0 * period + 0.01);
            rise_time[i] = $realtime;
          end else if (!controls[i] && rise_time[i] > 0 && (i == TIME_RESET || i == INJECT)) begin
            if ($realtime - rise_time[i] < 2.0 * period - 0.01)
              fail($sformatf("%s pulse of %.1f ns", names[i], $realtime - rise_time[i]));
            pulses[i]++;
            rise_time[i] = 0;
          end
          if (i == DRAIN && !controls[i] && power_pulsing && previous[DIGITAL])
            expect_level(DIGITAL, 0, 4.0 * period);
        end else begin
          fail($sformatf("%s went %s unexpectedly", names[i], controls[i] ? "high" : "low"));
        end
      end
      previous = controls;
    end
  end

endmodule
