// Combining reference model

package scu_ref_pkg;

  typedef logic [51:0] key_t;
  typedef logic [63:0] word_t;
  typedef logic [2:0]  op_t;

  localparam op_t OP_ADD       = 3'd0;
  localparam op_t OP_MIN       = 3'd1;
  localparam op_t OP_MAX       = 3'd2;
  localparam op_t OP_AND       = 3'd3;
  localparam op_t OP_OR        = 3'd4;
  localparam op_t OP_XOR       = 3'd5;
  localparam op_t OP_OVERWRITE = 3'd6;
  localparam op_t OP_RESERVED  = 3'd7;

  localparam int BANKS   = 4;
  localparam int SETS    = 128;
  localparam int WAYS    = scu_bank_pkg::WAYS;
  localparam int ENTRIES = BANKS * SETS * WAYS;

  typedef struct packed {
    logic  valid;
    op_t   op;
    key_t  key;
    word_t operand;
  } element_t;

  typedef element_t [3:0] slots_t;

  // Ops and hash

  function automatic word_t apply_op(op_t op, word_t value, word_t operand);
    case (op)
      OP_ADD:       return value + operand;
      OP_MIN:       return ($signed(value) < $signed(operand)) ? value : operand;
      OP_MAX:       return ($signed(value) > $signed(operand)) ? value : operand;
      OP_AND:       return value & operand;
      OP_OR:        return value | operand;
      OP_XOR:       return value ^ operand;
      OP_OVERWRITE: return operand;
      default:      return value;
    endcase
  endfunction

  function automatic string op_name(op_t op);
    case (op)
      OP_ADD:       return "add";
      OP_MIN:       return "min";
      OP_MAX:       return "max";
      OP_AND:       return "and";
      OP_OR:        return "or";
      OP_XOR:       return "xor";
      OP_OVERWRITE: return "overwrite";
      default:      return "reserved";
    endcase
  endfunction

  function automatic logic [8:0] key_hash(key_t key);
    return key[8:0] ^ key[17:9] ^ key[26:18] ^ key[35:27] ^ key[44:36] ^ {2'b00, key[51:45]};
  endfunction

  function automatic int bank_of(key_t key);
    logic [8:0] hash = key_hash(key);
    return int'(hash[1:0]);
  endfunction

  function automatic int set_of(key_t key);
    logic [8:0] hash = key_hash(key);
    return int'(hash[8:2]);
  endfunction

  // Return a key with the given bank and set, keeping the upper bits of seed
  function automatic key_t key_for(int bank, int set, key_t seed);
    key_t key = seed;
    logic [8:0] wanted = {set[6:0], bank[1:0]};
    key[8:0] = key[8:0] ^ key_hash(key) ^ wanted;
    return key;
  endfunction

  // Give every word its own start value, so that a lost update shows
  function automatic word_t start_value(key_t key);
    logic [63:0] z = {12'h5a3, key} + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  // Flit layout

  function automatic logic [511:0] pack_flit(slots_t slots, logic [511:0] filler);
    logic [511:0] flit = filler;
    for (int i = 0; i < 4; i++) begin
      flit[i] = slots[i].valid;
      if (slots[i].valid) begin
        flit[4 + 3*i +: 3] = slots[i].op;
        flit[48 + 116*i +: 52] = slots[i].key;
        flit[100 + 116*i +: 64] = slots[i].operand;
      end
    end
    return flit;
  endfunction

  function automatic slots_t unpack_flit(logic [511:0] flit);
    slots_t slots;
    for (int i = 0; i < 4; i++) begin
      slots[i].valid = flit[i];
      slots[i].op = flit[4 + 3*i +: 3];
      slots[i].key = flit[48 + 116*i +: 52];
      slots[i].operand = flit[100 + 116*i +: 64];
    end
    return slots;
  endfunction

  function automatic string element_text(element_t element);
    return $sformatf("%s key %h operand %h", op_name(element.op), element.key, element.operand);
  endfunction

  // Per-key history: maximal runs of one op in ingress order
  typedef struct {
    op_t   op;
    word_t ingress_value;
    word_t egress_value;
    int    ingress_count;
    int    egress_count;
  } run_t;

  // Expected egress of one bank: an ordered eviction, or the start of a flush set
  typedef struct {
    bit       flush;
    element_t element;
  } expectation_t;

  class scoreboard;

    string  name = "scoreboard";
    int     errors = 0;
    int     error_limit = 8;

    // Memory images
    word_t  expected_image[key_t];
    word_t  observed_image[key_t];
    run_t   runs[key_t][$];

    // Exact bank model, used while no age tick or unordered flush can interleave
    bit         exact = 1;
    bit         counts_exact = 1;
    bit         entry_valid[BANKS][SETS][WAYS];
    key_t       entry_key[BANKS][SETS][WAYS];
    op_t        entry_op[BANKS][SETS][WAYS];
    word_t      entry_sum[BANKS][SETS][WAYS];
    logic [2:0] plru[BANKS][SETS];
    expectation_t expected_out[BANKS][$];
    element_t   flush_bag[BANKS][key_t];

    // Counts since the last core reset
    longint accepted = 0;
    longint dropped = 0;
    longint egressed = 0;
    longint egress_flits = 0;
    longint folds = 0;
    longint evict_full = 0;
    longint evict_mismatch = 0;
    longint evict_age = 0;
    longint evict_flush = 0;
    longint resident = 0;
    longint first_egress_edge[key_t];

    function new(string name);
      this.name = name;
      clear_store();
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH FAIL %s: %s", name, text);
    endfunction

    function void clear_store();
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SETS; s++) begin
          plru[b][s] = 3'b000;
          for (int w = 0; w < WAYS; w++) begin
            entry_valid[b][s][w] = 1'b0;
            entry_key[b][s][w] = '0;
            entry_op[b][s][w] = '0;
            entry_sum[b][s][w] = '0;
          end
        end
        expected_out[b].delete();
        flush_bag[b].delete();
      end
      resident = 0;
    endfunction

    // Forget everything, as a core reset does
    function void core_reset();
      expected_image.delete();
      observed_image.delete();
      runs.delete();
      first_egress_edge.delete();
      clear_store();
      exact = 1;
      counts_exact = 1;
      accepted = 0;
      dropped = 0;
      egressed = 0;
      egress_flits = 0;
      folds = 0;
      evict_full = 0;
      evict_mismatch = 0;
      evict_age = 0;
      evict_flush = 0;
    endfunction

    // Give up exact prediction until the store is next seen empty
    function void go_loose();
      exact = 0;
      counts_exact = 0;
      clear_store();
    endfunction

    // Ingress side

    // Fold each slot into the nearest earlier slot of its key when the ops match, as the spine does
    function void accept_flit(slots_t slots);
      element_t merged[4];
      bit       live[4];
      int       target[4];
      for (int i = 0; i < 4; i++) begin
        live[i] = 1'b0;
        target[i] = i;
        merged[i] = slots[i];
        if (!slots[i].valid) continue;
        accept(slots[i]);
        if (slots[i].op == OP_RESERVED) continue;
        live[i] = 1'b1;
        for (int j = i - 1; j >= 0; j--) begin
          if (slots[j].valid && slots[j].op != OP_RESERVED && slots[j].key == slots[i].key) begin
            if (slots[j].op == slots[i].op) begin
              target[i] = target[j];
              merged[target[i]].operand = apply_op(slots[i].op, merged[target[i]].operand, slots[i].operand);
              live[i] = 1'b0;
              folds++;
            end
            break;
          end
        end
      end
      if (exact) begin
        for (int i = 0; i < 4; i++) begin
          if (live[i]) bank_step(merged[i]);
        end
      end
    endfunction

    function void accept(element_t element);
      key_t key = element.key;
      if (element.op == OP_RESERVED) begin
        dropped++;
        return;
      end
      accepted++;
      if (!expected_image.exists(key)) begin
        expected_image[key] = start_value(key);
      end
      expected_image[key] = apply_op(element.op, expected_image[key], element.operand);
      if (runs.exists(key) && runs[key].size() > 0 && runs[key][runs[key].size() - 1].op == element.op) begin
        int last = runs[key].size() - 1;
        runs[key][last].ingress_value = apply_op(element.op, runs[key][last].ingress_value, element.operand);
        runs[key][last].ingress_count++;
      end else begin
        run_t run;
        run.op = element.op;
        run.ingress_value = element.operand;
        run.egress_value = '0;
        run.ingress_count = 1;
        run.egress_count = 0;
        runs[key].push_back(run);
      end
    endfunction

    // Bank model, one element at a time in bank order

    // Point the pseudo-LRU bits on the way's path away from it
    function void touch(int bank, int set, int way);
      if (WAYS == 2) begin
        plru[bank][set][0] = (way == 0);
        return;
      end
      plru[bank][set][0] = (way < 2);
      if (way == 0) plru[bank][set][1] = 1'b1;
      if (way == 1) plru[bank][set][1] = 1'b0;
      if (way == 2) plru[bank][set][2] = 1'b1;
      if (way == 3) plru[bank][set][2] = 1'b0;
    endfunction

    function int victim_way(int bank, int set);
      if (WAYS == 2) begin
        return plru[bank][set][0] ? 1 : 0;
      end
      if (!plru[bank][set][0]) begin
        return plru[bank][set][1] ? 1 : 0;
      end
      return plru[bank][set][2] ? 3 : 2;
    endfunction

    function void expect_eviction(int bank, int set, int way);
      expectation_t item;
      item.flush = 1'b0;
      item.element.valid = 1'b1;
      item.element.op = entry_op[bank][set][way];
      item.element.key = entry_key[bank][set][way];
      item.element.operand = entry_sum[bank][set][way];
      expected_out[bank].push_back(item);
    endfunction

    function void place(int bank, int set, int way, element_t element);
      entry_valid[bank][set][way] = 1'b1;
      entry_key[bank][set][way] = element.key;
      entry_op[bank][set][way] = element.op;
      entry_sum[bank][set][way] = element.operand;
      touch(bank, set, way);
    endfunction

    function void bank_step(element_t element);
      int bank = bank_of(element.key);
      int set = set_of(element.key);
      int hit = -1;
      int free = -1;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (entry_valid[bank][set][w] && entry_key[bank][set][w] == element.key) hit = w;
        if (!entry_valid[bank][set][w]) free = w;
      end
      if (hit >= 0 && entry_op[bank][set][hit] == element.op) begin
        entry_sum[bank][set][hit] = apply_op(element.op, entry_sum[bank][set][hit], element.operand);
        touch(bank, set, hit);
        folds++;
      end else if (hit >= 0) begin
        expect_eviction(bank, set, hit);
        evict_mismatch++;
        place(bank, set, hit, element);
      end else if (free >= 0) begin
        place(bank, set, free, element);
        resident++;
      end else begin
        int way = victim_way(bank, set);
        expect_eviction(bank, set, way);
        evict_full++;
        place(bank, set, way, element);
      end
    endfunction

    // Take an entry out as the age sweep does, for a run that knows its entry is next to leave
    // its bank. The sweep leaves the pseudo-LRU bits alone.
    function void age_out(key_t key);
      int bank = bank_of(key);
      int set = set_of(key);
      if (!exact) return;
      for (int w = 0; w < WAYS; w++) begin
        if (entry_valid[bank][set][w] && entry_key[bank][set][w] == key) begin
          expect_eviction(bank, set, w);
          entry_valid[bank][set][w] = 1'b0;
          resident--;
          evict_age++;
          return;
        end
      end
      fail($sformatf("bench: key %h aged out of the model but not resident", key));
    endfunction

    // Move every resident entry into the flush set of its bank
    function void flush_store();
      if (!exact) return;
      for (int b = 0; b < BANKS; b++) begin
        int count = 0;
        if (flush_bag[b].size() != 0) begin
          fail($sformatf("bench: flush of bank %0d modelled while an earlier flush set is open", b));
        end
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            if (entry_valid[b][s][w]) begin
              element_t element;
              element.valid = 1'b1;
              element.op = entry_op[b][s][w];
              element.key = entry_key[b][s][w];
              element.operand = entry_sum[b][s][w];
              flush_bag[b][element.key] = element;
              entry_valid[b][s][w] = 1'b0;
              count++;
            end
          end
        end
        begin
          expectation_t item;
          item.flush = 1'b1;
          item.element = '0;
          expected_out[b].push_back(item);
        end
        evict_flush += count;
      end
      resident = 0;
    endfunction

    // Egress side

    function void egress_flit(logic [511:0] flit, longint at_edge);
      slots_t slots = unpack_flit(flit);
      egress_flits++;
      if (flit[3:0] == 4'b0000) begin
        fail($sformatf("egress flit with no valid slot at edge %0d", at_edge));
      end
      if (flit[47:16] != '0) begin
        fail($sformatf("egress header reserved bits %h at edge %0d", flit[47:16], at_edge));
      end
      for (int i = 0; i < 4; i++) begin
        if (!slots[i].valid) begin
          if (flit[4 + 3*i +: 3] != '0 || flit[48 + 116*i +: 116] != '0) begin
            fail($sformatf("egress slot %0d is invalid but not zero at edge %0d", i, at_edge));
          end
        end else begin
          egress(slots[i], i, at_edge);
        end
      end
    endfunction

    function void egress(element_t element, int slot, longint at_edge);
      key_t key = element.key;
      egressed++;
      if (element.op == OP_RESERVED) begin
        fail($sformatf("egress slot %0d carries op 7 at edge %0d", slot, at_edge));
        return;
      end
      if (bank_of(key) != slot) begin
        fail($sformatf("egress slot %0d carries a key of bank %0d at edge %0d: %s", slot, bank_of(key), at_edge, element_text(element)));
      end
      if (!expected_image.exists(key)) begin
        fail($sformatf("egress of a key never accepted at edge %0d: %s", at_edge, element_text(element)));
        return;
      end
      if (!observed_image.exists(key)) begin
        observed_image[key] = start_value(key);
      end
      observed_image[key] = apply_op(element.op, observed_image[key], element.operand);
      if (!first_egress_edge.exists(key)) begin
        first_egress_edge[key] = at_edge;
      end
      check_order(element, at_edge);
      if (exact) begin
        check_expected(element, slot, at_edge);
      end
    endfunction

    // Egress order of a key against its ingress runs
    function void check_order(element_t element, longint at_edge);
      key_t key = element.key;
      if (!runs.exists(key) || runs[key].size() == 0) begin
        fail($sformatf("egress with no ingress left for the key at edge %0d: %s", at_edge, element_text(element)));
        return;
      end
      if (runs[key][0].op != element.op) begin
        if (!close_run(key, at_edge)) return;
        if (runs[key].size() == 0 || runs[key][0].op != element.op) begin
          fail($sformatf("egress out of order for the key at edge %0d: %s", at_edge, element_text(element)));
          return;
        end
      end
      if (runs[key][0].egress_count == 0) begin
        runs[key][0].egress_value = element.operand;
      end else begin
        runs[key][0].egress_value = apply_op(element.op, runs[key][0].egress_value, element.operand);
      end
      runs[key][0].egress_count++;
      if (runs[key][0].egress_count > runs[key][0].ingress_count) begin
        fail($sformatf("more egress than ingress elements in a run of the key at edge %0d: %s", at_edge, element_text(element)));
      end
    endfunction

    function bit close_run(key_t key, longint at_edge);
      run_t run = runs[key][0];
      if (run.egress_count == 0 || run.egress_value != run.ingress_value) begin
        fail($sformatf("key %h: run of %0d %s elements left as %0d elements combining to %h, expected %h (edge %0d)",
                       key, run.ingress_count, op_name(run.op), run.egress_count, run.egress_value, run.ingress_value, at_edge));
        return 1'b0;
      end
      void'(runs[key].pop_front());
      return 1'b1;
    endfunction

    function void check_expected(element_t element, int bank, longint at_edge);
      tidy(bank);
      if (expected_out[bank].size() == 0) begin
        fail($sformatf("bank %0d evicted an element that the model keeps, edge %0d: %s", bank, at_edge, element_text(element)));
        return;
      end
      if (!expected_out[bank][0].flush) begin
        element_t wanted = expected_out[bank][0].element;
        if (wanted != element) begin
          fail($sformatf("bank %0d eviction at edge %0d: seen %s, expected %s", bank, at_edge, element_text(element), element_text(wanted)));
        end
        void'(expected_out[bank].pop_front());
        return;
      end
      if (!flush_bag[bank].exists(element.key) || flush_bag[bank][element.key] != element) begin
        fail($sformatf("bank %0d flush eviction at edge %0d not in the store: %s", bank, at_edge, element_text(element)));
        return;
      end
      flush_bag[bank].delete(element.key);
      if (flush_bag[bank].size() == 0) begin
        void'(expected_out[bank].pop_front());
      end
    endfunction

    // Drop flush marks whose sets have left
    function void tidy(int bank);
      while (expected_out[bank].size() > 0 && expected_out[bank][0].flush && flush_bag[bank].size() == 0) begin
        void'(expected_out[bank].pop_front());
      end
    endfunction

    // Everything predicted has left
    function bit drained();
      for (int b = 0; b < BANKS; b++) begin
        tidy(b);
        if (expected_out[b].size() != 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Flushes whose elements have not all left
    function int flushes_open();
      int count = 0;
      for (int b = 0; b < BANKS; b++) begin
        tidy(b);
        foreach (expected_out[b][i]) begin
          count += expected_out[b][i].flush;
        end
      end
      return count;
    endfunction

    function int pending_evictions();
      int count = 0;
      for (int b = 0; b < BANKS; b++) begin
        foreach (expected_out[b][i]) begin
          count += expected_out[b][i].flush ? flush_bag[b].size() : 1;
        end
      end
      return count;
    endfunction

    // Compare the images once the store is empty, then start afresh
    function void compare_empty(string where);
      int compared = 0;
      if (exact && !drained()) begin
        fail($sformatf("%s: %0d predicted evictions never left", where, pending_evictions()));
      end
      foreach (expected_image[key]) begin
        compared++;
        if (!observed_image.exists(key)) begin
          fail($sformatf("%s: key %h never left, expected word %h", where, key, expected_image[key]));
        end else if (observed_image[key] != expected_image[key]) begin
          fail($sformatf("%s: key %h word %h, expected %h", where, key, observed_image[key], expected_image[key]));
        end
        if (errors >= error_limit) break;
      end
      foreach (runs[key]) begin
        while (runs[key].size() > 0) begin
          if (!close_run(key, -1)) break;
        end
        if (errors >= error_limit) break;
      end
      $display("%s: %0d words compared, %0d elements in, %0d out, %0d dropped", where, compared, accepted, egressed, dropped);
      expected_image.delete();
      observed_image.delete();
      runs.delete();
      first_egress_edge.delete();
      clear_store();
      exact = 1;
    endfunction


  endclass

endpackage
