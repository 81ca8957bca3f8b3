// Lookup slice

`include "lag_config.vh"

module lag_slice (
  input              clk,
  input              rst,
  input              scan_en,
  input      [3:0]   scan_in,
  output     [3:0]   scan_out,

  input              ing_valid,
  output reg         ing_ready,
  input      [127:0] ing_key,
  input      [5:0]   ing_group,
  input      [23:0]  ing_tag,

  output reg         res_valid,
  output reg [5:0]   res_dest,
  output reg [31:0]  res_hash,
  output reg [23:0]  res_tag,
  output reg         res_error,

  input              egr_valid,
  output reg         egr_ready,
  input      [7:0]   egr_group,
  input      [15:0]  egr_hash,
  input      [63:0]  egr_meta,

  output reg         cpy_valid,
  output reg [5:0]   cpy_dest,
  output reg [5:0]   cpy_port,
  output reg [63:0]  cpy_meta,
  output reg         cpy_last,

  input              bc_valid,
  input      [2:0]   bc_op,
  input      [10:0]  bc_addr,
  input      [63:0]  bc_data,
  input      [1:0]   bc_inject,

  output reg         rp_valid,
  output reg         rp_active,
  output reg         rp_ecc_corrected,
  output reg         rp_ecc_uncorrectable,
  output reg [10:0]  rp_ecc_bucket
);

  localparam BUCKETS = `LAG_BUCKETS;
  localparam QUEUE_DEPTH = 4;

  localparam [2:0] OP_WR_GROUP = 3'd1;
  localparam [2:0] OP_WR_LIST = 3'd2;
  localparam [2:0] OP_WR_MEMBER = 3'd3;
  localparam [2:0] OP_WR_BUCKET = 3'd4;
  localparam [2:0] OP_CLEAR = 3'd5;
  localparam [2:0] OP_QUERY = 3'd6;
  localparam [2:0] OP_COMMIT = 3'd7;

  localparam [1:0] MODE_HASHED = 2'd1;
  localparam [1:0] MODE_DIRECT = 2'd2;

  // Scan chains are stitched after placement
  assign scan_out = 4'b0;

  // Boundary registers

  reg         reset_q;
  reg         ing_valid_q;
  reg         ing_ready_sampled;
  reg [127:0] ing_key_q;
  reg [5:0]   ing_group_q;
  reg [23:0]  ing_tag_q;
  reg         egr_valid_q;
  reg         egr_ready_sampled;
  reg [7:0]   egr_group_q;
  reg [15:0]  egr_hash_q;
  reg [63:0]  egr_meta_q;
  reg         bc_valid_q;
  reg [2:0]   bc_op_q;
  reg [10:0]  bc_addr_q;
  reg [63:0]  bc_data_q;
  reg [1:0]   bc_inject_q;

  // Register every input, and each ready as the valid beside it saw it
  always @(posedge clk) begin
    reset_q <= rst;
    ing_valid_q <= ing_valid;
    ing_ready_sampled <= ing_ready;
    ing_key_q <= ing_key;
    ing_group_q <= ing_group;
    ing_tag_q <= ing_tag;
    egr_valid_q <= egr_valid;
    egr_ready_sampled <= egr_ready;
    egr_group_q <= egr_group;
    egr_hash_q <= egr_hash;
    egr_meta_q <= egr_meta;
    bc_valid_q <= bc_valid;
    bc_op_q <= bc_op;
    bc_addr_q <= bc_addr;
    bc_data_q <= bc_data;
    bc_inject_q <= bc_inject;
  end

  // Drop ing_ready from the edge that samples rst, one cycle before the
  // logic behind it sees reset_q, so no descriptor is taken on a reset edge
  always @(posedge clk) begin
    ing_ready <= ~rst;
  end

  wire ingress_accepted = ing_valid_q & ing_ready_sampled;
  wire egress_accepted = egr_valid_q & egr_ready_sampled;

  // Broadcast decode (cycle t to t+1)

  wire bc_group = bc_valid_q & (bc_op_q == OP_WR_GROUP);
  wire bc_list = bc_valid_q & (bc_op_q == OP_WR_LIST);
  wire bc_member = bc_valid_q & (bc_op_q == OP_WR_MEMBER);
  wire bc_bucket = bc_valid_q & (bc_op_q == OP_WR_BUCKET);
  wire bc_clear = bc_valid_q & (bc_op_q == OP_CLEAR);
  wire bc_query = bc_valid_q & (bc_op_q == OP_QUERY);
  wire bc_commit = bc_valid_q & (bc_op_q == OP_COMMIT);

  // Read the activity bit as it is after edge t; the array presents it in
  // cycle t+1 to t+2
  wire bucket_active;

  // Build the slot: WR_BUCKET takes {state, next, cur}, COMMIT {stable, new, new}
  wire [13:0] slot_data = bc_commit ? {2'b00, bc_data_q[5:0], bc_data_q[5:0]} : bc_data_q[13:0];
  wire [5:0]  slot_check;

  lag_secded_encode u_slot_encode (
    .data  (slot_data),
    .check (slot_check)
  );

  // Flip stored bits 0 and 12 on request to test the decoder
  wire [19:0] slot_error = {7'b0, bc_bucket & bc_inject_q[1], 11'b0, bc_bucket & bc_inject_q[0]};
  wire [19:0] slot_word = {slot_check, slot_data} ^ slot_error;

  // Clear the activity bit at t+1 on CLEAR and on arming a migration
  wire activity_clear = bc_clear | (bc_bucket & (bc_data_q[13:12] != 2'b00));

  // Reply at t+2
  reg reply_valid_q;

  always @(posedge clk) begin
    reply_valid_q <= ~reset_q & (bc_query | bc_commit);
    rp_valid <= ~reset_q & reply_valid_q;
    rp_active <= ~reset_q & reply_valid_q & bucket_active;
  end

  // Ingress I0: group table read at a+1, CRC first half

  wire [1:0]  group_read_enable = {ingress_accepted & ing_group_q[5], ingress_accepted & ~ing_group_q[5]};
  wire [91:0] group_read_data;
  wire [1:0]  group_hit;
  wire [47:0] group_hit_data;

  // Write at t+2 from request flops set at t+1, and forward a write that
  // meets a read of the same word at the read edge
  genvar table_index;
  generate
    for (table_index = 0; table_index < 2; table_index = table_index + 1) begin : g_group_table
      reg        request_q;
      reg [4:0]  address_q;
      reg [45:0] data_q;

      wire select = bc_addr_q[5] == table_index;

      always @(posedge clk) begin
        request_q <= ~reset_q & bc_group & select;
        if (bc_group & select) begin
          address_q <= bc_addr_q[4:0];
          data_q <= bc_data_q[45:0];
        end
      end

      wire group_write_enable = request_q;

      lag_sram_32x46 u_group_table (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (group_read_enable[table_index]),
        .read_address  (ing_group_q[4:0]),
        .read_data     (group_read_data[46*table_index +: 46]),
        .write_enable  (group_write_enable),
        .write_address (address_q),
        .write_data    (data_q),
        .write_mask    ({46{1'b1}})
      );

      assign group_hit[table_index] = group_read_enable[table_index] & group_write_enable & (address_q == ing_group_q[4:0]);
      assign group_hit_data[24*table_index +: 24] = data_q[23:0] & {24{group_hit[table_index]}};
    end
  endgenerate

  wire [31:0] ingress_hash;

  lag_crc32 u_crc32 (
    .clk  (clk),
    .key  (ing_key_q),
    .hash (ingress_hash)
  );

  // Ingress I1 (a+1): CRC second half, group entry select

  reg        i1_valid;
  reg        i1_group_select;
  reg        i1_group_hit;
  reg [23:0] i1_group_bypass;
  reg [23:0] i1_tag;

  always @(posedge clk) begin
    i1_valid <= ~reset_q & ingress_accepted;
    i1_group_select <= ing_group_q[5];
    i1_group_hit <= |group_hit;
    i1_group_bypass <= group_hit_data[23:0] | group_hit_data[47:24];
    i1_tag <= ing_tag_q;
  end

  wire [23:0] group_stored = i1_group_select ? group_read_data[69:46] : group_read_data[23:0];
  wire [23:0] group_entry = i1_group_hit ? i1_group_bypass : group_stored;

  wire [10:0] group_base = group_entry[10:0];
  wire [10:0] group_size = group_entry[21:11];
  wire [1:0]  group_mode = group_entry[23:22];

  // Flag a disabled or reserved group and a hashed group of size 0
  wire group_hashed = group_mode == MODE_HASHED;
  wire group_direct = group_mode == MODE_DIRECT;
  wire group_error = ~(group_hashed | group_direct) | (group_hashed & (group_size == 11'd0));

  // Ingress I2 (a+2): hash and group entry registered

  reg        i2_valid;
  reg        i2_error;
  reg [31:0] i2_hash;
  reg [10:0] i2_base;
  reg [10:0] i2_size;
  reg [23:0] i2_tag;

  // Scale by size 0 in direct mode, which leaves the base
  always @(posedge clk) begin
    i2_valid <= ~reset_q & i1_valid;
    i2_error <= group_error;
    i2_hash <= ingress_hash;
    i2_base <= group_base;
    i2_size <= group_hashed ? group_size : 11'd0;
    i2_tag <= i1_tag;
  end

  // Ingress I3 (a+3): multiply in carry-save form, I4 (a+4): bucket

  wire [11:0] scaled_bucket;

  lag_scale_multiply u_scale_multiply (
    .clk    (clk),
    .hash   (i2_hash),
    .size   (i2_size),
    .base   (i2_base),
    .bucket (scaled_bucket)
  );

  reg        i3_valid;
  reg        i3_error;
  reg [31:0] i3_hash;
  reg [23:0] i3_tag;

  always @(posedge clk) begin
    i3_valid <= ~reset_q & i2_valid;
    i3_error <= i2_error;
    i3_hash <= i2_hash;
    i3_tag <= i2_tag;
  end

  // Refuse buckets beyond the array
  wire lookup_error = i3_error | (scaled_bucket >= BUCKETS);

  reg        i4_valid;
  reg        i4_error;
  reg [10:0] i4_bucket;
  reg [3:0]  i4_bank_read;
  reg [31:0] i4_hash;
  reg [23:0] i4_tag;

  // Enable only the addressed bank
  integer bank_number;

  always @(posedge clk) begin
    i4_valid <= ~reset_q & i3_valid;
    i4_error <= lookup_error;
    i4_bucket <= scaled_bucket[10:0];
    for (bank_number = 0; bank_number < 4; bank_number = bank_number + 1) begin
      i4_bank_read[bank_number] <= ~reset_q & i3_valid & ~lookup_error & (scaled_bucket[1:0] == bank_number[1:0]);
    end
    i4_hash <= i3_hash;
    i4_tag <= i3_tag;
  end

  // Bucket banks: read at a+5, written at t+2

  wire [6:0]   bucket_word = i4_bucket[8:2];
  wire [1:0]   bucket_slot = i4_bucket[10:9];
  wire [255:0] bucket_read_data;
  wire [3:0]   bucket_write_enable;
  wire [3:0]   bucket_hit;
  wire [79:0]  bucket_hit_data;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bucket_bank
      reg        request_q;
      reg        commit_q;
      reg [6:0]  address_q;
      reg [2:0]  slot_mask_q;
      reg [19:0] slot_q;

      localparam [1:0] BANK = bank;

      wire select = bc_addr_q[1:0] == BANK;

      always @(posedge clk) begin
        request_q <= ~reset_q & (bc_bucket | bc_commit) & select;
        commit_q <= bc_commit & select;
        if ((bc_bucket | bc_commit) & select) begin
          address_q <= bc_addr_q[8:2];
          slot_mask_q <= {bc_addr_q[10:9] == 2'd2, bc_addr_q[10:9] == 2'd1, bc_addr_q[10:9] == 2'd0};
          slot_q <= slot_word;
        end
      end

      // Suppress a COMMIT to an active bucket on the one net that feeds both
      // the macro and the bypass compare, so a suppressed write is never
      // forwarded to a lookup
      assign bucket_write_enable[bank] = request_q & ~(commit_q & bucket_active);

      lag_sram_128x64 u_bucket_bank (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (i4_bank_read[bank]),
        .read_address  (bucket_word),
        .read_data     (bucket_read_data[64*bank +: 64]),
        .write_enable  (bucket_write_enable[bank]),
        .write_address (address_q),
        .write_data    ({4'b0, slot_q, slot_q, slot_q}),
        .write_mask    ({4'b0, {20{slot_mask_q[2]}}, {20{slot_mask_q[1]}}, {20{slot_mask_q[0]}}})
      );

      wire [3:0] slot_written = {1'b0, slot_mask_q};

      assign bucket_hit[bank] = i4_bank_read[bank] & bucket_write_enable[bank] & (address_q == bucket_word) & slot_written[bucket_slot];
      assign bucket_hit_data[20*bank +: 20] = slot_q & {20{bucket_hit[bank]}};
    end
  endgenerate

  // Ingress I5 (a+5): select and bypass registered at the read edge

  reg        i5_valid;
  reg        i5_error;
  reg [10:0] i5_bucket;
  reg [11:0] i5_select;
  reg [19:0] i5_bypass;
  reg [31:0] i5_hash;
  reg [23:0] i5_tag;

  always @(posedge clk) begin
    i5_valid <= ~reset_q & i4_valid;
    i5_error <= i4_error;
    i5_bucket <= i4_bucket;
    i5_bypass <= bucket_hit_data[19:0] | bucket_hit_data[39:20] | bucket_hit_data[59:40] | bucket_hit_data[79:60];
    i5_hash <= i4_hash;
    i5_tag <= i4_tag;
  end

  // Register a one-hot select per bank and slot, cleared when the bypass wins
  genvar slot_number;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_select_bank
      for (slot_number = 0; slot_number < 3; slot_number = slot_number + 1) begin : g_select_slot
        localparam [1:0] SLOT = slot_number;

        always @(posedge clk) begin
          i5_select[3*bank + slot_number] <= i4_bank_read[bank] & (bucket_slot == SLOT) & ~(|bucket_hit);
        end
      end
    end
  endgenerate

  // Ingress I6 (a+6): slot registered

  reg [19:0] slot_selected;
  integer    slot_index;

  always @* begin
    slot_selected = i5_bypass;
    for (slot_index = 0; slot_index < 12; slot_index = slot_index + 1) begin
      slot_selected = slot_selected | (bucket_read_data[64*(slot_index/3) + 20*(slot_index%3) +: 20] & {20{i5_select[slot_index]}});
    end
  end

  reg        i6_valid;
  reg        i6_error;
  reg [10:0] i6_bucket;
  reg [19:0] i6_slot;
  reg [31:0] i6_hash;
  reg [23:0] i6_tag;

  always @(posedge clk) begin
    i6_valid <= ~reset_q & i5_valid;
    i6_error <= i5_error;
    i6_bucket <= i5_bucket;
    i6_slot <= slot_selected;
    i6_hash <= i5_hash;
    i6_tag <= i5_tag;
  end

  // Ingress I7 (a+7): SEC-DED decode, activity set

  wire [13:0] slot_corrected;
  wire        slot_fixed;
  wire        slot_broken;

  lag_secded_decode u_slot_decode (
    .slot          (i6_slot),
    .data          (slot_corrected),
    .corrected     (slot_fixed),
    .uncorrectable (slot_broken)
  );

  // Judge an uncorrectable slot by its raw state bits
  wire [1:0] slot_state = slot_broken ? i6_slot[13:12] : slot_corrected[13:12];
  wire       slot_read = i6_valid & ~i6_error;
  wire       slot_migrating = slot_state != 2'b00;

  lag_activity u_activity (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset          (reset_q),
    .lookup_valid   (slot_read),
    .lookup_bucket  (i6_bucket),
    .lookup_set     (slot_migrating),
    .clear_valid    (activity_clear),
    .command_bucket (bc_addr_q),
    .command_active (bucket_active)
  );

  reg        i7_valid;
  reg        i7_error;
  reg [5:0]  i7_dest;
  reg        i7_corrected;
  reg        i7_uncorrectable;
  reg [10:0] i7_bucket;
  reg [31:0] i7_hash;
  reg [23:0] i7_tag;

  always @(posedge clk) begin
    i7_valid <= ~reset_q & i6_valid;
    i7_error <= i6_error | slot_broken;
    i7_dest <= (i6_error | slot_broken) ? 6'd0 : slot_corrected[5:0];
    i7_corrected <= ~reset_q & slot_read & slot_fixed;
    i7_uncorrectable <= ~reset_q & slot_read & slot_broken;
    i7_bucket <= i6_bucket;
    i7_hash <= i6_hash;
    i7_tag <= i6_tag;
  end

  // Ingress I8 (a+8): result

  always @(posedge clk) begin
    res_valid <= ~reset_q & i7_valid;
    res_dest <= i7_dest;
    res_hash <= i7_hash;
    res_tag <= i7_tag;
    res_error <= i7_valid & i7_error;
    rp_ecc_corrected <= ~reset_q & i7_corrected;
    rp_ecc_uncorrectable <= ~reset_q & i7_uncorrectable;
  end

  // Hold the event bucket between events
  always @(posedge clk) begin
    if (reset_q) begin
      rp_ecc_bucket <= 11'd0;
    end else if (i7_corrected | i7_uncorrectable) begin
      rp_ecc_bucket <= i7_bucket;
    end
  end

  // Egress E0: group list read at a+1

  wire [1:0]   list_read_enable = {egress_accepted & egr_group_q[7], egress_accepted & ~egr_group_q[7]};
  wire [127:0] list_read_data;
  wire [1:0]   list_hit;
  wire [127:0] list_hit_data;

  generate
    for (table_index = 0; table_index < 2; table_index = table_index + 1) begin : g_group_list
      reg        request_q;
      reg [6:0]  address_q;
      reg [63:0] data_q;

      wire select = bc_addr_q[7] == table_index;

      always @(posedge clk) begin
        request_q <= ~reset_q & bc_list & select;
        if (bc_list & select) begin
          address_q <= bc_addr_q[6:0];
          data_q <= bc_data_q;
        end
      end

      wire list_write_enable = request_q;

      lag_sram_128x64 u_group_list (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (list_read_enable[table_index]),
        .read_address  (egr_group_q[6:0]),
        .read_data     (list_read_data[64*table_index +: 64]),
        .write_enable  (list_write_enable),
        .write_address (address_q),
        .write_data    (data_q),
        .write_mask    ({64{1'b1}})
      );

      assign list_hit[table_index] = list_read_enable[table_index] & list_write_enable & (address_q == egr_group_q[6:0]);
      assign list_hit_data[64*table_index +: 64] = data_q & {64{list_hit[table_index]}};
    end
  endgenerate

  // Egress E1 (a+1): bitmap select, queue or expander load at a+2

  reg        e1_valid;
  reg        e1_select;
  reg        e1_hit;
  reg [63:0] e1_bypass;
  reg [15:0] e1_hash;
  reg [63:0] e1_meta;

  always @(posedge clk) begin
    e1_valid <= ~reset_q & egress_accepted;
    e1_select <= egr_group_q[7];
    e1_hit <= |list_hit;
    e1_bypass <= list_hit_data[63:0] | list_hit_data[127:64];
    e1_hash <= egr_hash_q;
    e1_meta <= egr_meta_q;
  end

  wire [63:0] list_stored = e1_select ? list_read_data[127:64] : list_read_data[63:0];
  wire [63:0] list_bitmap = e1_hit ? e1_bypass : list_stored;

  // Test each source for an empty bitmap before the select, which takes the
  // reduction off the end of the macro read path
  wire list_nonempty = e1_hit ? (|e1_bypass) : (e1_select ? (|list_read_data[127:64]) : (|list_read_data[63:0]));

  // Egress E3: expander, one copy per cycle

  wire        queue_push;
  wire        queue_pop;
  wire [2:0]  queued;
  wire        e3_valid;
  wire [5:0]  e3_dest;
  wire        e3_last;
  wire [15:0] e3_hash;
  wire [63:0] e3_meta;

  lag_expander #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_expander (
    .clk             (clk),
    .reset           (reset_q),
    .incoming_valid  (e1_valid),
    .incoming_bitmap (list_bitmap),
    .incoming_copies (list_nonempty),
    .incoming_hash   (e1_hash),
    .incoming_meta   (e1_meta),
    .push            (queue_push),
    .pop             (queue_pop),
    .queued          (queued),
    .copy_valid      (e3_valid),
    .copy_dest       (e3_dest),
    .copy_last       (e3_last),
    .copy_hash       (e3_hash),
    .copy_meta       (e3_meta)
  );

  // Offer credit only if the descriptors queued, in flight and possibly taken
  // at this edge leave room for one more. A cycle with ready high and no
  // descriptor holds a slot for one cycle, because egr_valid is seen only
  // after its boundary register.
  wire [2:0] credit_used = queued + {2'b0, egress_accepted} + {2'b0, egr_ready};

  // Compare before the late push and pop arrive, then select
  wire credit_after_push = credit_used < QUEUE_DEPTH - 1;
  wire credit_unchanged = credit_used < QUEUE_DEPTH;
  wire credit_after_pop = credit_used < QUEUE_DEPTH + 1;

  reg credit_free;

  always @* begin
    case ({queue_push, queue_pop})
      2'b10: credit_free = credit_after_push;
      2'b01: credit_free = credit_after_pop;
      default: credit_free = credit_unchanged;
    endcase
  end

  // Keep egr_ready low from the edge that samples rst, and raise it as the
  // logic behind it leaves reset empty
  always @(posedge clk) begin
    egr_ready <= ~rst & (reset_q | credit_free);
  end

  // LAG members: read at E3+1, written at t+2

  wire [63:0] member_read_data;
  reg         member_request_q;
  reg  [5:0]  member_address_q;
  reg  [63:0] member_data_q;

  always @(posedge clk) begin
    member_request_q <= ~reset_q & bc_member;
    if (bc_member) begin
      member_address_q <= bc_addr_q[5:0];
      member_data_q <= bc_data_q;
    end
  end

  wire member_write_enable = member_request_q;

  lag_sram_64x64 u_members (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (e3_valid),
    .read_address  (e3_dest),
    .read_data     (member_read_data),
    .write_enable  (member_write_enable),
    .write_address (member_address_q),
    .write_data    (member_data_q),
    .write_mask    ({64{1'b1}})
  );

  wire member_hit = e3_valid & member_write_enable & (member_address_q == e3_dest);

  // Compute (hash x count) >> 16 for every count ahead of the member read
  wire [39:0] member_choice;

  genvar count_value;
  generate
    for (count_value = 1; count_value <= 10; count_value = count_value + 1) begin : g_choice
      wire [19:0] product = {4'b0, e3_hash} * count_value;
      assign member_choice[4*(count_value-1) +: 4] = product[19:16];
    end
  endgenerate

  // Egress E4 (E3+1): member read registered

  reg        e4_valid;
  reg [5:0]  e4_dest;
  reg        e4_last;
  reg [39:0] e4_choice;
  reg        e4_hit;
  reg [63:0] e4_bypass;
  reg [63:0] e4_meta;

  always @(posedge clk) begin
    e4_valid <= ~reset_q & e3_valid;
    e4_dest <= e3_dest;
    e4_last <= e3_last;
    e4_choice <= member_choice;
    e4_hit <= member_hit;
    e4_bypass <= member_data_q;
    e4_meta <= e3_meta;
  end

  wire [63:0] member_entry = e4_hit ? e4_bypass : member_read_data;
  wire [3:0]  member_count = member_entry[63:60];

  // Select the member; a count above 10 is refused by the top and picks member 0
  reg [3:0] member_index;

  always @* begin
    case (member_count)
      4'd1: member_index = e4_choice[3:0];
      4'd2: member_index = e4_choice[7:4];
      4'd3: member_index = e4_choice[11:8];
      4'd4: member_index = e4_choice[15:12];
      4'd5: member_index = e4_choice[19:16];
      4'd6: member_index = e4_choice[23:20];
      4'd7: member_index = e4_choice[27:24];
      4'd8: member_index = e4_choice[31:28];
      4'd9: member_index = e4_choice[35:32];
      4'd10: member_index = e4_choice[39:36];
      default: member_index = 4'd0;
    endcase
  end

  reg [5:0] member_port;

  always @* begin
    case (member_index)
      4'd1: member_port = member_entry[11:6];
      4'd2: member_port = member_entry[17:12];
      4'd3: member_port = member_entry[23:18];
      4'd4: member_port = member_entry[29:24];
      4'd5: member_port = member_entry[35:30];
      4'd6: member_port = member_entry[41:36];
      4'd7: member_port = member_entry[47:42];
      4'd8: member_port = member_entry[53:48];
      4'd9: member_port = member_entry[59:54];
      default: member_port = member_entry[5:0];
    endcase
  end

  // Egress E5 (E3+2): port registered, E6 (E3+3): copy

  reg        e5_valid;
  reg [5:0]  e5_dest;
  reg [5:0]  e5_port;
  reg        e5_last;
  reg [63:0] e5_meta;

  always @(posedge clk) begin
    e5_valid <= ~reset_q & e4_valid;
    e5_dest <= e4_dest;
    e5_port <= (member_count == 4'd0) ? e4_dest : member_port;
    e5_last <= e4_last;
    e5_meta <= e4_meta;
  end

  always @(posedge clk) begin
    cpy_valid <= ~reset_q & e5_valid;
    cpy_dest <= e5_dest;
    cpy_port <= e5_port;
    cpy_meta <= e5_meta;
    cpy_last <= e5_valid & e5_last;
  end

endmodule
