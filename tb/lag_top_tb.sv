// Top-level testbench of lag_top

`timescale 1ns/1ps
`include "lag_config.vh"

module lag_top_tb;

  import lag_model::*;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ANY = -1;
  localparam int LOST = -1;

  // Bounds that the specification leaves to the bench
  localparam longint COPY_LATENCY_MAX = 16;
  localparam longint IRQ_LAG = 24;
  localparam longint AXI_TIMEOUT = 400;
  localparam longint AXI_RESET_LAG = 4;

  // IRQ_STATUS.DONE after the last entry is freed, as specified
  localparam longint DONE_LATENCY_MAX = 140;
  localparam longint COMMAND_GRANT_MAX = 11;

  // Register addresses
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_LINK = 12'h004;
  localparam logic [11:0] A_AGE = 12'h008;
  localparam logic [11:0] A_MAX_ROUNDS = 12'h00C;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] A_CMD_ADDR = 12'h020;
  localparam logic [11:0] A_CMD_DATA0 = 12'h024;
  localparam logic [11:0] A_CMD_DATA1 = 12'h028;
  localparam logic [11:0] A_CMD = 12'h02C;
  localparam logic [11:0] A_SEQ_STATUS = 12'h100;
  localparam logic [11:0] A_STALLED = 12'h104;
  localparam logic [11:0] A_IRQ_STATUS = 12'h108;
  localparam logic [11:0] A_ECC_COUNT = 12'h180;
  localparam logic [11:0] A_ECC_LOG = 12'h1C0;

  // Opcodes
  localparam int OP_WR_GROUP = 1;
  localparam int OP_WR_LIST = 2;
  localparam int OP_WR_MEMBER = 3;
  localparam int OP_WR_BUCKET = 4;
  localparam int OP_PUSH = 8;
  localparam int OP_START = 9;
  localparam int OP_RESUME = 10;
  localparam int OP_CANCEL = 11;
  localparam int OP_CLEAR_ECC = 12;
  localparam int OP_CLEAR_IRQ = 13;

  // Ports
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic [7:0] ing_valid;
  logic [7:0] ing_ready;
  logic [1023:0] ing_key;
  logic [47:0] ing_group;
  logic [191:0] ing_tag;
  logic [7:0] res_valid;
  logic [47:0] res_dest;
  logic [255:0] res_hash;
  logic [191:0] res_tag;
  logic [7:0] res_error;
  logic [7:0] egr_valid;
  logic [7:0] egr_ready;
  logic [63:0] egr_group;
  logic [127:0] egr_hash;
  logic [511:0] egr_meta;
  logic [7:0] cpy_valid;
  logic [47:0] cpy_dest;
  logic [47:0] cpy_port;
  logic [511:0] cpy_meta;
  logic [7:0] cpy_last;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic irq;
  logic scan_en;
  logic [34:0] scan_in;
  logic [34:0] scan_out;

  lag_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_key(ing_key),
    .ing_group(ing_group),
    .ing_tag(ing_tag),
    .res_valid(res_valid),
    .res_dest(res_dest),
    .res_hash(res_hash),
    .res_tag(res_tag),
    .res_error(res_error),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_group(egr_group),
    .egr_hash(egr_hash),
    .egr_meta(egr_meta),
    .cpy_valid(cpy_valid),
    .cpy_dest(cpy_dest),
    .cpy_port(cpy_port),
    .cpy_meta(cpy_meta),
    .cpy_last(cpy_last),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  localparam real PERIOD_NS = 1.0;
  longint edge_no = 0;
  event sample_ev;

  // Generate both clocks from one process. Monitors sample a tenth of a
  // period before each rising edge of clk, when every signal is stable.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    edge_no = 0;
    forever begin
      #(0.4 * PERIOD_NS);
      -> sample_ev;
      #(0.1 * PERIOD_NS);
      edge_no = edge_no + 1;
      clk = 1'b1;
      axi_clk = (edge_no % 2 == 0);
      #(0.5 * PERIOD_NS);
      clk = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Failures
  // ------------------------------------------------------------------

  int errors;
  string test_name;

  // Loops over the slices in the monitor use a variable bound, which keeps
  // the compiler from unrolling them and keeps the bench quick to build
  int slices;
  bit verbose;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR edge %0d (%0.1f ns): %s", edge_no + 1, $realtime, text);
    end
    if (errors == 30) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  // ------------------------------------------------------------------
  // Traffic settings and drivers
  // ------------------------------------------------------------------

  bit ing_enable [8];
  longint ing_from [8];
  longint ing_until [8];
  int ing_percent [8];
  int ing_fixed [8];
  int ing_pick [1024];
  int ing_pick_size;
  bit egr_enable [8];
  longint egr_from [8];
  longint egr_until [8];
  int egr_percent [8];
  int egr_fixed [8];
  int egr_pick [256];
  int egr_pick_size;
  bit egr_in_order;
  int egr_position [8];
  int egr_hash_mode;
  logic [23:0] tag_count [8];
  logic [31:0] meta_count [8];
  longint ing_taken_edge [8];
  longint egr_taken_edge [8];
  logic [127:0] fixed_key;
  bit use_fixed_key;

  function automatic logic [127:0] random_key();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [15:0] egress_hash_value();
    int corner;
    if (egr_hash_mode == 1 && ($urandom % 3 == 0)) begin
      corner = $urandom % 8;
      case (corner)
        0: return 16'h0000;
        1: return 16'hFFFF;
        2: return 16'h1999;
        3: return 16'h199A;
        4: return 16'h8000;
        5: return 16'h7FFF;
        6: return 16'hE666;
        default: return 16'hE667;
      endcase
    end
    return 16'($urandom);
  endfunction

  always @(negedge clk) begin
    for (int s = 0; s < slices; s++) begin
      if (!(ing_valid[s] && ing_taken_edge[s] != edge_no)) begin
        if (ing_enable[s] && edge_no + 1 >= ing_from[s] && edge_no + 1 < ing_until[s] &&
            int'($urandom % 100) < ing_percent[s]) begin
          ing_valid[s] = 1'b1;
          ing_key[128*s +: 128] = use_fixed_key ? fixed_key : random_key();
          ing_group[6*s +: 6] = 6'((ing_fixed[s] >= 0) ? ing_fixed[s] : ing_pick[$urandom % ing_pick_size]);
          ing_tag[24*s +: 24] = tag_count[s];
          tag_count[s] = tag_count[s] + 24'd1;
        end else begin
          ing_valid[s] = 1'b0;
        end
      end
      if (!(egr_valid[s] && egr_taken_edge[s] != edge_no)) begin
        if (egr_enable[s] && edge_no + 1 >= egr_from[s] && edge_no + 1 < egr_until[s] &&
            int'($urandom % 100) < egr_percent[s]) begin
          egr_valid[s] = 1'b1;
          if (egr_fixed[s] >= 0) begin
            egr_group[8*s +: 8] = 8'(egr_fixed[s]);
          end else if (egr_in_order) begin
            egr_group[8*s +: 8] = 8'(egr_pick[egr_position[s] % egr_pick_size]);
            egr_position[s]++;
          end else begin
            egr_group[8*s +: 8] = 8'(egr_pick[$urandom % egr_pick_size]);
          end
          egr_hash[16*s +: 16] = egress_hash_value();
          egr_meta[64*s +: 64] = {8'hA5, 21'd0, 3'(s), meta_count[s]};
          meta_count[s] = meta_count[s] + 32'd1;
        end else begin
          egr_valid[s] = 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Monitor state
  // ------------------------------------------------------------------

  typedef struct {
    longint accept;
    logic [127:0] key;
    logic [5:0] group;
    logic [23:0] tag;
    bit drop;
  } lookup_t;

  typedef struct {
    longint accept;
    logic [7:0] group;
    logic [15:0] hash;
    logic [63:0] meta;
    bit drop;
    bit started;
    int previous_dest;
    longint last_copy;
    int base;
    logic [63:0] mask;
  } egress_t;

  lookup_t ing_q [8][$];
  egress_t egr_q [8][$];

  // Core reset tracking
  bit core_in_reset;
  longint core_low_edge;
  longint core_high_edge;
  int core_reset_count;
  bit core_short_reset;
  longint last_low_ing [8];
  longint last_low_egr [8];
  bit egr_seen_high [8];

  // AXI reset tracking
  bit axi_in_reset;
  longint axi_low_edge;
  longint axi_high_edge;
  int axi_reset_count;

  // AXI handshakes, by the edge at which they happened
  longint aw_hs_edge;
  longint w_hs_edge;
  longint b_hs_edge;
  longint ar_hs_edge;
  longint r_hs_edge;
  logic [1:0] b_resp_at;
  logic [1:0] r_resp_at;
  logic [31:0] r_data_at;
  longint b_first_edge;
  longint r_first_edge;
  longint b_first_at;
  longint r_first_at;
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;
  bit last_bvalid;
  bit last_b_hs;
  logic [1:0] last_bresp;
  bit last_rvalid;
  bit last_r_hs;
  logic [1:0] last_rresp;
  logic [31:0] last_rdata;
  bit last_awvalid;
  bit last_aw_hs;
  logic [11:0] last_awaddr;
  bit last_arvalid;
  bit last_ar_hs;
  logic [11:0] last_araddr;
  bit last_wvalid;
  bit last_w_hs;
  logic [31:0] last_wdata;

  // Interrupt expectation
  logic [3:0] irq_enable_model;
  longint irq_enable_edge;
  longint irq_high_edge;
  longint irq_low_edge;
  logic last_irq;

  // Throughput window
  longint window_from;
  longint window_until;
  longint window_results;
  longint window_copies;
  longint total_results;
  longint total_copies;
  longint total_lookups;
  longint total_egress;
  int erratum_seen;

  // Results seen per slice since the last clear, for directed checks
  int seen_count [8];
  logic [5:0] seen_dest [8][$];
  bit seen_error [8][$];
  longint seen_accept [8][$];
  bit record_results;

  // ------------------------------------------------------------------
  // Monitor
  // ------------------------------------------------------------------

  task automatic mark_droppable();
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < ing_q[s].size(); i++) begin
        ing_q[s][i].drop = 1;
      end
      for (int i = 0; i < egr_q[s].size(); i++) begin
        egr_q[s][i].drop = 1;
      end
    end
  endtask

  task automatic check_result(int s, longint e);
    int index;
    lookup_t item;
    int bucket;
    int ecc;
    int order;
    logic [5:0] dest;
    logic [31:0] hash;
    logic [23:0] tag;
    bit error;
    dest = res_dest[6*s +: 6];
    hash = res_hash[32*s +: 32];
    tag = res_tag[24*s +: 24];
    error = res_error[s];
    index = -1;
    for (int i = 0; i < ing_q[s].size(); i++) begin
      if (ing_q[s][i].tag == tag) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("slice %0d: result with tag %06h that no accepted descriptor carries", s, tag));
      return;
    end
    for (int i = 0; i < index; i++) begin
      if (!ing_q[s][0].drop) begin
        fail($sformatf("slice %0d: result of tag %06h (accepted at %0d) missing, next result is tag %06h",
                       s, ing_q[s][0].tag, ing_q[s][0].accept, tag));
      end
      void'(ing_q[s].pop_front());
    end
    item = ing_q[s].pop_front();
    if (e != item.accept + 9) begin
      fail($sformatf("slice %0d: result of tag %06h sampled at edge %0d, accepted at %0d (expected %0d)",
                     s, tag, e, item.accept, item.accept + 9));
    end
    total_results++;
    if (!check_lookup(s, item.accept, item.key, item.group, dest, hash, error, bucket, ecc)) begin
      fail($sformatf("slice %0d: lookup of group %0d accepted at %0d: %s", s, item.group, item.accept,
                     lag_model::message));
      return;
    end
    if (record_results) begin
      seen_count[s]++;
      seen_dest[s].push_back(dest);
      seen_error[s].push_back(error);
      seen_accept[s].push_back(item.accept);
    end
    if (ecc > 0 && bucket >= 0) begin
      ecc_event(s, ecc, bucket, e);
    end else if (ecc < 0) begin
      lag_model::ecc_ambiguous++;
    end
    if (bucket >= 0 && !error) begin
      order = order_observe(s, bucket, item.accept, int'(dest));
      if (order == ORDER_BAD) begin
        fail($sformatf("slice %0d: packet order: %s", s, lag_model::message));
      end else if (order == ORDER_ERRATUM) begin
        erratum_seen++;
        $display("note: slice %0d revision A erratum window: %s", s, lag_model::message);
      end
    end
  endtask

  task automatic check_copy_at(int s, longint e);
    int index;
    egress_t item;
    logic [5:0] dest;
    logic [5:0] port;
    logic [63:0] meta;
    bit last;
    int base;
    logic [63:0] mask;
    dest = cpy_dest[6*s +: 6];
    port = cpy_port[6*s +: 6];
    meta = cpy_meta[64*s +: 64];
    last = cpy_last[s];
    index = -1;
    for (int i = 0; i < egr_q[s].size(); i++) begin
      if (egr_q[s][i].meta == meta) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("slice %0d: copy with meta %016h that no accepted descriptor carries", s, meta));
      return;
    end
    // Descriptors passed over must have read an empty list
    for (int i = 0; i < index; i++) begin
      if (!egr_q[s][0].drop && (egr_q[s][0].started ||
                                !list_dropped(s, egr_q[s][0].accept, egr_q[s][0].group))) begin
        fail($sformatf("slice %0d: copies of meta %016h (accepted at %0d) missing or cut short",
                       s, egr_q[s][0].meta, egr_q[s][0].accept));
      end
      void'(egr_q[s].pop_front());
    end
    item = egr_q[s][0];
    total_copies++;
    if (!item.started) begin
      if (e < item.accept + 7) begin
        fail($sformatf("slice %0d: first copy at edge %0d, descriptor accepted at %0d", s, e, item.accept));
      end
      if (!list_candidates(s, item.accept, item.group, base, mask)) begin
        fail($sformatf("slice %0d: %s", s, lag_model::message));
        void'(egr_q[s].pop_front());
        return;
      end
      item.base = base;
      item.mask = mask;
      item.started = 1;
      item.previous_dest = -1;
    end else if (item.last_copy != e - 1) begin
      fail($sformatf("slice %0d: copies of meta %016h not on consecutive cycles (%0d then %0d)",
                     s, meta, item.last_copy, e));
    end
    mask = item.mask;
    if (!check_copy(s, item.accept, item.group, item.hash, item.base, mask, item.previous_dest,
                    dest, port, last, e)) begin
      fail($sformatf("slice %0d: descriptor accepted at %0d: %s", s, item.accept, lag_model::message));
      void'(egr_q[s].pop_front());
      return;
    end
    item.mask = mask;
    item.previous_dest = int'(dest);
    item.last_copy = e;
    if (last) begin
      void'(egr_q[s].pop_front());
    end else begin
      egr_q[s][0] = item;
    end
  endtask

  task automatic monitor_core(input longint e);
    lookup_t lookup;
    egress_t egress;
    bit owed;
    bit in_window;

    in_window = core_reset_count > 0 && (core_in_reset || e <= core_high_edge + 6);

    // Results and copies, then what is still owed
    for (int s = 0; s < slices; s++) begin
      if (res_valid[s] === 1'b1) begin
        if (e >= window_from && e < window_until) begin
          window_results++;
        end
        check_result(s, e);
      end else if (res_valid[s] !== 1'b0 && e > 20) begin
        fail($sformatf("slice %0d: res_valid is %b", s, res_valid[s]));
      end
      while (ing_q[s].size() != 0 && ing_q[s][0].accept + 9 <= e) begin
        if (!ing_q[s][0].drop) begin
          fail($sformatf("slice %0d: no result for tag %06h accepted at %0d", s, ing_q[s][0].tag,
                         ing_q[s][0].accept));
        end
        void'(ing_q[s].pop_front());
      end
      if (cpy_valid[s] === 1'b1) begin
        if (e >= window_from && e < window_until) begin
          window_copies++;
        end
        check_copy_at(s, e);
      end else if (cpy_valid[s] !== 1'b0 && e > 20) begin
        fail($sformatf("slice %0d: cpy_valid is %b", s, cpy_valid[s]));
      end
      // With no copy leaving, a descriptor past the latency bound owes
      // copies unless its list was empty, and then it has been dropped
      owed = 0;
      for (int i = 0; i < egr_q[s].size(); i++) begin
        if (!egr_q[s][i].drop && egr_q[s][i].accept + COPY_LATENCY_MAX <= e) begin
          if (cpy_valid[s] !== 1'b1 && !egr_q[s][i].started &&
              list_dropped(s, egr_q[s][i].accept, egr_q[s][i].group)) begin
            egr_q[s].delete(i);
            i--;
            continue;
          end
          owed = 1;
          break;
        end
      end
      if (owed && cpy_valid[s] !== 1'b1) begin
        fail($sformatf("slice %0d: copies are owed (descriptor accepted at %0d) but cpy_valid is low",
                       s, egr_q[s][0].accept));
      end
    end

    // In-flight work may be lost from the edge at which the reset is first seen
    if (core_in_reset && e == core_low_edge) begin
      mark_droppable();
    end

    // Ready in reset and after it. Work accepted before the last edge at which
    // ready was low may be lost, and everything accepted later is owed.
    for (int s = 0; s < slices; s++) begin
      if (in_window) begin
        if (ing_ready[s] !== 1'b1) begin
          last_low_ing[s] = e;
        end
        if (egr_ready[s] !== 1'b1) begin
          last_low_egr[s] = e;
        end
        if (!core_in_reset && egr_ready[s] === 1'b1) begin
          egr_seen_high[s] = 1;
        end
      end
      if (core_in_reset && !core_short_reset && e >= core_low_edge + 5 &&
          (ing_ready[s] !== 1'b0 || egr_ready[s] !== 1'b0)) begin
        fail($sformatf("slice %0d: ing_ready %b egr_ready %b while rst_n has been low since edge %0d",
                       s, ing_ready[s], egr_ready[s], core_low_edge));
      end
      if (!core_in_reset && core_reset_count > 0 && e == core_high_edge + 7) begin
        if (last_low_ing[s] < core_low_edge || last_low_egr[s] < core_low_edge) begin
          fail($sformatf("slice %0d: readies never low for the core reset at edge %0d", s, core_low_edge));
        end
        if (ing_ready[s] !== 1'b1 || !egr_seen_high[s]) begin
          fail($sformatf("slice %0d: readies not high within six edges after rst_n rose at %0d",
                         s, core_high_edge));
        end
        for (int i = 0; i < ing_q[s].size(); i++) begin
          if (ing_q[s][i].accept > last_low_ing[s]) begin
            ing_q[s][i].drop = 0;
          end
        end
        for (int i = 0; i < egr_q[s].size(); i++) begin
          if (egr_q[s][i].accept > last_low_egr[s]) begin
            egr_q[s][i].drop = 0;
          end
        end
      end
      if (!in_window && core_reset_count > 0 && ing_ready[s] !== 1'b1) begin
        fail($sformatf("slice %0d: ing_ready %b outside reset", s, ing_ready[s]));
      end
    end

    // Accepted descriptors
    for (int s = 0; s < slices; s++) begin
      if (ing_valid[s] && ing_ready[s] === 1'b1) begin
        lookup.accept = e;
        lookup.key = ing_key[128*s +: 128];
        lookup.group = ing_group[6*s +: 6];
        lookup.tag = ing_tag[24*s +: 24];
        lookup.drop = in_window;
        ing_q[s].push_back(lookup);
        ing_taken_edge[s] = e;
        total_lookups++;
        if (verbose && total_lookups < 3) begin
          $display("edge %0d: slice %0d accepted tag %06h, %0d lookups", e, s, lookup.tag, total_lookups);
        end
      end
      if (egr_valid[s] && egr_ready[s] === 1'b1) begin
        egress.accept = e;
        egress.group = egr_group[8*s +: 8];
        egress.hash = egr_hash[16*s +: 16];
        egress.meta = egr_meta[64*s +: 64];
        egress.drop = in_window;
        egress.started = 0;
        egress.previous_dest = -1;
        egress.last_copy = 0;
        egress.base = 0;
        egress.mask = 64'd0;
        egr_q[s].push_back(egress);
        egr_taken_edge[s] = e;
        total_egress++;
      end
    end

  endtask

  always @(sample_ev) begin
    longint e;
    bit axi_edge;

    e = edge_no + 1;
    axi_edge = (e % 2 == 0);

    // Track the core reset
    if (!rst_n && !core_in_reset) begin
      core_in_reset = 1;
      core_low_edge = e;
      core_reset_count++;
      for (int s = 0; s < slices; s++) begin
        last_low_ing[s] = e - 1;
        last_low_egr[s] = e - 1;
        egr_seen_high[s] = 0;
      end
    end else if (rst_n && core_in_reset) begin
      core_in_reset = 0;
      core_high_edge = e;
    end

    // Judge no output before the power-on reset has acted: flops start random
    // in gate-level simulation
    if (core_reset_count > 1 || !core_in_reset) begin
      monitor_core(e);
    end

    if (axi_edge) begin
      axi_monitor(e);
    end
  end

  // AXI slave protocol and handshakes, at each rising edge of axi_clk
  task automatic axi_monitor(longint e);
    bit aw_hs;
    bit w_hs;
    bit b_hs;
    bit ar_hs;
    bit r_hs;

    if (!axi_rst_n && !axi_in_reset) begin
      axi_in_reset = 1;
      axi_low_edge = e;
      axi_reset_count++;
    end else if (axi_rst_n && axi_in_reset) begin
      axi_in_reset = 0;
      axi_high_edge = e;
    end

    if (axi_in_reset) begin
      if (e >= axi_low_edge + 2 * AXI_RESET_LAG &&
          (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
           s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
        fail($sformatf("AXI slave not idle in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      last_bvalid = 0;
      last_rvalid = 0;
      last_awvalid = 0;
      last_wvalid = 0;
      last_arvalid = 0;
      b_first_edge = -1;
      r_first_edge = -1;
      return;
    end

    if (axi_reset_count > 0 || e > 40) begin
      if (s_axi_bvalid === 1'bx || s_axi_rvalid === 1'bx || s_axi_awready === 1'bx ||
          s_axi_wready === 1'bx || s_axi_arready === 1'bx) begin
        fail("AXI outputs unknown out of reset");
      end
    end

    // Master side: the bench holds every valid until it is taken
    if (last_awvalid && !last_aw_hs && (!s_axi_awvalid || s_axi_awaddr != last_awaddr)) begin
      fail("bench dropped awvalid before awready");
    end
    if (last_wvalid && !last_w_hs && (!s_axi_wvalid || s_axi_wdata != last_wdata)) begin
      fail("bench dropped wvalid before wready");
    end
    if (last_arvalid && !last_ar_hs && (!s_axi_arvalid || s_axi_araddr != last_araddr)) begin
      fail("bench dropped arvalid before arready");
    end

    // Slave side: responses are held until taken
    if (last_bvalid && !last_b_hs && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== last_bresp)) begin
      fail($sformatf("bvalid or bresp changed before bready (bvalid %b bresp %b)", s_axi_bvalid, s_axi_bresp));
    end
    if (last_rvalid && !last_r_hs && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== last_rresp ||
                                      s_axi_rdata !== last_rdata)) begin
      fail("rvalid, rresp or rdata changed before rready");
    end

    aw_hs = s_axi_awvalid && s_axi_awready === 1'b1;
    w_hs = s_axi_wvalid && s_axi_wready === 1'b1;
    ar_hs = s_axi_arvalid && s_axi_arready === 1'b1;
    b_hs = s_axi_bvalid === 1'b1 && s_axi_bready;
    r_hs = s_axi_rvalid === 1'b1 && s_axi_rready;

    if (s_axi_bvalid === 1'b1 && b_count >= aw_count) begin
      fail("bvalid without a pending write");
    end
    if (s_axi_bvalid === 1'b1 && b_count >= w_count) begin
      fail("bvalid before the write data was taken");
    end
    if (s_axi_rvalid === 1'b1 && r_count >= ar_count) begin
      fail("rvalid without a pending read");
    end
    if (s_axi_bvalid === 1'b1 && b_first_edge < 0) begin
      b_first_edge = e;
    end
    if (s_axi_rvalid === 1'b1 && r_first_edge < 0) begin
      r_first_edge = e;
    end

    if (aw_hs) begin
      aw_hs_edge = e;
      aw_count++;
    end
    if (w_hs) begin
      w_hs_edge = e;
      w_count++;
    end
    if (ar_hs) begin
      ar_hs_edge = e;
      ar_count++;
    end
    if (b_hs) begin
      b_hs_edge = e;
      b_resp_at = s_axi_bresp;
      b_first_at = b_first_edge;
      b_first_edge = -1;
      b_count++;
    end
    if (r_hs) begin
      r_hs_edge = e;
      r_resp_at = s_axi_rresp;
      r_data_at = s_axi_rdata;
      r_first_at = r_first_edge;
      r_first_edge = -1;
      r_count++;
    end

    last_bvalid = (s_axi_bvalid === 1'b1);
    last_b_hs = b_hs;
    last_bresp = s_axi_bresp;
    last_rvalid = (s_axi_rvalid === 1'b1);
    last_r_hs = r_hs;
    last_rresp = s_axi_rresp;
    last_rdata = s_axi_rdata;
    last_awvalid = s_axi_awvalid;
    last_aw_hs = aw_hs;
    last_awaddr = s_axi_awaddr;
    last_wvalid = s_axi_wvalid;
    last_w_hs = w_hs;
    last_wdata = s_axi_wdata;
    last_arvalid = s_axi_arvalid;
    last_ar_hs = ar_hs;
    last_araddr = s_axi_araddr;

    // Interrupt: never high while every enable has been off for a while,
    // and low soon after a core reset cleared the status
    if (verbose && irq !== last_irq) begin
      $display("edge %0d: irq %b, IRQ_ENABLE %h", e, irq, irq_enable_model);
    end
    if (irq === 1'b1 && last_irq !== 1'b1) begin
      irq_high_edge = e;
    end
    if (irq === 1'b0 && last_irq !== 1'b0) begin
      irq_low_edge = e;
    end
    last_irq = irq;
    if (irq === 1'b1 && irq_enable_model == 4'd0 && e > irq_enable_edge + IRQ_LAG) begin
      fail("irq high while IRQ_ENABLE is 0");
    end
    if (irq === 1'b1 && core_in_reset && e > core_low_edge + IRQ_LAG) begin
      fail("irq high during a core reset");
    end
    if (irq !== 1'b0 && irq !== 1'b1 && e > 40) begin
      fail("irq unknown");
    end
  endtask

  // ------------------------------------------------------------------
  // AXI master
  // ------------------------------------------------------------------

  bit axi_abort;
  int bready_mode;
  int stagger_mode;

  // Hooks that act at the first edge at which an access is presented
  bit cmd_in_flight;
  longint present_edge;
  longint present_edge_first;
  bit release_core_with_access;
  bit pulse_core_with_access;
  bit release_axi_with_access;
  int stream_hook_slice;   // 8 starts a stream in every slice
  longint stream_hook_offset;
  longint stream_hook_length;   // 0 for a stream without end
  longint stream_hook_edge;

  // Wait for the falling edge of clk after a rising edge of axi_clk
  task automatic axi_step();
    do begin
      @(negedge clk);
    end while (edge_no % 2 != 0);
  endtask

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  function automatic bit ready_now(int mode);
    if (mode == 0) begin
      return 1'b1;
    end
    return ($urandom % 3) != 0;
  endfunction

  task automatic core_reset_assert();
    rst_n = 1'b0;
    link_up = 0;
    seq_running = 0;
    for (int b = 0; b < BUCKETS; b++) begin
      if (staged[b] == 2) begin
        order_release(b);
      end
      staged[b] = 0;
      stage_armed[b] = 0;
    end
    clear_ecc();
    clear_sightings();
    lag_model::irq_status = 4'd0;
  endtask

  function automatic void command_issued(longint issue);
    case (issue_action)
      ACT_VERSION: issue_number = add_version(issue_table, issue_index, issue_value, issue, NEVER);
      ACT_START: begin
        seq_running = 1;
        core_age = longint'(shadow_age[23:0]);
        for (int b = 0; b < BUCKETS; b++) begin
          if (staged[b] == 1 && !stage_armed[b]) begin
            arm_entry(b, issue);
          end else if (staged[b] != 0 && order_age[b] > core_age) begin
            order_age[b] = core_age;
          end
        end
      end
      ACT_PUSH: begin
        staged[issue_index] = 1;
        stage_old[issue_index] = int'(issue_value[5:0]);
        stage_new[issue_index] = int'(issue_value[13:8]);
        stage_armed[issue_index] = 0;
        if (seq_running) begin
          arm_entry(issue_index, issue);
        end
      end
      default: ;
    endcase
    issue_action = ACT_NONE;
  endfunction

  // Called at the drive point at which an access is first presented
  task automatic access_hooks(input logic [11:0] address);
    if (release_axi_with_access) begin
      present_edge_first = present_edge;
      axi_rst_n = 1'b1;
      axi_abort = 0;
      release_axi_with_access = 0;
    end
    if (address == A_CMD && stream_hook_slice >= 0) begin
      for (int s = 0; s < 8; s++) begin
        if (s == stream_hook_slice || stream_hook_slice == 8) begin
          ing_from[s] = edge_no + 2 + stream_hook_offset;
          if (stream_hook_length > 0) begin
            ing_until[s] = ing_from[s] + stream_hook_length;
          end
        end
      end
      stream_hook_edge = edge_no + 2;
      stream_hook_slice = -1;
    end
    if (pulse_core_with_access) begin
      core_reset_assert();
      pulse_core_with_access = 0;
      release_core_with_access = 1;
    end
    if (release_core_with_access) begin
      @(negedge clk);
      rst_n = 1'b1;
      release_core_with_access = 0;
    end
  endtask

  // One write. resp is LOST when an AXI reset ended it. issue is the edge at
  // which the later of address and data was taken, response the first edge at
  // which bvalid was seen.
  task automatic serve_write(input logic [11:0] address, input logic [31:0] data, output int resp,
                             output longint issue, output longint response);
    bit aw_done;
    bit w_done;
    longint start;
    int delay_aw;
    int delay_w;
    int steps;

    axi_step();
    resp = LOST;
    issue = 0;
    response = 0;
    delay_aw = 0;
    delay_w = 0;
    if (stagger_mode != 0) begin
      case ($urandom % 3)
        0: delay_aw = 1 + int'($urandom % 3);
        1: delay_w = 1 + int'($urandom % 3);
        default: ;
      endcase
    end
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'($urandom);
    s_axi_awvalid = (delay_aw == 0);
    s_axi_wvalid = (delay_w == 0);
    s_axi_bready = 1'b0;
    present_edge = edge_no + 2;
    access_hooks(address);
    aw_done = 0;
    w_done = 0;
    start = edge_no;
    steps = 0;
    while (!(aw_done && w_done)) begin
      axi_step();
      steps++;
      if (axi_abort) begin
        axi_idle();
        return;
      end
      if (s_axi_awvalid && aw_hs_edge == edge_no) begin
        aw_done = 1;
        s_axi_awvalid = 1'b0;
      end
      if (s_axi_wvalid && w_hs_edge == edge_no) begin
        w_done = 1;
        s_axi_wvalid = 1'b0;
      end
      if (!aw_done && steps == delay_aw) begin
        s_axi_awvalid = 1'b1;
      end
      if (!w_done && steps == delay_w) begin
        s_axi_wvalid = 1'b1;
      end
      if (edge_no - start > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %03h not taken", address));
        axi_idle();
        return;
      end
    end
    issue = edge_no;
    if (address == A_CMD) begin
      command_issued(issue);
    end
    if (address == A_IRQ_ENABLE) begin
      irq_enable_model = 4'(data);
      irq_enable_edge = issue;
    end
    forever begin
      s_axi_bready = ready_now(bready_mode);
      axi_step();
      if (axi_abort) begin
        axi_idle();
        return;
      end
      if (s_axi_bready && b_hs_edge == edge_no) begin
        break;
      end
      if (edge_no - start > AXI_TIMEOUT) begin
        fail($sformatf("no write response for %03h", address));
        axi_idle();
        return;
      end
    end
    s_axi_bready = 1'b0;
    resp = int'(b_resp_at);
    response = b_first_at;
  endtask

  task automatic serve_read(input logic [11:0] address, output int resp, output logic [31:0] data,
                            output longint issue, output longint response);
    longint start;
    axi_step();
    resp = LOST;
    data = 32'd0;
    issue = 0;
    response = 0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    present_edge = edge_no + 2;
    access_hooks(address);
    start = edge_no;
    forever begin
      axi_step();
      if (axi_abort) begin
        axi_idle();
        return;
      end
      if (ar_hs_edge == edge_no) begin
        break;
      end
      if (edge_no - start > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %03h not taken", address));
        axi_idle();
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    issue = edge_no;
    forever begin
      s_axi_rready = ready_now(bready_mode);
      axi_step();
      if (axi_abort) begin
        axi_idle();
        return;
      end
      if (s_axi_rready && r_hs_edge == edge_no) begin
        break;
      end
      if (edge_no - start > AXI_TIMEOUT) begin
        fail($sformatf("no read response for %03h", address));
        axi_idle();
        return;
      end
    end
    s_axi_rready = 1'b0;
    resp = int'(r_resp_at);
    data = r_data_at;
    response = r_first_at;
  endtask

  // A write and a read presented in the same cycle
  task automatic serve_write_read(input logic [11:0] write_address, input logic [31:0] data,
                                  input logic [11:0] read_address, output int write_resp,
                                  output int read_resp, output logic [31:0] read_data);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    longint start;
    axi_step();
    write_resp = LOST;
    read_resp = LOST;
    read_data = 32'd0;
    s_axi_awaddr = write_address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'($urandom);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = read_address;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    b_done = 0;
    r_done = 0;
    start = edge_no;
    while (!(b_done && r_done)) begin
      axi_step();
      if (axi_abort) begin
        axi_idle();
        return;
      end
      if (s_axi_awvalid && aw_hs_edge == edge_no) begin
        aw_done = 1;
        s_axi_awvalid = 1'b0;
      end
      if (s_axi_wvalid && w_hs_edge == edge_no) begin
        w_done = 1;
        s_axi_wvalid = 1'b0;
      end
      if (s_axi_arvalid && ar_hs_edge == edge_no) begin
        ar_done = 1;
        s_axi_arvalid = 1'b0;
      end
      if (!b_done && b_hs_edge == edge_no) begin
        b_done = 1;
        write_resp = int'(b_resp_at);
        s_axi_bready = 1'b0;
      end
      if (!r_done && r_hs_edge == edge_no) begin
        r_done = 1;
        read_resp = int'(r_resp_at);
        read_data = r_data_at;
        s_axi_rready = 1'b0;
        if (!(aw_done && w_done)) begin
          fail("read completed before the write presented in the same cycle was taken");
        end
      end
      if (edge_no - start > AXI_TIMEOUT) begin
        fail("simultaneous write and read did not complete");
        axi_idle();
        return;
      end
    end
    axi_idle();
  endtask

  // One process performs every access, so that each access sequence
  // exists once in the compiled bench. Tasks below post a request and wait.
  int request_kind;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [11:0] request_read_address;
  int request_count = 0;
  int served_count = 0;
  int served_resp;
  int served_read_resp;
  logic [31:0] served_data;
  longint served_issue;
  longint served_response;

  initial begin
    forever begin
      wait (request_count != served_count);
      case (request_kind)
        0: serve_write(request_address, request_data, served_resp, served_issue, served_response);
        1: serve_read(request_address, served_resp, served_data, served_issue, served_response);
        default: serve_write_read(request_address, request_data, request_read_address, served_resp,
                                  served_read_resp, served_data);
      endcase
      served_count = request_count;
    end
  end

  task automatic axi_request(input int kind, input logic [11:0] address, input logic [31:0] data,
                             input logic [11:0] read_address);
    request_kind = kind;
    request_address = address;
    request_data = data;
    request_read_address = read_address;
    request_count++;
    wait (served_count == request_count);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output int resp,
                           output longint issue, output longint response);
    axi_request(0, address, data, 12'd0);
    resp = served_resp;
    issue = served_issue;
    response = served_response;
  endtask

  task automatic axi_read(input logic [11:0] address, output int resp, output logic [31:0] data,
                          output longint issue, output longint response);
    axi_request(1, address, 32'd0, 12'd0);
    resp = served_resp;
    data = served_data;
    issue = served_issue;
    response = served_response;
  endtask

  task automatic axi_write_read(input logic [11:0] write_address, input logic [31:0] data,
                                input logic [11:0] read_address, output int write_resp,
                                output int read_resp, output logic [31:0] read_data);
    axi_request(2, write_address, data, read_address);
    write_resp = served_resp;
    read_resp = served_read_resp;
    read_data = served_data;
  endtask

  // ------------------------------------------------------------------
  // Register and command layer with the model
  // ------------------------------------------------------------------

  // AXI register contents as the bench wrote them
  logic [31:0] shadow_addr;
  logic [31:0] shadow_data0;
  logic [31:0] shadow_data1;
  logic [31:0] shadow_age;
  logic [31:0] shadow_max_rounds;
  logic [31:0] shadow_irq_enable;

  bit link_up;
  int cmd_count;
  int core_read_count;

  // Sequencer as the model knows it
  longint done_latency;
  bit seq_running;
  longint core_age;
  int staged [BUCKETS];
  int stage_old [BUCKETS];
  int stage_new [BUCKETS];
  int stage_arm_version [BUCKETS];
  int stage_commit_version [BUCKETS];
  bit stage_armed [BUCKETS];

  // Model action taken at the edge at which a command is issued, because
  // lookups can see a write before its response arrives
  localparam int ACT_NONE = 0;
  localparam int ACT_VERSION = 1;
  localparam int ACT_START = 2;
  localparam int ACT_PUSH = 3;
  int issue_action;
  int issue_table;
  int issue_index;
  logic [63:0] issue_value;
  int issue_number;

  function automatic void shadow_defaults();
    shadow_addr = 32'd0;
    shadow_data0 = 32'd0;
    shadow_data1 = 32'd0;
    shadow_age = 32'h1000;
    shadow_max_rounds = 32'h10;
    shadow_irq_enable = 32'd0;
  endfunction

  function automatic int staged_total();
    int n;
    n = 0;
    for (int b = 0; b < BUCKETS; b++) begin
      if (staged[b] != 0) begin
        n++;
      end
    end
    return n;
  endfunction

  task automatic do_reg_write(input logic [11:0] address, input logic [31:0] data, input int expect_resp);
    int resp;
    longint issue;
    longint response;
    axi_write(address, data, resp, issue, response);
    if (expect_resp != ANY && resp != expect_resp) begin
      fail($sformatf("write of %08h to %03h: response %0d, expected %0d", data, address, resp, expect_resp));
    end
    if (resp == OKAY) begin
      case (address)
        A_CMD_ADDR: shadow_addr = data & 32'h7FF;
        A_CMD_DATA0: shadow_data0 = data;
        A_CMD_DATA1: shadow_data1 = data;
        A_AGE: shadow_age = data & 32'hFF_FFFF;
        A_MAX_ROUNDS: shadow_max_rounds = data & 32'hFF;
        A_IRQ_ENABLE: begin
          shadow_irq_enable = data & 32'hF;
        end
        default: ;
      endcase
    end
  endtask

  task automatic do_reg_read(input logic [11:0] address, input int expect_resp, output logic [31:0] data);
    int resp;
    longint issue;
    longint response;
    axi_read(address, resp, data, issue, response);
    if (address >= 12'h100) begin
      core_read_count++;
    end
    if (expect_resp != ANY && resp != expect_resp) begin
      fail($sformatf("read of %03h: response %0d, expected %0d", address, resp, expect_resp));
    end
  endtask

  task automatic do_reg_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    do_reg_read(address, OKAY, data);
    if (data !== expected) begin
      fail($sformatf("register %03h reads %08h, expected %08h", address, data, expected));
    end
  endtask

  // Set the command registers, writing only those that differ
  task automatic do_set_command_registers(input int address, input logic [31:0] data0, input logic [31:0] data1);
    if (shadow_addr != 32'(address)) begin
      do_reg_write(A_CMD_ADDR, 32'(address), OKAY);
    end
    if (shadow_data0 != data0) begin
      do_reg_write(A_CMD_DATA0, data0, OKAY);
    end
    if (shadow_data1 != data1) begin
      do_reg_write(A_CMD_DATA1, data1, OKAY);
    end
  endtask

  // Issue a command and check its response. maybe is set when a reset met it,
  // so that it may or may not have taken effect.
  task automatic do_command(input int op, input int address, input logic [31:0] data0,
                         input logic [31:0] data1, input int inject, input int expect_resp,
                         output int resp, output longint issue, output longint response,
                         output bit maybe);
    int axi_resets_before;
    longint start;
    do_set_command_registers(address, data0, data1);
    axi_resets_before = axi_reset_count;
    start = edge_no;
    cmd_in_flight = 1;
    issue_number = -1;
    axi_write(A_CMD, {22'd0, 2'(inject), 4'd0, 4'(op)}, resp, issue, response);
    cmd_in_flight = 0;
    issue_action = ACT_NONE;
    cmd_count++;
    if (issue == 0) begin
      issue = start;
    end
    // A reset first seen after the command was presented
    maybe = (resp == LOST) || (resp != OKAY && core_reset_count > 0 && core_low_edge > present_edge &&
                               core_low_edge <= edge_no + 1);
    if (axi_reset_count != axi_resets_before) begin
      maybe = 1;
    end
    if (expect_resp != ANY && resp != expect_resp && !maybe) begin
      fail($sformatf("command %0h at %03h data %08h: response %0d, expected %0d", op, address, data0, resp,
                     expect_resp));
    end
  endtask

  function automatic int link_expect(int normal);
    if (!link_up && normal != ANY) begin
      return SLVERR;
    end
    return normal;
  endfunction

  // Prepare the model entry of a table write, added when the command issues
  function automatic void prepare_write(int table_kind, int index, logic [63:0] value);
    issue_action = ACT_VERSION;
    issue_table = table_kind;
    issue_index = index;
    issue_value = value;
  endfunction

  // Settle the model entry once the response is known
  task automatic record_write(input int table_kind, input int index, input logic [63:0] value, input int resp,
                              input longint issue, input longint response, input bit maybe);
    int k;
    if (verbose) begin
      $display("edge %0d: table %0d entry %0d value %016h response %0d issue %0d seen %0d maybe %0d", edge_no,
               table_kind, index, value, resp, issue, response, maybe);
    end
    if (issue_number < 0) begin
      return;
    end
    k = entry_key(table_kind, index);
    if (resp == OKAY) begin
      set_must(table_kind, index, issue_number, response);
    end else if (!maybe) begin
      if (was_seen(table_kind, index, issue_number)) begin
        fail($sformatf("a lookup saw the write of table %0d entry %0d that was refused", table_kind, index));
      end
      set_dead(table_kind, index, issue_number);
    end
  endtask

  task automatic do_write_group(input int group, input int base, input int size, input int mode,
                             input int expect_resp = OKAY);
    int resp;
    longint issue;
    longint response;
    bit maybe;
    logic [31:0] data0;
    data0 = {2'd0, 2'(mode), 1'b0, 11'(size), 5'd0, 11'(base)};
    prepare_write(TGROUP, group, {40'd0, 2'(mode), 11'(size), 11'(base)});
    do_command(OP_WR_GROUP, group, data0, shadow_data1, 0, link_expect(expect_resp), resp, issue, response, maybe);
    record_write(TGROUP, group, {40'd0, 2'(mode), 11'(size), 11'(base)}, resp, issue, response, maybe);
  endtask

  task automatic do_write_list(input int list, input logic [63:0] bitmap, input int expect_resp = OKAY);
    int resp;
    longint issue;
    longint response;
    bit maybe;
    prepare_write(TLIST, list, bitmap);
    do_command(OP_WR_LIST, list, bitmap[31:0], bitmap[63:32], 0, link_expect(expect_resp), resp, issue, response,
            maybe);
    record_write(TLIST, list, bitmap, resp, issue, response, maybe);
  endtask

  task automatic do_write_member(input int dest, input logic [63:0] member, input int expect_resp = ANY);
    int resp;
    longint issue;
    longint response;
    bit maybe;
    int expected;
    expected = expect_resp;
    if (expected == ANY) begin
      expected = (member[63:60] > 4'd10) ? SLVERR : OKAY;
    end
    prepare_write(TMEMBER, dest, member);
    do_command(OP_WR_MEMBER, dest, member[31:0], member[63:32], 0, link_expect(expected), resp, issue, response,
            maybe);
    record_write(TMEMBER, dest, member, resp, issue, response, maybe);
  endtask

  // Member entry from a count and a port pattern
  function automatic logic [63:0] member_value(int count, int first_port, int step);
    logic [63:0] value;
    value = 64'd0;
    value[63:60] = 4'(count);
    for (int i = 0; i < 10; i++) begin
      value[6*i +: 6] = 6'(first_port + step * i);
    end
    return value;
  endfunction

  task automatic do_write_bucket(input int bucket, input int cur, input int next, input int state,
                              input int inject = 0, input int expect_resp = ANY);
    int resp;
    longint issue;
    longint response;
    bit maybe;
    int expected;
    logic [31:0] data0;
    expected = expect_resp;
    if (expected == ANY) begin
      if (bucket >= BUCKETS || state == 1 || state == 2) begin
        expected = SLVERR;
      end else if (staged[bucket] == 1) begin
        expected = SLVERR;
      end else if (staged[bucket] == 2) begin
        expected = ANY;
      end else begin
        expected = OKAY;
      end
    end
    data0 = {14'd0, 2'(state), 2'd0, 6'(next), 2'd0, 6'(cur)};
    if (bucket < BUCKETS) begin
      prepare_write(TBUCKET, bucket, bucket_value(cur, next, state, inject));
    end
    do_command(OP_WR_BUCKET, bucket, data0, shadow_data1, inject, link_expect(expected), resp, issue, response,
            maybe);
    if (bucket < BUCKETS) begin
      if (resp == OKAY || maybe) begin
        order_stop(bucket);
      end
      record_write(TBUCKET, bucket, bucket_value(cur, next, state, inject), resp, issue, response, maybe);
    end
  endtask

  function automatic logic [63:0] bucket_value(int cur, int next, int state, int inject);
    return {46'd0, 2'(inject), 2'd0, 2'(state), 6'(next), 6'(cur)};
  endfunction

  // Add the arming and the commit of a staged entry to the model
  function automatic void arm_entry(int bucket, longint issue);
    stage_arm_version[bucket] = add_version(TBUCKET, bucket,
                                            {50'd0, 2'd3, 6'(stage_new[bucket]), 6'(stage_old[bucket])},
                                            issue, NEVER);
    stage_commit_version[bucket] = add_version(TBUCKET, bucket,
                                               {50'd0, 2'd0, 6'(stage_new[bucket]), 6'(stage_new[bucket])},
                                               issue, NEVER);
    stage_armed[bucket] = 1;
    order_start(bucket, stage_old[bucket], stage_new[bucket], core_age);
    staged[bucket] = 2;
  endfunction

  task automatic do_push(input int bucket, input int old_dest, input int new_dest, input int expect_resp = ANY);
    int resp;
    longint issue;
    longint response;
    bit maybe;
    int expected;
    expected = expect_resp;
    if (expected == ANY) begin
      if (bucket >= BUCKETS || staged[bucket] == 1) begin
        expected = SLVERR;
      end else if (staged[bucket] == 2) begin
        expected = ANY;
      end else if (staged_total() >= 64) begin
        expected = SLVERR;
      end else begin
        expected = OKAY;
      end
    end
    if (expected == OKAY && link_up) begin
      issue_action = ACT_PUSH;
      issue_index = bucket;
      issue_value = {50'd0, 6'(new_dest), 2'd0, 6'(old_dest)};
    end
    do_command(OP_PUSH, bucket, {18'd0, 6'(new_dest), 2'd0, 6'(old_dest)}, shadow_data1, 0, link_expect(expected),
            resp, issue, response, maybe);
    if (maybe) begin
      fail("bench: a PUSH met a reset");
    end
    if (resp == OKAY && staged[bucket] == 0) begin
      fail("bench: a PUSH accepted against the prediction");
    end
    if (resp != OKAY && expected == OKAY && staged[bucket] != 0) begin
      if (stage_armed[bucket]) begin
        set_dead(TBUCKET, bucket, stage_arm_version[bucket]);
        set_dead(TBUCKET, bucket, stage_commit_version[bucket]);
        order_stop(bucket);
      end
      staged[bucket] = 0;
      stage_armed[bucket] = 0;
    end
  endtask

  longint start_issue_edge;

  task automatic do_start_sequencer(input int expect_resp = OKAY);
    int resp;
    longint issue;
    longint response;
    bit maybe;
    if (link_up) begin
      issue_action = ACT_START;
    end
    do_command(OP_START, 0, shadow_data0, shadow_data1, 0, link_expect(expect_resp), resp, issue, response, maybe);
    start_issue_edge = issue;
  endtask

  task automatic do_resume(input int bucket, input int expect_resp);
    int resp;
    longint issue;
    longint response;
    bit maybe;
    do_command(OP_RESUME, bucket, shadow_data0, shadow_data1, 0, link_expect(expect_resp), resp, issue, response,
            maybe);
  endtask

  // CANCEL. Accepted means that no slice had committed the entry.
  task automatic do_cancel(input int bucket, input int expect_resp);
    int resp;
    longint issue;
    longint response;
    bit maybe;
    do_command(OP_CANCEL, bucket, shadow_data0, shadow_data1, 0, link_expect(expect_resp), resp, issue, response,
            maybe);
    if (resp == OKAY && bucket < BUCKETS) begin
      if (stage_armed[bucket]) begin
        for (int s = 0; s < 8; s++) begin
          if (order_seen_new[s][bucket]) begin
            fail($sformatf("CANCEL of bucket %0d accepted after slice %0d returned the new destination",
                           bucket, s));
          end
        end
        set_dead(TBUCKET, bucket, stage_commit_version[bucket]);
        void'(add_version(TBUCKET, bucket,
                          {50'd0, 2'd0, 6'(stage_old[bucket]), 6'(stage_old[bucket])}, issue, response));
      end
      order_stop(bucket);
      staged[bucket] = 0;
      stage_armed[bucket] = 0;
    end
  endtask

  task automatic do_simple_command(input int op, input logic [31:0] data0, input int expect_resp);
    int resp;
    longint issue;
    longint response;
    bit maybe;
    do_command(op, int'(shadow_addr), data0, shadow_data1, 0, link_expect(expect_resp), resp, issue, response,
            maybe);
    if (resp == OKAY && op == OP_CLEAR_ECC) begin
      clear_ecc();
    end
    if (resp == OKAY && op == OP_CLEAR_IRQ) begin
      lag_model::irq_status = lag_model::irq_status & ~data0[3:0];
    end
  endtask

  // Every staged entry has been freed: later lookups must see the commit
  task automatic entries_freed(input longint seen_edge);
    for (int b = 0; b < BUCKETS; b++) begin
      if (staged[b] == 2) begin
        set_must(TBUCKET, b, stage_commit_version[b], seen_edge);
        staged[b] = 0;
        stage_armed[b] = 0;
      end
    end
  endtask

  // Read SEQ_STATUS
  task automatic do_read_seq_status(output int running, output int staged_count, output int stalled_count,
                                 output longint seen_edge);
    int resp;
    logic [31:0] data;
    longint issue;
    axi_read(A_SEQ_STATUS, resp, data, issue, seen_edge);
    core_read_count++;
    if (resp != OKAY) begin
      fail($sformatf("SEQ_STATUS read response %0d", resp));
    end
    running = int'(data[0]);
    staged_count = int'(data[14:8]);
    stalled_count = int'(data[22:16]);
    if ((data & 32'hFF80_80FE) != 0) begin
      fail($sformatf("SEQ_STATUS reserved bits set: %08h", data));
    end
    if (running != int'(seq_running)) begin
      fail($sformatf("SEQ_STATUS running bit %0d, expected %0d", running, seq_running));
    end
  endtask

  // IRQ_STATUS.DONE is set within 100 cycles after the last entry is freed.
  // freed_edge is no earlier than the freeing, so a read taken more than 100
  // cycles after it must find DONE.
  task automatic do_wait_done(input longint freed_edge);
    int resp;
    logic [31:0] data;
    longint issue;
    longint response;
    longint polls = 0;
    forever begin
      axi_read(A_IRQ_STATUS, resp, data, issue, response);
      core_read_count++;
      polls++;
      if (resp == OKAY && data[3]) begin
        lag_model::irq_status[3] = 1'b1;
        if (response - freed_edge > done_latency) begin
          done_latency = response - freed_edge;
        end
        return;
      end
      if (issue > freed_edge + DONE_LATENCY_MAX + COMMAND_GRANT_MAX * polls) begin
        fail($sformatf("IRQ_STATUS.DONE not set by edge %0d, %0d cycles after the last entry left", issue,
                       issue - freed_edge));
        return;
      end
      wait_cycles(10);
    end
  endtask

  // Wait until no entry is staged, then every slice holds the new destinations
  task automatic do_wait_migrations(input longint limit);
    int running;
    int staged_count;
    int stalled_count;
    longint seen_edge;
    longint start;
    start = edge_no;
    forever begin
      do_read_seq_status(running, staged_count, stalled_count, seen_edge);
      if (staged_count == 0) begin
        entries_freed(seen_edge);
        do_wait_done(seen_edge);
        return;
      end
      if (edge_no - start > limit) begin
        fail($sformatf("migrations not finished after %0d cycles: %0d staged, %0d stalled", limit,
                       staged_count, stalled_count));
        for (int b = 0; b < BUCKETS; b++) begin
          if (staged[b] == 2) begin
            $display("bucket %0d from %0d to %0d: new seen in slices %b%b%b%b%b%b%b%b", b, stage_old[b],
                     stage_new[b], order_seen_new[7][b], order_seen_new[6][b], order_seen_new[5][b],
                     order_seen_new[4][b], order_seen_new[3][b], order_seen_new[2][b], order_seen_new[1][b],
                     order_seen_new[0][b]);
          end
        end
        return;
      end
      wait_cycles(20);
    end
  endtask

  // ------------------------------------------------------------------
  // Sequencing helpers
  // ------------------------------------------------------------------

  task automatic wait_cycles(input longint n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_until(input longint edge_number);
    while (edge_no < edge_number) begin
      @(negedge clk);
    end
  endtask

  // Wait for the link after a reset. The interface specification, section
  // Access timing, bounds LINK from the edges at which the monitor first
  // samples each reset low and high again: LINK reads 0 within 8 clk edges
  // of either reset, and 1 again within 18 clk edges after the later reset
  // is released. A LINK read returns the value at its address handshake,
  // which falls on an axi_clk edge, every second clk edge, and a read takes
  // at least four clk edges. Each bound is therefore held by a read aimed
  // at the first axi_clk edge at or after it: to the edge when the bound
  // falls on an axi_clk edge, one clk edge late when it does not, and later
  // only while the slave holds its ready low (a read during an AXI reset).
  localparam longint LINK_FALL_EDGES = 8;
  localparam longint LINK_RISE_EDGES = 18;

  // Address handshake of the last LINK read that returned 1. The resets
  // first sampled low after it are those that a wait follows.
  longint link_up_edge = -1;

  // One LINK read whose address handshake is at edge target, or at the first
  // axi_clk edge after it at which the slave takes the address. serve_read
  // presents a read at the drive point after the next axi_clk edge; an idle
  // slave raises arready at the axi_clk edge that first sees the address and
  // takes it at the next, four clk edges after that drive point.
  task automatic link_read(input longint target, output logic [31:0] data, output longint handshake);
    int resp;
    longint response;
    if (target - 6 > edge_no) begin
      wait_until(target - 6);
    end
    axi_read(A_LINK, resp, data, handshake, response);
    if (resp != OKAY) begin
      fail($sformatf("LINK read response %0d", resp));
    end else if (data[31:1] !== 31'd0) begin
      fail($sformatf("LINK reserved bits set: %08h", data));
    end
  endtask

  // Wait until LINK has fallen and risen again after the resets that began
  // since it last read 1, and fail where it breaks either bound
  task automatic do_wait_link();
    logic [31:0] data;
    longint handshake;
    longint start;
    longint low;
    longint released;
    longint fall_at;
    longint rise_at;
    longint fell_edge;
    bit fallen;

    // The caller ends a reset at a drive point: let the monitor sample the
    // release (an AXI reset on the next axi_clk edge)
    start = edge_no;
    while ((core_in_reset || axi_in_reset) && edge_no - start < 4) begin
      @(negedge clk);
    end
    if (core_in_reset || axi_in_reset) begin
      fail("bench: LINK awaited while a reset is in force");
      return;
    end

    // The resets that LINK has to follow, the earliest first sampled low and
    // the latest released
    low = -1;
    released = -1;
    if (core_reset_count > 0 && core_low_edge > link_up_edge) begin
      low = core_low_edge;
      released = core_high_edge;
    end
    if (axi_reset_count > 0 && axi_low_edge > link_up_edge) begin
      if (low < 0 || axi_low_edge < low) begin
        low = axi_low_edge;
      end
      if (axi_high_edge > released) begin
        released = axi_high_edge;
      end
    end
    if (low < 0) begin
      fail("bench: LINK awaited with no reset since it last read 1");
      return;
    end
    fall_at = low + LINK_FALL_EDGES;
    fall_at += fall_at % 2;
    rise_at = released + LINK_RISE_EDGES;
    rise_at += rise_at % 2;

    // The fall. LINK reads 0 from the bound until it rises, and it may rise
    // only once both the bound and the release have passed: a 1 read at or
    // before the later of the two is the value from before the reset. A read
    // later than both, where the caller has ended a long reset or the slave
    // was in reset at the bound, cannot tell the two apart; it counts as the
    // fall only when it reads 0.
    link_read(fall_at, data, handshake);
    fallen = (data[0] === 1'b0);
    fell_edge = handshake;
    if (!fallen && handshake <= (fall_at > released ? fall_at : released)) begin
      fail($sformatf("LINK still 1 at edge %0d: the reset at edge %0d (released at %0d) bounds it at %0d",
                     handshake, low, released, fall_at));
    end

    // The rise: poll while a read, with the response held back a few cycles
    // by the bench's ready, still ends before the bound; then read at it
    while (data[0] !== 1'b1) begin
      if (handshake >= rise_at) begin
        fail($sformatf("LINK still 0 at edge %0d: the release at edge %0d bounds it at %0d",
                       handshake, released, rise_at));
        // Go on polling, so that the test can continue
        start = edge_no;
        while (data[0] !== 1'b1 && edge_no - start <= AXI_TIMEOUT) begin
          link_read(edge_no, data, handshake);
        end
        if (data[0] !== 1'b1) begin
          fail($sformatf("LINK not 1 within %0d cycles", AXI_TIMEOUT));
          return;
        end
        break;
      end
      link_read(edge_no + 16 > rise_at ? rise_at : edge_no, data, handshake);
    end
    $display("LINK: reset from edge %0d, released at %0d: %s at %0d (bound %0d), 1 at %0d (bound %0d)", low,
             released, fallen ? "0" : "not read 0, read 1", fell_edge, fall_at, handshake, rise_at);
    link_up_edge = handshake;
    link_up = 1;
  endtask

  task automatic traffic_off();
    for (int s = 0; s < 8; s++) begin
      ing_enable[s] = 0;
      egr_enable[s] = 0;
    end
  endtask

  // Stop offering and wait until every result and copy has left
  task automatic drain();
    longint start;
    traffic_off();
    start = edge_no;
    forever begin
      @(negedge clk);
      if (edge_no - start > 30) begin
        bit empty;
        empty = 1;
        for (int s = 0; s < 8; s++) begin
          if (ing_q[s].size() != 0 || egr_q[s].size() != 0 || ing_valid[s] || egr_valid[s]) begin
            empty = 0;
          end
        end
        if (empty) begin
          return;
        end
      end
      if (edge_no - start > 3000) begin
        fail("traffic did not drain");
        return;
      end
    end
  endtask

  task automatic ingress(input int s, input int group, input int percent, input longint from_edge = 0,
                         input longint until_edge = NEVER);
    ing_fixed[s] = group;
    ing_percent[s] = percent;
    ing_from[s] = from_edge;
    ing_until[s] = until_edge;
    ing_enable[s] = 1;
  endtask

  task automatic egress(input int s, input int list, input int percent);
    egr_fixed[s] = list;
    egr_percent[s] = percent;
    egr_from[s] = 0;
    egr_until[s] = NEVER;
    egr_enable[s] = 1;
  endtask

  // Offer a given number of lookups of one group in one slice, one per cycle
  task automatic lookups(input int s, input int group, input longint count);
    ingress(s, group, 100, edge_no + 2, edge_no + 2 + count);
    wait_cycles(count + 2);
    ing_enable[s] = 0;
  endtask

  // Look a group up once in every slice. probe_dest[s] is the destination
  // of slice s, or -1 for an error or a missing result.
  int probe_dest [8];

  task automatic probe_all(input int group);
    longint from;
    clear_seen();
    record_results = 1;
    from = edge_no + 2;
    for (int s = 0; s < 8; s++) begin
      ingress(s, group, 100, from, from + 1);
    end
    wait_cycles(16);
    record_results = 0;
    for (int s = 0; s < 8; s++) begin
      probe_dest[s] = -1;
      if (seen_count[s] > 0 && seen_accept[s][seen_count[s] - 1] >= from && !seen_error[s][seen_count[s] - 1]) begin
        probe_dest[s] = int'(seen_dest[s][seen_count[s] - 1]);
      end
    end
  endtask

  task automatic clear_seen();
    for (int s = 0; s < 8; s++) begin
      seen_count[s] = 0;
      seen_dest[s].delete();
      seen_error[s].delete();
      seen_accept[s].delete();
    end
  endtask

  // Assert both resets for a while, then wait for the link
  task automatic power_on_reset();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    axi_abort = 1;
    axi_idle();
    wait_cycles(16);
    axi_step();
    axi_abort = 0;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    shadow_defaults();
    irq_enable_model = 4'd0;
    irq_enable_edge = edge_no;
    link_up = 0;
    seq_running = 0;
    cmd_count = 0;
    core_read_count = 0;
    wait_cycles(4);
    wait_link();
  endtask

  // Core reset alone, for a number of clk cycles
  task automatic core_reset(input int cycles);
    @(negedge clk);
    core_short_reset = (cycles < 6);
    core_reset_assert();
    wait_cycles(cycles);
    rst_n = 1'b1;
    cmd_count = 0;
    core_read_count = 0;
  endtask

  // AXI reset alone, for a number of axi_clk cycles. Any access in progress
  // is abandoned, as the master shares the reset.
  task automatic axi_reset(input int cycles);
    axi_step();
    axi_rst_n = 1'b0;
    axi_abort = 1;
    axi_idle();
    link_up = 0;
    seq_running = 0;
    repeat (cycles) axi_step();
    axi_abort = 0;
    axi_rst_n = 1'b1;
    shadow_defaults();
    irq_enable_model = 4'd0;
    irq_enable_edge = edge_no;
    cmd_count = 0;
    core_read_count = 0;
  endtask

  // Pad the command and core-read histories to the given parities
  task automatic pad_history(input int cmd_parity, input int read_parity);
    int running;
    int staged_count;
    int stalled_count;
    longint seen_edge;
    if (cmd_count % 2 != cmd_parity) begin
      simple_command(OP_CLEAR_IRQ, 32'd0, OKAY);
    end
    if (core_read_count % 2 != read_parity) begin
      read_seq_status(running, staged_count, stalled_count, seen_edge);
    end
  endtask

  // Wait for irq to reach a level
  task automatic expect_irq(input logic level, input longint limit, input string why);
    longint start;
    start = edge_no;
    while (irq !== level) begin
      @(negedge clk);
      if (edge_no - start > limit) begin
        fail($sformatf("irq not %b within %0d cycles (%s)", level, limit, why));
        return;
      end
    end
  endtask

  bit test_done = 0;

  `include "lag_top_tests.svh"

  // ------------------------------------------------------------------
  // Operation server: each bench operation is performed by one process,
  // so that its code exists once however often the tests call it
  // ------------------------------------------------------------------

  localparam int K_REG_WRITE = 0;
  localparam int K_REG_READ = 1;
  localparam int K_REG_EXPECT = 2;
  localparam int K_COMMAND = 3;
  localparam int K_WRITE_GROUP = 4;
  localparam int K_WRITE_LIST = 5;
  localparam int K_WRITE_MEMBER = 6;
  localparam int K_WRITE_BUCKET = 7;
  localparam int K_PUSH = 8;
  localparam int K_START = 9;
  localparam int K_RESUME = 10;
  localparam int K_CANCEL = 11;
  localparam int K_SIMPLE = 12;
  localparam int K_SEQ_STATUS = 13;
  localparam int K_WAIT_MIGRATIONS = 14;
  localparam int K_WAIT_LINK = 15;
  localparam int K_CHECK_AXI = 16;
  localparam int K_CHECK_CORE = 17;
  localparam int K_CHECK_ECC = 18;
  localparam int K_EXPECT_SEQ = 19;
  localparam int K_SET_COMMAND = 20;

  int op_kind;
  longint op_arg [6];
  int op_count = 0;
  int op_done = 0;
  int op_resp;
  logic [31:0] op_data;
  longint op_issue;
  longint op_response;
  bit op_maybe;
  int op_out [3];
  longint op_edge;

  initial begin
    forever begin
      wait (op_count != op_done && op_kind == K_REG_WRITE);
      do_reg_write(12'(op_arg[0]), 32'(op_arg[1]), int'(op_arg[2]));
      op_done = op_count;
    end
  end

  initial begin
    forever begin
      wait (op_count != op_done && op_kind == K_REG_READ);
      do_reg_read(12'(op_arg[0]), int'(op_arg[1]), op_data);
      op_done = op_count;
    end
  end

  initial begin
    forever begin
      wait (op_count != op_done && op_kind == K_REG_EXPECT);
      do_reg_expect(12'(op_arg[0]), 32'(op_arg[1]));
      op_done = op_count;
    end
  end

  initial begin
    forever begin
      wait (op_count != op_done && op_kind == K_COMMAND);
      do_command(int'(op_arg[0]), int'(op_arg[1]), 32'(op_arg[2]), 32'(op_arg[3]), int'(op_arg[4]),
                 int'(op_arg[5]), op_resp, op_issue, op_response, op_maybe);
      op_done = op_count;
    end
  end

  initial begin
    forever begin
      wait (op_count != op_done && op_kind == K_WRITE_GROUP);
      do_write_group(int'(op_arg[0]), int'(op_arg[1]), int'(op_arg[2]), int'(op_arg[3]), int'(op_arg[4]));
      op_done = op_count;
    end
  end

  initial begin
    forever begin
      wait (op_count != op_done && op_kind == K_WRITE_LIST);
      do_write_list(int'(op_arg[0]), 64'(op_arg[1]), int'(op_arg[2]));
      op_done = op_count;
    end
  end

  initial begin
    forever begin
      wait (op_count != op_done && op_kind == K_WRITE_MEMBER);
      do_write_member(int'(op_arg[0]), 64'(op_arg[1]), int'(op_arg[2]));
      op_done = op_count;
    end
  end

  initial begin
    forever begin
      wait (op_count != op_done && op_kind == K_WRITE_BUCKET);
      do_write_bucket(int'(op_arg[0]), int'(op_arg[1]), int'(op_arg[2]), int'(op_arg[3]), int'(op_arg[4]),
                      int'(op_arg[5]));
      op_done = op_count;
    end
  end

  initial begin
    forever begin
      wait (op_count != op_done && op_kind == K_PUSH);
      do_push(int'(op_arg[0]), int'(op_arg[1]), int'(op_arg[2]), int'(op_arg[3]));
      op_done = op_count;
    end
  end

  initial begin
    forever begin
      wait (op_count != op_done && op_kind == K_START);
      do_start_sequencer(int'(op_arg[0]));
      op_done = op_count;
    end
  end

  initial begin
    forever begin
      wait (op_count != op_done && op_kind == K_RESUME);
      do_resume(int'(op_arg[0]), int'(op_arg[1]));
      op_done = op_count;
    end
  end

  initial begin
    forever begin
      wait (op_count != op_done && op_kind == K_CANCEL);
      do_cancel(int'(op_arg[0]), int'(op_arg[1]));
      op_done = op_count;
    end
  end

  initial begin
    forever begin
      wait (op_count != op_done && op_kind == K_SIMPLE);
      do_simple_command(int'(op_arg[0]), 32'(op_arg[1]), int'(op_arg[2]));
      op_done = op_count;
    end
  end

  initial begin
    forever begin
      wait (op_count != op_done && op_kind == K_SEQ_STATUS);
      do_read_seq_status(op_out[0], op_out[1], op_out[2], op_edge);
      op_done = op_count;
    end
  end

  initial begin
    forever begin
      wait (op_count != op_done && op_kind == K_WAIT_MIGRATIONS);
      do_wait_migrations(op_arg[0]);
      op_done = op_count;
    end
  end

  initial begin
    forever begin
      wait (op_count != op_done && op_kind == K_WAIT_LINK);
      do_wait_link();
      op_done = op_count;
    end
  end

  initial begin
    forever begin
      wait (op_count != op_done && op_kind == K_CHECK_AXI);
      do_check_axi_registers();
      op_done = op_count;
    end
  end

  initial begin
    forever begin
      wait (op_count != op_done && op_kind == K_CHECK_CORE);
      do_check_core_cleared();
      op_done = op_count;
    end
  end

  initial begin
    forever begin
      wait (op_count != op_done && op_kind == K_CHECK_ECC);
      do_check_ecc_registers();
      op_done = op_count;
    end
  end

  initial begin
    forever begin
      wait (op_count != op_done && op_kind == K_EXPECT_SEQ);
      do_expect_seq(int'(op_arg[0]), int'(op_arg[1]));
      op_done = op_count;
    end
  end

  initial begin
    forever begin
      wait (op_count != op_done && op_kind == K_SET_COMMAND);
      do_set_command_registers(int'(op_arg[0]), 32'(op_arg[1]), 32'(op_arg[2]));
      op_done = op_count;
    end
  end

  task automatic op_call(input int kind, input longint a0 = 0, input longint a1 = 0, input longint a2 = 0,
                         input longint a3 = 0, input longint a4 = 0, input longint a5 = 0);
    op_kind = kind;
    op_arg[0] = a0;
    op_arg[1] = a1;
    op_arg[2] = a2;
    op_arg[3] = a3;
    op_arg[4] = a4;
    op_arg[5] = a5;
    op_count++;
    wait (op_done == op_count);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input int expect_resp);
    op_call(K_REG_WRITE, longint'(address), longint'(data), longint'(expect_resp));
  endtask

  task automatic reg_read(input logic [11:0] address, input int expect_resp, output logic [31:0] data);
    op_call(K_REG_READ, longint'(address), longint'(expect_resp));
    data = op_data;
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected);
    op_call(K_REG_EXPECT, longint'(address), longint'(expected));
  endtask

  task automatic command(input int op, input int address, input logic [31:0] data0, input logic [31:0] data1,
                         input int inject, input int expect_resp, output int resp, output longint issue,
                         output longint response, output bit maybe);
    op_call(K_COMMAND, longint'(op), longint'(address), longint'(data0), longint'(data1), longint'(inject),
            longint'(expect_resp));
    resp = op_resp;
    issue = op_issue;
    response = op_response;
    maybe = op_maybe;
  endtask

  task automatic set_command_registers(input int address, input logic [31:0] data0, input logic [31:0] data1);
    op_call(K_SET_COMMAND, longint'(address), longint'(data0), longint'(data1));
  endtask

  task automatic write_group(input int group, input int base, input int size, input int mode,
                             input int expect_resp = OKAY);
    op_call(K_WRITE_GROUP, longint'(group), longint'(base), longint'(size), longint'(mode), longint'(expect_resp));
  endtask

  task automatic write_list(input int list, input logic [63:0] bitmap, input int expect_resp = OKAY);
    op_call(K_WRITE_LIST, longint'(list), longint'(bitmap), longint'(expect_resp));
  endtask

  task automatic write_member(input int dest, input logic [63:0] member, input int expect_resp = ANY);
    op_call(K_WRITE_MEMBER, longint'(dest), longint'(member), longint'(expect_resp));
  endtask

  task automatic write_bucket(input int bucket, input int cur, input int next, input int state,
                              input int inject = 0, input int expect_resp = ANY);
    op_call(K_WRITE_BUCKET, longint'(bucket), longint'(cur), longint'(next), longint'(state), longint'(inject),
            longint'(expect_resp));
  endtask

  task automatic push(input int bucket, input int old_dest, input int new_dest, input int expect_resp = ANY);
    op_call(K_PUSH, longint'(bucket), longint'(old_dest), longint'(new_dest), longint'(expect_resp));
  endtask

  task automatic start_sequencer(input int expect_resp = OKAY);
    op_call(K_START, longint'(expect_resp));
  endtask

  task automatic resume(input int bucket, input int expect_resp);
    op_call(K_RESUME, longint'(bucket), longint'(expect_resp));
  endtask

  task automatic cancel(input int bucket, input int expect_resp);
    op_call(K_CANCEL, longint'(bucket), longint'(expect_resp));
  endtask

  task automatic simple_command(input int op, input logic [31:0] data0, input int expect_resp);
    op_call(K_SIMPLE, longint'(op), longint'(data0), longint'(expect_resp));
  endtask

  task automatic read_seq_status(output int running, output int staged_count, output int stalled_count,
                                 output longint seen_edge);
    op_call(K_SEQ_STATUS);
    running = op_out[0];
    staged_count = op_out[1];
    stalled_count = op_out[2];
    seen_edge = op_edge;
  endtask

  task automatic wait_migrations(input int limit);
    op_call(K_WAIT_MIGRATIONS, longint'(limit));
  endtask

  task automatic wait_link();
    op_call(K_WAIT_LINK);
  endtask

  task automatic check_axi_registers();
    op_call(K_CHECK_AXI);
  endtask

  task automatic check_core_cleared();
    op_call(K_CHECK_CORE);
  endtask

  task automatic check_ecc_registers();
    op_call(K_CHECK_ECC);
  endtask

  task automatic expect_seq(input int staged_count, input int stalled_count);
    op_call(K_EXPECT_SEQ, longint'(staged_count), longint'(stalled_count));
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  longint watchdog_cycles = 60000;

  // Report once the test sequence has ended
  initial begin
    wait (test_done);
    $display("lookups %0d, results %0d, egress descriptors %0d, copies %0d, cycles %0d", total_lookups,
             total_results, total_egress, total_copies, edge_no);
    if (window_old + window_new > 0) begin
      $display("results and copies that met a table write: %0d saw the old entry, %0d the new one", window_old,
               window_new);
    end
    if (done_latency > 0) begin
      $display("IRQ_STATUS.DONE seen up to %0d cycles after SEQ_STATUS showed no entry", done_latency);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    wait (edge_no > 10 && edge_no >= watchdog_cycles);
    fail($sformatf("watchdog: test still running after %0d cycles", watchdog_cycles));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    int seed;
    errors = 0;
    slices = 8;
    watchdog_cycles = 60000;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    ing_valid = 8'd0;
    ing_key = '0;
    ing_group = '0;
    ing_tag = '0;
    egr_valid = 8'd0;
    egr_group = '0;
    egr_hash = '0;
    egr_meta = '0;
    s_axi_awaddr = 12'd0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = 12'd0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = 35'd0;
    for (int s = 0; s < 8; s++) begin
      ing_enable[s] = 0;
      ing_from[s] = 0;
      ing_until[s] = NEVER;
      ing_percent[s] = 100;
      ing_fixed[s] = -1;
      egr_enable[s] = 0;
      egr_from[s] = 0;
      egr_until[s] = NEVER;
      egr_percent[s] = 100;
      egr_fixed[s] = -1;
      tag_count[s] = 24'd0;
      meta_count[s] = 32'd0;
      ing_taken_edge[s] = -1;
      egr_position[s] = 0;
      egr_taken_edge[s] = -1;
      last_low_ing[s] = 0;
      last_low_egr[s] = 0;
      egr_seen_high[s] = 0;
      ing_q[s].delete();
      egr_q[s].delete();
    end
    for (int i = 0; i < 1024; i++) begin
      ing_pick[i] = 0;
    end
    ing_pick_size = 128;
    for (int i = 0; i < 256; i++) begin
      egr_pick[i] = 0;
    end
    egr_pick_size = 16;
    egr_in_order = 0;
    egr_hash_mode = 0;
    use_fixed_key = 0;
    fixed_key = '0;
    core_in_reset = 0;
    core_low_edge = 0;
    core_high_edge = 0;
    core_reset_count = 0;
    core_short_reset = 0;
    axi_in_reset = 0;
    axi_low_edge = 0;
    axi_high_edge = 0;
    axi_reset_count = 0;
    aw_hs_edge = -1;
    w_hs_edge = -1;
    b_hs_edge = -1;
    ar_hs_edge = -1;
    r_hs_edge = -1;
    b_resp_at = 2'd0;
    r_resp_at = 2'd0;
    r_data_at = 32'd0;
    b_first_edge = -1;
    r_first_edge = -1;
    b_first_at = 0;
    r_first_at = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    last_bvalid = 0;
    last_b_hs = 0;
    last_bresp = 2'd0;
    last_rvalid = 0;
    last_r_hs = 0;
    last_rresp = 2'd0;
    last_rdata = 32'd0;
    last_awvalid = 0;
    last_aw_hs = 0;
    last_awaddr = 12'd0;
    last_arvalid = 0;
    last_ar_hs = 0;
    last_araddr = 12'd0;
    last_wvalid = 0;
    last_w_hs = 0;
    last_wdata = 32'd0;
    irq_enable_model = 4'd0;
    irq_enable_edge = 0;
    irq_high_edge = 0;
    irq_low_edge = 0;
    last_irq = 1'b0;
    window_from = NEVER;
    window_until = NEVER;
    window_results = 0;
    window_copies = 0;
    total_results = 0;
    total_copies = 0;
    total_lookups = 0;
    total_egress = 0;
    erratum_seen = 0;
    record_results = 0;
    axi_abort = 0;
    bready_mode = 1;
    stagger_mode = 0;
    issue_action = 0;
    issue_number = -1;
    cmd_in_flight = 0;
    release_core_with_access = 0;
    pulse_core_with_access = 0;
    release_axi_with_access = 0;
    stream_hook_slice = -1;
    stream_hook_offset = 0;
    stream_hook_length = 0;
    stream_hook_edge = 0;
    link_up = 0;
    cmd_count = 0;
    core_read_count = 0;
    seq_running = 0;
    done_latency = 0;
    start_issue_edge = 0;
    core_age = 64'h1000;
    for (int b = 0; b < BUCKETS; b++) begin
      staged[b] = 0;
      stage_old[b] = 0;
      stage_new[b] = 0;
      stage_arm_version[b] = 0;
      stage_commit_version[b] = 0;
      stage_armed[b] = 0;
    end
    clear_seen();
    shadow_defaults();
    reset_model();

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("watchdog=%d", watchdog_cycles));

    // Check the CRC of the model against the two values of the specification
    if (crc32(128'd0) != 32'hECBB_4B55 || crc32(128'h0F0E_0D0C_0B0A_0908_0706_0504_0302_0100) != 32'hCECE_E288) begin
      fail("model CRC-32 does not match the specification's check values");
    end

    $display("test %s, seed %0d, BUCKETS %0d", test_name, seed, BUCKETS);
    run_test(test_name);
  end

endmodule
