// ----------------------------------------------------------------------------
// roc_tb_link.sv  Front-end link driver for the testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module roc_tb_link (
  output logic       link_clk,
  output logic       link_frame,
  output logic [3:0] link_data
);

  // Clock source
  real         half_period = 10.0;
  real         phase       = 0.0;
  bit          running     = 0;

  // Sender state
  real         data_delay  = 4.5;
  bit          busy        = 0;
  bit          abort       = 0;
  realtime     frame_start = 0;
  realtime     frame_end   = 0;
  int unsigned words_sent  = 0;
  int unsigned frames_sent = 0;

  initial begin
    link_clk   = 1'b0;
    link_frame = 1'b0;
    link_data  = 4'h0;
  end

  // Free-running clock, stopped low
  realtime     clock_start = 0;

  always begin
    wait (running);
    #(phase);
    clock_start = $realtime;
    while (running) begin
      link_clk = 1'b1;
      #(half_period);
      link_clk = 1'b0;
      #(half_period);
    end
  end

  // Next nibble slot: data change 4.5 ns after an edge, sampled at the next
  task automatic next_slot();
    @(link_clk);
    #(data_delay);
  endtask

  task automatic drive_word(logic [31:0] word, bit first);
    for (int n = 7; n >= 0; n--) begin
      if (!(first && n == 7))
        next_slot();
      if (abort)
        return;
      link_frame = 1'b1;
      link_data  = word[4 * n +: 4];
    end
    words_sent++;
  endtask

  // Sends one frame. From word stall_at on, fill words are sent until
  // stall_until. Stray nibbles after the last word form an incomplete word.
  task automatic send(logic [31:0] words [$], int stall_at = -1, realtime stall_until = 0,
                      int stray_nibbles = 0);
    busy       = 1;
    abort      = 0;
    words_sent = 0;
    wait (running);
    // Eight clock periods with the strobe low before a frame
    while ($realtime < clock_start + 16 * half_period || clock_start == 0)
      @(negedge link_clk);
    // The first nibble must be sampled by a rising edge
    @(negedge link_clk);
    #(data_delay);
    frame_start = $realtime;
    foreach (words[i]) begin
      if (i == stall_at)
        while ($realtime < stall_until && !abort)
          drive_word(32'hFFFF_FFFF, i == 0 && words_sent == 0);
      drive_word(words[i], i == 0 && words_sent == 0);
      if (abort)
        break;
    end
    for (int n = 0; n < stray_nibbles && !abort; n++) begin
      next_slot();
      if (!abort)
        link_data = 4'(n + 5);
    end
    if (!abort)
      next_slot();
    link_frame = 1'b0;
    link_data  = 4'h0;
    frame_end  = $realtime;
    frames_sent++;
    // At least two nibbles low between frames
    if (!abort) begin
      next_slot();
      next_slot();
    end
    busy = 0;
  endtask

  // Drives the stopped clock by hand, one edge at a time
  function automatic void clock_level(bit level);
    if (!running)
      link_clk = level;
  endfunction

  // Ends a frame at once, as a front end does when the die is reset
  function automatic void stop_frame();
    if (busy)
      abort = 1;
    link_frame = 1'b0;
    link_data  = 4'h0;
  endfunction

endmodule
