// ----------------------------------------------------------------------------
// roc_tb_pkg.sv  Testbench messages, random numbers and frame generators
// ----------------------------------------------------------------------------

package roc_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import roc_model::*;

  localparam int unsigned ERROR_LIMIT = 20;

  int unsigned error_count = 0;

  // ==========================================================================
  // Messages
  // ==========================================================================

  function automatic void note(string text);
    $display("%10.1f ns  %s", $realtime, text);
  endfunction

  // Errors are counted and the run goes on, so that one run shows several
  // faults. The run stops at the limit.
  function automatic void fail(string text);
    error_count++;
    $display("%10.1f ns  ERROR %s", $realtime, text);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A generator of its own keeps every run repeatable, whatever seeds the
  // simulator's own generator.
  class roc_tb_random;
    logic [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0)
        state = 32'h1234_5678;
      repeat (8)
        void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      return limit == 0 ? 0 : next() % limit;
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // ==========================================================================
  // Link words
  // ==========================================================================

  function automatic logic [31:0] hit_word(roc_tb_random random, int unsigned column,
                                           int unsigned row);
    return {2'b00, 2'(random.below(4)), 7'(column), 7'(row), 4'(random.below(16)),
            10'(random.below(1024))};
  endfunction

  function automatic logic [31:0] header_word(roc_tb_random random, logic [15:0] ident);
    return {2'b01, 14'(random.below(1 << 14)), ident};
  endfunction

  function automatic logic [31:0] trailer_word(roc_tb_random random);
    return {2'b10, 2'(random.below(4)), 28'h0};
  endfunction

  // ==========================================================================
  // Random cluster frames
  // ==========================================================================

  class roc_tb_frame_shape;
    int unsigned hits;          // hits in the frame
    int unsigned smallest;      // cluster size range
    int unsigned largest;
    int unsigned span;          // columns a cluster may cover
    bit          separate;      // clusters never touch each other
    int unsigned repeat_percent; // hits repeated at the same pixel

    function new(int unsigned hits = 510);
      this.hits           = hits;
      this.smallest       = 1;
      this.largest        = 5;
      this.span           = 2;
      this.separate       = 1;
      this.repeat_percent = 0;
    endfunction
  endclass

  // Header, hits in ascending columns with rows of a column shuffled, and a
  // trailer. Clusters grow from a random seed pixel into neighbouring pixels.
  function automatic void cluster_frame(roc_tb_random random, roc_tb_frame_shape shape,
                                        logic [15:0] ident, output logic [31:0] words [$]);
    bit          taken [128][128];
    int unsigned count [128];
    int unsigned rows [128][$];
    int unsigned placed;
    int unsigned misses;

    words.delete();
    foreach (taken[c, r])
      taken[c][r] = 0;
    foreach (count[c])
      count[c] = 0;
    placed = 0;
    misses = 0;

    while (placed < shape.hits && misses < 5000) begin
      int unsigned size;
      int unsigned start_column;
      int          pixel_column [$];
      int          pixel_row [$];
      bit          clash;

      size         = random.range(shape.smallest, shape.largest);
      if (size > shape.hits - placed)
        size = shape.hits - placed;
      start_column = random.below(128 - shape.span + 1);
      pixel_column.push_back(start_column);
      pixel_row.push_back(random.below(128));
      for (int tries = 0; pixel_column.size() < size && tries < 50; tries++) begin
        int pick;
        int c;
        int r;
        bit known;
        pick  = random.below(pixel_column.size());
        c     = pixel_column[pick] + int'(random.below(3)) - 1;
        r     = pixel_row[pick] + int'(random.below(3)) - 1;
        known = 0;
        if (c < int'(start_column) || c >= int'(start_column + shape.span) || r < 0 || r > 127)
          continue;
        foreach (pixel_column[k])
          if (pixel_column[k] == c && pixel_row[k] == r)
            known = 1;
        if (!known) begin
          pixel_column.push_back(c);
          pixel_row.push_back(r);
        end
      end

      clash = 0;
      foreach (pixel_column[k])
        for (int dc = -1; dc <= 1; dc++)
          for (int dr = -1; dr <= 1; dr++) begin
            int c;
            int r;
            c = pixel_column[k] + dc;
            r = pixel_row[k] + dr;
            if (c < 0 || c > 127 || r < 0 || r > 127)
              continue;
            if (taken[c][r] && (shape.separate || (dc == 0 && dr == 0)))
              clash = 1;
          end
      if (clash) begin
        misses++;
        continue;
      end

      foreach (pixel_column[k]) begin
        taken[pixel_column[k]][pixel_row[k]] = 1;
        rows[pixel_column[k]].push_back(pixel_row[k]);
        placed++;
        if (placed < shape.hits && random.below(100) < shape.repeat_percent) begin
          rows[pixel_column[k]].push_back(pixel_row[k]);
          placed++;
        end
      end
    end

    words.push_back(header_word(random, ident));
    for (int c = 0; c < 128; c++) begin
      // Shuffle the rows of the column
      for (int i = rows[c].size() - 1; i > 0; i--) begin
        int          j;
        int unsigned swap;
        j          = random.below(i + 1);
        swap       = rows[c][i];
        rows[c][i] = rows[c][j];
        rows[c][j] = swap;
      end
      foreach (rows[c][i])
        words.push_back(hit_word(random, c, rows[c][i]));
    end
    words.push_back(trailer_word(random));
  endfunction

  // ==========================================================================
  // Frames drawn pixel by pixel
  // ==========================================================================

  class roc_tb_pixel_frame;
    bit          pixels [128][128];
    int unsigned hits;
    int unsigned next_column;

    function new();
      foreach (pixels[c, r])
        pixels[c][r] = 0;
      hits        = 0;
      next_column = 0;
    endfunction

    // Rows low to high of one column, clipped to the matrix
    function void run(int column, int low, int high);
      if (column < 0 || column > 127)
        return;
      for (int r = (low < 0 ? 0 : low); r <= (high > 127 ? 127 : high); r++)
        if (!pixels[column][r]) begin
          pixels[column][r] = 1;
          hits++;
        end
    endfunction

    // Header, hits in ascending columns with rows of a column shuffled, and
    // a trailer
    function void link_words(roc_tb_random random, logic [15:0] ident,
                             output logic [31:0] words [$]);
      words.delete();
      words.push_back(header_word(random, ident));
      for (int c = 0; c < 128; c++) begin
        int unsigned rows [$];
        for (int r = 0; r < 128; r++)
          if (pixels[c][r])
            rows.push_back(r);
        for (int i = rows.size() - 1; i > 0; i--) begin
          int          j;
          int unsigned swap;
          j       = random.below(i + 1);
          swap    = rows[i];
          rows[i] = rows[j];
          rows[j] = swap;
        end
        foreach (rows[i])
          words.push_back(hit_word(random, c, rows[i]));
      end
      words.push_back(trailer_word(random));
    endfunction
  endclass

  // ==========================================================================
  // Dense bands
  // ==========================================================================

  // Bands of rows filled at 30% to 60%, near the percolation threshold of
  // 8-connected pixels, so that a run often joins several runs of the
  // previous column, merges chain through a column and arms close into U
  // shapes. Band edges wander by a row, new bands replace the old ones now
  // and then, and an empty column sometimes closes everything.
  function automatic void dense_frame(roc_tb_random random, logic [15:0] ident,
                                      int unsigned hits, output logic [31:0] words [$]);
    roc_tb_pixel_frame frame;
    int                low [$];
    int                high [$];
    int unsigned       percent [$];
    int                column;

    frame  = new();
    column = random.below(6);
    while (frame.hits < hits && column < 128) begin
      if (low.size() == 0 || random.below(20) == 0) begin
        int unsigned bands;
        low.delete();
        high.delete();
        percent.delete();
        bands = random.range(1, 3);
        for (int b = 0; b < int'(bands); b++) begin
          int base;
          base = int'(random.below(108));
          low.push_back(base);
          high.push_back(base + int'(random.range(3, 19)));
          percent.push_back(random.range(30, 60));
        end
      end

      if (random.below(24) == 0) begin
        column++;
        continue;
      end

      foreach (low[b]) begin
        case (random.below(8))
          0: low[b] = low[b] > 0 ? low[b] - 1 : 0;
          1: low[b] = low[b] < high[b] ? low[b] + 1 : low[b];
          2: high[b] = high[b] < 127 ? high[b] + 1 : 127;
          3: high[b] = high[b] > low[b] ? high[b] - 1 : high[b];
          default: ;
        endcase
        for (int r = low[b]; r <= high[b] && frame.hits < hits; r++)
          if (random.below(100) < percent[b])
            frame.run(column, r, r);
      end
      column++;
    end
    frame.link_words(random, ident, words);
  endfunction

  // ==========================================================================
  // Expected output frame
  // ==========================================================================

  // A frame read from a case file
  class roc_tb_case_frame;
    int unsigned drain;
    int unsigned lane;
    int unsigned mode;
    int unsigned stall;
    int unsigned nibbles;
    logic [31:0] words [$];
  endclass

  localparam int unsigned MODE_NORMAL = 0;
  localparam int unsigned MODE_LATE   = 1;
  localparam int unsigned MODE_STALL  = 2;
  localparam int unsigned MODE_FOLLOW = 3;
  localparam int unsigned MODE_EARLY  = 4;

  class roc_tb_expect;
    string           name;
    roc_frame_result alternatives [$];
    bit              lane_reset;
  endclass

endpackage
