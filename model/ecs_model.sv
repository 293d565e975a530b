package ecs_model_pkg;

  // Bits 33:30 hold the rank, 29:10 the tag and 9:0 the flow
  typedef bit [33:0] key_t;
  typedef bit [19:0] tag_t;

  typedef struct {
    longint   cycle;          // cycle in which credit_valid is high
    bit [9:0] flow;
    bit [1:0] sequence_number;
    longint   strobe_edge;    // edge that sampled the strobe
  } credit_t;

  class ecs_model;

    // KEY ORDER
    static function bit tag_precedes(tag_t a, tag_t b);
      tag_t diff;
      diff = a - b;
      return diff[19];
    endfunction

    static function bit tag_at_or_below(tag_t a, tag_t b);
      return (a == b) || tag_precedes(a, b);
    endfunction

    static function tag_t tag_max(tag_t a, tag_t b);
      return tag_precedes(a, b) ? b : a;
    endfunction

    // Order of F and H
    static function bit key_less(key_t x, key_t y);
      if (x[29:10] != y[29:10]) begin
        return tag_precedes(x[29:10], y[29:10]);
      end
      return x[9:0] < y[9:0];
    endfunction

    // Order of E
    static function bit elig_less(key_t x, key_t y);
      if (x[29:10] != y[29:10]) begin
        return tag_precedes(x[29:10], y[29:10]);
      end
      if (x[33:30] != y[33:30]) begin
        return x[33:30] < y[33:30];
      end
      return x[9:0] < y[9:0];
    endfunction

    // REGISTERS MIRRORED BY THE BENCH
    tag_t     profile_inc[16];
    bit [15:0] delta_v;
    bit [3:0] rank[16];           // from the increments of the cycle before

    // SCHEDULING STATE
    key_t     finish_heap[$];
    key_t     elig_heap[$];
    bit       hold_full;
    key_t     hold_key;
    tag_t     vtime;
    bit       active[1024];
    bit       queued[1024];
    bit       parked[1024];
    tag_t     inc_e;
    bit [3:0] rank_e;
    bit       window_open;
    tag_t     window_base;        // B
    tag_t     window_top;         // M
    bit       late_pending;
    bit [9:0] late_flow;
    bit [3:0] late_profile;
    bit       ahead[1024];        // a key in F or H whose start tag is above V
    tag_t     ahead_start[1024];
    key_t     elig_admission[$];  // up to two keys, oldest first
    bit       read_displaced;     // E's root had its profile read displaced by a park
    bit       status_full;
    bit [15:0] status_message;
    bit       admission_full;
    key_t     admission_key;
    bit       pending;
    longint   pending_edge;
    bit       strobe_taken;       // a strobe has set the pending strobe since the reset
    longint   strobe_taken_edge;
    bit [1:0] sequence_number;
    credit_t  credits_due[$];

    // FLOW TABLE
    bit [25:0] flow_table[1024];
    bit       record_pending;
    bit [9:0] record_flow;
    bit [25:0] record_value;

    // COUNTERS
    bit [31:0] credits;
    bit [31:0] empty_strobes;
    bit [31:0] parity_drops;
    bit [31:0] overruns;

    // EVENTS OF THE LAST STEP
    bit       parity_event;
    bit       overrun_event;
    bit       message_applied;

    // DEPARTURES FROM EXACT WF2Q+
    int unsigned grants;
    int unsigned deviations;
    int unsigned stale_strobes;   // no credit while H or the top of F held only stale keys
    int unsigned window_faults;   // F with H, or E, spans 2^18 tag units or more
    int unsigned rule_faults;     // a state that the slot rules exclude

    // STALE E ROOTS
    int unsigned parks;
    int unsigned late_admissions;
    int unsigned displaced_reads; // profile reads moved one slot by a park on the same macro
    int unsigned forced_closes;   // P3 closed the window 2^18 past B with V still below M
    int unsigned wrap_closes;     // P3 ended the parked states
    int unsigned lost_tags;       // flows a forced close made idle with their saved tag above V
    bit [9:0]    lost_flow;       // the last of them

    // Strobes with no credit while an active flow was queued, kept over core resets
    int unsigned backlogged_empty_strobes;

    function new();
      reset();
      clear_statistics();
      window_faults = 0;
      rule_faults = 0;
      backlogged_empty_strobes = 0;
    endfunction

    // CORE RESET
    function void reset();
      for (int k = 0; k < 16; k++) begin
        profile_inc[k] = 20'h40;
        rank[k] = '0;
      end
      delta_v = 16'h40;
      finish_heap.delete();
      elig_heap.delete();
      hold_full = 1'b0;
      hold_key = '0;
      vtime = '0;
      for (int f = 0; f < 1024; f++) begin
        active[f] = 1'b0;
        queued[f] = 1'b0;
        parked[f] = 1'b0;
        ahead[f] = 1'b0;
        ahead_start[f] = '0;
        flow_table[f] = '0;
      end
      inc_e = '0;
      rank_e = '0;
      window_open = 1'b0;
      window_base = '0;
      window_top = '0;
      late_pending = 1'b0;
      late_flow = '0;
      late_profile = '0;
      elig_admission.delete();
      read_displaced = 1'b0;
      status_full = 1'b0;
      status_message = '0;
      admission_full = 1'b0;
      admission_key = '0;
      pending = 1'b0;
      pending_edge = 0;
      strobe_taken = 1'b0;
      strobe_taken_edge = 0;
      sequence_number = '0;
      credits_due.delete();
      record_pending = 1'b0;
      record_flow = '0;
      record_value = '0;
      credits = '0;
      empty_strobes = '0;
      parity_drops = '0;
      overruns = '0;
      parity_event = 1'b0;
      overrun_event = 1'b0;
      message_applied = 1'b0;
    endfunction

    function void clear_statistics();
      grants = 0;
      deviations = 0;
      stale_strobes = 0;
      parks = 0;
      late_admissions = 0;
      displaced_reads = 0;
      forced_closes = 0;
      lost_tags = 0;
      lost_flow = '0;
      wrap_closes = 0;
    endfunction

    // SORTED KEY SETS
    function int position(const ref key_t heap[$], input key_t key, input bit elig_order);
      int low;
      int high;
      int middle;
      low = 0;
      high = heap.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (elig_order ? elig_less(heap[middle], key) : key_less(heap[middle], key)) begin
          low = middle + 1;
        end else begin
          high = middle;
        end
      end
      return low;
    endfunction

    function void check_spread(key_t a, key_t b);
      tag_t spread;
      spread = a[29:10] - b[29:10];
      if (spread[19]) begin
        spread = -spread;
      end
      if (spread >= 20'h40000) begin
        window_faults++;
      end
    endfunction

    function void check_window(const ref key_t heap[$], key_t key);
      if (heap.size() == 0) begin
        return;
      end
      check_spread(key, heap[0]);
      check_spread(heap[$], key);
    endfunction

    // The held key counts as part of F
    function void insert_finish(key_t key);
      check_window(finish_heap, key);
      if (hold_full) begin
        check_spread(key, hold_key);
      end
      finish_heap.insert(position(finish_heap, key, 1'b0), key);
    endfunction

    function void insert_elig(key_t key);
      check_window(elig_heap, key);
      elig_heap.insert(position(elig_heap, key, 1'b1), key);
    endfunction

    function tag_t increment_of(bit [9:0] flow);
      return profile_inc[flow_table[flow][3:0]];
    endfunction

    function bit ready(bit runnable);
      return runnable && !status_full;
    endfunction

    // A message waits while an admission could meet a full register
    function bit apply_held();
      return admission_full || elig_admission.size() >= 2;
    endfunction

    function bit [25:0] record(bit [9:0] flow);
      return flow_table[flow];
    endfunction

    // Rank of each profile: how many increments are smaller
    function void update_ranks();
      for (int k = 0; k < 16; k++) begin
        rank[k] = '0;
        for (int j = 0; j < 16; j++) begin
          if (profile_inc[j] < profile_inc[k]) begin
            rank[k]++;
          end
        end
      end
    endfunction

    function bit backlogged();
      for (int f = 0; f < 1024; f++) begin
        if (active[f] && queued[f]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit eligible_now(bit [9:0] flow, tag_t slot_vtime);
      return active[flow] && (!ahead[flow] || tag_at_or_below(ahead_start[flow], slot_vtime));
    endfunction

    // EXACT WF2Q+ CHOICE
    // Entries of F and H have their start tags at or below V, except a late
    // admission's key, which enters F with its start tag still ahead.
    function bit exact_choice(tag_t slot_vtime, output key_t best);
      bit found;
      key_t candidate;
      found = 1'b0;
      best = '0;
      foreach (finish_heap[i]) begin
        if (eligible_now(finish_heap[i][9:0], slot_vtime)) begin
          best = finish_heap[i];
          found = 1'b1;
          break;
        end
      end
      if (hold_full && eligible_now(hold_key[9:0], slot_vtime) && (!found || key_less(hold_key, best))) begin
        best = hold_key;
        found = 1'b1;
      end
      foreach (elig_heap[i]) begin
        if (!tag_at_or_below(elig_heap[i][29:10], slot_vtime)) begin
          break;
        end
        if (active[elig_heap[i][9:0]]) begin
          candidate = {4'd0, elig_heap[i][29:10] + increment_of(elig_heap[i][9:0]), elig_heap[i][9:0]};
          if (!found || key_less(candidate, best)) begin
            best = candidate;
            found = 1'b1;
          end
        end
      end
      return found;
    endfunction

    // ONE CYCLE
    // phase is the frame counter of the cycle; strobe is the value of the
    // strobe input register in the cycle; accept is the status handshake at
    // the edge that ends the cycle.
    function void step(longint cycle, int phase, bit runnable, bit strobe, bit accept, bit [15:0] data);
      bit   taken;
      bit   late_key_ready;
      bit   late_into_elig;
      tag_t late_tag;
      key_t late_key;

      parity_event = 1'b0;
      overrun_event = 1'b0;
      message_applied = 1'b0;

      // Flow-table write at the phase-0 edge
      if (phase == 0 && record_pending) begin
        flow_table[record_flow] = record_value;
        record_pending = 1'b0;
      end

      // Profile read for the eligibility root
      if ((phase == 1 || phase == 3) && !read_displaced) begin
        if (elig_heap.size() > 0) begin
          inc_e = increment_of(elig_heap[0][9:0]);
          rank_e = rank[flow_table[elig_heap[0][9:0]][3:0]];
        end
      end

      // Late admission key, with V before this cycle's slot
      late_key_ready = 1'b0;
      if (phase == 2 && late_pending) begin
        late_tag = tag_max(flow_table[late_flow][25:6], vtime);
        late_into_elig = late_tag != vtime;
        late_key = late_into_elig ? {rank[late_profile], late_tag, late_flow}
                                  : {rank[late_profile], vtime + profile_inc[late_profile], late_flow};
        late_key_ready = 1'b1;
        late_pending = 1'b0;
      end

      if (!runnable) begin
        pending = 1'b0;
        load_late(late_key_ready, late_into_elig, late_key);
        update_ranks();
        return;
      end

      if (phase == 1 && status_full && !apply_held()) begin
        apply_message();
      end

      taken = 1'b0;
      if (phase == 0 || phase == 2) begin
        taken = pending;
        slot(cycle);
      end
      load_late(late_key_ready, late_into_elig, late_key);

      // Strobes less than 4 cycles after the last one taken are dropped
      if (taken) begin
        pending = 1'b0;
      end
      if (strobe) begin
        if (strobe_taken && cycle - strobe_taken_edge < 4) begin
          overruns++;
          overrun_event = 1'b1;
        end else begin
          if (pending) begin
            rule_faults++;
          end
          pending = 1'b1;
          pending_edge = cycle;
          strobe_taken = 1'b1;
          strobe_taken_edge = cycle;
        end
      end

      if (accept) begin
        if (status_full) begin
          rule_faults++;
        end
        status_full = 1'b1;
        status_message = data;
      end
      update_ranks();
    endfunction

    function void load_late(bit ready, bit into_elig, key_t key);
      if (!ready) begin
        return;
      end
      late_admissions++;
      if (into_elig) begin
        if (elig_admission.size() >= 2) begin
          rule_faults++;
        end
        elig_admission.push_back(key);
        return;
      end
      if (admission_full) begin
        rule_faults++;
      end
      admission_full = 1'b1;
      admission_key = key;
    endfunction

    function void apply_message();
      bit [9:0] flow;
      bit [3:0] profile;
      flow = status_message[9:0];
      profile = status_message[14:11];
      status_full = 1'b0;
      message_applied = 1'b1;
      if (^status_message) begin
        parity_drops++;
        parity_event = 1'b1;
        return;
      end
      if (status_message[10]) begin
        active[flow] = 1'b1;
        if (parked[flow]) begin
          if (late_pending || admission_full) begin
            rule_faults++;
          end
          parked[flow] = 1'b0;
          queued[flow] = 1'b1;
          late_pending = 1'b1;
          late_flow = flow;
          late_profile = profile;
        end else if (!queued[flow]) begin
          if (admission_full) begin
            rule_faults++;
          end
          queued[flow] = 1'b1;
          admission_full = 1'b1;
          admission_key = {rank[profile], vtime + profile_inc[profile], flow};
        end
      end else begin
        active[flow] = 1'b0;
      end
      record_pending = 1'b1;
      record_flow = flow;
      record_value = {parked[flow] ? flow_table[flow][25:6] : vtime, active[flow], queued[flow], profile};
    endfunction

    function void slot(longint cycle);
      bit r_exists;
      bit l_exists;
      bit h_exists;
      bit r_active;
      bit l_active;
      bit h_active;
      bit e_exists;
      bit grantable;
      bit eligible;
      bit grant;
      bit from_hold;
      bit hold_free;
      bit hold_discard;
      bit moved;
      bit stale_root;
      bit park;
      key_t r;
      key_t l;
      key_t h;
      key_t e;
      key_t g;
      key_t best;
      tag_t slot_vtime;
      credit_t credit;

      r_exists = finish_heap.size() > 0;
      l_exists = finish_heap.size() > 1;
      h_exists = hold_full;
      r = r_exists ? finish_heap[0] : '0;
      l = l_exists ? finish_heap[1] : '0;
      h = hold_key;
      r_active = r_exists && active[r[9:0]];
      l_active = l_exists && active[l[9:0]];
      h_active = h_exists && active[h[9:0]];
      e_exists = elig_heap.size() > 0;
      e = e_exists ? elig_heap[0] : '0;

      // V1, V2, V3
      grantable = h_active || r_active || l_active;
      slot_vtime = (grantable || !e_exists) ? vtime : tag_max(vtime, e[29:10]);
      eligible = e_exists && tag_at_or_below(e[29:10], slot_vtime);

      // G1
      grant = 1'b0;
      from_hold = 1'b0;
      g = '0;
      if (pending) begin
        if (r_active && (!h_active || key_less(r, h))) begin
          grant = 1'b1;
          g = r;
        end else if (h_active) begin
          grant = 1'b1;
          from_hold = 1'b1;
          g = h;
        end else if (l_active) begin
          grant = 1'b1;
          g = l;
        end else begin
          empty_strobes++;
          if (r_exists || h_exists) begin
            stale_strobes++;
          end
          if (backlogged()) begin
            backlogged_empty_strobes++;
          end
        end
        if (grant) begin
          grants++;
          // With no eligible flow, exact WF2Q+ raises V and serves the same flow
          if (exact_choice(slot_vtime, best) && best[9:0] != g[9:0]) begin
            deviations++;
          end
          ahead[g[9:0]] = 1'b0;
        end
      end

      // H1
      hold_discard = h_exists && !h_active;
      hold_free = !h_exists || from_hold || hold_discard;
      if (hold_discard) begin
        queued[h[9:0]] = 1'b0;
        ahead[h[9:0]] = 1'b0;
      end
      if (hold_free) begin
        hold_full = 1'b0;
      end

      // F1
      if (grant && !from_hold && g == r) begin
        void'(finish_heap.pop_front());
      end else if (grant && !from_hold) begin
        finish_heap.delete(1);
      end else if (hold_free && r_active) begin
        hold_key = finish_heap.pop_front();
        hold_full = 1'b1;
      end else if (hold_free && l_active) begin
        hold_key = l;
        hold_full = 1'b1;
        finish_heap.delete(1);
      end else if (!hold_discard && r_exists && !r_active) begin
        void'(finish_heap.pop_front());
        queued[r[9:0]] = 1'b0;
        ahead[r[9:0]] = 1'b0;
      end else if (!hold_discard && l_exists && !l_active) begin
        finish_heap.delete(1);
        queued[l[9:0]] = 1'b0;
        ahead[l[9:0]] = 1'b0;
      end

      // F2
      moved = 1'b0;
      if (admission_full) begin
        insert_finish(admission_key);
        admission_full = 1'b0;
      end else if (eligible && active[e[9:0]] && !read_displaced) begin
        insert_finish({rank_e, e[29:10] + inc_e, e[9:0]});
        moved = 1'b1;
      end

      // P1: a root whose profile read was displaced waits one slot
      stale_root = e_exists && !active[e[9:0]];
      park = stale_root && !eligible && !read_displaced;
      read_displaced = 1'b0;

      // E1
      if (moved || (eligible && stale_root) || park) begin
        void'(elig_heap.pop_front());
        if (!moved) begin
          queued[e[9:0]] = 1'b0;
        end
      end

      // E2
      if (grant) begin
        insert_elig(g);
      end else if (elig_admission.size() > 0) begin
        insert_elig(elig_admission.pop_front());
      end

      // V4
      vtime = grant ? slot_vtime + tag_t'(delta_v) : slot_vtime;

      // P3 on the new V, then P2
      if (window_open && (tag_at_or_below(window_top, vtime) || tag_t'(vtime - window_base) >= 20'h40000)) begin
        for (int f = 0; f < 1024; f++) begin
          if (parked[f] && tag_precedes(vtime, flow_table[f][25:6])) begin
            lost_tags++;
            lost_flow = 10'(f);
          end
          parked[f] = 1'b0;
        end
        window_open = 1'b0;
        wrap_closes++;
        if (!tag_at_or_below(window_top, vtime)) begin
          forced_closes++;
        end
      end
      if (park) begin
        parks++;
        parked[e[9:0]] = 1'b1;
        if (!window_open) begin
          window_open = 1'b1;
          window_base = slot_vtime;
          window_top = e[29:10];
        end else begin
          window_top = tag_max(window_top, e[29:10]);
        end
        if (window_top - window_base >= 20'h80000) begin
          rule_faults++;
        end
        // Record written at the edge that ends the slot; a message record
        // still on its way to the macro carries it
        flow_table[e[9:0]][25:6] = e[29:10];
        flow_table[e[9:0]][4] = 1'b0;
        if (record_pending && record_flow == e[9:0]) begin
          record_value[25:6] = e[29:10];
          record_value[4] = 1'b0;
        end
        // The next root's profile read loses this edge on the same macro
        if (elig_heap.size() > 0 && elig_heap[0][0] == e[0]) begin
          read_displaced = 1'b1;
          displaced_reads++;
        end
      end

      // C1
      if (grant) begin
        credit.cycle = cycle + 2;
        credit.flow = g[9:0];
        credit.sequence_number = sequence_number;
        credit.strobe_edge = pending_edge;
        credits_due.push_back(credit);
        sequence_number++;
        credits++;
      end
    endfunction

  endclass

endpackage
