// ============================================================================
// associator_tb_pkg.sv  reference model for the associator testbench
// ============================================================================

package associator_tb_pkg;

  import associator_pkg::*;

  // ==========================================================================
  // Hit and point words
  // ==========================================================================

  localparam int AMPLITUDE_MSB = HIT_AMPLITUDE_LSB + 7;

  function automatic logic [31:0] hit_word(input int strip, input int time_value, input int amplitude,
                                           input int sector, input int layer);
    logic [31:0] word;
    word = '0;
    word[HIT_STRIP_LSB     +: 10] = strip[9:0];
    word[HIT_TIME_LSB      +: 6]  = time_value[5:0];
    word[HIT_AMPLITUDE_LSB +: 8]  = amplitude[7:0];
    word[HIT_LAYER_LSB     +: 2]  = layer[1:0];
    word[HIT_SECTOR_LSB    +: 2]  = sector[1:0];
    return word;
  endfunction

  function automatic logic [31:0] marker_word(input logic [7:0] tag);
    logic [31:0] word;
    word = '0;
    word[7:0] = tag;
    word[HIT_WINDOW_END_BIT] = 1'b1;
    return word;
  endfunction

  function automatic bit is_marker(input logic [31:0] word);
    return word[AMPLITUDE_MSB:HIT_AMPLITUDE_LSB] == 8'd0;
  endfunction

  function automatic int list_index(input logic [31:0] word);
    return int'(word[HIT_SECTOR_LSB +: 2]) * 4 + int'(word[HIT_LAYER_LSB +: 2]);
  endfunction

  function automatic int hit_time(input logic [31:0] word);
    return int'(word[HIT_TIME_LSB +: 6]);
  endfunction

  function automatic int hit_amplitude(input logic [31:0] word);
    return int'(word[HIT_AMPLITUDE_LSB +: 8]);
  endfunction

  // Older in the sense of the tag comparison of the dispatcher
  function automatic bit tag_older(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = b - a;
    return difference >= 8'd1 && difference <= 8'd128;
  endfunction

  function automatic int saturate(input int count);
    return count > 255 ? 255 : count;
  endfunction

  // ==========================================================================
  // Cut sets
  // ==========================================================================

  localparam logic [31:0] CUT_RESET     = 32'h0000_2004;
  localparam logic [31:0] CUT_MASK      = 32'h00FF_FF3F;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
  localparam logic [31:0] CONTROL_MASK  = 32'h0000_0001;

  class cut_set;
    logic [31:0] register [LAYERS];
    longint      done_ns;

    function new();
      foreach (register[layer]) register[layer] = CUT_RESET;
      done_ns = 0;
    endfunction

    function int time_window(input int layer);
      return int'(register[layer][5:0]);
    endfunction

    function int amplitude_window(input int layer);
      return int'(register[layer][15:8]);
    endfunction
  endclass

  // ==========================================================================
  // Windows as filed and layer windows as dispatched
  // ==========================================================================

  class filed_window;
    logic [7:0]  tag;
    logic [31:0] hits [LISTS][$];
    longint      list_end_ns [LISTS];

    function new();
      tag = '0;
      foreach (list_end_ns[list]) list_end_ns[list] = 0;
    endfunction
  endclass

  class layer_window;
    int          group;
    int          sector;
    int          layer;
    logic [7:0]  tag;
    logic [31:0] phi [$];
    logic [31:0] z [$];
    longint      ready_ns;
    int          floor_version;

    // Points under one pair of cuts, cached by the cut values
    logic [47:0] cached_points [int][$];

    function void points(input int time_window, input int amplitude_window, output logic [47:0] result [$]);
      int key;
      key = time_window * 256 + amplitude_window;
      if (!cached_points.exists(key))
        resolve(time_window, amplitude_window, cached_points[key]);
      result = cached_points[key];
    endfunction

    // Pair test, ghost resolution and point order
    function void resolve(input int time_window, input int amplitude_window, output logic [47:0] result [$]);
      int  quality [8][8];
      bit  candidate [8][8];
      bit  row_taken [8];
      bit  column_taken [8];
      int  row_best [8];
      int  column_best [8];
      int  accepted_phi [$];
      int  accepted_z [$];
      int  phi_count;
      int  z_count;
      bit  progress;

      result = {};
      phi_count = phi.size();
      z_count   = z.size();
      for (int i = 0; i < 8; i++) begin
        row_taken[i] = 0;
        column_taken[i] = 0;
        for (int j = 0; j < 8; j++) begin
          candidate[i][j] = 0;
          quality[i][j] = 0;
        end
      end

      for (int i = 0; i < phi_count; i++)
        for (int j = 0; j < z_count; j++) begin
          int dt;
          int da;
          int penalty;
          dt = hit_time(phi[i]) - hit_time(z[j]);
          if (dt < 0) dt = -dt;
          da = hit_amplitude(phi[i]) - hit_amplitude(z[j]);
          if (da < 0) da = -da;
          candidate[i][j] = dt <= time_window && da <= amplitude_window;
          penalty = 4 * dt + da / 2;
          quality[i][j] = 255 - (penalty > 255 ? 255 : penalty);
        end

      do begin
        progress = 0;
        for (int i = 0; i < 8; i++) begin
          row_best[i] = -1;
          column_best[i] = -1;
        end
        for (int i = 0; i < phi_count; i++)
          if (!row_taken[i])
            for (int j = 0; j < z_count; j++)
              if (!column_taken[j] && candidate[i][j])
                if (row_best[i] < 0 || quality[i][j] > quality[i][row_best[i]])
                  row_best[i] = j;
        for (int j = 0; j < z_count; j++)
          if (!column_taken[j])
            for (int i = 0; i < phi_count; i++)
              if (!row_taken[i] && candidate[i][j])
                if (column_best[j] < 0 || quality[i][j] > quality[column_best[j]][j])
                  column_best[j] = i;
        for (int i = 0; i < phi_count; i++)
          if (row_best[i] >= 0 && column_best[row_best[i]] == i) begin
            accepted_phi.push_back(i);
            accepted_z.push_back(row_best[i]);
            progress = 1;
          end
        foreach (accepted_phi[n]) begin
          row_taken[accepted_phi[n]] = 1;
          column_taken[accepted_z[n]] = 1;
        end
      end while (progress);

      // Descending quality, then ascending phi index, then ascending z index
      for (int n = 1; n < accepted_phi.size(); n++)
        for (int m = n; m > 0; m--) begin
          int qa;
          int qb;
          qa = quality[accepted_phi[m - 1]][accepted_z[m - 1]];
          qb = quality[accepted_phi[m]][accepted_z[m]];
          if (qb > qa || (qb == qa && (accepted_phi[m] < accepted_phi[m - 1] ||
              (accepted_phi[m] == accepted_phi[m - 1] && accepted_z[m] < accepted_z[m - 1])))) begin
            int swap;
            swap = accepted_phi[m];
            accepted_phi[m] = accepted_phi[m - 1];
            accepted_phi[m - 1] = swap;
            swap = accepted_z[m];
            accepted_z[m] = accepted_z[m - 1];
            accepted_z[m - 1] = swap;
          end
        end

      foreach (accepted_phi[n]) begin
        logic [47:0] point;
        int i;
        int j;
        i = accepted_phi[n];
        j = accepted_z[n];
        point = '0;
        point[9:0]   = phi[i][9:0];
        point[19:10] = z[j][9:0];
        point[25:20] = phi[i][HIT_TIME_LSB +: 6];
        point[33:26] = quality[i][j][7:0];
        point[35:34] = layer[1:0];
        point[37:36] = sector[1:0];
        point[39:38] = group[1:0];
        point[47:40] = tag;
        result.push_back(point);
      end
    endfunction
  endclass

  // ==========================================================================
  // Stream filing
  // ==========================================================================

  class stream_filer;
    filed_window current;
    int          hits;
    int          highest;
    bit          ended [LISTS];
    logic [7:0]  tag_bits;
    int          overflow;
    int          order;
    bit          discarding;

    // Every filer starts at a core reset, so it first discards up to a window end
    function new();
      overflow = 0;
      order = 0;
      discarding = 1;
      start();
    endfunction

    function void start();
      current = new();
      hits = 0;
      highest = -1;
      tag_bits = '0;
      foreach (ended[list]) ended[list] = 0;
    endfunction

    function void end_list(input int list, input longint now);
      if (!ended[list]) begin
        ended[list] = 1;
        current.list_end_ns[list] = now;
      end
    endfunction

    // Returns the window that this word ends, else null
    function filed_window accept(input logic [31:0] word, input longint now);
      filed_window finished;
      int list;
      finished = null;

      // Remnant of a window cut by the reset, neither filed nor counted
      if (discarding) begin
        discarding = !is_marker(word) && !word[HIT_WINDOW_END_BIT];
        return null;
      end

      if (is_marker(word)) begin
        current.tag = hits < 4 ? word[7:0] : tag_bits;
        for (int l = 0; l < LISTS; l++) end_list(l, now);
        finished = current;
        start();
        return finished;
      end

      list = list_index(word);
      if (hits < 4) tag_bits[2 * hits +: 2] = word[HIT_TAG_PAIR_LSB +: 2];
      hits++;

      if (list < highest || ended[list]) begin
        order = saturate(order + 1);
      end else begin
        for (int l = 0; l < list; l++) end_list(l, now);
        highest = list;
        if (current.hits[list].size() >= HITS_PER_VIEW)
          overflow = saturate(overflow + 1);
        else
          current.hits[list].push_back(word);
        if (word[HIT_LIST_END_BIT]) end_list(list, now);
      end

      if (word[HIT_WINDOW_END_BIT]) begin
        current.tag = tag_bits;
        for (int l = 0; l < LISTS; l++) end_list(l, now);
        finished = current;
        start();
      end
      return finished;
    endfunction
  endclass

  // ==========================================================================
  // Stimulus plans
  // ==========================================================================

  class window_plan;
    logic [31:0] hits [2][LISTS][$];

    // Serialize one view with the framing of a window
    function void serialize(input int view, input logic [7:0] tag, ref logic [31:0] words [$]);
      int total;
      int sent;
      total = 0;
      sent = 0;
      for (int l = 0; l < LISTS; l++) total += hits[view][l].size();
      for (int l = 0; l < LISTS; l++)
        foreach (hits[view][l][n]) begin
          logic [31:0] word;
          word = hits[view][l][n];
          word[HIT_LIST_END_BIT] = n == hits[view][l].size() - 1;
          if (sent < 4) word[HIT_TAG_PAIR_LSB +: 2] = tag[2 * sent +: 2];
          word[HIT_WINDOW_END_BIT] = total >= 4 && sent == total - 1;
          words.push_back(word);
          sent++;
        end
      if (total < 4) words.push_back(marker_word(tag));
    endfunction
  endclass

endpackage
