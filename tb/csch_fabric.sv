// Fabric, reorder buffer and fabric receive of the CSCH testbench
package csch_fabric_pkg;
  import csch_tb_pkg::*;

  localparam int WHEEL = 512;

  typedef struct {
    int dest;
    int id;
    int window;
    int epoch;
  } arrival_t;

  typedef struct {
    int id;
    int window;
    bit arrived;
    longint release_at;
  } window_t;

  class csch_fabric;

    // Delays in cycles; higher planes take a little longer
    int delay_min = 6;
    int delay_max = 40;
    int plane_skew = 2;
    int release_delay_min = 0;
    int release_delay_max = 8;

    // Report order
    int repeat_percent = 4;
    int stale_percent = 3;
    int shuffle_depth = 4;

    int epoch;
    int next_id;
    longint now;
    arrival_t arrivals[WHEEL][$];
    int release_checks[WHEEL][$];
    int in_transit;

    window_t buffer[DEST_SPAN][$];
    int arrived[DEST_SPAN];
    int released[DEST_SPAN];
    bit hold_release[DEST_SPAN];
    bit manual[DEST_SPAN];
    bit dirty[DEST_SPAN];
    int dirty_list[$];
    int active_list[$];
    bit active[DEST_SPAN];
    logic [47:0] last_report[DEST_SPAN];
    logic [47:0] older_report[DEST_SPAN];
    bit reported[DEST_SPAN];
    int recent[$];

    longint cells_sent;
    longint cells_discarded;

    function new();
      epoch = 0;
      next_id = 0;
      now = 0;
      in_transit = 0;
      cells_sent = 0;
      cells_discarded = 0;
      foreach (hold_release[d]) begin
        hold_release[d] = 0;
        manual[d] = 0;
        active[d] = 0;
        dirty[d] = 0;
        reported[d] = 0;
        arrived[d] = 0;
        released[d] = 0;
      end
    endfunction

    // Fabric receive restarts its counts at a core reset. Cells already in the
    // planes keep going and are dropped when they arrive.
    function void core_reset();
      foreach (active_list[i]) begin
        int dest;
        dest = active_list[i];
        buffer[dest].delete();
        arrived[dest] = 0;
        released[dest] = 0;
        dirty[dest] = 0;
        reported[dest] = 0;
        active[dest] = 0;
      end
      active_list.delete();
      dirty_list.delete();
      recent.delete();
      epoch++;
    endfunction

    function void activate(int dest);
      if (!active[dest]) begin
        active[dest] = 1;
        active_list.push_back(dest);
      end
    endfunction

    function void mark_dirty(int dest);
      if (!dirty[dest] && !manual[dest]) begin
        dirty[dest] = 1;
        dirty_list.push_back(dest);
      end
    endfunction

    // A grant taken by the dequeue engine; one that belongs before the last
    // core reset only crosses the planes, to be dropped on arrival
    function void send(longint cycle, logic [63:0] word, bit before_reset = 0);
      int dest;
      int delay;
      window_t entry;
      arrival_t arrival;
      dest = word[11:0];
      delay = random_range(delay_min, delay_max) + plane_skew * int'(word[15:12]) / 4;
      if (delay >= WHEEL) delay = WHEEL - 1;
      if (!before_reset) begin
        activate(dest);
        entry = '{next_id, int'(word[22:16]), 1'b0, 0};
        buffer[dest].push_back(entry);
      end
      arrival = '{dest, next_id, int'(word[22:16]), before_reset ? epoch - 1 : epoch};
      arrivals[(cycle + delay) % WHEEL].push_back(arrival);
      next_id++;
      in_transit++;
      cells_sent += word[22:16];
    endfunction

    // Arrivals and releases of one cycle
    function void step(longint cycle);
      int slot;
      now = cycle;
      slot = cycle % WHEEL;
      while (arrivals[slot].size() > 0) begin
        arrival_t arrival;
        arrival = arrivals[slot].pop_front();
        in_transit--;
        if (arrival.epoch != epoch) begin
          cells_discarded += arrival.window;
          continue;
        end
        for (int i = 0; i < buffer[arrival.dest].size(); i++) begin
          if (buffer[arrival.dest][i].id == arrival.id) begin
            longint release_at;
            release_at = cycle + random_range(release_delay_min, release_delay_max);
            buffer[arrival.dest][i].arrived = 1;
            buffer[arrival.dest][i].release_at = release_at;
            release_checks[release_at % WHEEL].push_back(arrival.dest);
          end
        end
        arrived[arrival.dest] += arrival.window;
        mark_dirty(arrival.dest);
      end
      while (release_checks[slot].size() > 0) begin
        try_release(release_checks[slot].pop_front());
      end
    endfunction

    function void try_release(int dest);
      bit changed;
      changed = 0;
      if (hold_release[dest]) return;
      while (buffer[dest].size() > 0 && buffer[dest][0].arrived &&
             buffer[dest][0].release_at <= now) begin
        released[dest] += buffer[dest][0].window;
        void'(buffer[dest].pop_front());
        changed = 1;
      end
      if (changed) mark_dirty(dest);
    endfunction

    function void release_now(int dest);
      hold_release[dest] = 0;
      try_release(dest);
    endfunction

    function logic [47:0] snapshot(int dest);
      return occupancy_word(dest, arrived[dest], released[dest]);
    endfunction

    // Next automatic report for a stream. Reports leave in a loose order, and a
    // few are sent again, or sent as an older snapshot, as the receive side may.
    function bit next_report(output logic [47:0] word);
      int dest;
      int position;
      if (recent.size() > 0 && random_percent(repeat_percent)) begin
        dest = recent[random_below(recent.size())];
        word = last_report[dest];
        return 1;
      end
      if (recent.size() > 0 && random_percent(stale_percent)) begin
        dest = recent[random_below(recent.size())];
        word = older_report[dest];
        return 1;
      end
      if (dirty_list.size() == 0) return 0;
      position = random_below(dirty_list.size() < shuffle_depth ? dirty_list.size()
                                                                : shuffle_depth);
      dest = dirty_list[position];
      dirty_list.delete(position);
      dirty[dest] = 0;
      word = snapshot(dest);
      older_report[dest] = reported[dest] ? last_report[dest] : word;
      last_report[dest] = word;
      reported[dest] = 1;
      recent.push_back(dest);
      if (recent.size() > 16) void'(recent.pop_front());
      return 1;
    endfunction

    // Nothing of the current epoch is in the planes, held or unreported
    function bit settled();
      if (dirty_list.size() > 0) return 0;
      foreach (active_list[i]) begin
        if (buffer[active_list[i]].size() > 0) return 0;
      end
      return 1;
    endfunction

    function bit planes_empty();
      return in_transit == 0;
    endfunction

  endclass

endpackage
