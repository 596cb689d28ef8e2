// ----------------------------------------------------------------------------
// roc_model.sv  Reference model of the Yaffle-ROC data path
// ----------------------------------------------------------------------------

package roc_model;

  localparam int unsigned BUFFER_WORDS = 512;
  localparam int unsigned ROWS         = 128;
  localparam int unsigned COLUMN_HITS  = 128;

  // Output trailer flags
  localparam int unsigned FLAG_OVERFLOW  = 25;
  localparam int unsigned FLAG_LANERESET = 23;
  localparam int unsigned FLAG_TRUNCATED = 20;

  localparam logic [47:0] SKIP_RECORD = {4'hF, 44'h0};

  // ==========================================================================
  // Calibration memories
  // ==========================================================================

  class roc_memories;
    logic [63:0] class_words [4][1024];
    logic [63:0] charge_words [256];

    function new();
      fill_all(64'h0);
    endfunction

    function void fill_all(logic [63:0] value);
      for (int f = 0; f < 4; f++)
        for (int a = 0; a < 1024; a++)
          class_words[f][a] = value;
      for (int a = 0; a < 256; a++)
        charge_words[a] = value;
    endfunction

    // select 0 to 3: class memory of that front end; 4: charge table
    function void fill(int unsigned select, logic [63:0] value);
      if (select < 4)
        for (int a = 0; a < 1024; a++)
          class_words[select][a] = value;
      else if (select == 4)
        for (int a = 0; a < 256; a++)
          charge_words[a] = value;
    endfunction

    function void write(int unsigned select, int unsigned address, logic [63:0] value);
      if (select < 4 && address < 1024)
        class_words[select][address] = value;
      else if (select == 4 && address < 256)
        charge_words[address] = value;
    endfunction

    function logic [63:0] read(int unsigned select, int unsigned address);
      if (select < 4 && address < 1024)
        return class_words[select][address];
      if (select == 4 && address < 256)
        return charge_words[address];
      return 64'h0;
    endfunction

    function logic [3:0] pixel_class(int unsigned lane, int unsigned column, int unsigned row);
      logic [63:0] word;
      word = class_words[lane][{column[6:0], row[6:4]}];
      return word[4 * row[3:0] +: 4];
    endfunction

    function logic [15:0] charge(int unsigned lane, int unsigned column, int unsigned row,
                                 int unsigned tot);
      logic [3:0]  pixel;
      logic [63:0] word;
      pixel = pixel_class(lane, column, row);
      word  = charge_words[{pixel, tot[3:0]}];
      return word[16 * lane +: 16];
    endfunction
  endclass

  // ==========================================================================
  // Link frame as sent by a front end
  // ==========================================================================

  class roc_link_frame;
    int unsigned lane;
    logic [31:0] words [$];
    // Link words that arrived before the time-out closed the frame, or -1
    // when the frame was not closed by the time-out.
    int          timeout_words;
    // Hit-buffer entries free when the frame starts
    int unsigned free_entries;

    function new(int unsigned lane = 0);
      this.lane          = lane;
      this.timeout_words = -1;
      this.free_entries  = BUFFER_WORDS;
    endfunction
  endclass

  // ==========================================================================
  // Expected output frame
  // ==========================================================================

  class roc_frame_result;
    int unsigned lane;
    logic [31:0] words [$];
    logic [47:0] records [$];
    // Record closed in a step of its own number; records of one step share
    // their last column and may leave in any order.
    int unsigned step [$];
    // Time field left open by a tie between merged clusters
    bit          time_open [$];
    logic [15:0] frame_id;
    logic [31:0] header;
    logic [31:0] trailer;
    int unsigned drop_order;
    int unsigned drop_cluster;
    int unsigned drop_overflow;
    int unsigned max_open;
    int unsigned hit_count;
    int unsigned acc_count;
  endclass

  // ==========================================================================
  // CRC-16/CCITT-FALSE
  // ==========================================================================

  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++)
      value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
    return value;
  endfunction

  function automatic logic [15:0] crc16_word(logic [15:0] crc, logic [31:0] word);
    logic [15:0] value;
    value = crc;
    for (int i = 3; i >= 0; i--)
      value = crc16_byte(value, word[8 * i +: 8]);
    return value;
  endfunction

  function automatic logic [15:0] crc16_words(logic [31:0] words [$]);
    logic [15:0] value;
    value = 16'hFFFF;
    foreach (words[i])
      value = crc16_word(value, words[i]);
    return value;
  endfunction

  // ==========================================================================
  // Receiver
  // ==========================================================================

  // Returns the words that the receiver stores in the hit buffer. A stored
  // trailer is added unless the time-out closed the frame first.
  function automatic void receive(roc_link_frame frame, output logic [31:0] stored [$],
                                  output bit complete);
    int unsigned entries;
    int unsigned dropped;
    bit          overflow;
    int          limit;
    logic [31:0] word;

    stored.delete();
    complete = 0;
    entries  = 0;
    dropped  = 0;
    overflow = 0;
    limit    = frame.timeout_words < 0 ? frame.words.size() : frame.timeout_words;
    if (limit > frame.words.size())
      limit = frame.words.size();

    for (int i = 0; i < limit; i++) begin
      word = frame.words[i];
      if (word[31:30] == 2'b11)
        continue;
      if (word[31:30] == 2'b10) begin
        word[29:28] = 2'b00;
        if (overflow)
          word = {2'b10, 1'b1, 1'b0, 12'h000, dropped > 65535 ? 16'hFFFF : dropped[15:0]};
        stored.push_back(word);
        complete = 1;
        return;
      end
      // Keep the last entry for the trailer
      if (entries + 1 >= frame.free_entries) begin
        if (word[31:30] == 2'b00) begin
          dropped++;
          overflow = 1;
        end
        continue;
      end
      stored.push_back(word);
      entries++;
    end

    // Frame ended on the link without a trailer
    if (frame.timeout_words < 0) begin
      stored.push_back({2'b10, overflow, 1'b1, 12'h000, dropped > 65535 ? 16'hFFFF : dropped[15:0]});
      complete = 1;
    end
  endfunction

  // ==========================================================================
  // Record fields
  // ==========================================================================

  function automatic logic [47:0] make_record(int unsigned dcol, longint q_sum, longint row_sum,
                                               longint column_sum, int unsigned last_column,
                                               int unsigned hits, logic [9:0] time_value);
    logic [9:0]  row;
    logic [7:0]  column_offset;
    logic [11:0] charge;
    logic [3:0]  size;
    longint      offset;

    if (q_sum == 0) begin
      row           = 10'd1023;
      column_offset = 8'd255;
    end else begin
      row    = 10'((8 * row_sum) / q_sum);
      offset = 8 * longint'(last_column) - (8 * column_sum) / q_sum;
      column_offset = offset > 255 ? 8'd255 : 8'(offset);
    end
    charge = (q_sum / 16) > 4095 ? 12'd4095 : 12'(q_sum / 16);
    size   = hits > 15 ? 4'd15 : 4'(hits);
    return {4'(dcol), row, column_offset, charge, size, time_value};
  endfunction

  // ==========================================================================
  // Clustering state of one frame
  // ==========================================================================

  class roc_clusterer;
    roc_frame_result result;
    int unsigned     acc_count;

    bit          is_open [];
    longint      q_sum [];
    longint      row_sum [];
    longint      column_sum [];
    int unsigned hits [];
    int unsigned last_column [];
    longint      max_charge [];
    logic [9:0]  max_time [];
    bit          max_time_open [];
    // Merged away in the previous column, so not yet free
    bit          merged_away [];

    // Labels of the previous column: -1 empty, -2 dropped pixel
    int          previous_label [ROWS];
    int          previous_column;
    int unsigned reference_column;
    int unsigned step_number;
    bit          flag_cluster;

    function new(roc_frame_result result, int unsigned acc_count);
      this.result      = result;
      this.acc_count   = acc_count;
      is_open          = new[acc_count];
      q_sum            = new[acc_count];
      row_sum          = new[acc_count];
      column_sum       = new[acc_count];
      hits             = new[acc_count];
      last_column      = new[acc_count];
      max_charge       = new[acc_count];
      max_time         = new[acc_count];
      max_time_open    = new[acc_count];
      merged_away      = new[acc_count];
      foreach (is_open[a]) begin
        is_open[a]     = 0;
        merged_away[a] = 0;
      end
      foreach (previous_label[r])
        previous_label[r] = -1;
      previous_column  = -2;
      reference_column = 0;
      step_number      = 0;
      flag_cluster     = 0;
    endfunction

    function int find_label(int parent [], int a);
      int value;
      value = a;
      while (parent[value] != value)
        value = parent[value];
      return value;
    endfunction

    // Records of the clusters that close together, in accumulator order
    function void emit_step(bit closing []);
      bit first_record;
      bit any_close;
      any_close = 0;
      foreach (closing[a])
        any_close |= closing[a];
      if (!any_close)
        return;
      first_record = 1;
      foreach (closing[a]) begin
        int unsigned difference;
        if (!closing[a])
          continue;
        difference = 0;
        if (first_record) begin
          difference = last_column[a] - reference_column;
          while (difference > 15) begin
            result.records.push_back(SKIP_RECORD);
            result.step.push_back(step_number);
            result.time_open.push_back(0);
            step_number++;
            difference       -= 15;
            reference_column += 15;
          end
          reference_column = last_column[a];
          first_record     = 0;
        end
        result.records.push_back(make_record(difference, q_sum[a], row_sum[a], column_sum[a],
                                             last_column[a], hits[a], max_time[a]));
        result.step.push_back(step_number);
        result.time_open.push_back(max_time_open[a]);
        is_open[a] = 0;
      end
      step_number++;
    endfunction

    function void close_all();
      bit closing [];
      closing = new[acc_count];
      foreach (closing[a])
        closing[a] = is_open[a];
      emit_step(closing);
    endfunction

    // One column of hits, given in frame order
    function void add_column(int unsigned column, int unsigned rows [$], int unsigned charges [$],
                             logic [9:0] times [$]);
      bit          occupied [ROWS];
      int          row_run [ROWS];
      int          label [ROWS];
      int          run_first [$];
      int          run_last [$];
      int          run_label [$];
      bit          was_open [];
      bit          touched [];
      bit          is_free [];
      bit          closing [];
      int          parent [];
      int unsigned in_use;

      // A column without hits in between closes everything still open
      if (previous_column != int'(column) - 1) begin
        close_all();
        foreach (previous_label[r])
          previous_label[r] = -1;
        foreach (merged_away[a])
          merged_away[a] = 0;
      end

      // Runs of occupied rows
      foreach (occupied[r]) begin
        occupied[r] = 0;
        row_run[r]  = -1;
      end
      foreach (rows[i])
        occupied[rows[i]] = 1;
      for (int r = 0; r < ROWS; r++) begin
        if (!occupied[r])
          continue;
        if (r == 0 || !occupied[r - 1]) begin
          run_first.push_back(r);
          run_last.push_back(r);
        end
        run_last[run_last.size() - 1] = r;
        row_run[r] = run_first.size() - 1;
      end

      was_open = new[acc_count];
      touched  = new[acc_count];
      is_free  = new[acc_count];
      closing  = new[acc_count];
      parent   = new[acc_count];
      in_use   = 0;
      foreach (is_open[a]) begin
        was_open[a]    = is_open[a];
        touched[a]     = 0;
        is_free[a]     = !is_open[a] && !merged_away[a];
        parent[a]      = a;
        in_use        += !is_free[a];
        merged_away[a] = 0;
      end

      // New runs take free accumulators, lowest rows first; touching runs
      // join their clusters into one component per set of shared clusters.
      foreach (run_first[k]) begin
        bit touches_open;
        bit touches_dropped;
        int lowest;
        touches_open    = 0;
        touches_dropped = 0;
        lowest          = -1;
        for (int r = run_first[k] - 1; r <= run_last[k] + 1; r++) begin
          if (r < 0 || r >= ROWS)
            continue;
          if (previous_label[r] >= 0) begin
            int root;
            root = find_label(parent, previous_label[r]);
            touches_open = 1;
            touched[previous_label[r]] = 1;
            if (lowest < 0) begin
              lowest = root;
            end else if (root < lowest) begin
              parent[lowest] = root;
              lowest         = root;
            end else if (root > lowest) begin
              parent[root] = lowest;
            end
          end else if (previous_label[r] == -2) begin
            touches_dropped = 1;
          end
        end

        if (touches_open) begin
          run_label.push_back(lowest);
        end else if (touches_dropped) begin
          run_label.push_back(-2);
          result.drop_cluster++;
        end else begin
          int found;
          found = -1;
          in_use++;
          for (int a = 0; a < int'(acc_count); a++)
            if (is_free[a]) begin
              found = a;
              break;
            end
          if (found < 0) begin
            run_label.push_back(-2);
            result.drop_cluster++;
            flag_cluster = 1;
          end else begin
            is_free[found]       = 0;
            is_open[found]       = 1;
            q_sum[found]         = 0;
            row_sum[found]       = 0;
            column_sum[found]    = 0;
            hits[found]          = 0;
            last_column[found]   = column;
            max_charge[found]    = -1;
            max_time[found]      = 10'h000;
            max_time_open[found] = 0;
            run_label.push_back(found);
          end
        end
      end
      if (in_use > result.max_open)
        result.max_open = in_use;

      // Merge each component into its lowest index
      for (int root = 0; root < int'(acc_count); root++) begin
        int     members [$];
        longint best;
        int     best_count;
        int     best_member;
        if (!touched[root] || find_label(parent, root) != root)
          continue;
        for (int a = root + 1; a < int'(acc_count); a++)
          if (touched[a] && find_label(parent, a) == root)
            members.push_back(a);
        if (members.size() == 0)
          continue;

        // The root keeps its largest hit unless a merged one is larger. Two
        // or more merged clusters tied above the root leave the time open,
        // because the order of the pairwise merges is not fixed.
        best        = max_charge[root];
        best_count  = 0;
        best_member = -1;
        foreach (members[m])
          if (max_charge[members[m]] > best) begin
            best        = max_charge[members[m]];
            best_count  = 1;
            best_member = members[m];
          end else if (best_member >= 0 && max_charge[members[m]] == best) begin
            best_count++;
          end
        if (best_member >= 0) begin
          max_charge[root]    = best;
          max_time[root]      = max_time[best_member];
          max_time_open[root] = best_count > 1 ? 1'b1 : max_time_open[best_member];
        end

        foreach (members[m]) begin
          q_sum[root]             += q_sum[members[m]];
          row_sum[root]           += row_sum[members[m]];
          column_sum[root]        += column_sum[members[m]];
          hits[root]              += hits[members[m]];
          is_open[members[m]]      = 0;
          merged_away[members[m]]  = 1;
        end
      end
      foreach (run_label[k])
        if (run_label[k] >= 0)
          run_label[k] = find_label(parent, run_label[k]);

      // Untouched clusters close behind the previous column's hits
      foreach (closing[a])
        closing[a] = was_open[a] && !touched[a];
      emit_step(closing);

      // Hits of this column in frame order
      foreach (rows[i]) begin
        int a;
        a = run_label[row_run[rows[i]]];
        if (a < 0)
          continue;
        q_sum[a]      += charges[i];
        row_sum[a]    += longint'(charges[i]) * rows[i];
        column_sum[a] += longint'(charges[i]) * column;
        hits[a]++;
        last_column[a] = column;
        if (longint'(charges[i]) > max_charge[a]) begin
          max_charge[a]    = charges[i];
          max_time[a]      = times[i];
          max_time_open[a] = 0;
        end
      end

      foreach (label[r])
        label[r] = occupied[r] ? run_label[row_run[r]] : -1;
      previous_label  = label;
      previous_column = column;
    endfunction
  endclass

  // ==========================================================================
  // Frame processing: order check, calibration, clustering, packing
  // ==========================================================================

  function automatic roc_frame_result process(int unsigned lane, int unsigned drain_number,
                                              logic [31:0] stored [$], bit timed_out,
                                              roc_memories memories, int unsigned acc_count);
    roc_frame_result result;
    roc_clusterer    clusters;
    logic [31:0]     stored_trailer;
    bit              have_trailer;
    bit              have_header;
    bit              flag_order;
    bit              any_hit;
    int unsigned     highest_column;
    int unsigned     column_now;
    int unsigned     rows [$];
    int unsigned     charges [$];
    logic [9:0]      times [$];
    logic [31:0]     packed_words [$];

    result           = new();
    result.lane      = lane;
    result.acc_count = acc_count;
    result.frame_id  = 16'h0000;
    clusters         = new(result, acc_count);
    stored_trailer   = 32'h0;
    have_trailer     = 0;
    have_header      = 0;
    flag_order       = 0;
    any_hit          = 0;
    highest_column   = 0;
    column_now       = 0;

    foreach (stored[i]) begin
      logic [31:0] word;
      int unsigned column;
      int unsigned row;
      word = stored[i];
      case (word[31:30])
        2'b01: begin
          if (!have_header)
            result.frame_id = word[15:0];
          have_header = 1;
        end
        2'b10: begin
          stored_trailer = word;
          have_trailer   = 1;
        end
        2'b00: begin
          column = word[27:21];
          row    = word[20:14];
          if (any_hit && (column < highest_column ||
                          (column == column_now && rows.size() >= COLUMN_HITS))) begin
            result.drop_order++;
            flag_order = 1;
          end else begin
            if (any_hit && column != column_now) begin
              clusters.add_column(column_now, rows, charges, times);
              rows.delete();
              charges.delete();
              times.delete();
            end
            any_hit        = 1;
            highest_column = column;
            column_now     = column;
            rows.push_back(row);
            charges.push_back(memories.charge(lane, column, row, word[13:10]));
            times.push_back(word[9:0]);
            result.hit_count++;
          end
        end
        default: ;
      endcase
    end
    if (any_hit)
      clusters.add_column(column_now, rows, charges, times);
    clusters.close_all();
    if (have_trailer && stored_trailer[29])
      result.drop_overflow = stored_trailer[15:0];

    pack_records(result.records, packed_words);
    result.header  = {4'b1010, 2'(lane), 10'(drain_number), result.frame_id};
    result.trailer = {4'b1110, 2'(lane),
                      have_trailer ? stored_trailer[29] : 1'b0,
                      timed_out,
                      1'b0,
                      clusters.flag_cluster,
                      flag_order,
                      have_trailer ? stored_trailer[28] : 1'b0,
                      4'b0000,
                      16'(result.records.size())};
    result.words.push_back(result.header);
    foreach (packed_words[i])
      result.words.push_back(packed_words[i]);
    result.words.push_back(result.trailer);
    result.words.push_back({16'h0000, crc16_words(result.words)});
    return result;
  endfunction

  // Two records to three words, most significant bit first
  function automatic void pack_records(logic [47:0] records [$], output logic [31:0] words [$]);
    words.delete();
    for (int i = 0; i < records.size(); i += 2) begin
      words.push_back(records[i][47:16]);
      if (i + 1 < records.size()) begin
        words.push_back({records[i][15:0], records[i + 1][47:32]});
        words.push_back(records[i + 1][31:0]);
      end else begin
        words.push_back({records[i][15:0], 16'h0000});
      end
    end
  endfunction

  // ==========================================================================
  // Whole path from link frame to output frame
  // ==========================================================================

  function automatic roc_frame_result model_frame(roc_link_frame frame, int unsigned drain_number,
                                                  roc_memories memories,
                                                  int unsigned acc_count = 16);
    logic [31:0] stored [$];
    bit          complete;
    receive(frame, stored, complete);
    return process(frame.lane, drain_number, stored, !complete, memories, acc_count);
  endfunction

  // ==========================================================================
  // Comparison of an observed output frame with the model
  // ==========================================================================

  function automatic string record_text(logic [47:0] value);
    return $sformatf("dcol %0d row %0d coff %0d charge %0d size %0d time %0d",
                     value[47:44], value[43:34], value[33:26], value[25:14], value[13:10],
                     value[9:0]);
  endfunction

  // Unpacks the records of an observed frame. Returns an error text, empty
  // when the frame is well formed.
  function automatic string unpack_frame(logic [31:0] words [$], output logic [47:0] records [$]);
    int unsigned count;
    int unsigned record_words;
    logic [15:0] crc;
    logic [31:0] covered [$];
    records.delete();
    if (words.size() < 3)
      return $sformatf("frame of %0d words", words.size());
    if (words[0][31:28] != 4'b1010)
      return $sformatf("header %08h", words[0]);
    if (words[words.size() - 2][31:28] != 4'b1110)
      return $sformatf("trailer %08h", words[words.size() - 2]);
    if (words[words.size() - 2][27:26] != words[0][27:26])
      return $sformatf("trailer %08h of another front end than header %08h",
                       words[words.size() - 2], words[0]);
    for (int i = 0; i < words.size() - 1; i++)
      covered.push_back(words[i]);
    crc = crc16_words(covered);
    if (words[words.size() - 1] !== {16'h0000, crc})
      return $sformatf("CRC word %08h, computed %04h", words[words.size() - 1], crc);
    count        = words[words.size() - 2][15:0];
    record_words = (3 * count + 1) / 2;
    if (words.size() != record_words + 3)
      return $sformatf("%0d record words for %0d records", words.size() - 3, count);
    for (int i = 0; i < count; i += 2) begin
      int unsigned base;
      base = 1 + 3 * (i / 2);
      records.push_back({words[base], words[base + 1][31:16]});
      if (i + 1 < count)
        records.push_back({words[base + 1][15:0], words[base + 2]});
      else if (words[base + 1][15:0] != 16'h0000)
        return $sformatf("padding of the last record word %08h", words[base + 1]);
    end
    return "";
  endfunction

  // Compares the records of one frame step by step. Records of one step are
  // matched as a set. With prefix set, the last two observed steps are left
  // out: a lane reset may close the open clusters with part of their hits,
  // and those records can join the step closed last.
  function automatic string compare_records(roc_frame_result expected,
                                            logic [47:0] observed [$], bit prefix);
    int unsigned step_start [$];
    int unsigned expected_start [$];
    int unsigned steps;

    // Observed steps: a skip record, or a record and the dcol 0 records after it
    for (int i = 0; i < observed.size(); i++) begin
      if (i == 0 || observed[i][13:10] == 4'd0 || observed[i - 1][13:10] == 4'd0 ||
          observed[i][47:44] != 4'd0)
        step_start.push_back(i);
    end
    step_start.push_back(observed.size());
    for (int i = 0; i < expected.records.size(); i++)
      if (i == 0 || expected.step[i] != expected.step[i - 1])
        expected_start.push_back(i);
    expected_start.push_back(expected.records.size());

    if (!prefix && step_start.size() != expected_start.size())
      return $sformatf("%0d closing steps observed, %0d expected (%0d and %0d records)",
                       step_start.size() - 1, expected_start.size() - 1, observed.size(),
                       expected.records.size());

    steps = step_start.size() - 1;
    if (prefix)
      steps = steps < 2 ? 0 : steps - 2;
    for (int s = 0; s < steps; s++) begin
      logic [47:0] pending [$];
      if (s + 1 >= expected_start.size())
        return $sformatf("record %0d (%s) beyond the expected %0d", step_start[s],
                         record_text(observed[step_start[s]]), expected.records.size());
      for (int i = step_start[s]; i < step_start[s + 1]; i++)
        pending.push_back(observed[i]);
      if (pending.size() != expected_start[s + 1] - expected_start[s])
        return $sformatf("step at record %0d: %0d records observed, %0d expected, first %s",
                         step_start[s], pending.size(), expected_start[s + 1] - expected_start[s],
                         record_text(expected.records[expected_start[s]]));
      // Exact matches first, then records whose time a tie leaves open
      for (int pass = 0; pass < 2; pass++) begin
        for (int e = expected_start[s]; e < expected_start[s + 1]; e++) begin
          logic [47:0] mask;
          int          hit;
          if (expected.time_open[e] != pass)
            continue;
          mask = pass ? {38'h3F_FFFF_FFFF, 10'h000} : {48{1'b1}};
          // The first record of a step carries the column difference
          hit = -1;
          foreach (pending[p])
            if (((pending[p] ^ expected.records[e]) & mask & 48'h0FFF_FFFF_FFFF) == 0) begin
              hit = p;
              break;
            end
          if (hit < 0)
            return $sformatf("step at record %0d: expected record %s not found, observed first %s",
                             step_start[s], record_text(expected.records[e]),
                             record_text(observed[step_start[s]]));
          pending.delete(hit);
        end
      end
      // Column difference on the first record of the step only
      if (observed[step_start[s]][47:44] != expected.records[expected_start[s]][47:44])
        return $sformatf("step at record %0d: dcol %0d, expected %0d", step_start[s],
                         observed[step_start[s]][47:44],
                         expected.records[expected_start[s]][47:44]);
      for (int i = step_start[s] + 1; i < step_start[s + 1]; i++)
        if (observed[i][47:44] != 4'd0)
          return $sformatf("record %0d: dcol %0d inside a step", i, observed[i][47:44]);
    end
    return "";
  endfunction

  // Whole comparison. With lane_reset set, the trailer must carry the
  // lane-reset flag and only the steps before the last are compared.
  function automatic string compare_frame(roc_frame_result expected, logic [31:0] observed [$],
                                          bit lane_reset = 0);
    logic [47:0] records [$];
    logic [31:0] trailer;
    string       message;

    message = unpack_frame(observed, records);
    if (message != "")
      return message;
    if (observed[0] !== expected.header)
      return $sformatf("header %08h, expected %08h", observed[0], expected.header);
    trailer = observed[observed.size() - 2];
    if (lane_reset) begin
      logic [31:0] wanted;
      wanted = expected.trailer;
      wanted[FLAG_LANERESET] = 1'b1;
      wanted[FLAG_OVERFLOW]  = 1'b0;
      wanted[FLAG_TRUNCATED] = 1'b0;
      if (trailer[31:16] !== wanted[31:16])
        return $sformatf("trailer %08h, expected %04h____ after a lane reset", trailer,
                         wanted[31:16]);
      return compare_records(expected, records, 1);
    end
    if (trailer !== expected.trailer)
      return $sformatf("trailer %08h, expected %08h", trailer, expected.trailer);
    return compare_records(expected, records, 0);
  endfunction

endpackage
