// Command execution

`include "lag_config.vh"

module lag_command (
  input         clk,
  input         rst,

  input         enable,
  input         start,
  input  [4:0]  in_op,
  input  [1:0]  in_inject,
  input  [10:0] in_addr,
  input  [63:0] in_data,
  output        busy,
  output        finish,
  output        refused,
  output [31:0] result,

  output        seq_request,
  input         seq_grant,
  input         running,
  output        seq_start,
  output [23:0] seq_age,
  output [7:0]  seq_max_rounds,

  output [5:0]  entry_index,
  input  [40:0] entry,
  input         entry_fresh,
  output        entry_write,
  output [40:0] entry_data,
  input  [6:0]  staged_count,
  input  [6:0]  stalled_count,

  output        issue_valid,
  output [2:0]  issue_op,
  output [10:0] issue_addr,
  output [63:0] issue_data,
  output [1:0]  issue_inject,

  output        clear_ecc,
  output        clear_irq,
  output [3:0]  clear_irq_mask,
  output [3:0]  ecc_index,
  input  [31:0] ecc_data,
  input  [3:0]  irq_status
);

  localparam [4:0] CMD_WR_GROUP = 5'h01;
  localparam [4:0] CMD_WR_LIST = 5'h02;
  localparam [4:0] CMD_WR_MEMBER = 5'h03;
  localparam [4:0] CMD_WR_BUCKET = 5'h04;
  localparam [4:0] CMD_PUSH = 5'h08;
  localparam [4:0] CMD_START = 5'h09;
  localparam [4:0] CMD_RESUME = 5'h0A;
  localparam [4:0] CMD_CANCEL = 5'h0B;
  localparam [4:0] CMD_CLEAR_ECC = 5'h0C;
  localparam [4:0] CMD_CLEAR_IRQ = 5'h0D;
  localparam [4:0] CMD_READ = 5'h10;

  localparam [2:0] OP_WR_GROUP = 3'd1;
  localparam [2:0] OP_WR_LIST = 3'd2;
  localparam [2:0] OP_WR_MEMBER = 3'd3;
  localparam [2:0] OP_WR_BUCKET = 3'd4;

  localparam [1:0] ENTRY_FREE = 2'd0;
  localparam [1:0] ENTRY_STAGED = 2'd1;
  localparam [1:0] ENTRY_ARMED = 2'd2;
  localparam [1:0] ENTRY_STALLED = 2'd3;

  localparam [2:0] C_IDLE = 3'd0;
  localparam [2:0] C_DECODE = 3'd1;
  localparam [2:0] C_GRANT = 3'd2;
  localparam [2:0] C_SCAN = 3'd3;
  localparam [2:0] C_FOUND = 3'd4;
  localparam [2:0] C_MISSED = 3'd5;
  localparam [2:0] C_PUSH = 3'd6;
  localparam [2:0] C_FINISH = 3'd7;

  localparam [11:0] BUCKET_COUNT = `LAG_BUCKETS;

  reg [2:0] state;
  reg [4:0] op;
  reg [1:0] inject;
  reg [10:0] addr;
  reg [63:0] data;
  reg [5:0] index;
  reg free_found;
  reg [5:0] free_index;
  reg request;

  // Status and data have no reset, because the AXI end can still take them
  // after the ack toggle while a core reset is under way
  reg refused_q;
  reg [31:0] result_q;

  // Capture the held request from the AXI end
  always @(posedge clk) begin
    if (start) begin
      op <= in_op;
      inject <= in_inject;
      addr <= in_addr;
      data <= in_data;
    end
  end

  // Fields of the command
  wire [5:0] bucket_cur = data[5:0];
  wire [5:0] bucket_next = data[13:8];
  wire [1:0] bucket_state = data[17:16];
  wire [3:0] member_count = data[63:60];
  wire bucket_in_range = {1'b0, addr} < BUCKET_COUNT;

  // Core register reads, by word address
  wire [6:0] read_word = addr[8:2];
  wire read_stalled = read_word == 7'h41;

  reg [31:0] read_value;

  always @(*) begin
    case (read_word)
      7'h40: read_value = {9'd0, stalled_count, 1'b0, staged_count, 7'd0, running};
      7'h42: read_value = {28'd0, irq_status};
      default: read_value = ecc_data;
    endcase
  end

  assign ecc_index = {read_word[4], read_word[2:0]};

  // Entry fields
  wire [1:0] entry_state = entry[1:0];
  wire [10:0] entry_bucket = entry[12:2];
  wire [5:0] entry_cur = entry[18:13];
  wire [7:0] entry_mask = entry[40:33];

  wire scan_hit = (op == CMD_READ) ? (entry_state == ENTRY_STALLED) : ((entry_state != ENTRY_FREE) & (entry_bucket == addr));

  // Decide the command
  wire needs_grant = (op == CMD_WR_GROUP) | (op == CMD_WR_LIST) | (op == CMD_WR_MEMBER) | (op == CMD_WR_BUCKET) |
                     (op == CMD_PUSH) | (op == CMD_START) | (op == CMD_RESUME) | (op == CMD_CANCEL) |
                     ((op == CMD_READ) & read_stalled);
  wire bad_member = (op == CMD_WR_MEMBER) & (member_count > 4'd10);
  wire bad_bucket = (op == CMD_WR_BUCKET) & (~bucket_in_range | (bucket_state == 2'b01) | (bucket_state == 2'b10));
  wire bad_push = (op == CMD_PUSH) & ~bucket_in_range;
  wire refuse_now = ~needs_grant | bad_member | bad_bucket | bad_push;
  wire known_now = (op == CMD_CLEAR_ECC) | (op == CMD_CLEAR_IRQ) | (op == CMD_READ);

  wire granted = (state == C_GRANT) & seq_grant;

  // Skip the scan when nothing it looks for can be there
  wire staging_empty = staged_count == 7'd0;
  wire skip_scan = staging_empty | ((op == CMD_READ) & (stalled_count == 7'd0));
  wire direct_write = (op == CMD_WR_GROUP) | (op == CMD_WR_LIST) | (op == CMD_WR_MEMBER);

  wire found_cancel = (state == C_FOUND) & (op == CMD_CANCEL) & (entry_mask == 8'd0) & (entry_state != ENTRY_ARMED);
  wire found_resume = (state == C_FOUND) & (op == CMD_RESUME) & (entry_state == ENTRY_STALLED);

  // Step through the command. Every command takes effect in a single cycle,
  // and a link that goes down abandons it before that cycle, so nothing is
  // executed while the link is down.
  always @(posedge clk) begin
    if (rst) begin
      state <= C_IDLE;
      request <= 1'b0;
      index <= 6'd0;
      free_found <= 1'b0;
      free_index <= 6'd0;
    end else if (~enable) begin
      state <= C_IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        C_IDLE: begin
          if (start) begin
            state <= C_DECODE;
          end
        end

        // Answer what needs neither the staging file nor the broadcast
        C_DECODE: begin
          refused_q <= 1'b0;
          result_q <= 32'd0;
          if (known_now & ~needs_grant) begin
            result_q <= (op == CMD_READ) ? read_value : 32'd0;
            state <= C_FINISH;
          end else if (refuse_now) begin
            refused_q <= 1'b1;
            state <= C_FINISH;
          end else begin
            request <= 1'b1;
            state <= C_GRANT;
          end
        end

        C_GRANT: begin
          if (seq_grant) begin
            index <= 6'd0;
            free_found <= staging_empty;
            free_index <= 6'd0;
            if (direct_write | (op == CMD_START)) begin
              state <= C_FINISH;
            end else if (skip_scan) begin
              state <= C_MISSED;
            end else begin
              state <= C_SCAN;
            end
          end
        end

        // Look for the bucket's entry, one entry every two cycles
        C_SCAN: begin
          if (entry_fresh) begin
            if (~free_found & (entry_state == ENTRY_FREE)) begin
              free_found <= 1'b1;
              free_index <= index;
            end
            if (scan_hit) begin
              state <= C_FOUND;
            end else if (index == 6'd63) begin
              state <= C_MISSED;
            end else begin
              index <= index + 6'd1;
            end
          end
        end

        C_FOUND: begin
          if (op == CMD_READ) begin
            result_q <= {1'b1, 20'd0, entry_bucket};
          end
          refused_q <= ~((op == CMD_READ) | found_cancel | found_resume);
          state <= C_FINISH;
        end

        C_MISSED: begin
          if ((op == CMD_PUSH) & free_found) begin
            index <= free_index;
            state <= C_PUSH;
          end else begin
            refused_q <= ~((op == CMD_READ) | (op == CMD_WR_BUCKET));
            state <= C_FINISH;
          end
        end

        C_PUSH: begin
          if (entry_fresh) begin
            state <= C_FINISH;
          end
        end

        C_FINISH: begin
          request <= 1'b0;
          state <= C_IDLE;
        end

        default: begin
          state <= C_IDLE;
        end
      endcase
    end
  end

  assign busy = state != C_IDLE;
  assign finish = state == C_FINISH;
  assign refused = refused_q;
  assign result = result_q;

  // Sequencer control
  assign seq_request = request;
  assign seq_start = enable & granted & (op == CMD_START);
  assign seq_age = data[23:0];
  assign seq_max_rounds = data[31:24];

  // Staging file writes go to the entry being read
  reg [1:0] write_state;

  always @(*) begin
    write_state = ENTRY_STAGED;
    if (found_resume) begin
      write_state = ENTRY_ARMED;
    end else if (found_cancel) begin
      write_state = ENTRY_FREE;
    end
  end

  wire push_write = (state == C_PUSH) & entry_fresh;
  wire [7:0] write_rounds = found_resume ? 8'd0 : entry[32:25];
  wire [40:0] write_entry_push = {8'd0, 8'd0, data[13:8], data[5:0], addr, ENTRY_STAGED};
  wire [40:0] write_entry_update = {entry[40:33], write_rounds, entry[24:2], write_state};

  assign entry_index = index;
  assign entry_write = enable & (push_write | found_cancel | found_resume);
  assign entry_data = (state == C_PUSH) ? write_entry_push : write_entry_update;

  // Broadcast table writes, direct bucket writes and the return of a
  // cancelled stalled entry to its current destination
  wire cancel_armed = found_cancel & (entry_state == ENTRY_STALLED);
  wire bucket_write = (state == C_MISSED) & (op == CMD_WR_BUCKET);

  reg [2:0] op_out;
  reg [63:0] data_out;

  always @(*) begin
    op_out = OP_WR_BUCKET;
    data_out = {50'd0, bucket_state, bucket_next, bucket_cur};
    if (cancel_armed) begin
      data_out = {50'd0, 2'b00, entry_cur, entry_cur};
    end else if (op == CMD_WR_GROUP) begin
      op_out = OP_WR_GROUP;
      data_out = {40'd0, data[29:28], data[26:16], data[10:0]};
    end else if (op == CMD_WR_LIST) begin
      op_out = OP_WR_LIST;
      data_out = data;
    end else if (op == CMD_WR_MEMBER) begin
      op_out = OP_WR_MEMBER;
      data_out = data;
    end
  end

  assign issue_valid = enable & ((granted & direct_write) | bucket_write | cancel_armed);
  assign issue_op = op_out;
  assign issue_addr = cancel_armed ? entry_bucket : addr;
  assign issue_data = data_out;
  assign issue_inject = bucket_write ? inject : 2'b00;

  // Status clears
  assign clear_ecc = enable & (state == C_DECODE) & (op == CMD_CLEAR_ECC);
  assign clear_irq = enable & (state == C_DECODE) & (op == CMD_CLEAR_IRQ);
  assign clear_irq_mask = data[3:0];

endmodule
