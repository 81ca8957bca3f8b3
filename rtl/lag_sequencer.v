// Migration sequencer

module lag_sequencer (
  input         clk,
  input         rst,

  input         stop,
  input         start,
  input  [23:0] start_age,
  input  [7:0]  start_max_rounds,
  output        running,

  input         cmd_request,
  output        cmd_grant,

  output [5:0]  entry_index,
  input  [41:0] entry,
  input         entry_fresh,
  output        entry_write,
  output [40:0] entry_data,
  output        round_start,
  input  [6:0]  staged_count,
  input  [6:0]  stalled_count,

  output        issue_valid,
  output [2:0]  issue_op,
  output [10:0] issue_addr,
  output [63:0] issue_data,

  input         reply_done,
  input  [7:0]  reply_active,

  output        stall_event,
  output        done_event
);

  localparam [1:0] ENTRY_STAGED = 2'd1;
  localparam [1:0] ENTRY_ARMED = 2'd2;
  localparam [1:0] ENTRY_STALLED = 2'd3;
  localparam [1:0] ENTRY_FREE = 2'd0;

  localparam [2:0] OP_WR_BUCKET = 3'd4;
  localparam [2:0] OP_CLEAR = 3'd5;
  localparam [2:0] OP_QUERY = 3'd6;
  localparam [2:0] OP_COMMIT = 3'd7;

  localparam [2:0] S_IDLE = 3'd0;
  localparam [2:0] S_ARM = 3'd1;
  localparam [2:0] S_WAIT = 3'd2;
  localparam [2:0] S_QUERY = 3'd3;
  localparam [2:0] S_QUERY_REPLY = 3'd4;
  localparam [2:0] S_COMMIT_REPLY = 3'd5;
  localparam [2:0] S_END = 3'd6;

  reg [2:0] state;
  reg [5:0] index;
  reg [24:0] wait_count;
  reg [23:0] age_interval;
  reg [7:0] max_rounds;
  reg running_q;
  reg stop_pending;
  reg freed_since_start;
  reg grant;

  // Entry fields
  wire [1:0] entry_state = entry[1:0];
  wire [10:0] entry_bucket = entry[12:2];
  wire [5:0] entry_cur = entry[18:13];
  wire [5:0] entry_new = entry[24:19];
  wire [7:0] entry_rounds = entry[32:25];
  wire [7:0] entry_mask = entry[40:33];
  wire entry_member = entry[41];

  // The sequencer holds no op or reply between entries, so a command can
  // take the staging file and the broadcast there
  wire at_boundary = (state == S_IDLE) | (state == S_ARM) | (state == S_WAIT) | (state == S_QUERY) | (state == S_END);
  wire stopping = stop | stop_pending;
  wire honor_stop = ~grant & at_boundary & stopping;
  wire give_grant = ~grant & at_boundary & ~stopping & cmd_request;
  wire step = ~grant & ~honor_stop & ~give_grant;

  // Round bookkeeping of the entry under the reply
  wire [7:0] max_effective = (max_rounds == 8'd0) ? 8'd1 : max_rounds;
  wire [7:0] rounds_next = entry_rounds + 8'd1;
  wire reach_limit = rounds_next >= max_effective;
  wire [7:0] mask_next = entry_mask | ~reply_active;
  wire all_idle = reply_active == 8'd0;
  wire all_committed = mask_next == 8'hFF;
  wire last_entry = index == 6'd63;

  // The staging file answers a new index one cycle later, so the sweeps
  // act on an entry only once its read is fresh
  wire arm_step = step & (state == S_ARM) & entry_fresh;
  wire query_step = step & (state == S_QUERY) & entry_fresh;
  wire arm = arm_step & entry_member & (entry_state == ENTRY_STAGED);
  wire query = query_step & entry_member & (entry_state == ENTRY_ARMED);
  wire query_answered = step & (state == S_QUERY_REPLY) & reply_done & ~stopping;
  wire commit = query_answered & all_idle;
  wire query_failed = query_answered & ~all_idle;
  wire commit_answered = step & (state == S_COMMIT_REPLY) & reply_done;
  wire commit_failed = commit_answered & ~all_committed & ~stopping;
  wire round_failed = query_failed | commit_failed;
  wire freed = commit_answered & all_committed;

  // Broadcast the op of this step
  reg [2:0] op;
  reg [63:0] data;

  always @(*) begin
    op = OP_WR_BUCKET;
    data = 64'd0;
    if (arm) begin
      op = OP_WR_BUCKET;
      data = {50'd0, 2'b11, entry_new, entry_cur};
    end else if (query) begin
      op = OP_QUERY;
    end else if (commit) begin
      op = OP_COMMIT;
      data = {58'd0, entry_new};
    end else if (round_failed) begin
      op = OP_CLEAR;
    end
  end

  assign issue_valid = arm | query | commit | round_failed;
  assign issue_op = op;
  assign issue_addr = entry_bucket;
  assign issue_data = data;

  // Write back the entry of this step
  reg [1:0] new_state;

  always @(*) begin
    new_state = entry_state;
    if (arm) begin
      new_state = ENTRY_ARMED;
    end else if (freed) begin
      new_state = ENTRY_FREE;
    end else if (round_failed & reach_limit) begin
      new_state = ENTRY_STALLED;
    end
  end

  wire [7:0] rounds_written = round_failed ? rounds_next : entry_rounds;
  wire [7:0] mask_written = commit_answered ? mask_next : entry_mask;

  assign entry_index = index;
  assign entry_write = arm | round_failed | commit_answered;
  assign entry_data = {mask_written, rounds_written, entry_new, entry_cur, entry_bucket, new_state};

  assign round_start = step & (((state == S_IDLE) & running_q) | (state == S_END));
  assign stall_event = round_failed & reach_limit;
  assign done_event = step & (state == S_END) & freed_since_start & (staged_count == stalled_count);

  // Step through the rounds
  always @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      index <= 6'd0;
      running_q <= 1'b0;
      stop_pending <= 1'b0;
      grant <= 1'b0;
    end else begin
      if (stop) begin
        stop_pending <= 1'b1;
      end
      if (start) begin
        running_q <= 1'b1;
      end

      if (grant) begin
        if (~cmd_request) begin
          grant <= 1'b0;
        end
      end else if (honor_stop) begin
        state <= S_IDLE;
        running_q <= 1'b0;
        stop_pending <= 1'b0;
      end else if (give_grant) begin
        grant <= 1'b1;
      end else begin
        case (state)
          S_IDLE: begin
            if (running_q) begin
              index <= 6'd0;
              state <= S_ARM;
            end
          end

          S_ARM: begin
            if (entry_fresh) begin
              index <= index + 6'd1;
              if (last_entry) begin
                state <= S_WAIT;
              end
            end
          end

          S_WAIT: begin
            if (wait_count == 25'd0) begin
              state <= S_QUERY;
            end
          end

          S_QUERY: begin
            if (query) begin
              state <= S_QUERY_REPLY;
            end else if (entry_fresh) begin
              index <= index + 6'd1;
              if (last_entry) begin
                state <= S_END;
              end
            end
          end

          // After a stop, the reply is taken and the entry left as it is
          S_QUERY_REPLY: begin
            if (reply_done) begin
              if (stopping) begin
                state <= S_QUERY;
              end else if (all_idle) begin
                state <= S_COMMIT_REPLY;
              end else begin
                index <= index + 6'd1;
                state <= last_entry ? S_END : S_QUERY;
              end
            end
          end

          S_COMMIT_REPLY: begin
            if (reply_done) begin
              if (stopping & ~all_committed) begin
                state <= S_QUERY;
              end else begin
                index <= index + 6'd1;
                state <= last_entry ? S_END : S_QUERY;
              end
            end
          end

          S_END: begin
            index <= 6'd0;
            state <= S_ARM;
          end

          default: begin
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

  // Count down the aging wait, also while a command holds the grant. The
  // count starts three cycles late, once the last arming write has reached
  // every slice.
  always @(posedge clk) begin
    if (rst) begin
      wait_count <= 25'd0;
    end else if (arm_step & last_entry) begin
      wait_count <= {1'b0, age_interval} + 25'd3;
    end else if ((state == S_WAIT) & (wait_count != 25'd0)) begin
      wait_count <= wait_count - 25'd1;
    end
  end

  // Keep the core copies of the START values
  always @(posedge clk) begin
    if (rst) begin
      age_interval <= 24'h001000;
      max_rounds <= 8'h10;
    end else if (start) begin
      age_interval <= start_age;
      max_rounds <= start_max_rounds;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      freed_since_start <= 1'b0;
    end else if (start) begin
      freed_since_start <= 1'b0;
    end else if (freed) begin
      freed_since_start <= 1'b1;
    end else if (done_event) begin
      freed_since_start <= 1'b0;
    end
  end

  assign running = running_q;
  assign cmd_grant = grant;

endmodule
