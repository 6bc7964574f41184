// Reference model of both phases of the sparse matrix builder.
package smb_ref_model;

  // WINDOW AND LANES
  localparam int ROWS = 2048;
  localparam int LANES = 16;
  localparam int LANE_CHUNKS = 256;
  localparam int OFFSET_BEATS = ROWS / 2 + 1;

  typedef logic [63:0] word_t;

  // RECORD AND PAIR FORMATS
  function automatic word_t make_record(int row, int column, logic [31:0] value);
    logic [10:0] row_bits;
    logic [20:0] column_bits;
    row_bits = row[10:0];
    column_bits = column[20:0];
    return {value, column_bits, row_bits};
  endfunction

  function automatic int row_of(word_t record);
    return int'(record[10:0]);
  endfunction

  function automatic int lane_of(int row);
    return row % LANES;
  endfunction

  function automatic word_t pair_of(word_t record);
    return {record[63:32], 11'b0, record[31:11]};
  endfunction

  // DROP COUNTS
  localparam int DROPS_MAX = 65535;

  function automatic int count_drops(int count, int drops);
    return count + drops > DROPS_MAX ? DROPS_MAX : count + drops;
  endfunction

  // A write clears a lane's count, but a drop in the write's own core cycle
  // is counted after it, so that no drop is lost.
  function automatic int clear_drops(bit drop_in_write_cycle);
    return drop_in_write_cycle ? 1 : 0;
  endfunction

  // A new row takes its head chunk and a spare successor. The spare is filled
  // by the fifth entry, which takes a new spare, and so on every four entries.
  function automatic int chunks_needed(int entries);
    if (entries == 0)
      return 2;
    if (entries % 4 == 0)
      return 1;
    return 0;
  endfunction

  // ONE WINDOW
  class smb_window;
    int free_chunks[LANES];
    int entries[ROWS];
    word_t row_pairs[ROWS][$];
    int drops[LANES];
    int counted[LANES];                 // drops since the window opened or DROPS was cleared
    int received;
    int admitted;

    function new();
      foreach (free_chunks[lane])
        free_chunks[lane] = LANE_CHUNKS;
      foreach (drops[lane]) begin
        drops[lane] = 0;
        counted[lane] = 0;
      end
      foreach (entries[row])
        entries[row] = 0;
      received = 0;
      admitted = 0;
    endfunction

    // Records are taken in the order that their lane receives them.
    function bit insert(word_t record);
      int row;
      int lane;
      int need;
      row = row_of(record);
      lane = lane_of(row);
      need = chunks_needed(entries[row]);
      received++;
      if (free_chunks[lane] < need) begin
        drops[lane]++;
        counted[lane]++;
        return 1'b0;
      end
      free_chunks[lane] -= need;
      entries[row]++;
      row_pairs[row].push_back(pair_of(record));
      admitted++;
      return 1'b1;
    endfunction

    function void pairs(ref word_t stream[$]);
      stream.delete();
      for (int row = 0; row < ROWS; row++)
        foreach (row_pairs[row][index])
          stream.push_back(row_pairs[row][index]);
    endfunction

    function void offsets(ref int unsigned stream[$]);
      int unsigned sum;
      sum = 0;
      stream.delete();
      stream.push_back(0);
      for (int row = 0; row < ROWS; row++) begin
        sum += entries[row];
        stream.push_back(sum);
      end
    endfunction

    function int lane_drops(int lane);
      return drops[lane];
    endfunction

    function int counted_drops(int lane);
      return counted[lane];
    endfunction

    function void drops_cleared(int lane, int kept);
      counted[lane] = kept;
    endfunction
  endclass

  // EXPECTED OUTPUT OF A CLOSED WINDOW
  class smb_expected;
    int number;
    int records;
    word_t pairs[$];
    int unsigned offsets[$];
    longint insert_first;
    longint insert_last;
    longint pairs_first;
    longint pairs_last;
    int pairs_idle;                     // cycles with m_axis_nz_tready high and tvalid low inside the window
    longint offsets_first;
    longint offsets_last;

    function new(int window_number, smb_window window);
      number = window_number;
      records = window.received;
      window.pairs(pairs);
      window.offsets(offsets);
      insert_first = -1;
      insert_last = -1;
      pairs_first = -1;
      pairs_last = -1;
      pairs_idle = 0;
      offsets_first = -1;
      offsets_last = -1;
    endfunction

    function int pair_beats();
      return pairs.size() == 0 ? 1 : (pairs.size() + 3) / 4;
    endfunction
  endclass

endpackage
