// Self-checking unit testbench of rc_axi_slave

module rc_axi_slave_tb;

  timeunit 1ps;
  timeprecision 100fs;

  localparam int ACLK_PERIOD = 1886;
  localparam int CLK_HIGH = 471;
  localparam int CLK_LOW = 472;
  localparam int CLK_START = 311;
  localparam int DRIVE = 300;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE = 12;
  localparam int WAIT_CYCLES = 100;
  localparam time MAX_TIME = 100_000_000;

  localparam int CUT_PHASES = 5;

  typedef struct packed {
    logic [31:0] index;
    logic        droppable;
    logic        write;
    logic [9:0]  addr;
    logic [31:0] data;
  } access_t;

  // Clocks
  logic aclk = 1'b0;
  logic clk = 1'b0;

  always #(ACLK_PERIOD / 2) aclk = ~aclk;

  initial begin
    #CLK_START;
    forever begin
      clk = 1'b1;
      #CLK_HIGH;
      clk = 1'b0;
      #CLK_LOW;
    end
  end

  // Device under test
  logic        aresetn = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic [9:0]  s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic        s_axi_bready = 1'b0;
  logic        s_axi_arvalid = 1'b0;
  logic [9:0]  s_axi_araddr = '0;
  logic        s_axi_rready = 1'b0;
  logic        access_ack = 1'b0;
  logic [31:0] access_rdata = '0;

  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         access_req;
  wire  [9:0]  access_addr;
  wire  [31:0] access_wdata;
  wire         access_write;

  rc_axi_slave dut (
    .aclk          (aclk),
    .aresetn       (aresetn),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .access_req    (access_req),
    .access_ack    (access_ack),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_write  (access_write),
    .access_rdata  (access_rdata)
  );

  // Bookkeeping
  bit      checks_armed;
  // Icarus cannot queue a struct, so the queues hold accesses as plain words.
  logic [$bits(access_t)-1:0] transfers[$];
  logic [$bits(access_t)-1:0] writes_outstanding[$];
  logic [$bits(access_t)-1:0] reads_outstanding[$];
  int      transfer_count;
  int      applied_index = -1;
  int      pending_requests;
  int      request_count;
  time     handshake_time;
  bit      request_at_edge;
  bit      aw_taken;
  bit      w_taken;
  logic [9:0]  aw_addr;
  logic [31:0] w_data;
  bit      bvalid_held;
  bit      rvalid_held;
  logic [31:0] rdata_held;
  int      serial;
  int      write_latency;
  int      read_latency;
  int      last_latency;
  int      cuts_early[2];
  int      cuts_before[2];
  int      cuts_just_before[2];
  int      cuts_after[2];
  int      cuts_just_after[2];

  // Cut positions after an aclk edge. They miss the master's drive time and
  // both clocks' edges, so that no cut races an edge.
  function automatic int cut_phase(input int j);
    case (j)
      0: return 1;
      1: return 400;
      2: return 950;
      3: return 1500;
      default: return ACLK_PERIOD - 1;
    endcase
  endfunction

  task automatic fail(input string reason);
    $display("AXI SLAVE FAIL %s at %0d ps", reason, $time);
    $finish(0);
  endtask

  function automatic logic [31:0] core_word(input logic [9:0] addr);
    return {6'h2d, addr, ~addr, 6'h13};
  endfunction

  function automatic string describe(input logic write, input logic [9:0] addr,
                                     input logic [31:0] data);
    if (write)
      return $sformatf("write of %h to %h", data, addr);
    return $sformatf("read of %h", addr);
  endfunction

  function automatic bit same_access(input access_t access, input logic write,
                                     input logic [9:0] addr, input logic [31:0] data);
    return access.write === write && access.addr === addr && (!write || access.data === data);
  endfunction

  // Read addresses stay in the lower half, so that the address the master
  // moves to in reset, their complement, never matches a real access.
  function automatic logic [9:0] unique_addr();
    serial++;
    return serial[8:0];
  endfunction

  function automatic logic [31:0] unique_data();
    serial++;
    return {16'h5a3c, serial[15:0]};
  endfunction

  task automatic record_transfer(input logic write, input logic [9:0] addr,
                                 input logic [31:0] data);
    access_t access;
    access.index = transfer_count;
    access.droppable = 1'b0;
    access.write = write;
    access.addr = addr;
    access.data = write ? data : 32'h0;
    transfer_count++;
    pending_requests++;
    transfers.push_back(access);
    if (write)
      writes_outstanding.push_back(access);
    else
      reads_outstanding.push_back(access);
  endtask

  // Responses at an aclk edge
  task automatic check_responses();
    access_t access;
    logic [31:0] expected;

    if (!aresetn) begin
      if (s_axi_bvalid !== 1'b0)
        fail("BVALID high at an aclk edge while aresetn is low");
      if (s_axi_rvalid !== 1'b0)
        fail("RVALID high at an aclk edge while aresetn is low");
      return;
    end

    // Icarus 13 gives 1 for $isunknown of a concatenation, so X is found by a
    // reduction XOR instead.
    if (^{s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
          access_req} === 1'bx)
      fail($sformatf({"unknown handshake output: AWREADY %b WREADY %b ARREADY %b",
                      " BVALID %b RVALID %b access_req %b"},
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                     access_req));

    if (bvalid_held && !s_axi_bvalid)
      fail("BVALID fell before BREADY");
    if (s_axi_bvalid) begin
      if (writes_outstanding.size() == 0)
        fail("BVALID with no write outstanding");
      access = writes_outstanding[0];
      if (applied_index < int'(access.index))
        fail($sformatf("BVALID before the core took the %s",
                       describe(1'b1, access.addr, access.data)));
      if (s_axi_bready) begin
        if (s_axi_bresp !== 2'b00)
          fail($sformatf("BRESP %b for the %s", s_axi_bresp,
                         describe(1'b1, access.addr, access.data)));
        writes_outstanding.delete(0);
      end
    end
    bvalid_held = s_axi_bvalid && !s_axi_bready;

    if (rvalid_held && (!s_axi_rvalid || s_axi_rdata !== rdata_held))
      fail("RVALID fell or RDATA changed before RREADY");
    if (s_axi_rvalid) begin
      if (reads_outstanding.size() == 0)
        fail("RVALID with no read outstanding");
      access = reads_outstanding[0];
      if (applied_index < int'(access.index))
        fail($sformatf("RVALID before the core took the read of %h", access.addr));
      if (s_axi_rready) begin
        expected = core_word(access.addr);
        if (s_axi_rresp !== 2'b00 || s_axi_rdata !== expected)
          fail($sformatf("read of %h returned %h with RRESP %b, expected %h with OKAY",
                         access.addr, s_axi_rdata, s_axi_rresp, expected));
        reads_outstanding.delete(0);
      end
    end
    rvalid_held = s_axi_rvalid && !s_axi_rready;
    rdata_held = s_axi_rdata;
  endtask

  // AXI monitor
  always @(posedge aclk) begin
    request_at_edge = access_req === 1'b1;

    if (s_axi_awvalid && s_axi_awready) begin
      aw_taken = 1'b1;
      aw_addr = s_axi_awaddr;
      handshake_time = $time;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_taken = 1'b1;
      w_data = s_axi_wdata;
      handshake_time = $time;
    end
    if (aw_taken && w_taken) begin
      record_transfer(1'b1, aw_addr, w_data);
      aw_taken = 1'b0;
      w_taken = 1'b0;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      handshake_time = $time;
      record_transfer(1'b0, s_axi_araddr, 32'h0);
    end

    if (checks_armed)
      check_responses();
  end

  // BVALID and RVALID between edges
  // Checked a tenth of a picosecond after each change, once the time step has
  // settled, since aresetn and the valids it holds low change in one time step.
  always @(aresetn or s_axi_bvalid or s_axi_rvalid) begin
    #0.1;
    if (checks_armed && !aresetn && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
      fail($sformatf("BVALID %b and RVALID %b while aresetn is low", s_axi_bvalid,
                     s_axi_rvalid));
  end

  // Core side of the slave
  always @(posedge access_req)
    if (checks_armed) begin
      if (pending_requests == 0)
        fail($sformatf("access_req rose for a %s that the master did not transfer",
                       describe(access_write, access_addr, access_wdata)));
      pending_requests--;
      request_count++;
    end

  always @(access_addr or access_wdata or access_write)
    if (checks_armed) begin
      if (handshake_time != $time)
        fail("access_addr, access_wdata or access_write changed away from a handshake edge");
      if (request_at_edge)
        fail("access_addr, access_wdata or access_write changed under access_req");
    end

  // Fake core
  logic        core_reset_meta = 1'b0;
  logic        core_reset_n = 1'b0;
  logic        request_meta = 1'b0;
  logic        request_seen = 1'b0;
  bit          core_busy;
  bit          core_acked;
  int          core_wait;
  int          core_count;
  int          core_index;
  logic        core_write;
  logic [9:0]  core_addr;
  logic [31:0] core_data;

  task automatic core_copy();
    access_t oldest;
    string seen;

    core_write = access_write;
    core_addr = access_addr;
    core_data = access_wdata;
    seen = describe(core_write, core_addr, core_data);
    if (^{core_write, core_addr, core_write ? core_data : 32'h0} === 1'bx)
      fail($sformatf("the core saw an unknown access, %s", seen));

    // Skip accesses a reset dropped
    while (transfers.size() > 0) begin
      oldest = transfers[0];
      if (!oldest.droppable || same_access(oldest, core_write, core_addr, core_data))
        break;
      transfers.delete(0);
    end

    if (transfers.size() == 0)
      fail($sformatf("the core saw a %s that the master did not transfer", seen));
    if (!same_access(oldest, core_write, core_addr, core_data))
      fail($sformatf("the core saw a %s where the master transferred a %s", seen,
                     describe(oldest.write, oldest.addr, oldest.data)));
    core_index = oldest.index;
    transfers.delete(0);
  endtask

  always @(posedge clk) begin
    core_reset_meta <= rst_n;
    core_reset_n <= core_reset_meta;
    request_meta <= access_req;
    request_seen <= request_meta;
  end

  // Writes wait up to two cycles for their acknowledge, as a held write does,
  // so that some requests fall before the core takes them.
  always @(posedge clk) begin
    if (core_reset_n !== 1'b1 || request_seen !== 1'b1) begin
      core_busy = 1'b0;
      core_acked = 1'b0;
      access_ack <= 1'b0;
    end else if (!core_busy) begin
      core_busy = 1'b1;
      core_copy();
      core_wait = core_write ? core_count % 3 : 0;
      core_count++;
    end

    if (core_busy && !core_acked) begin
      if (core_wait == 0) begin
        applied_index = core_index;
        if (!core_write)
          access_rdata <= core_word(core_addr);
        core_acked = 1'b1;
        access_ack <= 1'b1;
      end else begin
        core_wait--;
      end
    end
  end

  // Master
  task automatic idle(input int cycles);
    repeat (cycles) @(posedge aclk);
    #DRIVE;
  endtask

  // Returns once the address and data are taken, or once an AXI reset has
  // cut them off.
  task automatic send_write(input logic [9:0] addr, input logic [31:0] data);
    int edges;
    bit aw_hit;
    bit w_hit;

    @(posedge aclk);
    #DRIVE;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    edges = 0;
    while (aresetn && (s_axi_awvalid || s_axi_wvalid)) begin
      @(posedge aclk);
      edges++;
      aw_hit = s_axi_awvalid && s_axi_awready;
      w_hit = s_axi_wvalid && s_axi_wready;
      #DRIVE;
      if (!aresetn)
        break;
      if (aw_hit)
        s_axi_awvalid = 1'b0;
      if (w_hit)
        s_axi_wvalid = 1'b0;
      if (edges > WAIT_CYCLES)
        fail($sformatf("no AWREADY and WREADY for the %s", describe(1'b1, addr, data)));
    end
    last_latency = edges;
  endtask

  task automatic send_read(input logic [9:0] addr);
    int edges;
    bit ar_hit;

    @(posedge aclk);
    #DRIVE;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    edges = 0;
    while (aresetn && s_axi_arvalid) begin
      @(posedge aclk);
      edges++;
      ar_hit = s_axi_arvalid && s_axi_arready;
      #DRIVE;
      if (!aresetn)
        break;
      if (ar_hit)
        s_axi_arvalid = 1'b0;
      if (edges > WAIT_CYCLES)
        fail($sformatf("no ARREADY for the read of %h", addr));
    end
    last_latency = edges;
  endtask

  task automatic take_response(input bit write, input int delay);
    int edges;
    bit hit;

    repeat (delay)
      idle(1);
    if (write)
      s_axi_bready = 1'b1;
    else
      s_axi_rready = 1'b1;
    edges = 0;
    do begin
      @(posedge aclk);
      edges++;
      hit = write ? s_axi_bvalid && s_axi_bready : s_axi_rvalid && s_axi_rready;
      #DRIVE;
      if (edges > WAIT_CYCLES)
        fail(write ? "no BVALID for a write" : "no RVALID for a read");
    end while (!hit);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [9:0] addr, input logic [31:0] data, input int delay);
    send_write(addr, data);
    take_response(1'b1, delay);
  endtask

  task automatic axi_read(input logic [9:0] addr, input int delay);
    send_read(addr);
    take_response(1'b0, delay);
  endtask

  // AXI reset
  // The master is in reset from the cut: it drops its valids at once and
  // moves the address and data away, so a slave that still takes them is seen.
  task automatic axi_reset();
    access_t access;

    aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = ~s_axi_awaddr;
    s_axi_wdata = ~s_axi_wdata;
    s_axi_araddr = ~s_axi_araddr;
    for (int i = 0; i < transfers.size(); i++) begin
      access = transfers[i];
      access.droppable = 1'b1;
      transfers[i] = access;
    end
    writes_outstanding.delete();
    reads_outstanding.delete();
    aw_taken = 1'b0;
    w_taken = 1'b0;
    bvalid_held = 1'b0;
    rvalid_held = 1'b0;

    #(RESET_CYCLES * ACLK_PERIOD);
    if (access_req !== 1'b0)
      fail("access_req still high at the end of the AXI reset");
    pending_requests = 0;
    aresetn = 1'b1;
  endtask

  task automatic check_drained();
    access_t oldest;

    if (transfers.size() != 0) begin
      oldest = transfers[0];
      fail($sformatf("the %s never reached the core",
                     describe(oldest.write, oldest.addr, oldest.data)));
    end
  endtask

  // Cut across the handshake
  task automatic cut_access(input bit cut_write, input bit previous_write, input int offset);
    logic [9:0]  previous_addr;
    logic [31:0] previous_data;
    logic [42:0] payload;
    int          transfers_before;
    int          requests_before;
    longint      cut_time;
    bit          ready_at_cut;
    bit          taken;
    string       what;

    // Previous completed access
    previous_addr = unique_addr();
    previous_data = unique_data();
    if (previous_write)
      axi_write(previous_addr, previous_data, 0);
    else
      axi_read(previous_addr, 0);
    idle(SETTLE);
    payload = {access_write, access_addr, access_wdata};
    if (access_write !== previous_write || access_addr !== previous_addr ||
        (previous_write && access_wdata !== previous_data))
      fail($sformatf("access_write, access_addr and access_wdata hold %b %h %h after the %s",
                     access_write, access_addr, access_wdata,
                     describe(previous_write, previous_addr, previous_data)));

    // Access and cut
    transfers_before = transfer_count;
    requests_before = request_count;
    cut_time = longint'($time) - DRIVE + ACLK_PERIOD
               + (cut_write ? write_latency : read_latency) * ACLK_PERIOD + offset;
    fork
      if (cut_write)
        send_write(unique_addr(), unique_data());
      else
        send_read(unique_addr());
      begin
        #(cut_time - $time);
        ready_at_cut = cut_write ? s_axi_awready && s_axi_wready : s_axi_arready;
        axi_reset();
      end
    join
    taken = transfer_count != transfers_before;
    what = cut_write ? "write" : "read";

    // Access not transferred
    if (!taken) begin
      if (request_count != requests_before)
        fail($sformatf("access_req rose during the AXI reset that cut off a %s", what));
      if ({access_write, access_addr, access_wdata} !== payload)
        fail($sformatf("the %s cut off by the AXI reset changed access_addr or access_wdata",
                       what));
      idle(SETTLE);
      if (request_count != requests_before)
        fail($sformatf("access_req rose after the AXI reset that cut off a %s", what));
      if ({access_write, access_addr, access_wdata} !== payload)
        fail($sformatf("access_addr or access_wdata changed after the AXI reset that cut off a %s",
                       what));
    end else begin
      idle(SETTLE);
    end

    // Sweep coverage
    if (taken) begin
      cuts_after[cut_write]++;
      if (handshake_time == cut_time - 1)
        cuts_just_after[cut_write]++;
    end else if (ready_at_cut) begin
      cuts_before[cut_write]++;
      if ((cut_time - ACLK_PERIOD / 2) % ACLK_PERIOD == ACLK_PERIOD - 1)
        cuts_just_before[cut_write]++;
    end else begin
      cuts_early[cut_write]++;
    end

    // Recovery
    axi_write(unique_addr(), unique_data(), 1);
    axi_read(unique_addr(), 1);
    check_drained();
  endtask

  // Cut under a held response
  task automatic cut_response(input bit write, input int phase);
    int edges;

    if (write)
      send_write(unique_addr(), unique_data());
    else
      send_read(unique_addr());
    edges = 0;
    do begin
      @(posedge aclk);
      if (++edges > WAIT_CYCLES)
        fail(write ? "no BVALID for a write" : "no RVALID for a read");
    end while (!(write ? s_axi_bvalid : s_axi_rvalid));
    repeat (2) @(posedge aclk);
    #phase;
    if ((write ? s_axi_bvalid : s_axi_rvalid) !== 1'b1)
      fail(write ? "BVALID fell before BREADY" : "RVALID fell before RREADY");
    axi_reset();
    idle(SETTLE);

    axi_write(unique_addr(), unique_data(), 0);
    axi_read(unique_addr(), 0);
    check_drained();
  endtask

  // Watchdog
  initial begin
    #MAX_TIME;
    fail("watchdog");
  end

  initial begin
    int offset;

    // Initial reset of both domains
    repeat (10) @(posedge aclk);
    #500;
    rst_n = 1'b1;
    aresetn = 1'b1;
    idle(2);
    checks_armed = 1'b1;

    // Ordinary accesses
    axi_write(10'h000, 32'h0000_0000, 0);
    axi_write(10'h3ff, 32'hffff_ffff, 2);
    axi_read(10'h3ff, 0);
    axi_write(10'h155, 32'haaaa_5555, 0);
    axi_read(10'h000, 3);
    axi_write(10'h2aa, 32'h5555_aaaa, 5);
    axi_read(10'h155, 1);
    axi_read(10'h2aa, 0);
    axi_write(10'h2aa, 32'h0123_4567, 0);
    check_drained();
    if (request_count != transfer_count)
      fail($sformatf("%0d requests for %0d accesses", request_count, transfer_count));

    // Idle handshake latency
    idle(SETTLE);
    axi_write(unique_addr(), unique_data(), 0);
    write_latency = last_latency;
    idle(SETTLE);
    axi_read(unique_addr(), 0);
    read_latency = last_latency;

    // AXI reset across the handshake
    for (int cut_write = 0; cut_write < 2; cut_write++)
      for (int previous_write = 1; previous_write >= 0; previous_write--)
        for (int cycle = -2; cycle <= 2; cycle++)
          for (int j = 0; j < CUT_PHASES; j++) begin
            offset = cycle * ACLK_PERIOD + cut_phase(j);
            if ((cut_write ? write_latency : read_latency) * ACLK_PERIOD + offset > DRIVE)
              cut_access(cut_write, previous_write, offset);
          end

    for (int k = 0; k < 2; k++) begin
      if (cuts_before[k] == 0 || cuts_just_before[k] == 0)
        fail($sformatf("no %s was cut off 1 ps before its handshake edge with the readies up",
                       k ? "write" : "read"));
      if (cuts_after[k] == 0 || cuts_just_after[k] == 0)
        fail($sformatf("no %s was cut 1 ps after its handshake edge", k ? "write" : "read"));
    end
    for (int k = 1; k >= 0; k--)
      $display({"%0s handshake at edge %0d: %0d cuts before the readies, %0d with the readies",
                " up before the handshake edge, %0d after it"},
               k ? "write" : "read", k ? write_latency : read_latency, cuts_early[k],
               cuts_before[k], cuts_after[k]);

    // AXI reset under held responses
    for (int write = 0; write < 2; write++)
      for (int j = 0; j < CUT_PHASES; j++)
        cut_response(write, cut_phase(j));

    $display("AXI SLAVE PASS");
    $finish(0);
  end

endmodule
