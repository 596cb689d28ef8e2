// ----------------------------------------------------------------------------
// roc_tb_olink.sv  Output link receiver and frame checker
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module roc_tb_olink (
  input logic       clk,
  input logic       rst_n,
  input logic       olink_clk,
  input logic       olink_frame,
  input logic [7:0] olink_data
);

  import roc_model::*;
  import roc_tb_pkg::*;

  bit           check  = 0;
  real          period = 10.0;

  roc_tb_expect expected [4][$];
  int unsigned  frames_checked [4];
  int unsigned  frames_total = 0;
  int unsigned  records_total = 0;
  int unsigned  words_total = 0;
  realtime      last_frame_time = 0;

  // Range of DROP_CLUSTER over the accumulator counts that the frames allow
  int unsigned  cluster_low     = 0;
  int unsigned  cluster_high    = 0;
  bit           cluster_unknown = 0;

  // Last frame of each lane: its trailer, the accumulator count of the
  // alternative that it matched first, and how many alternatives matched
  logic [31:0]  last_trailer [4];
  int unsigned  matched_count [4];
  int unsigned  matched_alternatives [4];

  // Receiver state
  int unsigned  cycle = 0;
  logic [31:0]  word;
  bit           mark_header;
  bit           mark_crc;
  bit           in_frame = 0;
  logic [31:0]  frame_words [$];

  // Bus value before the current time step
  logic [8:0]   bus_now    = '0;
  logic [8:0]   bus_before = '0;
  realtime      bus_time   = 0;
  realtime      clock_time = -1.0;
  realtime      reset_time = 0;

  initial
    foreach (frames_checked[f])
      frames_checked[f] = 0;

  always @(olink_frame, olink_data) begin
    if ($realtime != bus_time)
      bus_before = bus_now;
    bus_now  = {olink_frame, olink_data};
    bus_time = $realtime;
  end

  always @(rst_n)
    reset_time = $realtime;

  // ==========================================================================
  // Words and frames
  // ==========================================================================

  function automatic void flush();
    cycle    = 0;
    in_frame = 0;
    frame_words.delete();
  endfunction

  function automatic void clear_expected();
    foreach (expected[f])
      expected[f].delete();
  endfunction

  function automatic int unsigned pending();
    int unsigned count;
    count = 0;
    foreach (expected[f])
      count += expected[f].size();
    return count;
  endfunction

  function automatic void push(int unsigned lane, roc_tb_expect item);
    expected[lane].push_back(item);
  endfunction

  function automatic void clear_cluster_count();
    cluster_low     = 0;
    cluster_high    = 0;
    cluster_unknown = 0;
  endfunction

  // Every alternative from the first match on that also matches widens the
  // range. A frame cut by a lane reset drops an unknown part of its runs.
  function automatic void count_clusters(roc_tb_expect item, int unsigned first);
    int unsigned low;
    int unsigned high;
    if (item.lane_reset) begin
      if (item.alternatives[first].drop_cluster != 0)
        cluster_unknown = 1;
      return;
    end
    low  = item.alternatives[first].drop_cluster;
    high = low;
    for (int b = int'(first) + 1; b < item.alternatives.size(); b++)
      if (compare_frame(item.alternatives[b], frame_words, 0) == "") begin
        if (item.alternatives[b].drop_cluster < low)
          low = item.alternatives[b].drop_cluster;
        if (item.alternatives[b].drop_cluster > high)
          high = item.alternatives[b].drop_cluster;
      end
    cluster_low  += low;
    cluster_high += high;
  endfunction

  function automatic void check_frame();
    int unsigned  lane;
    roc_tb_expect item;
    string        message;
    string        first_message;
    logic [47:0]  records [$];

    frames_total++;
    last_frame_time = $realtime;
    lane = frame_words[0][27:26];
    if (expected[lane].size() == 0) begin
      fail($sformatf("unexpected output frame of front end %0d, header %08h trailer %08h",
                     lane, frame_words[0], frame_words[frame_words.size() - 2]));
      return;
    end
    item = expected[lane].pop_front();
    first_message = "";
    foreach (item.alternatives[a]) begin
      message = compare_frame(item.alternatives[a], frame_words, item.lane_reset);
      if (message == "") begin
        frames_checked[lane]++;
        last_trailer[lane]         = frame_words[frame_words.size() - 2];
        matched_count[lane]        = item.alternatives[a].acc_count;
        matched_alternatives[lane] = 1;
        for (int b = a + 1; b < item.alternatives.size(); b++)
          if (compare_frame(item.alternatives[b], frame_words, item.lane_reset) == "")
            matched_alternatives[lane]++;
        count_clusters(item, a);
        message = unpack_frame(frame_words, records);
        records_total += records.size();
        note($sformatf("frame %s: front end %0d, %0d words, %0d records, trailer %08h%s",
                       item.name, lane, frame_words.size(), records.size(),
                       frame_words[frame_words.size() - 2],
                       item.alternatives.size() > 1 ?
                         $sformatf(", as with %0d accumulators",
                                   item.alternatives[a].acc_count) : ""));
        return;
      end
      if (a == 0)
        first_message = message;
    end
    fail($sformatf("frame %s of front end %0d: %s (header %08h, trailer %08h, %0d words)",
                   item.name, lane, first_message, frame_words[0],
                   frame_words[frame_words.size() - 2], frame_words.size()));
  endfunction

  function automatic void take_word();
    words_total++;
    if (mark_header) begin
      if (mark_crc)
        fail($sformatf("word %08h marked as header and CRC word", word));
      if (in_frame)
        fail($sformatf("header %08h inside a frame of %0d words", word, frame_words.size()));
      if (word[31:28] != 4'b1010)
        fail($sformatf("header word %08h does not start with 1010", word));
      frame_words.delete();
      frame_words.push_back(word);
      in_frame = 1;
      return;
    end
    if (!in_frame) begin
      fail($sformatf("word %08h outside a frame", word));
      return;
    end
    frame_words.push_back(word);
    if (mark_crc) begin
      in_frame = 0;
      check_frame();
      frame_words.delete();
    end
  endfunction

  // Sampled on the rising edge of the forwarded clock
  always @(posedge olink_clk) begin
    logic [8:0] bus;
    bus = (bus_time == $realtime) ? bus_before : bus_now;
    if (check && rst_n && bus_time < $realtime && bus_time > $realtime - 4.5)
      fail($sformatf("olink changed %.2f ns before the rising edge of olink_clk",
                     $realtime - bus_time));
    if (clock_time >= 0 && check && rst_n && $realtime - reset_time > 5 * period &&
        ($realtime - clock_time > 1.01 * period || $realtime - clock_time < 0.99 * period))
      fail($sformatf("olink_clk period %.3f ns", $realtime - clock_time));
    clock_time = $realtime;
    if (!check || !rst_n) begin
      flush();
    end else begin
      case (cycle)
        0: begin
          if (bus[8]) begin
            word[31:24] = bus[7:0];
            cycle       = 1;
          end else if (bus[7:0] != 8'h00) begin
            fail($sformatf("olink_data %02h while the link idles", bus[7:0]));
          end
        end
        1: begin
          word[23:16] = bus[7:0];
          mark_header = bus[8];
          cycle       = 2;
        end
        2: begin
          word[15:8] = bus[7:0];
          mark_crc   = bus[8];
          cycle      = 3;
        end
        default: begin
          word[7:0] = bus[7:0];
          cycle     = 0;
          if (bus[8])
            fail($sformatf("olink_frame high in the fourth cycle of word %08h", word));
          take_word();
        end
      endcase
    end
  end

  // Idle during reset, and a running clock out of reset
  always @(posedge clk) begin
    if (check && !rst_n && $realtime - reset_time > 3 * period &&
        (olink_frame !== 1'b0 || olink_data !== 8'h00))
      fail($sformatf("olink not idle during reset: frame %b data %02h", olink_frame, olink_data));
    if (check && rst_n && $realtime - reset_time > 10 * period &&
        $realtime - clock_time > 1.5 * period)
      fail("olink_clk stopped while the die is out of reset");
  end

endmodule
