// Reference model of lag_top

`include "lag_config.vh"

package lag_model;

  localparam int BUCKETS = `LAG_BUCKETS;
  localparam int SLICES = 8;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // Table kinds, each table has 2048 entry numbers
  localparam int TGROUP = 0;
  localparam int TBUCKET = 1;
  localparam int TLIST = 2;
  localparam int TMEMBER = 3;
  localparam int ENTRIES = 4 * 2048;

  // Lookup outcome of a packet-order observation
  localparam int ORDER_OK = 0;
  localparam int ORDER_ERRATUM = 1;
  localparam int ORDER_BAD = 2;

  // One written value of a table entry. A read at an edge after issue may see
  // it, and a lookup accepted after must has to see it or a later one.
  typedef struct {
    logic [63:0] value;
    longint issue;
    longint must;
    bit dead;
    bit seen;
  } version_t;

  version_t versions [ENTRIES][$];
  int floor_index [SLICES][ENTRIES];

  // Every slice takes a broadcast write at the same edge, so reads of one
  // entry at one edge see the same version in every slice, and a later read
  // in any slice sees that version or a newer one. Each sighting keeps the
  // lowest and highest version that explain one read.
  typedef struct {
    longint read_edge;
    int low;
    int high;
  } sighting_t;

  localparam int SIGHTINGS_KEPT = 48;

  sighting_t sightings [ENTRIES][$];

  // Every slice receives a group write in the same cycle, so group entries
  // also switch in acceptance order across slices
  longint group_floor_edge [64];
  int group_floor [64];
  int group_floor_before [64];

  string message;

  // Lookups and copies that met a write in progress, by what they saw
  int window_old;
  int window_new;

  // ECC counters, logs and the interrupt status as the model knows them
  int ecc_corrected [SLICES];
  int ecc_uncorrectable [SLICES];
  bit ecc_log_valid [SLICES];
  bit ecc_log_uncorrectable [SLICES];
  int ecc_log_bucket [SLICES];
  int ecc_ambiguous;
  longint ecc_last_edge;
  logic [3:0] irq_status;

  // Migration tracking per bucket and slice
  bit order_on [BUCKETS];
  bit order_free [BUCKETS];
  int order_old [BUCKETS];
  int order_new [BUCKETS];
  longint order_age [BUCKETS];
  bit order_seen_new [SLICES][BUCKETS];
  longint order_first_new [SLICES][BUCKETS];
  longint order_old_edges [SLICES][BUCKETS][4];
  int erratum_count [SLICES];
  longint erratum_first [SLICES];
  longint erratum_last [SLICES];
  longint erratum_new [SLICES];

  function automatic int entry_key(int table_kind, int index);
    return table_kind * 2048 + index;
  endfunction

  // Clear every table, floor and status
  function automatic void reset_model();
    for (int k = 0; k < ENTRIES; k++) begin
      versions[k].delete();
      sightings[k].delete();
      for (int s = 0; s < SLICES; s++) begin
        floor_index[s][k] = 0;
      end
    end
    for (int g = 0; g < 64; g++) begin
      group_floor_edge[g] = 0;
      group_floor[g] = 0;
      group_floor_before[g] = 0;
    end
    for (int b = 0; b < BUCKETS; b++) begin
      order_on[b] = 0;
      order_free[b] = 0;
    end
    clear_ecc();
    window_old = 0;
    window_new = 0;
    irq_status = 4'd0;
    ecc_ambiguous = 0;
    ecc_last_edge = 0;
    for (int s = 0; s < SLICES; s++) begin
      erratum_count[s] = 0;
      erratum_first[s] = 0;
      erratum_last[s] = 0;
      erratum_new[s] = 0;
    end
  endfunction

  function automatic void clear_ecc();
    for (int s = 0; s < SLICES; s++) begin
      ecc_corrected[s] = 0;
      ecc_uncorrectable[s] = 0;
      ecc_log_valid[s] = 0;
      ecc_log_uncorrectable[s] = 0;
      ecc_log_bucket[s] = 0;
    end
  endfunction

  // CRC-32 as used by Ethernet. Reflected, so the key is taken bit by bit
  // from key[0] upwards, which is byte key[7:0] first, each byte LSB first.
  function automatic logic [31:0] crc32(input logic [127:0] key);
    logic [31:0] crc;
    logic feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 128; i++) begin
      feedback = crc[0] ^ key[i];
      crc = crc >> 1;
      if (feedback) begin
        crc = crc ^ 32'hEDB8_8320;
      end
    end
    return ~crc;
  endfunction

  // A key whose hash is the target, found by changing key[31:0]. The CRC is
  // affine in the key, so the hash changes of single key bits are combined
  // by Gaussian elimination over GF(2).
  function automatic logic [127:0] key_for_hash(input logic [31:0] target, input logic [95:0] upper);
    logic [31:0] row [32];
    logic [31:0] choice [32];
    logic [31:0] start;
    logic [31:0] wanted;
    logic [31:0] bits;
    logic [31:0] swap;
    int pivot;
    start = crc32({upper, 32'd0});
    for (int i = 0; i < 32; i++) begin
      row[i] = crc32({upper, 32'd1 << i}) ^ start;
      choice[i] = 32'd1 << i;
    end

    // Reduce the rows to one per hash bit
    for (int b = 0; b < 32; b++) begin
      pivot = -1;
      for (int i = b; i < 32; i++) begin
        if (row[i][b]) begin
          pivot = i;
          break;
        end
      end
      if (pivot < 0) begin
        return {upper, 32'd0};
      end
      swap = row[b];
      row[b] = row[pivot];
      row[pivot] = swap;
      swap = choice[b];
      choice[b] = choice[pivot];
      choice[pivot] = swap;
      for (int i = 0; i < 32; i++) begin
        if (i != b && row[i][b]) begin
          row[i] ^= row[b];
          choice[i] ^= choice[b];
        end
      end
    end

    // Combine the key bits of each hash bit that must change
    wanted = target ^ start;
    bits = 32'd0;
    for (int b = 0; b < 32; b++) begin
      if (wanted[b]) begin
        bits ^= choice[b];
      end
    end
    return {upper, bits};
  endfunction

  // Bucket of a lookup, or an error
  function automatic void group_bucket(input logic [63:0] group_value, input logic [31:0] hash,
                                       output int bucket, output bit error);
    int base;
    int size;
    int mode;
    longint product;
    base = int'(group_value[10:0]);
    size = int'(group_value[21:11]);
    mode = int'(group_value[23:22]);
    bucket = 0;
    error = 0;
    if (mode == 1) begin
      if (size == 0) begin
        error = 1;
      end else begin
        product = longint'({32'd0, hash}) * longint'(size);
        bucket = base + int'(product >>> 32);
      end
    end else if (mode == 2) begin
      bucket = base;
    end else begin
      error = 1;
    end
    if (!error && bucket >= BUCKETS) begin
      error = 1;
    end
  endfunction

  // Result of a bucket slot. Inject code 1 or 2 is one flipped bit, 3 is two.
  function automatic void slot_result(input logic [63:0] slot, output logic [5:0] dest,
                                      output bit error, output int ecc);
    case (slot[17:16])
      2'd0: ecc = 0;
      2'd3: ecc = 2;
      default: ecc = 1;
    endcase
    if (ecc == 2) begin
      dest = 6'd0;
      error = 1;
    end else begin
      dest = slot[5:0];
      error = 0;
    end
  endfunction

  // Member port of a copy
  function automatic logic [5:0] member_port(input logic [63:0] member, input logic [5:0] dest,
                                             input logic [15:0] hash);
    int count;
    int index;
    count = int'(member[63:60]);
    if (count == 0) begin
      return dest;
    end
    index = int'((longint'(hash) * longint'(count)) >>> 16);
    return member[6*index +: 6];
  endfunction

  // Record a written value
  function automatic int add_version(int table_kind, int index, logic [63:0] value,
                                     longint issue, longint must);
    version_t v;
    int k;
    k = entry_key(table_kind, index);
    v.value = value;
    v.issue = issue;
    v.must = must;
    v.dead = 0;
    v.seen = 0;
    versions[k].push_back(v);
    return versions[k].size() - 1;
  endfunction

  function automatic void set_must(int table_kind, int index, int number, longint must);
    int k;
    k = entry_key(table_kind, index);
    versions[k][number].must = must;
  endfunction

  function automatic void set_dead(int table_kind, int index, int number);
    int k;
    k = entry_key(table_kind, index);
    versions[k][number].dead = 1;
  endfunction

  function automatic bit was_seen(int table_kind, int index, int number);
    return versions[entry_key(table_kind, index)][number].seen;
  endfunction

  function automatic bit has_value(int table_kind, int index);
    return versions[entry_key(table_kind, index)].size() != 0;
  endfunction

  // Newest value, the one that later lookups will see
  function automatic logic [63:0] newest(int table_kind, int index);
    int k;
    k = entry_key(table_kind, index);
    for (int i = versions[k].size() - 1; i >= 0; i--) begin
      if (!versions[k][i].dead) begin
        return versions[k][i].value;
      end
    end
    return 64'd0;
  endfunction

  // Versions that a read at read_edge of a lookup accepted at accept_edge may see
  function automatic void window(int k, int slice, longint read_edge, longint accept_edge,
                                 output int low, output int high);
    low = floor_index[slice][k];
    high = -1;
    for (int i = 0; i < versions[k].size(); i++) begin
      if (!versions[k][i].dead && versions[k][i].must < accept_edge && i > low) begin
        low = i;
      end
      if (versions[k][i].issue < read_edge) begin
        high = i;
      end
    end
  endfunction

  // Narrow a read's versions by the reads of the same entry in other slices
  function automatic void sighting_limits(int k, longint read_edge, inout int low, inout int high);
    foreach (sightings[k][i]) begin
      if (sightings[k][i].read_edge <= read_edge && sightings[k][i].low > low) begin
        low = sightings[k][i].low;
      end
      if (sightings[k][i].read_edge >= read_edge && sightings[k][i].high < high) begin
        high = sightings[k][i].high;
      end
    end
  endfunction

  function automatic void add_sighting(int k, longint read_edge, int low, int high);
    sighting_t v;
    v.read_edge = read_edge;
    v.low = low;
    v.high = high;
    sightings[k].push_back(v);
    if (sightings[k].size() > SIGHTINGS_KEPT) begin
      void'(sightings[k].pop_front());
    end
  endfunction

  // Forget the sightings when a core reset flushes the pipelines
  function automatic void clear_sightings();
    for (int k = 0; k < ENTRIES; k++) begin
      sightings[k].delete();
    end
  endfunction

  function automatic void raise_floor(int slice, int k, int number);
    versions[k][number].seen = 1;
    if (number > floor_index[slice][k]) begin
      floor_index[slice][k] = number;
    end
  endfunction

  // Check one lookup result. Returns 1 when some allowed choice of versions
  // explains it, with the bucket and ECC kind of that choice (-1 when unsure).
  function automatic bit check_lookup(input int slice, input longint accept_edge,
                                      input logic [127:0] key, input logic [5:0] group,
                                      input logic [5:0] dest, input logic [31:0] hash,
                                      input bit error, output int bucket_used,
                                      output int ecc_used);
    int group_key;
    int group_low;
    int group_high;
    int bucket_key;
    int bucket_low;
    int bucket_high;
    int bucket;
    bit range_error;
    logic [5:0] slot_dest;
    bit slot_error;
    int slot_ecc;
    int min_group;
    int max_group;
    int min_bucket;
    int match_count;
    string options;
    logic [31:0] expect_hash;

    bucket_used = -1;
    ecc_used = -1;
    expect_hash = crc32(key);
    if (hash !== expect_hash) begin
      message = $sformatf("hash %08h, expected %08h", hash, expect_hash);
      return 0;
    end

    group_key = entry_key(TGROUP, int'(group));
    if (versions[group_key].size() == 0) begin
      message = $sformatf("bench looked up group %0d before writing it", group);
      return 0;
    end
    window(group_key, slice, accept_edge + 1, accept_edge, group_low, group_high);
    if (accept_edge > group_floor_edge[group] && group_floor[group] > group_low) begin
      group_low = group_floor[group];
    end else if (accept_edge == group_floor_edge[group] && group_floor_before[group] > group_low) begin
      group_low = group_floor_before[group];
    end
    sighting_limits(group_key, accept_edge + 1, group_low, group_high);
    min_group = -1;
    max_group = -1;
    min_bucket = -1;
    match_count = 0;
    options = "";
    for (int g = group_low; g <= group_high; g++) begin
      if (versions[group_key][g].dead) begin
        continue;
      end
      group_bucket(versions[group_key][g].value, hash, bucket, range_error);
      if (range_error) begin
        options = {options, " error"};
        if (error === 1'b1 && dest === 6'd0) begin
          match_count++;
          if (min_group < 0) begin
            min_group = g;
          end
          max_group = g;
          if (ecc_used < 0) begin
            ecc_used = 0;
          end else if (ecc_used != 0) begin
            ecc_used = -2;
          end
        end
        continue;
      end
      bucket_key = entry_key(TBUCKET, bucket);
      if (versions[bucket_key].size() == 0) begin
        message = $sformatf("bench looked up bucket %0d before writing it", bucket);
        return 0;
      end
      window(bucket_key, slice, accept_edge + 5, accept_edge, bucket_low, bucket_high);
      for (int b = bucket_low; b <= bucket_high; b++) begin
        if (versions[bucket_key][b].dead) begin
          continue;
        end
        slot_result(versions[bucket_key][b].value, slot_dest, slot_error, slot_ecc);
        options = {options, $sformatf(" %0d/%0d", slot_dest, slot_error)};
        if (dest === slot_dest && error === slot_error) begin
          match_count++;
          if (min_group < 0) begin
            min_group = g;
          end
          max_group = g;
          if (bucket_used == -1) begin
            bucket_used = bucket;
            min_bucket = b;
          end else if (bucket_used != bucket) begin
            bucket_used = -2;
          end
          if (ecc_used == -1) begin
            ecc_used = slot_ecc;
          end else if (ecc_used != slot_ecc) begin
            ecc_used = -2;
          end
        end
      end
    end

    if (match_count == 0) begin
      message = $sformatf("dest %0d error %0d, allowed (dest/error):%s, group versions %0d to %0d", dest, error,
                          options, group_low, group_high);
      return 0;
    end
    if (group_high > group_low) begin
      if (min_group < group_high) begin
        window_old++;
      end else begin
        window_new++;
      end
    end
    if (bucket_used >= 0 && bucket_high > bucket_low && group_high == group_low) begin
      if (min_bucket < bucket_high) begin
        window_old++;
      end else begin
        window_new++;
      end
    end
    raise_floor(slice, group_key, min_group);
    add_sighting(group_key, accept_edge + 1, min_group, max_group);
    if (accept_edge > group_floor_edge[group]) begin
      group_floor_before[group] = group_floor[group];
      group_floor_edge[group] = accept_edge;
    end
    if (min_group > group_floor[group]) begin
      group_floor[group] = min_group;
    end
    if (bucket_used >= 0) begin
      raise_floor(slice, entry_key(TBUCKET, bucket_used), min_bucket);
    end else begin
      bucket_used = -1;
    end
    if (ecc_used < 0) begin
      ecc_used = -1;
    end
    return 1;
  endfunction

  // Start the check of an egress descriptor: the group lists it may have read
  function automatic bit list_candidates(input int slice, input longint accept_edge,
                                         input logic [7:0] group, output int base,
                                         output logic [63:0] mask);
    int k;
    int low;
    int high;
    k = entry_key(TLIST, int'(group));
    mask = 64'd0;
    base = 0;
    if (versions[k].size() == 0) begin
      message = $sformatf("bench used group list %0d before writing it", group);
      return 0;
    end
    window(k, slice, accept_edge + 2, accept_edge, low, high);
    sighting_limits(k, accept_edge + 1, low, high);
    base = low;
    for (int i = low; i <= high && i < low + 64; i++) begin
      if (!versions[k][i].dead) begin
        mask[i - low] = 1'b1;
      end
    end
    if (mask == 64'd0) begin
      message = $sformatf("no version of group list %0d fits the other slices' reads", group);
      return 0;
    end
    return 1;
  endfunction

  // A descriptor that produced no copy. Its list must have been empty in one
  // of the versions that it may have read.
  function automatic bit list_dropped(input int slice, input longint accept_edge, input logic [7:0] group);
    int k;
    int low;
    int high;
    int first;
    int last;
    k = entry_key(TLIST, int'(group));
    if (versions[k].size() == 0) begin
      return 0;
    end
    window(k, slice, accept_edge + 2, accept_edge, low, high);
    sighting_limits(k, accept_edge + 1, low, high);
    first = -1;
    last = -1;
    for (int i = low; i <= high; i++) begin
      if (!versions[k][i].dead && versions[k][i].value == 64'd0) begin
        if (first < 0) begin
          first = i;
        end
        last = i;
      end
    end
    if (first < 0) begin
      return 0;
    end
    raise_floor(slice, k, first);
    add_sighting(k, accept_edge + 1, first, last);
    return 1;
  endfunction

  // Check one copy against the candidate lists and the member table
  function automatic bit check_copy(input int slice, input longint accept_edge,
                                    input logic [7:0] group, input logic [15:0] hash,
                                    input int base, inout logic [63:0] mask,
                                    input int previous_dest, input logic [5:0] dest,
                                    input logic [5:0] port, input bit last,
                                    input longint copy_edge);
    int k;
    int member_key;
    int low;
    int high;
    logic [63:0] bitmap;
    logic [63:0] keep;
    logic [63:0] above;
    int next_bit;
    bit port_match;
    int min_member;
    int max_member;
    int first_candidate;
    int last_candidate;
    int candidates;
    string options;

    k = entry_key(TLIST, int'(group));
    keep = 64'd0;
    options = "";
    candidates = versions[k].size() - base;
    if (candidates > 64) begin
      candidates = 64;
    end
    for (int c = 0; c < candidates; c++) begin
      if (!mask[c]) begin
        continue;
      end
      bitmap = versions[k][base + c].value;
      next_bit = -1;
      for (int d = previous_dest + 1; d < 64; d++) begin
        if (bitmap[d]) begin
          next_bit = d;
          break;
        end
      end
      options = {options, $sformatf(" %0d", next_bit)};
      if (next_bit != int'(dest)) begin
        continue;
      end
      above = (int'(dest) == 63) ? 64'd0 : (bitmap >> (int'(dest) + 1));
      if ((above == 64'd0) != last) begin
        continue;
      end
      keep[c] = 1'b1;
    end
    if (keep == 64'd0) begin
      message = $sformatf("copy dest %0d last %0d after dest %0d, list %0d allows next:%s",
                          dest, last, previous_dest, group, options);
      return 0;
    end
    mask = keep;

    member_key = entry_key(TMEMBER, int'(dest));
    if (versions[member_key].size() == 0) begin
      message = $sformatf("bench used member entry %0d before writing it", dest);
      return 0;
    end
    window(member_key, slice, copy_edge - 3, accept_edge, low, high);
    sighting_limits(member_key, copy_edge - 3, low, high);
    port_match = 0;
    min_member = -1;
    max_member = -1;
    options = "";
    for (int i = low; i <= high; i++) begin
      if (versions[member_key][i].dead) begin
        continue;
      end
      options = {options, $sformatf(" %0d", member_port(versions[member_key][i].value, dest, hash))};
      if (member_port(versions[member_key][i].value, dest, hash) === port) begin
        port_match = 1;
        if (min_member < 0) begin
          min_member = i;
        end
        max_member = i;
      end
    end
    if (!port_match) begin
      message = $sformatf("copy dest %0d port %0d hash %04h, allowed ports:%s", dest, port, hash, options);
      return 0;
    end
    if (high > low) begin
      if (min_member < high) begin
        window_old++;
      end else begin
        window_new++;
      end
    end
    raise_floor(slice, member_key, min_member);
    add_sighting(member_key, copy_edge - 3, min_member, max_member);
    if (last) begin
      first_candidate = -1;
      last_candidate = -1;
      for (int c = 0; c < candidates; c++) begin
        if (mask[c]) begin
          if (first_candidate < 0) begin
            first_candidate = c;
          end
          last_candidate = c;
        end
      end
      if (candidates > 1) begin
        if (first_candidate < candidates - 1) begin
          window_old++;
        end else begin
          window_new++;
        end
      end
      raise_floor(slice, k, base + first_candidate);
      add_sighting(k, accept_edge + 1, base + first_candidate, base + last_candidate);
    end
    return 1;
  endfunction

  // ECC event of a lookup
  function automatic void ecc_event(int slice, int kind, int bucket, longint edge_number);
    ecc_last_edge = edge_number;
    if (kind == 1) begin
      if (ecc_corrected[slice] < 16'hFFFF) begin
        ecc_corrected[slice]++;
      end
      irq_status[1] = 1'b1;
    end else begin
      if (ecc_uncorrectable[slice] < 16'hFFFF) begin
        ecc_uncorrectable[slice]++;
      end
      irq_status[2] = 1'b1;
    end
    if (!ecc_log_valid[slice]) begin
      ecc_log_valid[slice] = 1;
      ecc_log_uncorrectable[slice] = (kind == 2);
      ecc_log_bucket[slice] = bucket;
    end
  endfunction

  // Start watching the packet order of a bucket that moves from old to new
  function automatic void order_start(int bucket, int old_dest, int new_dest, longint age);
    order_on[bucket] = 1;
    order_free[bucket] = 0;
    order_old[bucket] = old_dest;
    order_new[bucket] = new_dest;
    order_age[bucket] = age;
    for (int s = 0; s < SLICES; s++) begin
      order_seen_new[s][bucket] = 0;
      order_first_new[s][bucket] = 0;
      for (int i = 0; i < 4; i++) begin
        order_old_edges[s][bucket][i] = -NEVER;
      end
    end
  endfunction

  // Observe a lookup of a watched bucket. Every lookup that returns the old
  // destination must lead the first one that returns the new destination by
  // the aging interval, unless up to three consecutive edges of old lookups
  // explain it as the revision A erratum.
  function automatic int order_observe(int slice, int bucket, longint accept_edge, int dest);
    longint low;
    longint high;
    int recent;
    if (!order_on[bucket]) begin
      return ORDER_OK;
    end
    if (dest == order_old[bucket] && dest != order_new[bucket]) begin
      if (order_seen_new[slice][bucket] && !order_free[bucket]) begin
        message = $sformatf("bucket %0d returned old dest %0d after new dest %0d", bucket, dest,
                            order_new[bucket]);
        return ORDER_BAD;
      end
      for (int i = 3; i > 0; i--) begin
        order_old_edges[slice][bucket][i] = order_old_edges[slice][bucket][i-1];
      end
      order_old_edges[slice][bucket][0] = accept_edge;
      return ORDER_OK;
    end
    if (dest != order_new[bucket] || order_seen_new[slice][bucket]) begin
      return ORDER_OK;
    end
    order_seen_new[slice][bucket] = 1;
    order_first_new[slice][bucket] = accept_edge;
    if (order_free[bucket]) begin
      return ORDER_OK;
    end
    recent = 0;
    low = NEVER;
    high = -NEVER;
    for (int i = 0; i < 4; i++) begin
      if (accept_edge - order_old_edges[slice][bucket][i] < order_age[bucket]) begin
        recent++;
        if (order_old_edges[slice][bucket][i] < low) begin
          low = order_old_edges[slice][bucket][i];
        end
        if (order_old_edges[slice][bucket][i] > high) begin
          high = order_old_edges[slice][bucket][i];
        end
      end
    end
    if (recent == 0) begin
      return ORDER_OK;
    end
    if (high - low <= 2) begin
      if (erratum_count[slice] == 0) begin
        erratum_first[slice] = low;
        erratum_last[slice] = high;
        erratum_new[slice] = accept_edge;
      end
      erratum_count[slice]++;
      message = $sformatf("bucket %0d: old dest at edges %0d to %0d, new dest at edge %0d", bucket,
                          low, high, accept_edge);
      return ORDER_ERRATUM;
    end
    message = $sformatf("bucket %0d: old dest %0d at edges %0d to %0d, new dest %0d at edge %0d, aging interval %0d",
                        bucket, order_old[bucket], low, high, order_new[bucket], accept_edge,
                        order_age[bucket]);
    return ORDER_BAD;
  endfunction

  // Packet order is not kept across a core reset
  function automatic void order_release(int bucket);
    order_free[bucket] = 1;
  endfunction

  function automatic void order_stop(int bucket);
    order_on[bucket] = 0;
  endfunction

endpackage
