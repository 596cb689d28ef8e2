// ----------------------------------------------------------------------------
// roc_pulse_ctrl.sv  Train sequencing and front-end controls
// ----------------------------------------------------------------------------

module roc_pulse_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic fe_clk,
  input  logic fe_enable,

  input  logic train_pre,
  input  logic train_start,
  input  logic train_end,

  input  logic power_pulsing,
  input  logic inject,
  input  logic drain_active,
  input  logic drain_end,
  output logic train_end_event,
  output logic shutter,

  output logic fe_pwr_analog,
  output logic fe_pwr_digital,
  output logic fe_shutter,
  output logic fe_time_reset,
  output logic fe_drain,
  output logic fe_inject
);

  // Train input synchronisers
  logic [2:0] train_synced;
  logic [2:0] train_last;
  logic [2:0] train_rise;

  roc_sync #(
    .WIDTH (3)
  ) u_sync_train (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({train_end, train_start, train_pre}),
    .q     (train_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train_last <= '0;
    end else begin
      train_last <= train_synced;
    end
  end

  assign train_rise = train_synced & ~train_last;

  // Events
  // A train end during a drain still closes the shutter, but starts no
  // drain and leaves the analog power as it is.
  logic pre_event;
  logic start_event;
  logic end_event;

  assign pre_event       = train_rise[0];
  assign start_event     = train_rise[1];
  assign end_event       = train_rise[2];
  assign train_end_event = end_event & ~drain_active;

  // Control state on the core clock
  // Levels follow the events at once. The fe_clk registers copy them at the
  // next fe_clk edge, so an event is never lost between two fe_clk edges.
  logic analog_state;
  logic digital_state;
  logic time_reset_pending;
  logic inject_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      analog_state  <= 1'b0;
      digital_state <= 1'b0;
      shutter       <= 1'b0;
    end else begin
      if (pre_event) begin
        analog_state  <= 1'b1;
        digital_state <= 1'b1;
      end else begin
        if (train_end_event && power_pulsing) begin
          analog_state <= 1'b0;
        end
        if (drain_end && power_pulsing) begin
          digital_state <= 1'b0;
        end
      end

      if (start_event) begin
        shutter <= 1'b1;
      end else if (end_event) begin
        shutter <= 1'b0;
      end
    end
  end

  // Pulse requests
  // A request is cleared at the edge that launches it on fe_clk, which gives
  // a pulse of exactly one fe_clk period.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_reset_pending <= 1'b0;
      inject_pending     <= 1'b0;
    end else begin
      if (start_event) begin
        time_reset_pending <= 1'b1;
      end else if (fe_enable) begin
        time_reset_pending <= 1'b0;
      end

      if (inject) begin
        inject_pending <= 1'b1;
      end else if (fe_enable) begin
        inject_pending <= 1'b0;
      end
    end
  end

  // Front-end control registers
  always_ff @(posedge fe_clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_pwr_analog  <= 1'b0;
      fe_pwr_digital <= 1'b0;
      fe_shutter     <= 1'b0;
      fe_time_reset  <= 1'b0;
      fe_drain       <= 1'b0;
      fe_inject      <= 1'b0;
    end else begin
      fe_pwr_analog  <= analog_state;
      fe_pwr_digital <= digital_state;
      fe_shutter     <= shutter;
      fe_time_reset  <= time_reset_pending;
      fe_drain       <= drain_active;
      fe_inject      <= inject_pending;
    end
  end

endmodule
