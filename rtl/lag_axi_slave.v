// AXI4-Lite slave and AXI registers

`include "lag_config.vh"

module lag_axi_slave (
  input         clk,
  input         rst,

  input  [11:0] s_axi_awaddr,
  input         s_axi_awvalid,
  output        s_axi_awready,
  input  [31:0] s_axi_wdata,
  input         s_axi_wvalid,
  output        s_axi_wready,
  output [1:0]  s_axi_bresp,
  output        s_axi_bvalid,
  input         s_axi_bready,
  input  [11:0] s_axi_araddr,
  input         s_axi_arvalid,
  output        s_axi_arready,
  output [31:0] s_axi_rdata,
  output [1:0]  s_axi_rresp,
  output        s_axi_rvalid,
  input         s_axi_rready,
  output        irq,

  input  [3:0]  irq_status_async,

  input         link_down,
  output        link_issue,
  input         link_done_ok,
  input         link_done_error,
  input         link_refused,
  input  [31:0] link_result,
  output [4:0]  cmd_op,
  output [1:0]  cmd_inject,
  output [10:0] cmd_addr,
  output [63:0] cmd_data
);

  localparam [1:0] RESP_OKAY = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;

  localparam [2:0] ST_IDLE = 3'd0;
  localparam [2:0] ST_WRITE = 3'd1;
  localparam [2:0] ST_READ = 3'd2;
  localparam [2:0] ST_LINK = 3'd3;
  localparam [2:0] ST_BRESP = 3'd4;
  localparam [2:0] ST_RRESP = 3'd5;

  localparam [3:0] OP_START = 4'h9;
  localparam [15:0] BUCKET_COUNT = `LAG_BUCKETS;

  reg [2:0] state;
  reg awready;
  reg wready;
  reg arready;
  reg bvalid;
  reg [1:0] bresp;
  reg rvalid;
  reg [1:0] rresp;
  reg [31:0] rdata;
  reg irq_q;

  reg [23:0] age_interval;
  reg [7:0] max_rounds;
  reg [3:0] irq_enable;
  reg [10:0] command_addr;
  reg [31:0] command_data0;
  reg [31:0] command_data1;
  reg [4:0] op;
  reg [1:0] inject;
  reg [10:0] read_addr;

  // Decode the write address
  wire write_age = s_axi_awaddr == 12'h008;
  wire write_max = s_axi_awaddr == 12'h00C;
  wire write_enable = s_axi_awaddr == 12'h010;
  wire write_addr = s_axi_awaddr == 12'h020;
  wire write_data0 = s_axi_awaddr == 12'h024;
  wire write_data1 = s_axi_awaddr == 12'h028;
  wire write_cmd = s_axi_awaddr == 12'h02C;
  wire write_reg = write_age | write_max | write_enable | write_addr | write_data0 | write_data1;

  // Decode the read address
  wire read_core_status = (s_axi_araddr == 12'h100) | (s_axi_araddr == 12'h104) | (s_axi_araddr == 12'h108);
  wire read_core_ecc = ((s_axi_araddr[11:5] == 7'h0C) | (s_axi_araddr[11:5] == 7'h0E)) & (s_axi_araddr[1:0] == 2'b00);
  wire read_core = read_core_status | read_core_ecc;

  reg read_hit;
  reg [31:0] read_value;

  always @(*) begin
    read_hit = 1'b1;
    case (s_axi_araddr)
      12'h000: read_value = {16'h4C41, BUCKET_COUNT};
      12'h004: read_value = {31'd0, ~link_down};
      12'h008: read_value = {8'd0, age_interval};
      12'h00C: read_value = {24'd0, max_rounds};
      12'h010: read_value = {28'd0, irq_enable};
      12'h020: read_value = {21'd0, command_addr};
      12'h024: read_value = command_data0;
      12'h028: read_value = command_data1;
      default: begin
        read_hit = 1'b0;
        read_value = 32'd0;
      end
    endcase
  end

  // Accept one access at a time, a write ahead of a read
  wire write_taken = (state == ST_WRITE);
  wire read_taken = (state == ST_READ);
  assign link_issue = (write_taken & write_cmd & ~link_down) | (read_taken & read_core & ~link_down);

  always @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= RESP_OKAY;
      rvalid <= 1'b0;
      rresp <= RESP_OKAY;
      rdata <= 32'd0;
      op <= 5'd0;
      inject <= 2'd0;
      read_addr <= 11'd0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (s_axi_awvalid | s_axi_wvalid) begin
            if (s_axi_awvalid & s_axi_wvalid) begin
              awready <= 1'b1;
              wready <= 1'b1;
              state <= ST_WRITE;
            end
          end else if (s_axi_arvalid) begin
            arready <= 1'b1;
            state <= ST_READ;
          end
        end

        // Both valids are held by the master until this edge
        ST_WRITE: begin
          awready <= 1'b0;
          wready <= 1'b0;
          if (write_cmd & ~link_down) begin
            op <= {1'b0, s_axi_wdata[3:0]};
            inject <= s_axi_wdata[9:8];
            state <= ST_LINK;
          end else begin
            bvalid <= 1'b1;
            bresp <= write_reg ? RESP_OKAY : RESP_SLVERR;
            state <= ST_BRESP;
          end
        end

        ST_READ: begin
          arready <= 1'b0;
          if (read_core & ~link_down) begin
            op <= 5'h10;
            read_addr <= s_axi_araddr[10:0];
            state <= ST_LINK;
          end else begin
            rvalid <= 1'b1;
            rresp <= read_hit ? RESP_OKAY : RESP_SLVERR;
            rdata <= read_value;
            state <= ST_RRESP;
          end
        end

        // Wait for the core end, or for the link to go down
        ST_LINK: begin
          if (link_done_ok | link_done_error) begin
            if (op[4]) begin
              rvalid <= 1'b1;
              rresp <= (link_done_error | link_refused) ? RESP_SLVERR : RESP_OKAY;
              rdata <= (link_done_error | link_refused) ? 32'd0 : link_result;
              state <= ST_RRESP;
            end else begin
              bvalid <= 1'b1;
              bresp <= (link_done_error | link_refused) ? RESP_SLVERR : RESP_OKAY;
              state <= ST_BRESP;
            end
          end
        end

        ST_BRESP: begin
          if (s_axi_bready) begin
            bvalid <= 1'b0;
            state <= ST_IDLE;
          end
        end

        ST_RRESP: begin
          if (s_axi_rready) begin
            rvalid <= 1'b0;
            state <= ST_IDLE;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Write the AXI registers
  always @(posedge clk) begin
    if (rst) begin
      age_interval <= 24'h001000;
      max_rounds <= 8'h10;
      irq_enable <= 4'h0;
      command_addr <= 11'd0;
      command_data0 <= 32'd0;
      command_data1 <= 32'd0;
    end else if (write_taken) begin
      if (write_age) begin
        age_interval <= s_axi_wdata[23:0];
      end
      if (write_max) begin
        max_rounds <= s_axi_wdata[7:0];
      end
      if (write_enable) begin
        irq_enable <= s_axi_wdata[3:0];
      end
      if (write_addr) begin
        command_addr <= s_axi_wdata[10:0];
      end
      if (write_data0) begin
        command_data0 <= s_axi_wdata;
      end
      if (write_data1) begin
        command_data1 <= s_axi_wdata;
      end
    end
  end

  // Present the held request to the core end.
  // START carries the aging interval and round limit as its data.
  assign cmd_op = op;
  assign cmd_inject = inject;
  assign cmd_addr = op[4] ? read_addr : command_addr;
  assign cmd_data = (op[3:0] == OP_START) ? {32'd0, max_rounds, age_interval} : {command_data1, command_data0};

  // Synchronize the interrupt status
  wire [3:0] irq_status;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_irq_sync
      lag_sync u_sync (
        .clk (clk),
        .d   (irq_status_async[i]),
        .q   (irq_status[i])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status & irq_enable);
    end
  end

  assign s_axi_awready = awready;
  assign s_axi_wready = wready;
  assign s_axi_bresp = bresp;
  assign s_axi_bvalid = bvalid;
  assign s_axi_arready = arready;
  assign s_axi_rdata = rdata;
  assign s_axi_rresp = rresp;
  assign s_axi_rvalid = rvalid;
  assign irq = irq_q;

endmodule
