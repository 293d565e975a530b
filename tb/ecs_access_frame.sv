module ecs_access_frame;

  import ecs_model_pkg::*;

  localparam int MACROS = 64;

  typedef enum int {MACRO_TABLE, MACRO_LEVEL3, MACRO_LEVEL4, MACRO_LEAF} macro_kind_t;

  // PINS OF THE LAST EDGE, TAKEN FROM THE MACRO MODELS
  int          macros = 0;
  string       macro_path[MACROS];
  macro_kind_t macro_kind[MACROS];
  int          macro_slot[MACROS];        // instance within its macro model
  int          macro_words[MACROS];
  bit          access_ce[MACROS];
  bit          access_we[MACROS];
  bit [7:0]    access_address[MACROS];
  bit          access_zero[MACROS];
  bit          access_unknown[MACROS];
  int          access_posts[MACROS];

  localparam int HEAP_MACROS = 5;       // three level-3, level 4, leaf

  // MACRO PLACES
  bit         mapped = 1'b0;
  int         pipes = 0;
  int         table_macro[4][2];        // pipeline, macro
  int         heap_macro[4][2][HEAP_MACROS];  // pipeline, heap (F, E), macro

  // FRAME STATE
  bit         root_valid[4];            // E's root after the last cycle
  bit [9:0]   root_flow[4];
  bit         displaced[4];             // that root's profile read was displaced
  bit         elig_before[4][2][256];   // words that held a flow in E after the last cycle
  int         state_before = 0;
  bit         written[MACROS][256];     // words cleared by the sweep
  longint     read_edge[MACROS];
  longint     write_edge[MACROS];

  // FIGURES
  longint     table_accesses = 0;
  longint     heap_accesses = 0;
  longint     edges_checked = 0;

  // Number that follows name in a path, or -1
  function automatic int path_number(string path, string name);
    int position;
    int number;
    position = -1;
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        position = i + name.len();
        break;
      end
    end
    if (position < 0) begin
      return -1;
    end
    while (position < path.len() && (path.getc(position) < "0" || path.getc(position) > "9")) begin
      position++;
    end
    if (position >= path.len()) begin
      return -1;
    end
    number = 0;
    while (position < path.len() && path.getc(position) >= "0" && path.getc(position) <= "9") begin
      number = 10 * number + int'(path.getc(position) - "0");
      position++;
    end
    return number;
  endfunction

  function automatic bit path_has(string path, string name);
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void frame_fail(string text);
    ecs_tb.fail($sformatf("access frame: %s", text));
    if ($test$plusargs("frame_debug")) begin
      $display("  core_k %0d core_m %0d", ecs_tb.core_k, ecs_tb.core_m);
      for (int p = 0; p < pipes; p++) begin
        ecs_tb.model_dump(p);
        $display("  root before %0b %0d displaced %0b", root_valid[p], root_flow[p], displaced[p]);
      end
    end
  endfunction

  function automatic void enroll(macro_kind_t kind, int instances, int limit, int words);
    if (instances > limit) begin
      frame_fail($sformatf("%0d instances of macro kind %s, more than its model keeps pins for", instances, kind.name()));
    end
    for (int slot = 0; slot < instances && slot < limit; slot++) begin
      if (macros < MACROS) begin
        macro_kind[macros] = kind;
        macro_slot[macros] = slot;
        macro_words[macros] = words;
        case (kind)
          MACRO_TABLE:  macro_path[macros] = fakeram_256x64_pins::path[slot];
          MACRO_LEVEL3: macro_path[macros] = fakeram_32x46_pins::path[slot];
          MACRO_LEVEL4: macro_path[macros] = fakeram7_64x256_pins::path[slot];
          default:      macro_path[macros] = fakeram_256x128_pins::path[slot];
        endcase
      end
      macros++;
    end
  endfunction

  // Pins of the last edge, and the count of edges that the model saw since the last look
  function automatic void take_pins();
    int slot;
    for (int id = 0; id < macros && id < MACROS; id++) begin
      slot = macro_slot[id];
      case (macro_kind[id])
        MACRO_TABLE: begin
          access_ce[id] = fakeram_256x64_pins::ce[slot];
          access_we[id] = fakeram_256x64_pins::we[slot];
          access_address[id] = fakeram_256x64_pins::address[slot];
          access_zero[id] = fakeram_256x64_pins::zero[slot];
          access_unknown[id] = fakeram_256x64_pins::unknown[slot];
          access_posts[id] = fakeram_256x64_pins::edges[slot];
          fakeram_256x64_pins::edges[slot] = 0;
        end
        MACRO_LEVEL3: begin
          access_ce[id] = fakeram_32x46_pins::ce[slot];
          access_we[id] = fakeram_32x46_pins::we[slot];
          access_address[id] = fakeram_32x46_pins::address[slot];
          access_zero[id] = fakeram_32x46_pins::zero[slot];
          access_unknown[id] = fakeram_32x46_pins::unknown[slot];
          access_posts[id] = fakeram_32x46_pins::edges[slot];
          fakeram_32x46_pins::edges[slot] = 0;
        end
        MACRO_LEVEL4: begin
          access_ce[id] = fakeram7_64x256_pins::ce[slot];
          access_we[id] = fakeram7_64x256_pins::we[slot];
          access_address[id] = fakeram7_64x256_pins::address[slot];
          access_zero[id] = fakeram7_64x256_pins::zero[slot];
          access_unknown[id] = fakeram7_64x256_pins::unknown[slot];
          access_posts[id] = fakeram7_64x256_pins::edges[slot];
          fakeram7_64x256_pins::edges[slot] = 0;
        end
        default: begin
          access_ce[id] = fakeram_256x128_pins::ce[slot];
          access_we[id] = fakeram_256x128_pins::we[slot];
          access_address[id] = fakeram_256x128_pins::address[slot];
          access_zero[id] = fakeram_256x128_pins::zero[slot];
          access_unknown[id] = fakeram_256x128_pins::unknown[slot];
          access_posts[id] = fakeram_256x128_pins::edges[slot];
          fakeram_256x128_pins::edges[slot] = 0;
        end
      endcase
    end
  endfunction

  // PROBE MAP
  function automatic void map_macros();
    int p;
    int heap;
    int slot;
    pipes = ecs_tb.PIPES;
    enroll(MACRO_TABLE, fakeram_256x64_pins::instances, fakeram_256x64_pins::INSTANCES, 256);
    enroll(MACRO_LEVEL3, fakeram_32x46_pins::instances, fakeram_32x46_pins::INSTANCES, 32);
    enroll(MACRO_LEVEL4, fakeram7_64x256_pins::instances, fakeram7_64x256_pins::INSTANCES, 64);
    enroll(MACRO_LEAF, fakeram_256x128_pins::instances, fakeram_256x128_pins::INSTANCES, 256);
    for (int q = 0; q < 4; q++) begin
      for (int b = 0; b < 2; b++) begin
        table_macro[q][b] = -1;
        for (int k = 0; k < HEAP_MACROS; k++) begin
          heap_macro[q][b][k] = -1;
        end
      end
    end
    if (macros > MACROS) begin
      frame_fail($sformatf("%0d macros, more than the %0d macros", macros, MACROS));
    end
    for (int id = 0; id < macros && id < MACROS; id++) begin
      p = path_number(macro_path[id], "u_pipe");
      heap = path_has(macro_path[id], "u_fheap") ? 0 : (path_has(macro_path[id], "u_eheap") ? 1 : -1);
      case (macro_kind[id])
        MACRO_TABLE:  slot = path_number(macro_path[id], "u_bank");
        MACRO_LEVEL3: slot = path_number(macro_path[id], "g_level3");
        MACRO_LEVEL4: slot = 3;
        default:      slot = 4;
      endcase
      if (p < 0 || p >= pipes || slot < 0 || slot >= HEAP_MACROS
          || (macro_kind[id] == MACRO_TABLE ? slot > 1 : heap < 0)) begin
        frame_fail($sformatf("macro %s has no place in a pipeline", macro_path[id]));
      end else if (macro_kind[id] == MACRO_TABLE) begin
        if (table_macro[p][slot] >= 0) begin
          frame_fail($sformatf("macro %s found twice", macro_path[id]));
        end
        table_macro[p][slot] = id;
      end else begin
        if (heap_macro[p][heap][slot] >= 0) begin
          frame_fail($sformatf("macro %s found twice", macro_path[id]));
        end
        heap_macro[p][heap][slot] = id;
      end
    end
    for (int q = 0; q < pipes; q++) begin
      for (int b = 0; b < 2; b++) begin
        if (table_macro[q][b] < 0) begin
          frame_fail($sformatf("pipeline %0d: flow-table macro %0d not found", q, b));
        end
        for (int k = 0; k < HEAP_MACROS; k++) begin
          if (heap_macro[q][b][k] < 0) begin
            frame_fail($sformatf("pipeline %0d: macro %0d of heap %s not found", q, k, b == 0 ? "F" : "E"));
          end
        end
      end
    end
    for (int id = 0; id < MACROS; id++) begin
      read_edge[id] = -8;
      write_edge[id] = -8;
    end
    mapped = 1'b1;
  endfunction

  // SOFTWARE READ
  // The word of FLOW_SELECT as the bench last wrote it, or of a write to it still in flight
  function automatic bit select_word(int p, int bank, bit [7:0] address);
    int        kind;
    int        q;
    int        index;
    bit [9:0]  flow;
    flow = ecs_tb.mirror_flow_select[p];
    if (flow[0] == bank[0] && flow[9:2] == address) begin
      return 1'b1;
    end
    if (ecs_tb.axi_write_current >= 0) begin
      kind = int'(ecs_tb.decode(ecs_tb.axi_slots[ecs_tb.axi_write_current].address, q, index));
      flow = ecs_tb.axi_slots[ecs_tb.axi_write_current].data[9:0];
      if (kind == int'(ecs_tb.REG_FLOW_SELECT) && q == p && flow[0] == bank[0] && flow[9:2] == address) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // FLOW TABLE
  // Edge e ends cycle c. The model has stepped through cycle c, so it holds
  // the message applied in c, E's root after slot c and a park of slot c.
  function automatic void check_table(int p, longint c);
    ecs_model  m;
    int        phase;            // phase of the cycle that the edge starts
    bit        runnable;
    bit        due[2];           // an access that the frame requires
    bit        due_write[2];
    bit [7:0]  due_address[2];
    string     due_purpose[2];
    bit        may[2];           // a read that the frame allows
    bit [7:0]  may_address[2];
    bit        software[2];      // the software read may take the edge
    bit        park;
    bit [9:0]  flow;
    int        id;
    bit        ce;
    bit        we;
    bit [7:0]  address;
    bit        matched;
    bit        profile_read;     // E has a new root, whose profile is read at this edge
    bit        in_elig[2][256];  // words that hold a queued flow
    bit        reads;

    m = ecs_tb.model[p];
    phase = (ecs_tb.phase_of(c) + 1) % 4;
    runnable = ecs_tb.runnable[p];
    for (int b = 0; b < 2; b++) begin
      due[b] = 1'b0;
      due_write[b] = 1'b0;
      due_address[b] = '0;
      due_purpose[b] = "";
      may[b] = 1'b0;
      may_address[b] = '0;
      software[b] = 1'b0;
      for (int a = 0; a < 256; a++) begin
        in_elig[b][a] = 1'b0;
      end
    end
    profile_read = 1'b0;
    reads = 1'b0;
    park = 1'b0;

    case (phase)
      // Record write of the message applied in the last phase-1 cycle
      0: begin
        if (m.record_pending) begin
          flow = m.record_flow;
          due[flow[0]] = 1'b1;
          due_write[flow[0]] = 1'b1;
          due_address[flow[0]] = flow[9:2];
          due_purpose[flow[0]] = $sformatf("record write of flow %0d", flow);
        end
        for (int b = 0; b < 2; b++) begin
          software[b] = !due[b];
        end
      end

      // Word read of the message applied in this apply cycle
      2: begin
        flow = m.status_message[9:0];
        if (m.record_pending) begin
          due[flow[0]] = 1'b1;
          due_address[flow[0]] = flow[9:2];
          due_purpose[flow[0]] = $sformatf("word read of the message to flow %0d", flow);
        end else if (m.parity_event) begin
          may[flow[0]] = 1'b1;
          may_address[flow[0]] = flow[9:2];
        end
        for (int b = 0; b < 2; b++) begin
          software[b] = !due[b];
        end
      end

      // Park write, and the profile read of E's root
      default: begin
        park = runnable && root_valid[p] && m.parked[root_flow[p]];
        if (park) begin
          flow = root_flow[p];
          due[flow[0]] = 1'b1;
          due_write[flow[0]] = 1'b1;
          due_address[flow[0]] = flow[9:2];
          due_purpose[flow[0]] = $sformatf("park write of flow %0d", flow);
        end
        // The order of E in the model can differ from the block's after a
        // core reset (not traced), so a profile read is taken for any queued
        // flow or any flow in E before the slot, and a new root asks only
        // for a read.
        profile_read = m.elig_heap.size() > 0 && runnable
                       && (!root_valid[p] || root_flow[p] != m.elig_heap[0][9:0] || displaced[p]);
        for (int f = 0; f < 1024; f++) begin
          if (m.queued[f]) begin
            in_elig[f[0]][f[9:2]] = 1'b1;
          end
        end
      end
    endcase

    // Any edge while the pipeline is not runnable
    if (!runnable) begin
      for (int b = 0; b < 2; b++) begin
        software[b] = software[b] || !due[b];
      end
    end

    for (int b = 0; b < 2; b++) begin
      id = table_macro[p][b];
      ce = access_ce[id];
      we = access_we[id];
      address = access_address[id];
      if (ce) begin
        table_accesses++;
      end
      if (due[b]) begin
        if (!ce || we != due_write[b] || address != due_address[b]) begin
          frame_fail($sformatf("pipeline %0d flow-table macro %0d at edge phi=%0d: %s, expected the %s (word %0d)",
                               p, b, phase, access_text(ce, we, address), due_purpose[b], due_address[b]));
        end
        continue;
      end
      if (!ce) begin
        continue;
      end
      matched = !we && may[b] && address == may_address[b];
      matched = matched || (!we && (phase == 1 || phase == 3) && (in_elig[b][address] || elig_before[p][b][address]));
      reads = reads || (!we && matched);
      matched = matched || (!we && software[b] && select_word(p, b, address));
      if (!matched) begin
        frame_fail($sformatf("pipeline %0d flow-table macro %0d at edge phi=%0d: %s, which the frame does not hold (runnable %0b)",
                             p, b, phase, access_text(ce, we, address), runnable));
      end
    end

    // A park on the root's macro displaces its read
    if (profile_read && !reads && !park) begin
      frame_fail($sformatf("pipeline %0d at edge phi=%0d: no profile read for flow %0d, E's new root",
                           p, phase, m.elig_heap[0][9:0]));
    end

    // State before the next edge
    root_valid[p] = m.elig_heap.size() > 0;
    root_flow[p] = root_valid[p] ? m.elig_heap[0][9:0] : '0;
    displaced[p] = m.read_displaced;
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 256; a++) begin
        elig_before[p][b][a] = 1'b0;
      end
    end
    for (int i = 0; i < m.elig_heap.size(); i++) begin
      flow = m.elig_heap[i][9:0];
      elig_before[p][flow[0]][flow[9:2]] = 1'b1;
    end
  endfunction

  function automatic string access_text(bit ce, bit we, bit [7:0] address);
    string kind;
    if (!ce) begin
      return "no access";
    end
    kind = "read";
    if (we) begin
      kind = "write";
    end
    return $sformatf("%s of word %0d", kind, address);
  endfunction

  // HEAPS
  // A level takes one operation every 2 cycles: one read and one write-back
  // at most in any two edges, and the three level-3 macros act as one word.
  function automatic void check_heap(int p, int heap, longint e);
    int id;
    int first;
    string name;
    first = heap_macro[p][heap][0];
    for (int k = 0; k < HEAP_MACROS; k++) begin
      id = heap_macro[p][heap][k];
      name = $sformatf("pipeline %0d heap %s %s", p, heap == 0 ? "F" : "E",
                       k < 3 ? $sformatf("level-3 macro %0d", k) : (k == 3 ? "level-4 macro" : "leaf macro"));
      if (k > 0 && k < 3 && (access_ce[id] != access_ce[first] || access_we[id] != access_we[first]
                             || (access_ce[id] && access_address[id] != access_address[first]))) begin
        frame_fail($sformatf("%s: %s, level-3 macro 0: %s", name, access_text(access_ce[id], access_we[id], access_address[id]),
                             access_text(access_ce[first], access_we[first], access_address[first])));
      end
      if (!access_ce[id]) begin
        continue;
      end
      heap_accesses++;
      if (access_we[id]) begin
        if (e - write_edge[id] < 2) begin
          frame_fail($sformatf("%s: writes at edges %0d and %0d", name, write_edge[id], e));
        end
        write_edge[id] = e;
      end else begin
        if (e - read_edge[id] < 2) begin
          frame_fail($sformatf("%s: reads at edges %0d and %0d", name, read_edge[id], e));
        end
        read_edge[id] = e;
      end
    end
  endfunction

  // SWEEP
  function automatic void check_sweep(int id);
    if (!access_ce[id]) begin
      return;
    end
    if (!access_we[id] || !access_zero[id]) begin
      frame_fail($sformatf("%s: %s during the clearing sweep, expected a write of zero", macro_path[id],
                           access_we[id] ? $sformatf("non-zero write of word %0d", access_address[id])
                                         : $sformatf("read of word %0d", access_address[id])));
    end else if (access_address[id] < macro_words[id]) begin
      written[id][access_address[id]] = 1'b1;
    end
  endfunction

  function automatic void sweep_done();
    int missing;
    for (int id = 0; id < macros && id < MACROS; id++) begin
      missing = 0;
      for (int a = 0; a < macro_words[id]; a++) begin
        if (!written[id][a]) begin
          missing++;
        end
      end
      if (missing > 0) begin
        frame_fail($sformatf("%s: %0d of its %0d words not cleared by the sweep", macro_path[id], missing, macro_words[id]));
      end
    end
  endfunction

  // ONE EDGE
  function automatic void check_edge();
    longint e;
    longint c;
    int     state;
    bit     pending;
    e = ecs_tb.cycle;
    c = e - 1;
    state = int'(ecs_tb.core_state);
    if (!mapped) begin
      map_macros();
    end
    take_pins();

    // From cycle k+1 of a core reset the pipelines are not runnable, which the model learns only at k+2
    pending = ecs_tb.core_k != ecs_tb.NEVER && c >= ecs_tb.core_k + 1 && (ecs_tb.core_m == ecs_tb.NEVER || c <= ecs_tb.core_m + 1);
    if (ecs_tb.started && !ecs_tb.finished && !pending && state != int'(ecs_tb.CORE_UNKNOWN) && state != int'(ecs_tb.CORE_RESET)) begin
      edges_checked++;
      for (int id = 0; id < macros && id < MACROS; id++) begin
        if (access_posts[id] != 1) begin
          frame_fail($sformatf("%s: %0d accesses seen for edge %0d, expected 1", macro_path[id], access_posts[id], e));
        end
        if (access_unknown[id]) begin
          frame_fail($sformatf("%s: unknown enable or write enable at edge %0d", macro_path[id], e));
        end
        if (access_we[id] && !access_ce[id]) begin
          frame_fail($sformatf("%s: write enable without enable at edge %0d", macro_path[id], e));
        end
      end

      if (state == int'(ecs_tb.CORE_SWEEP)) begin
        if (state_before != state) begin
          for (int id = 0; id < MACROS; id++) begin
            for (int a = 0; a < 256; a++) begin
              written[id][a] = 1'b0;
            end
          end
        end
        for (int id = 0; id < macros && id < MACROS; id++) begin
          check_sweep(id);
        end
      end else begin
        if (state_before == int'(ecs_tb.CORE_SWEEP)) begin
          sweep_done();
        end
        for (int p = 0; p < pipes; p++) begin
          check_table(p, c);
          check_heap(p, 0, e);
          check_heap(p, 1, e);
        end
      end
    end else begin
      for (int p = 0; p < pipes; p++) begin
        root_valid[p] = 1'b0;
        displaced[p] = 1'b0;
        for (int b = 0; b < 2; b++) begin
          for (int a = 0; a < 256; a++) begin
            elig_before[p][b][a] = 1'b0;
          end
        end
      end
    end

    state_before = state;
  endfunction

  initial begin
    forever begin
      @(ecs_tb.rising);
      #0.01;
      check_edge();
    end
  end

  // Counts for a run by hand; they would follow the verdict line
  final begin
    if (ecs_tb.started && $test$plusargs("frame_counts")) begin
      $display("access frame: %0d edges checked, %0d flow-table and %0d heap macro accesses", edges_checked,
               table_accesses, heap_accesses);
    end
  end

endmodule
