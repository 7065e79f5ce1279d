// AXI4-Lite slave on aclk. It takes one access at a time, a write before a read that
// arrives in the same cycle, and hands it to the core through a four-phase request
// and acknowledge. We watch the core reset through our own synchronizer of rst_n:
// readies are blocked from its second stage onward and return only after seven
// stages, and an access still waiting for its acknowledge then ends with SLVERR.
// The flops reset synchronously, at the third aclk edge that samples aresetn low. Until
// then the slave takes an access only at an edge where the master still drives its valids,
// which a master drops in reset, and aresetn itself holds BVALID and RVALID low.
module rc_axi_slave (
  input  wire        aclk,
  input  wire        aresetn,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        s_axi_awvalid,
  output reg         s_axi_awready,
  input  wire [9:0]  s_axi_awaddr,
  input  wire        s_axi_wvalid,
  output reg         s_axi_wready,
  input  wire [31:0] s_axi_wdata,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  output wire [1:0]  s_axi_bresp,
  input  wire        s_axi_arvalid,
  output reg         s_axi_arready,
  input  wire [9:0]  s_axi_araddr,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,
  output reg  [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output reg         access_req,
  input  wire        access_ack,
  output reg  [9:0]  access_addr,
  output reg  [31:0] access_wdata,
  output reg         access_write,
  input  wire [31:0] access_rdata
);

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_WRITE_ACCEPT = 3'd1;
  localparam [2:0] STATE_READ_ACCEPT = 3'd2;
  localparam [2:0] STATE_REQUEST = 3'd3;
  localparam [2:0] STATE_RESPONSE = 3'd4;

  // Synchronizers
  wire areset_seen_n;
  wire core_seen_n;
  wire ack_seen;

  rc_sync u_aresetn_sync (
    .clk (aclk),
    .d   (aresetn),
    .q   (areset_seen_n)
  );

  rc_sync u_rst_sync (
    .clk (aclk),
    .d   (rst_n),
    .q   (core_seen_n)
  );

  rc_sync u_ack_sync (
    .clk (aclk),
    .d   (access_ack),
    .q   (ack_seen)
  );

  // Core out of reset: stages 3 to 7 delay only the release
  reg [4:0] core_delay;

  always @(posedge aclk) begin
    core_delay <= core_seen_n ? {core_delay[3:0], 1'b1} : 5'd0;
  end

  wire core_up = core_seen_n & core_delay[4];

  // Access sequence
  reg [2:0] state;
  reg       slave_error;
  reg       bvalid;
  reg       rvalid;

  // A handshake completes only while the master still drives its valids.
  wire write_taken = (state == STATE_WRITE_ACCEPT) & s_axi_awvalid & s_axi_wvalid;
  wire read_taken = (state == STATE_READ_ACCEPT) & s_axi_arvalid;

  always @(posedge aclk) begin
    if (!areset_seen_n) begin
      state <= STATE_IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      slave_error <= 1'b0;
      access_req <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (core_up & ~ack_seen) begin
            if (s_axi_awvalid & s_axi_wvalid) begin
              state <= STATE_WRITE_ACCEPT;
              s_axi_awready <= 1'b1;
              s_axi_wready <= 1'b1;
            end else if (s_axi_arvalid) begin
              state <= STATE_READ_ACCEPT;
              s_axi_arready <= 1'b1;
            end
          end
        end
        STATE_WRITE_ACCEPT, STATE_READ_ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          s_axi_arready <= 1'b0;
          if (~write_taken & ~read_taken) begin
            // The master dropped its valids in reset: nothing was transferred.
            state <= STATE_IDLE;
          end else if (core_up) begin
            state <= STATE_REQUEST;
            access_req <= 1'b1;
          end else begin
            state <= STATE_RESPONSE;
            slave_error <= 1'b1;
            bvalid <= write_taken;
            rvalid <= read_taken;
          end
        end
        STATE_REQUEST: begin
          if (ack_seen | ~core_up) begin
            state <= STATE_RESPONSE;
            access_req <= 1'b0;
            slave_error <= ~ack_seen;
            bvalid <= access_write;
            rvalid <= ~access_write;
          end
        end
        STATE_RESPONSE: begin
          if ((bvalid & s_axi_bready) | (rvalid & s_axi_rready)) begin
            state <= STATE_IDLE;
            bvalid <= 1'b0;
            rvalid <= 1'b0;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Responses, low while aresetn is low
  assign s_axi_bvalid = bvalid & aresetn;
  assign s_axi_rvalid = rvalid & aresetn;

  // Access registers, loaded only when an access is taken
  wire access_clk;
  wire wdata_clk;

  rc_clock_gate u_gate_access (
    .clk       (aclk),
    .enable    (write_taken | read_taken),
    .test_mode (test_mode),
    .gated_clk (access_clk)
  );

  rc_clock_gate u_gate_wdata (
    .clk       (aclk),
    .enable    (write_taken),
    .test_mode (test_mode),
    .gated_clk (wdata_clk)
  );

  always @(posedge access_clk) begin
    access_addr <= write_taken ? s_axi_awaddr : s_axi_araddr;
    access_write <= write_taken;
  end

  always @(posedge wdata_clk) begin
    access_wdata <= s_axi_wdata;
  end

  // Read data, zero for an access cut off by a core reset
  wire read_finish = (state == STATE_REQUEST) & (ack_seen | ~core_up) & ~access_write;
  wire read_abort = read_taken & ~core_up;
  wire rdata_clk;

  rc_clock_gate u_gate_rdata (
    .clk       (aclk),
    .enable    (read_finish | read_abort),
    .test_mode (test_mode),
    .gated_clk (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    s_axi_rdata <= (read_finish & ack_seen) ? access_rdata : 32'd0;
  end

  assign s_axi_bresp = {slave_error, 1'b0};
  assign s_axi_rresp = {slave_error, 1'b0};

endmodule
