// Cache slice reference model

module llc_reference;

  import llc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_SAMPLED_SETS = 5;
  localparam int HISTORY_ROWS = 256;
  localparam int HISTORY_ENTRIES = 2;
  localparam int MAX_CANDIDATES = 256;

  // Predictor timing in bank-port cycles, from the relaxed rule of the Duduk-LLC interface (Where requests meet)
  localparam int DECISION_DELAY = BANK_LATENCY;
  localparam int READ_EARLY = 1;
  localparam int READ_LATE = 2;
  localparam int EARLIEST_VISIBLE = 3;
  localparam int LATEST_FREE = 8;
  localparam int CONTENTION_SPAN = 16;
  localparam int BROADCAST_SPACING = 2;
  localparam int RETIRE_MARGIN = 96;

  typedef struct packed {
    logic [TAG_WIDTH-1:0]   tag;
    logic [STATE_WIDTH-1:0] state;
    logic [AGE_WIDTH-1:0]   age;
    logic [1:0]             fault;
  } way_t;

  typedef way_t [WAYS-1:0] set_t;

  typedef struct packed {
    logic                   hit;
    logic [WAY_BITS-1:0]    way;
    logic [STATE_WIDTH-1:0] state;
    logic                   victim_valid;
    logic [WAY_BITS-1:0]    victim_way;
    logic [TAG_WIDTH-1:0]   victim_tag;
    logic [STATE_WIDTH-1:0] victim_state;
    logic [ERROR_WIDTH-1:0] error;
  } result_t;

  // Training update, with the dispatch window of the request that decided it and its wait for the broadcast
  typedef struct {
    int     index;
    bit     up;
    int     bank;
    longint first;
    longint last;
    longint wait_cycles;
  } update_t;

  localparam logic [1:0] FAULT_NONE = 2'd0;
  localparam logic [1:0] FAULT_SINGLE = 2'd1;
  localparam logic [1:0] FAULT_DOUBLE = 2'd2;

  // Set contents: candidate states of each touched set
  set_t sets [int][$];

  // Predictor and pending updates
  int        counter [PREDICTOR_ENTRIES];
  bit        unknown [PREDICTOR_ENTRIES];
  update_t   updates [$];
  longint    broadcast_free;

  // Sampler of each bank
  int unsigned sample_time [BANKS][MAX_SAMPLED_SETS];
  byte         occupancy [BANKS][MAX_SAMPLED_SETS][WINDOW];
  bit          history_valid [BANKS][HISTORY_ROWS][HISTORY_ENTRIES];
  int unsigned history_hash [BANKS][HISTORY_ROWS][HISTORY_ENTRIES];
  logic [PC_WIDTH-1:0]  history_pc [BANKS][HISTORY_ROWS][HISTORY_ENTRIES];
  int unsigned history_stamp [BANKS][HISTORY_ROWS][HISTORY_ENTRIES];

  // Error injection armed per bank
  bit        inject_armed [BANKS];
  bit        inject_optional [BANKS];
  logic [CHECK_WIDTH-1:0] inject_mask [BANKS];

  // Counts as the top keeps them
  longint    corrected_count;
  longint    uncorrectable_count;
  longint    up_count;
  longint    down_count;

  // Row of each bank's last sampled access, which the history write buffer holds
  int        buffered_row [BANKS];
  bit        trace_decisions;

  // Unloaded accept-to-result latency, the smallest seen
  longint    latency;
  int        largest_candidates;
  longint    requests;

  initial begin
    trace_decisions = $test$plusargs("trace_decisions");
    latency = 0;
    largest_candidates = 1;
    requests = 0;
    reset_counts();
    reset_arrays();
    for (int b = 0; b < BANKS; b++) begin
      inject_armed[b] = 1'b0;
      inject_optional[b] = 1'b0;
      inject_mask[b] = '0;
    end
  end

  // Clear sweep after a main reset or an MBIST run
  function automatic void reset_arrays();
    sets.delete();
    for (int b = 0; b < BANKS; b++) begin
      buffered_row[b] = -1;
    end
    updates.delete();
    broadcast_free = 0;
    for (int i = 0; i < PREDICTOR_ENTRIES; i++) begin
      counter[i] = COUNTER_RESET;
      unknown[i] = 1'b0;
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < MAX_SAMPLED_SETS; k++) begin
        sample_time[b][k] = 0;
        for (int p = 0; p < WINDOW; p++) begin
          occupancy[b][k][p] = 0;
        end
      end
      for (int r = 0; r < HISTORY_ROWS; r++) begin
        for (int e = 0; e < HISTORY_ENTRIES; e++) begin
          history_valid[b][r][e] = 1'b0;
          history_hash[b][r][e] = 0;
          history_pc[b][r][e] = '0;
          history_stamp[b][r][e] = 0;
        end
      end
    end
  endfunction

  function automatic void reset_counts();
    corrected_count = 0;
    uncorrectable_count = 0;
    up_count = 0;
    down_count = 0;
  endfunction

  function automatic void arm_injection(input int bank, input logic [CHECK_WIDTH-1:0] mask);
    inject_armed[bank] = 1'b1;
    inject_optional[bank] = 1'b0;
    inject_mask[bank] = mask;
  endfunction

  // Abandoned injection: it lands on the bank's next qualifying write or never
  function automatic void allow_injection(input int bank, input logic [CHECK_WIDTH-1:0] mask);
    inject_armed[bank] = 1'b1;
    inject_optional[bank] = 1'b1;
    inject_mask[bank] = mask;
  endfunction

  function automatic void cancel_injection(input int bank);
    inject_armed[bank] = 1'b0;
    inject_optional[bank] = 1'b0;
  endfunction

  // Predictor counter whose later value the bench cannot know
  function automatic void mark_unknown(input int index);
    unknown[index] = 1'b1;
  endfunction

  // Address fields
  function automatic int bank_of(input logic [ADDR_WIDTH-1:0] address);
    return int'(address[BANK_BITS-1:0]);
  endfunction

  function automatic int set_of(input logic [ADDR_WIDTH-1:0] address);
    return int'(address[BANK_BITS+SET_BITS-1:BANK_BITS]);
  endfunction

  function automatic logic [TAG_WIDTH-1:0] tag_of(input logic [ADDR_WIDTH-1:0] address);
    return address[ADDR_WIDTH-1:BANK_BITS+SET_BITS];
  endfunction

  // Sampled sets and history rows
  function automatic int sampled_index(input int set);
    for (int k = 0; k < SAMPLED_SETS; k++) begin
      if (set == k * (SETS / SAMPLED_SETS)) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic int rows_per_set();
    int rows = 1;
    while (rows * 2 <= SETS / SAMPLED_SETS) begin
      rows = rows * 2;
    end
    return rows;
  endfunction

  function automatic int row_bits();
    return $clog2(rows_per_set());
  endfunction

  // Fold the tag as the Duduk-LLC interface (Sampled sets) gives it: tag[H-1:0] XOR (tag >> H), H = R + 12
  function automatic int unsigned tag_fold(input logic [TAG_WIDTH-1:0] tag);
    int bits = row_bits() + 12;
    logic [TAG_WIDTH-1:0] low = tag & ((TAG_WIDTH'(1) << bits) - 1'b1);
    return int'(low ^ (tag >> bits));
  endfunction

  function automatic int history_row(input int k, input logic [TAG_WIDTH-1:0] tag);
    return k * rows_per_set() + int'(tag_fold(tag) & (rows_per_set() - 1));
  endfunction

  function automatic int unsigned history_tag_hash(input logic [TAG_WIDTH-1:0] tag);
    return tag_fold(tag) >> row_bits();
  endfunction

  // Occupancy count that a directed case sets up
  function automatic int occupancy_count(input int bank, input int k, input int position);
    return int'(occupancy[bank][k][position]);
  endfunction

  // Line-state table
  function automatic logic [STATE_WIDTH-1:0] hit_state(input logic [OPCODE_WIDTH-1:0] opcode,
                                                       input logic [STATE_WIDTH-1:0] state);
    case (opcode)
      OP_READ_SHARED: begin
        case (state)
          STATE_E, STATE_M: return STATE_O;
          default: return state;
        endcase
      end
      OP_READ_UNIQUE: begin
        case (state)
          STATE_S: return STATE_E;
          STATE_O: return STATE_M;
          default: return state;
        endcase
      end
      default: return STATE_M;
    endcase
  endfunction

  function automatic logic [STATE_WIDTH-1:0] allocate_state(input logic [OPCODE_WIDTH-1:0] opcode);
    return opcode == OP_READ_SHARED ? STATE_S : STATE_E;
  endfunction

  // Only reads allocate. A write-back that misses finds its line already flushed or evicted.
  function automatic bit allocates(input logic [OPCODE_WIDTH-1:0] opcode);
    return opcode == OP_READ_SHARED || opcode == OP_READ_UNIQUE;
  endfunction

  function automatic bit reads_predictor(input logic [OPCODE_WIDTH-1:0] opcode);
    return opcode == OP_READ_SHARED || opcode == OP_READ_UNIQUE || opcode == OP_WRITE_BACK;
  endfunction

  function automatic set_t empty_set();
    set_t empty;
    for (int w = 0; w < WAYS; w++) begin
      empty[w].tag = '0;
      empty[w].state = STATE_I;
      empty[w].age = AGE_AVERSE;
      empty[w].fault = FAULT_NONE;
    end
    return empty;
  endfunction

  // Victim: lowest invalid good way, else lowest good way of age 7, else lowest good way of the highest age
  function automatic int choose_victim(input set_t current, input bit [WAYS-1:0] bad);
    int victim = -1;
    int oldest = -1;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!bad[w] && current[w].state == STATE_I) begin
        victim = w;
      end
    end
    if (victim >= 0) begin
      return victim;
    end
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!bad[w] && current[w].age == AGE_AVERSE) begin
        victim = w;
      end
    end
    if (victim >= 0) begin
      return victim;
    end
    for (int w = 0; w < WAYS; w++) begin
      if (!bad[w] && int'(current[w].age) > oldest) begin
        oldest = int'(current[w].age);
        victim = w;
      end
    end
    return victim;
  endfunction

  // One access to one candidate state of a set
  function automatic void access(input set_t current, input logic [OPCODE_WIDTH-1:0] opcode,
                                 input logic [TAG_WIDTH-1:0] tag, input bit friendly,
                                 input bit armed, input logic [CHECK_WIDTH-1:0] mask,
                                 output set_t updated, output result_t result, output bit injected);
    bit [WAYS-1:0] bad;
    bit [WAYS-1:0] corrected;
    bit [WAYS-1:0] valid;
    int hit_way = -1;
    int victim;
    int written = -1;

    updated = current;
    result = '0;
    injected = 1'b0;

    // Decode each way
    for (int w = 0; w < WAYS; w++) begin
      corrected[w] = current[w].fault == FAULT_SINGLE;
      bad[w] = current[w].fault == FAULT_DOUBLE;
      valid[w] = !bad[w] && current[w].state != STATE_I;
      if (valid[w] && current[w].tag == tag && hit_way < 0) begin
        hit_way = w;
      end
    end
    result.error = {bad, corrected};

    // Hit
    if (hit_way >= 0) begin
      result.hit = 1'b1;
      result.way = WAY_BITS'(hit_way);
      result.state = current[hit_way].state;
      if (reads_predictor(opcode)) begin
        updated[hit_way].state = hit_state(opcode, current[hit_way].state);
        updated[hit_way].age = friendly ? AGE_FRIENDLY : AGE_AVERSE;
        if (updated[hit_way].state != current[hit_way].state) begin
          written = hit_way;
        end
      end else if (opcode == OP_FLUSH) begin
        updated[hit_way].state = STATE_I;
        result.victim_valid = 1'b1;
        result.victim_way = WAY_BITS'(hit_way);
        result.victim_tag = current[hit_way].tag;
        result.victim_state = current[hit_way].state;
        written = hit_way;
      end
    end

    // Miss with allocation
    if (hit_way < 0) begin
      result.state = STATE_I;
      victim = choose_victim(current, bad);
      if (allocates(opcode) && victim >= 0) begin
        result.way = WAY_BITS'(victim);
        if (valid[victim]) begin
          result.victim_valid = 1'b1;
          result.victim_way = WAY_BITS'(victim);
          result.victim_tag = current[victim].tag;
          result.victim_state = current[victim].state;
        end
        if (friendly) begin
          for (int w = 0; w < WAYS; w++) begin
            if (w != victim && valid[w] && current[w].age < AGE_AGING_LIMIT) begin
              updated[w].age = current[w].age + 1'b1;
            end
          end
          updated[victim].age = AGE_FRIENDLY;
        end else begin
          updated[victim].age = AGE_AVERSE;
        end
        updated[victim].tag = tag;
        updated[victim].state = allocate_state(opcode);
        written = victim;
      end
    end

    // Write back corrected and bad ways
    for (int w = 0; w < WAYS; w++) begin
      if (bad[w]) begin
        updated[w].tag = '0;
        updated[w].state = STATE_I;
      end
      updated[w].fault = FAULT_NONE;
    end

    // Injection into the way this access writes
    if (armed && written >= 0) begin
      injected = 1'b1;
      if ($countones(mask) == 1) begin
        updated[written].fault = FAULT_SINGLE;
      end else if ($countones(mask) >= 2) begin
        updated[written].fault = FAULT_DOUBLE;
      end
    end
  endfunction

  // An access that writes a way's tag or state, which an armed injection would take
  function automatic bit written_way(input set_t current, input logic [OPCODE_WIDTH-1:0] opcode,
                                     input logic [TAG_WIDTH-1:0] tag);
    set_t updated;
    result_t result;
    bit injected;
    access(current, opcode, tag, 1'b1, 1'b1, '0, updated, result, injected);
    return injected;
  endfunction

  function automatic bit same_result(input result_t expected, input result_t observed);
    if (expected.hit != observed.hit || expected.way != observed.way || expected.state != observed.state) begin
      return 1'b0;
    end
    if (expected.victim_valid != observed.victim_valid || expected.error != observed.error) begin
      return 1'b0;
    end
    if (expected.victim_valid) begin
      return expected.victim_way == observed.victim_way && expected.victim_tag == observed.victim_tag &&
             expected.victim_state == observed.victim_state;
    end
    return 1'b1;
  endfunction

  function automatic string result_text(input result_t result);
    string text;
    text = $sformatf("hit %0d way %0d state %0d victim %0d", result.hit, result.way, result.state,
                     result.victim_valid);
    if (result.victim_valid) begin
      text = {text, $sformatf(" (way %0d tag %h state %0d)", result.victim_way, result.victim_tag,
                              result.victim_state)};
    end
    return {text, $sformatf(" error %h", result.error)};
  endfunction

  // Saturating counter step
  function automatic int step_counter(input int value, input bit up);
    if (up) begin
      return value < 7 ? value + 1 : 7;
    end
    return value > 0 ? value - 1 : 0;
  endfunction

  // Extra delay of an update behind earlier decisions, and behind other banks' decisions that round robin may serve first
  function automatic longint contention(input int position);
    longint others = 0;
    for (int i = 0; i < updates.size(); i++) begin
      if (updates[i].bank != updates[position].bank && updates[i].first >= updates[position].first - CONTENTION_SPAN &&
          updates[i].first <= updates[position].first + CONTENTION_SPAN) begin
        others++;
      end
    end
    return updates[position].wait_cycles + BROADCAST_SPACING * others;
  endfunction

  // Predictions a lookup dispatched between first and last may see: bit 1 friendly, bit 0 averse
  function automatic bit [1:0] prediction_options(input int index, input longint first, input longint last);
    int value;
    int positions [$];
    int seen = -1;
    bit [1:0] options = 2'b00;

    if (unknown[index]) begin
      return 2'b11;
    end
    for (int i = 0; i < updates.size(); i++) begin
      if (updates[i].index == index) begin
        positions.push_back(i);
      end
    end

    // Updates that the lookup must see, then those it may see, in decision order
    for (int j = 0; j < positions.size(); j++) begin
      update_t update = updates[positions[j]];
      if (first + READ_EARLY >= update.last + DECISION_DELAY + LATEST_FREE + 1 + contention(positions[j])) begin
        seen = j;
      end
    end
    value = counter[index];
    for (int j = 0; j <= seen; j++) begin
      value = step_counter(value, updates[positions[j]].up);
    end
    options[value >= COUNTER_RESET ? 1 : 0] = 1'b1;
    for (int j = seen + 1; j < positions.size(); j++) begin
      update_t update = updates[positions[j]];
      if (last + READ_LATE < update.first + DECISION_DELAY + EARLIEST_VISIBLE) begin
        break;
      end
      value = step_counter(value, update.up);
      options[value >= COUNTER_RESET ? 1 : 0] = 1'b1;
    end
    return options;
  endfunction

  // Fold updates that every later lookup must see into the counters
  function automatic void retire_updates(input longint accept);
    while (updates.size() > 0 && updates[0].last + RETIRE_MARGIN < accept) begin
      counter[updates[0].index] = step_counter(counter[updates[0].index], updates[0].up);
      void'(updates.pop_front());
    end
  endfunction

  function automatic void train(input int index, input bit up, input int bank, input longint first,
                                input longint last);
    update_t update;
    longint arrival = first + DECISION_DELAY;
    longint service = arrival > broadcast_free ? arrival : broadcast_free;
    broadcast_free = service + BROADCAST_SPACING;
    if (up) begin
      up_count++;
    end else begin
      down_count++;
    end
    if (!unknown[index]) begin
      update.index = index;
      update.up = up;
      update.bank = bank;
      update.first = first;
      update.last = last;
      update.wait_cycles = service - arrival;
      updates.push_back(update);
    end
  endfunction

  // Print a decision's entry, row source and range, and the full positions in the range. A decision with one full
  // position checks that position's bit of the range.
  function automatic void trace_range(input int bank, input int k, input int entry, input bit buffered,
                                      input int unsigned stamp, input int unsigned now);
    int full = 0;
    int last_full = -1;
    for (int unsigned t = stamp; t < now; t++) begin
      if (occupancy[bank][k][t % WINDOW] >= WAYS) begin
        full++;
        last_full = int'(t % WINDOW);
      end
    end
    $display("decision: bank %0d set %0d entry %0d %s row, range %0d to %0d, %0d full positions, last %0d", bank, k,
             entry, buffered ? "buffered" : "macro", stamp % WINDOW, now % WINDOW, full, last_full);
  endfunction

  // OPTgen step of one sampled access
  function automatic void sample(input int bank, input int k, input logic [TAG_WIDTH-1:0] tag,
                                 input logic [PC_WIDTH-1:0] pc, input longint first, input longint last);
    int unsigned now = sample_time[bank][k];
    int row = history_row(k, tag);
    int unsigned hash = history_tag_hash(tag);
    int match = -1;
    int entry = -1;
    bit in_window [HISTORY_ENTRIES];

    occupancy[bank][k][now % WINDOW] = 0;
    for (int e = 0; e < HISTORY_ENTRIES; e++) begin
      in_window[e] = history_stamp[bank][row][e] / WINDOW + 1 >= now / WINDOW;
      if (history_valid[bank][row][e] && history_hash[bank][row][e] == hash) begin
        match = e;
      end
    end

    // Decision on a reuse
    if (match >= 0) begin
      int unsigned stamp = history_stamp[bank][row][match];
      bit opt_hit = 1'b0;
      if (in_window[match] && now - stamp < WINDOW) begin
        if (trace_decisions) begin
          trace_range(bank, k, match, buffered_row[bank] == row, stamp, now);
        end
        opt_hit = 1'b1;
        for (int unsigned t = stamp; t < now; t++) begin
          if (occupancy[bank][k][t % WINDOW] >= WAYS) begin
            opt_hit = 1'b0;
          end
        end
        if (opt_hit) begin
          for (int unsigned t = stamp; t < now; t++) begin
            occupancy[bank][k][t % WINDOW]++;
          end
        end
      end
      train(int'(history_pc[bank][row][match]), opt_hit, bank, first, last);
      entry = match;
    end

    // Entry to write: the match, else invalid, else beyond the window, else the older stamp
    if (entry < 0) begin
      for (int e = HISTORY_ENTRIES - 1; e >= 0; e--) begin
        if (!history_valid[bank][row][e]) begin
          entry = e;
        end
      end
    end
    if (entry < 0) begin
      for (int e = HISTORY_ENTRIES - 1; e >= 0; e--) begin
        if (!in_window[e]) begin
          entry = e;
        end
      end
    end
    if (entry < 0) begin
      entry = history_stamp[bank][row][0] <= history_stamp[bank][row][1] ? 0 : 1;
    end
    history_valid[bank][row][entry] = 1'b1;
    history_hash[bank][row][entry] = hash;
    history_pc[bank][row][entry] = pc;
    history_stamp[bank][row][entry] = now;
    sample_time[bank][k] = now + 1;
    buffered_row[bank] = row;
  endfunction

  // Check one result against every candidate state of its set; 1 when one matches
  function automatic bit check(input logic [ADDR_WIDTH-1:0] address, input logic [PC_WIDTH-1:0] pc,
                               input logic [OPCODE_WIDTH-1:0] opcode, input longint accept, input longint result_cycle,
                               input logic [$bits(result_t)-1:0] observed_bits,
                               output string report);
    result_t observed;
    result_t expected;
    result_t first_expected;
    set_t candidates [$];
    set_t next [$];
    set_t updated;
    bit injected;
    bit taken = 1'b0;
    bit matched = 1'b0;
    bit [1:0] options;
    int bank = bank_of(address);
    int set = set_of(address);
    int key = bank * SETS + set;
    int k = sampled_index(set);
    logic [TAG_WIDTH-1:0] tag = tag_of(address);
    longint first;
    longint last;

    observed = observed_bits;
    requests++;
    report = "";
    if (latency == 0 || result_cycle - accept < latency) begin
      latency = result_cycle - accept;
    end
    first = accept;
    last = result_cycle - latency;
    retire_updates(accept);

    if (!sets.exists(key)) begin
      sets[key].push_back(empty_set());
    end
    candidates = sets[key];
    options = reads_predictor(opcode) ? prediction_options(int'(pc), first, last) : 2'b10;
    access(candidates[0], opcode, tag, options[1], inject_armed[bank], inject_mask[bank], updated, first_expected,
           injected);

    // Every candidate with every allowed prediction
    foreach (candidates[c]) begin
      for (int variant = 0; variant < 4; variant++) begin
        bit friendly = variant[0];
        bit armed = inject_armed[bank] && !variant[1];
        if (options[friendly] && (variant < 2 || inject_optional[bank])) begin
          access(candidates[c], opcode, tag, friendly, armed, inject_mask[bank], updated, expected, injected);
          if (same_result(expected, observed)) begin
            bit duplicate = 1'b0;
            foreach (next[n]) begin
              if (next[n] == updated) begin
                duplicate = 1'b1;
              end
            end
            if (!duplicate) begin
              next.push_back(updated);
            end
            matched = 1'b1;
            taken = taken || injected || (inject_optional[bank] && armed != inject_armed[bank] && written_way(
                    candidates[c], opcode, tag));
          end
        end
      end
    end

    // Mismatch: report and follow the first candidate
    if (!matched) begin
      report = $sformatf("bank %0d set %0d tag %h pc %h opcode %0d: expected %s, observed %s (%0d candidate states)",
                         bank, set, tag, pc, opcode, result_text(first_expected), result_text(observed),
                         candidates.size());
      access(candidates[0], opcode, tag, options[1], inject_armed[bank], inject_mask[bank], updated, expected,
             injected);
      next.push_back(updated);
      taken = injected;
      observed = expected;
    end
    if (next.size() > MAX_CANDIDATES) begin
      report = $sformatf("bank %0d set %0d: %0d candidate states, more than the model keeps", bank, set,
                         next.size());
      matched = 1'b0;
      next = next[0:MAX_CANDIDATES-1];
    end
    if (next.size() > largest_candidates) begin
      largest_candidates = next.size();
    end
    sets[key] = next;
    if (taken) begin
      inject_armed[bank] = 1'b0;
      inject_optional[bank] = 1'b0;
    end

    // Error events
    if (observed.error[WAYS-1:0] != '0) begin
      corrected_count++;
    end
    if (observed.error[ERROR_WIDTH-1:WAYS] != '0) begin
      uncorrectable_count++;
    end

    // Sampler
    if (k >= 0 && (opcode == OP_READ_SHARED || opcode == OP_READ_UNIQUE)) begin
      sample(bank, k, tag, pc, first, last);
    end
    return matched;
  endfunction

endmodule
