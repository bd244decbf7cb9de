// Cero-FCU reference model

package fcu_ref_model;

  typedef enum int {
    LANE_IDLE,
    LANE_FOREIGN,
    LANE_BATCH_DUPLICATE,
    LANE_WINDOW_DUPLICATE,
    LANE_SURVIVOR
  } lane_class_e;

  typedef enum int {
    OUTCOME_NEW,
    OUTCOME_HIT,
    OUTCOME_FREE
  } outcome_e;

  typedef bit [17:0] local_t;

  // Bank hash
  function automatic bit [4:0] bank_of(local_t local_index, bit [17:0] seed);
    bit [12:0] mixed = 0;
    bit [4:0] fold = 0;
    mixed = local_index[17:5] ^ seed[12:0];
    fold = mixed[4:0] ^ mixed[9:5] ^ {2'b00, mixed[12:10]} ^ seed[17:13];
    return local_index[4:0] ^ fold;
  endfunction

  function automatic bit [6:0] row_of(local_t local_index);
    return local_index[17:11];
  endfunction

  function automatic bit [5:0] bit_of(local_t local_index);
    return local_index[10:5];
  endfunction

  // Local index that lands in a given bank
  function automatic local_t local_in_bank(bit [12:0] upper, bit [4:0] bank, bit [17:0] seed);
    local_t candidate;
    candidate = {upper, 5'd0};
    return {upper, bank ^ bank_of(candidate, seed)};
  endfunction

  // Event counters as the registers hold them
  class fcu_counters;
    bit [31:0] accepted = 0;
    bit [31:0] foreign = 0;
    bit [31:0] batch_duplicates = 0;
    bit [31:0] window_duplicates = 0;
    bit [31:0] bitmap_hits = 0;
    bit [31:0] new_vertices = 0;
    bit [31:0] stall_cycles = 0;

    function void clear();
      accepted = 0;
      foreign = 0;
      batch_duplicates = 0;
      window_duplicates = 0;
      bitmap_hits = 0;
      new_vertices = 0;
      stall_cycles = 0;
    endfunction
  endclass

  class fcu_batch;
    int tile = 0;
    int number = 0;
    longint accept_edge = 0;
    bit [7:0] valid = 0;
    bit [31:0] id [8] = '{default: 0};
    lane_class_e lane_class [8] = '{default: LANE_IDLE};
    local_t survivor [$];
    bit [2:0] survivor_lane [$];
    bit retired = 0;
    bit has_output = 0;
    longint output_edge = 0;
  endclass

  // One survivor's bitmap test, as seen by the model
  class fcu_claim;
    fcu_claim next;
    int tile = 0;
    fcu_batch batch;
    bit settled = 0;
    bit emitted = 0;
    longint settle_edge = 0;
  endclass

  class fcu_tile_model;
    int index = 0;
    local_t window [$];
    fcu_batch pending [$];
    bit [31:0] offset = 0;
    int next_number = 0;
    fcu_batch last_accepted;

    function new(int index);
      this.index = index;
    endfunction

    function bit window_holds(local_t value);
      foreach (window[i]) begin
        if (window[i] == value) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  class fcu_unit_model;
    int window_depth = 32;
    int epoch = 0;

    // Working configuration, loaded at each clear
    bit window_enable = 1;
    bit [13:0] partition = 0;
    bit [17:0] seed = 0;

    fcu_tile_model tiles [8];
    fcu_counters count;
    bit foreign_seen = 0;

    // Survivors accepted since the counters were last zeroed. A tile counts hits and new vertices when
    // a batch retires, so during traffic these counters trail the filter counts by the batches in flight.
    bit [31:0] survivors = 0;

    // Bitmap state of the running traversal, indexed by local index: the emitting tile plus one, and the
    // bitmap tests in order of acceptance
    byte emitter [262144] = '{default: 0};
    fcu_claim first_claim [262144];
    fcu_claim last_claim [262144];
    local_t touched [$];

    int errors = 0;
    int races = 0;
    int error_limit = 20;
    string test_name = "";
    longint edge_now = 0;

    function new();
      count = new();
      foreach (tiles[t]) begin
        tiles[t] = new(t);
      end
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) begin
        $display("BENCH FAIL %s edge %0d: %s", test_name, edge_now, message);
        $error("%s", message);
      end
    endfunction

    // Filter one accepted batch
    function fcu_batch accept(int tile, bit [7:0] valid, bit [31:0] id [8], longint edge_index);
      fcu_batch batch = new();
      fcu_tile_model tile_model = tiles[tile];
      edge_now = edge_index;
      batch.tile = tile;
      batch.number = tile_model.next_number++;
      batch.accept_edge = edge_index;
      batch.valid = valid;
      batch.id = id;

      for (int lane = 0; lane < 8; lane++) begin
        local_t value = id[lane][17:0];
        batch.lane_class[lane] = LANE_IDLE;
        if (!valid[lane]) begin
          continue;
        end
        count.accepted++;
        if (id[lane][31:18] != partition) begin
          batch.lane_class[lane] = LANE_FOREIGN;
          count.foreign++;
          foreign_seen = 1;
          continue;
        end
        batch.lane_class[lane] = LANE_SURVIVOR;
        for (int lower = 0; lower < lane; lower++) begin
          if (batch.lane_class[lower] != LANE_IDLE && batch.lane_class[lower] != LANE_FOREIGN &&
              id[lower][17:0] == value) begin
            batch.lane_class[lane] = LANE_BATCH_DUPLICATE;
          end
        end
        if (batch.lane_class[lane] == LANE_BATCH_DUPLICATE) begin
          count.batch_duplicates++;
          continue;
        end
        if (window_enable && tile_model.window_holds(value)) begin
          batch.lane_class[lane] = LANE_WINDOW_DUPLICATE;
          count.window_duplicates++;
          continue;
        end
        batch.survivor.push_back(value);
        batch.survivor_lane.push_back(lane[2:0]);
        survivors++;
      end

      // Push survivors, highest lane newest
      foreach (batch.survivor[i]) begin
        tile_model.window.push_front(batch.survivor[i]);
      end
      while (tile_model.window.size() > window_depth) begin
        void'(tile_model.window.pop_back());
      end

      // Record the bitmap tests
      foreach (batch.survivor[i]) begin
        fcu_claim claim = new();
        claim.tile = tile;
        claim.batch = batch;
        if (first_claim[batch.survivor[i]] == null) begin
          touched.push_back(batch.survivor[i]);
          first_claim[batch.survivor[i]] = claim;
        end else begin
          last_claim[batch.survivor[i]].next = claim;
        end
        last_claim[batch.survivor[i]] = claim;
      end

      if (batch.survivor.size() == 0) begin
        batch.retired = 1;
      end else begin
        tile_model.pending.push_back(batch);
      end
      tile_model.last_accepted = batch;
      return batch;
    endfunction

    function fcu_claim claim_of(fcu_batch batch, local_t value);
      for (fcu_claim claim = first_claim[value]; claim != null; claim = claim.next) begin
        if (claim.batch == batch) begin
          return claim;
        end
      end
      return null;
    endfunction

    // Outcome of a survivor when its batch is matched. Where another tile holds the same vertex in flight,
    // either may win the bit, so the observed output settles it.
    function outcome_e outcome_of(fcu_batch batch, local_t value);
      bit raced = 0;
      if (emitter[value] != 0) begin
        return OUTCOME_HIT;
      end
      for (fcu_claim other = first_claim[value]; other != null; other = other.next) begin
        if (other.batch == batch) begin
          continue;
        end
        if (other.tile == batch.tile && other.batch.number < batch.number) begin
          return OUTCOME_HIT;
        end
        if (other.tile != batch.tile) begin
          raced = 1;
        end
      end
      return raced ? OUTCOME_FREE : OUTCOME_NEW;
    endfunction

    function void settle(fcu_batch batch, longint edge_index, bit with_output, local_t shown [$]);
      batch.retired = 1;
      batch.has_output = with_output;
      batch.output_edge = edge_index;
      foreach (batch.survivor[i]) begin
        local_t value = batch.survivor[i];
        fcu_claim claim = claim_of(batch, value);
        bit is_new = 0;
        foreach (shown[k]) begin
          if (shown[k] == value) begin
            is_new = 1;
          end
        end
        if (outcome_of(batch, value) == OUTCOME_FREE) begin
          races++;
        end
        claim.settled = 1;
        claim.settle_edge = edge_index;
        claim.emitted = is_new;
        if (is_new) begin
          emitter[value] = byte'(batch.tile + 1);
          count.new_vertices++;

          // A batch of another tile that retired before this one was accepted must have tested first
          for (fcu_claim other = first_claim[value]; other != null; other = other.next) begin
            if (other != claim && other.settled && !other.emitted &&
                other.settle_edge < batch.accept_edge) begin
              fail($sformatf("local 0x%05h emitted by tile %0d (batch accepted at edge %0d), but tile %0d retired it as a hit by edge %0d",
                             value, batch.tile, batch.accept_edge, other.tile, other.settle_edge));
            end
          end
        end else begin
          count.bitmap_hits++;
        end
      end
    endfunction

    function string batch_text(fcu_batch batch);
      string text = $sformatf("tile %0d batch %0d accepted at edge %0d, survivors:", batch.tile, batch.number,
                              batch.accept_edge);
      foreach (batch.survivor[i]) begin
        text = {text, $sformatf(" %05h(%s)", batch.survivor[i], outcome_of(batch, batch.survivor[i]).name())};
      end
      return text;
    endfunction

    // Match one offered output with the oldest batches of its tile
    function fcu_batch output_offered(int tile, bit [7:0] out_valid, bit [31:0] out_id [8], bit [31:0] out_offset,
                                      longint edge_index);
      fcu_tile_model tile_model = tiles[tile];
      local_t shown [$];
      int lanes = 0;
      edge_now = edge_index;

      // Check the output's shape
      while (lanes < 8 && out_valid[lanes]) begin
        lanes++;
      end
      if (out_valid != (8'hFF >> (8 - lanes))) begin
        fail($sformatf("tile %0d out_valid 0b%08b is not packed from lane 0", tile, out_valid));
      end
      if (out_offset != tile_model.offset) begin
        fail($sformatf("tile %0d out_offset %0d, expected %0d", tile, out_offset, tile_model.offset));
      end
      for (int lane = 0; lane < lanes; lane++) begin
        if (out_id[lane][31:18] != partition) begin
          fail($sformatf("tile %0d out_id[%0d] 0x%08h has partition 0x%04h, expected 0x%04h", tile, lane,
                         out_id[lane], out_id[lane][31:18], partition));
        end
        shown.push_back(out_id[lane][17:0]);
      end
      tile_model.offset += lanes;

      while (1) begin
        fcu_batch batch;
        int shown_index = 0;
        bit fits = 1;
        bit may_be_silent = 1;
        if (tile_model.pending.size() == 0) begin
          string text = $sformatf("tile %0d offered an output with no batch outstanding:", tile);
          foreach (shown[i]) begin
            text = {text, $sformatf(" %05h", shown[i])};
          end
          fail(text);
          return null;
        end
        batch = tile_model.pending[0];
        foreach (batch.survivor[i]) begin
          outcome_e outcome = outcome_of(batch, batch.survivor[i]);
          if (outcome == OUTCOME_NEW) begin
            may_be_silent = 0;
          end
          if (shown_index < shown.size() && shown[shown_index] == batch.survivor[i]) begin
            if (outcome == OUTCOME_HIT) begin
              fits = 0;
            end
            shown_index++;
          end else if (outcome == OUTCOME_NEW) begin
            fits = 0;
          end
        end
        if (shown_index != shown.size()) begin
          fits = 0;
        end

        if (fits) begin
          settle(batch, edge_index, 1, shown);
          void'(tile_model.pending.pop_front());
          return batch;
        end
        if (may_be_silent) begin
          local_t none [$];
          settle(batch, edge_index, 0, none);
          void'(tile_model.pending.pop_front());
          continue;
        end
        begin
          string text = $sformatf("tile %0d output mismatch at offset %0d, shown:", tile, out_offset);
          foreach (shown[i]) begin
            text = {text, $sformatf(" %05h", shown[i])};
          end
          fail({text, "; expected from ", batch_text(batch)});
          settle(batch, edge_index, 1, shown);
          void'(tile_model.pending.pop_front());
          return batch;
        end
      end
    endfunction

    function int outstanding();
      int total = 0;
      foreach (tiles[t]) begin
        total += tiles[t].pending.size();
      end
      return total;
    endfunction

    // Whether a batch in flight holds a survivor that is not a sure hit
    function bit tile_output_owed(int tile);
      foreach (tiles[tile].pending[i]) begin
        fcu_batch batch = tiles[tile].pending[i];
        foreach (batch.survivor[k]) begin
          if (outcome_of(batch, batch.survivor[k]) != OUTCOME_HIT) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function bit output_owed();
      foreach (tiles[t]) begin
        if (tile_output_owed(t)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Retire what is left once the unit has been idle for long enough
    function void drain(longint edge_index);
      edge_now = edge_index;
      foreach (tiles[t]) begin
        while (tiles[t].pending.size() > 0) begin
          fcu_batch batch = tiles[t].pending.pop_front();
          local_t none [$];
          foreach (batch.survivor[i]) begin
            if (outcome_of(batch, batch.survivor[i]) == OUTCOME_NEW) begin
              fail({"missing output for ", batch_text(batch)});
              break;
            end
          end
          settle(batch, edge_index, 0, none);
        end
      end
      foreach (touched[i]) begin
        if (emitter[touched[i]] == 0) begin
          fail($sformatf("local 0x%05h survived on tile %0d but no tile emitted it", touched[i],
                         first_claim[touched[i]].tile));
        end
      end
    endfunction

    // Start a new traversal, as a clear or a reset does
    function void new_traversal(bit [13:0] next_partition, bit [17:0] next_seed, bit next_window_enable);
      foreach (tiles[t]) begin
        tiles[t].window.delete();
        tiles[t].pending.delete();
        tiles[t].offset = 0;
      end
      foreach (touched[i]) begin
        emitter[touched[i]] = 0;
        first_claim[touched[i]] = null;
        last_claim[touched[i]] = null;
      end
      touched.delete();
      partition = next_partition;
      seed = next_seed;
      window_enable = next_window_enable;
      epoch++;
    endfunction

    // Forget batches that a core reset discards
    function void discard();
      foreach (tiles[t]) begin
        tiles[t].pending.delete();
      end
      count.clear();
      survivors = 0;
      foreign_seen = 0;
    endfunction

    function void clear_counts();
      count.clear();
      survivors = 0;
    endfunction

    function bit is_visited(local_t value);
      return emitter[value] != 0;
    endfunction
  endclass

endpackage
