// Almada-TSDF testbench scoreboard

// Configuration as the core copies it
typedef struct packed {
  logic [3:0] shift;
  logic [15:0] origin_x;
  logic [15:0] origin_y;
  logic [15:0] origin_z;
  logic [15:0] recip;
} config_t;

// Configuration in force from an edge on
typedef struct {
  longint from;
  config_t settings;
} epoch_t;

// Point taken at a point port
typedef struct {
  logic [63:0] word;
  longint at;
} accept_t;

// One update of one voxel
typedef struct {
  int camera;
  int sequence_number;
  longint at;
  int distance;
  int weight;
} update_t;

// Point after voxelization
typedef struct {
  bit dropped;
  int count;
  int voxel[4];
  int distance[4];
  int bank[4];
  int weight;
  int sequence_number;
} voxelized_t;

// Explicit result expected at a voxel
typedef struct {
  int voxel;
  int unsigned mask;
  int unsigned value;
  int unsigned alternative;
  string what;
} expect_t;

localparam int MAX_SET = 64;
localparam int MAX_CELLS = 8192;
localparam int SURE_CYCLES = 200;

// Configuration changes
epoch_t epochs[$];

// Points waiting for the scoreboard, one queue a camera
accept_t accepted0[$];
accept_t accepted1[$];

// Counters since the core reset last ended
longint count_accepted = 0;
longint count_dropped = 0;
longint count_updates = 0;

// Candidate states of every voxel
int unsigned candidate_states[MAX_VOXELS][MAX_SET];
int candidate_count[MAX_VOXELS];

// Updates waiting at each voxel as linked lists, and the lists folded last
update_t updates[$];
int update_next[$];
int pending_head[MAX_VOXELS];
int pending_tail[MAX_VOXELS];
int history_head[MAX_VOXELS];
int unsigned history_base[MAX_VOXELS][4];
int history_base_count[MAX_VOXELS];
bit touched_flag[MAX_VOXELS];
int touched[$];
int history_voxels[$];
expect_t expectations[$];
int mismatches = 0;

// Work space of the order search
int unsigned cell_states[MAX_CELLS][MAX_SET];
int cell_count[MAX_CELLS];
bit cell_reached[MAX_CELLS];

// Volume scoreboard
class volume_model;
  string failures[$];
  string notes[$];

  // Queue a failure for the bench to print
  function void fail(string message);
    failures.push_back(message);
  endfunction

  function void note(string message);
    notes.push_back(message);
  endfunction

  // Compare sequence numbers modulo 256
  function bit older(int a, int b);
    int distance;
    distance = (b - a) & 255;
    return distance >= 1 && distance <= 127;
  endfunction

  // Map voxels, words and beats
  function int voxel_index(int ix, int iy, int iz);
    return (iz * 32 + iy) * X_STRIDE + ix;
  endfunction

  function void voxel_coords(int voxel, output int ix, output int iy, output int iz);
    ix = voxel % X_STRIDE;
    iy = (voxel / X_STRIDE) % 32;
    iz = voxel / (X_STRIDE * 32);
  endfunction

  function int bank_of(int ix, int iy, int iz);
    return ((ix >> 1) + iy + iz) % banks;
  endfunction

  function int beat_of_voxel(int voxel);
    int ix;
    int iy;
    int iz;
    voxel_coords(voxel, ix, iy, iz);
    return (iz * 32 + iy) * banks + bank_of(ix, iy, iz);
  endfunction

  function int voxel_of_beat(int beat, int half);
    int bank;
    int address;
    int iy;
    int iz;
    int pair;
    bank = beat % banks;
    address = beat / banks;
    iz = address >> 5;
    iy = address & 31;
    pair = (bank - iy - iz) % banks;
    if (pair < 0) begin
      pair = pair + banks;
    end
    return voxel_index(2 * pair + half, iy, iz);
  endfunction

  function string state_text(int unsigned state);
    return $sformatf("d=%0d w=%0d m=%0d", $signed(state[15:0]), state[21:16], state[23:22]);
  endfunction

  function string voxel_text(int voxel);
    int ix;
    int iy;
    int iz;
    voxel_coords(voxel, ix, iy, iz);
    return $sformatf("voxel (%0d,%0d,%0d) bank %0d word %0d half %0d", ix, iy, iz,
                     bank_of(ix, iy, iz), iz * 32 + iy, ix & 1);
  endfunction

  // Look up the configuration of a point taken at an edge
  function config_t config_at(longint at);
    config_t settings;
    settings = epochs[0].settings;
    foreach (epochs[i]) begin
      if (epochs[i].from <= at) begin
        settings = epochs[i].settings;
      end
    end
    return settings;
  endfunction

  // Add a configuration change in edge order
  function void add_epoch(longint from, config_t settings);
    epoch_t entry;
    int position;
    entry.from = from;
    entry.settings = settings;
    position = epochs.size();
    while (position > 0 && epochs[position - 1].from > from) begin
      position = position - 1;
    end
    epochs.insert(position, entry);
  endfunction

  // Quantize a point and make its updates (Voxelization, Bank mapping)
  function voxelized_t voxelize(logic [63:0] word, int camera, config_t settings);
    voxelized_t result;
    int x;
    int y;
    int z;
    int dx;
    int dy;
    int dz;
    int shift;
    int ix;
    int iy;
    int iz;
    int confidence;
    int axis_delta;
    int axis_index;
    int axis_limit;
    int fraction;
    longint recip;
    longint product;
    longint base;
    longint distance;
    x = $signed(word[15:0]);
    y = $signed(word[31:16]);
    z = $signed(word[47:32]);
    dx = x - int'($signed(settings.origin_x));
    dy = y - int'($signed(settings.origin_y));
    dz = z - int'($signed(settings.origin_z));
    shift = settings.shift;
    ix = dx >>> shift;
    iy = dy >>> shift;
    iz = dz >>> shift;
    confidence = word[49:48];
    result.sequence_number = word[57:50];
    result.weight = confidence;
    result.count = 0;
    result.dropped = 1'b0;
    if (confidence == 0 || ix < 0 || ix >= 2 * banks || iy < 0 || iy >= 32 || iz < 0 || iz >= 16) begin
      result.dropped = 1'b1;
      return result;
    end
    axis_delta = camera == 0 ? dz : dy;
    fraction = shift == 0 ? 0 : ((axis_delta & ((1 << shift) - 1)) << (12 - shift));
    recip = longint'(settings.recip);
    product = longint'(fraction - 2048) * recip;
    base = product >>> 12;
    for (int k = -1; k <= 2; k++) begin
      axis_index = (camera == 0 ? iz : iy) + k;
      axis_limit = camera == 0 ? 16 : 32;
      if (axis_index < 0 || axis_index >= axis_limit) begin
        continue;
      end
      distance = base - longint'(k) * recip;
      if (distance > 32767) begin
        distance = 32767;
      end
      if (distance < -32768) begin
        distance = -32768;
      end
      if (camera == 0) begin
        result.voxel[result.count] = voxel_index(ix, iy, axis_index);
        result.bank[result.count] = bank_of(ix, iy, axis_index);
      end
      else begin
        result.voxel[result.count] = voxel_index(ix, axis_index, iz);
        result.bank[result.count] = bank_of(ix, axis_index, iz);
      end
      result.distance[result.count] = int'(distance);
      result.count = result.count + 1;
    end
    return result;
  endfunction

  // Fold one update into a voxel (Update arithmetic)
  function int unsigned fold(int unsigned state, int distance, int weight, int camera);
    int old_distance;
    int old_weight;
    int mask;
    int sum;
    int new_weight;
    longint factor;
    longint difference;
    longint scaled;
    longint new_distance;
    logic [15:0] distance_bits;
    logic [5:0] weight_bits;
    logic [1:0] mask_bits;
    old_distance = $signed(state[15:0]);
    old_weight = state[21:16];
    mask = state[23:22];
    sum = old_weight + weight;
    factor = (longint'(weight) * 32768) / sum;
    difference = longint'(distance) - longint'(old_distance);
    scaled = longint'(old_distance) * 32768 + difference * factor;
    new_distance = scaled >>> 15;

    // Round to nearest with ties away from zero, then saturate
    if (REVISION == 8'h0B) begin
      new_distance = scaled < 0 ? -((16384 - scaled) >>> 15) : (scaled + 16384) >>> 15;
      if (new_distance > 32767) begin
        new_distance = 32767;
      end
      if (new_distance < -32768) begin
        new_distance = -32768;
      end
    end
    new_weight = sum > 63 ? 63 : sum;
    mask = mask | (1 << camera);
    distance_bits = new_distance[15:0];
    weight_bits = new_weight[5:0];
    mask_bits = mask[1:0];
    return {8'd0, mask_bits, weight_bits, distance_bits};
  endfunction

  // Put a state into a set of candidates once
  function void add_state(int position, int unsigned state);
    for (int i = 0; i < cell_count[position]; i++) begin
      if (cell_states[position][i] == state) begin
        return;
      end
    end
    if (cell_count[position] >= MAX_SET) begin
      fail("scoreboard: more candidate states than it keeps (the test mixes too many free-order updates)");
      return;
    end
    cell_states[position][cell_count[position]] = state;
    cell_count[position] = cell_count[position] + 1;
  endfunction

  // Replace the candidates of a voxel with one state
  function void set_candidate(int voxel, int unsigned state);
    candidate_states[voxel][0] = state;
    candidate_count[voxel] = 1;
  endfunction

  // Look for a state among the candidates of a voxel
  function bit is_candidate(int voxel, int unsigned state);
    for (int i = 0; i < candidate_count[voxel]; i++) begin
      if (candidate_states[voxel][i] == state) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Clear the whole volume to unknown
  function void clear_volume();
    for (int voxel = 0; voxel < MAX_VOXELS; voxel++) begin
      candidate_count[voxel] = 0;
      pending_head[voxel] = -1;
      pending_tail[voxel] = -1;
      history_head[voxel] = -1;
      history_base_count[voxel] = 0;
      touched_flag[voxel] = 1'b0;
    end
  endfunction

  // Turn the points taken so far into per-voxel updates
  function void process_points();
    accept_t point;
    voxelized_t result;
    update_t entry;
    int voxel;
    int index;
    for (int camera = 0; camera < 2; camera++) begin
      while ((camera == 0 ? accepted0.size() : accepted1.size()) > 0) begin
        point = camera == 0 ? accepted0.pop_front() : accepted1.pop_front();
        result = voxelize(point.word, camera, config_at(point.at));
        if (result.dropped) begin
          count_dropped = count_dropped + 1;
          continue;
        end
        count_updates = count_updates + result.count;
        for (int k = 0; k < result.count; k++) begin
          voxel = result.voxel[k];
          entry.camera = camera;
          entry.sequence_number = result.sequence_number;
          entry.at = point.at;
          entry.distance = result.distance[k];
          entry.weight = result.weight;
          updates.push_back(entry);
          update_next.push_back(-1);
          index = updates.size() - 1;
          if (pending_head[voxel] < 0) begin
            pending_head[voxel] = index;
          end
          else begin
            update_next[pending_tail[voxel]] = index;
          end
          pending_tail[voxel] = index;
          if (!touched_flag[voxel]) begin
            touched_flag[voxel] = 1'b1;
            touched.push_back(voxel);
          end
        end
      end
    end
  endfunction

  // Fold the pending updates of one voxel in every order that the rules allow
  function void resolve_voxel(int voxel, bit prefix, longint sure_before);
    int list0[$];
    int list1[$];
    int need0[$];
    int need1[$];
    int n0;
    int n1;
    int width;
    int sure0;
    int sure1;
    int position;
    int unsigned result[$];
    update_t a;
    update_t b;
    for (int index = pending_head[voxel]; index >= 0; index = update_next[index]) begin
      if (updates[index].camera == 0) begin
        list0.push_back(index);
      end
      else begin
        list1.push_back(index);
      end
    end
    history_head[voxel] = pending_head[voxel];
    history_base_count[voxel] = candidate_count[voxel] < 4 ? candidate_count[voxel] : 4;
    for (int i = 0; i < history_base_count[voxel]; i++) begin
      history_base[voxel][i] = candidate_states[voxel][i];
    end
    history_voxels.push_back(voxel);
    pending_head[voxel] = -1;
    pending_tail[voxel] = -1;
    n0 = list0.size();
    n1 = list1.size();
    if (candidate_count[voxel] == 0) begin
      return;
    end
    if ((n0 + 1) * (n1 + 1) > MAX_CELLS) begin
      fail($sformatf("scoreboard: %0d and %0d updates at %s are too many to order", n0, n1, voxel_text(voxel)));
      return;
    end

    // Find for each update how far the other camera must have got (Accept loop, rule 1)
    for (int i = 0; i < n0; i++) begin
      need0.push_back(0);
      a = updates[list0[i]];
      for (int k = 0; k < n1; k++) begin
        b = updates[list1[k]];
        if (older(b.sequence_number, a.sequence_number) && b.at <= a.at + 4) begin
          need0[i] = k + 1;
        end
      end
    end
    for (int j = 0; j < n1; j++) begin
      need1.push_back(0);
      b = updates[list1[j]];
      for (int k = 0; k < n0; k++) begin
        a = updates[list0[k]];
        if (older(a.sequence_number, b.sequence_number) && a.at <= b.at + 4) begin
          need1[j] = k + 1;
        end
      end
    end
    sure0 = 0;
    sure1 = 0;
    foreach (list0[i]) begin
      if (updates[list0[i]].at < sure_before) begin
        sure0 = i + 1;
      end
    end
    foreach (list1[i]) begin
      if (updates[list1[i]].at < sure_before) begin
        sure1 = i + 1;
      end
    end

    // Walk the grid of merge positions
    width = n1 + 1;
    for (int c = 0; c < (n0 + 1) * width; c++) begin
      cell_count[c] = 0;
      cell_reached[c] = 1'b0;
    end
    for (int i = 0; i < candidate_count[voxel]; i++) begin
      cell_states[0][i] = candidate_states[voxel][i];
    end
    cell_count[0] = candidate_count[voxel];
    cell_reached[0] = 1'b1;
    for (int i = 0; i <= n0; i++) begin
      for (int j = 0; j <= n1; j++) begin
        position = i * width + j;
        if (!cell_reached[position]) begin
          continue;
        end
        if (i < n0 && j >= need0[i]) begin
          a = updates[list0[i]];
          cell_reached[position + width] = 1'b1;
          for (int s = 0; s < cell_count[position]; s++) begin
            add_state(position + width, fold(cell_states[position][s], a.distance, a.weight, 0));
          end
        end
        if (j < n1 && i >= need1[j]) begin
          b = updates[list1[j]];
          cell_reached[position + 1] = 1'b1;
          for (int s = 0; s < cell_count[position]; s++) begin
            add_state(position + 1, fold(cell_states[position][s], b.distance, b.weight, 1));
          end
        end
      end
    end

    // Keep the final states, or every allowed prefix after a core reset
    if (!prefix) begin
      position = n0 * width + n1;
      if (!cell_reached[position]) begin
        fail($sformatf("scoreboard: no order satisfies the sequence rules at %s", voxel_text(voxel)));
        return;
      end
      for (int s = 0; s < cell_count[position]; s++) begin
        candidate_states[voxel][s] = cell_states[position][s];
      end
      candidate_count[voxel] = cell_count[position];
    end
    else begin
      for (int i = sure0; i <= n0; i++) begin
        for (int j = sure1; j <= n1; j++) begin
          position = i * width + j;
          if (!cell_reached[position]) begin
            continue;
          end
          for (int s = 0; s < cell_count[position]; s++) begin
            if (!(cell_states[position][s] inside {result})) begin
              result.push_back(cell_states[position][s]);
            end
          end
        end
      end
      if (result.size() > MAX_SET) begin
        fail($sformatf("scoreboard: %0d candidate states after the core reset at %s", result.size(), voxel_text(voxel)));
      end
      candidate_count[voxel] = result.size() < MAX_SET ? result.size() : MAX_SET;
      for (int s = 0; s < candidate_count[voxel]; s++) begin
        candidate_states[voxel][s] = result[s];
      end
    end
  endfunction

  // Bring the volume up to date with every point taken so far
  function void resolve_all(bit prefix, longint sure_before);
    foreach (history_voxels[i]) begin
      history_head[history_voxels[i]] = -1;
      history_base_count[history_voxels[i]] = 0;
    end
    history_voxels.delete();
    process_points();
    foreach (touched[i]) begin
      resolve_voxel(touched[i], prefix, sure_before);
      touched_flag[touched[i]] = 1'b0;
    end
    touched.delete();
  endfunction

  // Print what the scoreboard folded into a voxel
  function void explain_voxel(int voxel);
    update_t entry;
    string line;
    int shown;
    line = "";
    for (int i = 0; i < history_base_count[voxel]; i++) begin
      line = {line, " [", state_text(history_base[voxel][i]), "]"};
    end
    note($sformatf("  start of %s:%s", voxel_text(voxel), line));
    shown = 0;
    for (int index = history_head[voxel]; index >= 0; index = update_next[index]) begin
      entry = updates[index];
      if (shown >= 12) begin
        note("  ... and more updates");
        break;
      end
      note($sformatf("  update camera %0d sequence %0d taken at edge %0d: d_in=%0d w_in=%0d",
                     entry.camera, entry.sequence_number, entry.at, entry.distance, entry.weight));
      shown = shown + 1;
    end
  endfunction

  // Tell whether a word fits the candidates of a beat
  function bit word_fits(int beat, logic [47:0] word);
    for (int half = 0; half < 2; half++) begin
      if (!is_candidate(voxel_of_beat(beat, half), {8'd0, word[24 * half +: 24]})) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Compare one paged-out word with the scoreboard and keep what was read
  function void check_word(int beat, logic [47:0] word);
    int voxel;
    int unsigned seen;
    string expected;
    if (!word_fits(beat, word)) begin
      for (int other = beat - 2; other <= beat + 2; other++) begin
        if (other != beat && other >= 0 && other < 512 * banks && word_fits(other, word)) begin
          fail($sformatf("page out beat %0d carries the word of beat %0d (Brick port: beats are neither lost nor repeated)",
                         beat, other));
          break;
        end
      end
    end
    for (int half = 0; half < 2; half++) begin
      voxel = voxel_of_beat(beat, half);
      if ($isunknown(word[24 * half +: 24])) begin
        fail($sformatf("page out beat %0d: unknown bits in %s", beat, voxel_text(voxel)));
        continue;
      end
      seen = {8'd0, word[24 * half +: 24]};
      if (candidate_count[voxel] != 0 && !is_candidate(voxel, seen)) begin
        mismatches = mismatches + 1;
        expected = "";
        for (int i = 0; i < candidate_count[voxel] && i < 4; i++) begin
          expected = {expected, " [", state_text(candidate_states[voxel][i]), "]"};
        end
        fail($sformatf("page out beat %0d, %s: read %s, expected one of%s (Update arithmetic and the order rules)",
                       beat, voxel_text(voxel), state_text(seen), expected));
        if (mismatches <= 6) begin
          explain_voxel(voxel);
        end
      end
      set_candidate(voxel, seen);
    end
  endfunction

  // Write a paged-in word into the scoreboard
  function void load_word(int beat, logic [47:0] word, bit maybe);
    int voxel;
    int unsigned value;
    for (int half = 0; half < 2; half++) begin
      voxel = voxel_of_beat(beat, half);
      value = {8'd0, word[24 * half +: 24]};
      if (!maybe || candidate_count[voxel] == 0) begin
        set_candidate(voxel, value);
      end
      else if (!is_candidate(voxel, value) && candidate_count[voxel] < MAX_SET) begin
        candidate_states[voxel][candidate_count[voxel]] = value;
        candidate_count[voxel] = candidate_count[voxel] + 1;
      end
    end
  endfunction

  // Record a value that a voxel must hold at the end
  function void expect_voxel(int voxel, int unsigned mask, int unsigned value, string what);
    expect_either(voxel, mask, value, value, what);
  endfunction

  // Record two values of which a voxel must hold one at the end
  function void expect_either(int voxel, int unsigned mask, int unsigned value, int unsigned alternative, string what);
    expect_t entry;
    entry.voxel = voxel;
    entry.mask = mask;
    entry.value = value;
    entry.alternative = alternative;
    entry.what = what;
    expectations.push_back(entry);
  endfunction

  function void check_expectations();
    int unsigned seen;
    foreach (expectations[i]) begin
      if (candidate_count[expectations[i].voxel] != 1) begin
        fail($sformatf("%s: %s was not read back", expectations[i].what, voxel_text(expectations[i].voxel)));
        continue;
      end
      seen = candidate_states[expectations[i].voxel][0];
      if ((seen & expectations[i].mask) != expectations[i].value &&
          (seen & expectations[i].mask) != expectations[i].alternative) begin
        fail($sformatf("%s: %s reads %s, expected %s under mask 0x%06h",
                       expectations[i].what, voxel_text(expectations[i].voxel), state_text(seen),
                       expectations[i].value == expectations[i].alternative ?
                         $sformatf("field value 0x%06h", expectations[i].value) :
                         $sformatf("field value 0x%06h or 0x%06h", expectations[i].value, expectations[i].alternative),
                       expectations[i].mask));
      end
      else begin
        note($sformatf("%s: %s", expectations[i].what, state_text(seen)));
      end
    end
  endfunction

endclass
