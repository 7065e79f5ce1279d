// Tile p1 s4's configuration block and its mutant behind one shared controller and bus
`include "rc_params.vh"

module mutant10_miter (
  input  wire         clk,
  input  wire         test_mode,
  input  wire         tile_rst_n,
  input  wire [7:0]   column_rst_n,
  input  wire         end_rst_n,
  input  wire         ctrl_rst_n,
  input  wire         occupancy_rst_n,
  input  wire         access_req,
  input  wire [9:0]   access_addr,
  input  wire [31:0]  access_wdata,
  input  wire         access_write,
  input  wire [1:0]   in_valid,
  input  wire [1:0]   port_valid,
  input  wire [1:0]   out_valid,
  input  wire [511:0] other_rdata,
  input  wire [63:0]  fc_rdata
);

  localparam NREGS = 7 + `RC_SPARE_REGS;
  localparam TILE = 12;
  localparam COLUMN = 4;
  localparam OUTPUT_BITS = 325 + 4 * NREGS;

  // Controller and bus
  wire [17:0]  bus_sel;
  wire         bus_write;
  wire [4:0]   bus_addr;
  wire [31:0]  bus_wdata;
  wire         return_valid;
  wire [31:0]  return_data;
  wire         access_ack;
  wire [31:0]  access_rdata;

  rc_config_ctrl u_cfg (
    .clk              (clk),
    .rst_n            (ctrl_rst_n),
    .occupancy_rst_n  (occupancy_rst_n),
    .test_mode        (test_mode),
    .access_req       (access_req),
    .access_ack       (access_ack),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_write     (access_write),
    .access_rdata     (access_rdata),
    .in_valid         (in_valid),
    .port_valid       (port_valid),
    .out_valid        (out_valid),
    .bus_sel          (bus_sel),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_return_valid (return_valid),
    .bus_return_data  (return_data)
  );

  wire [15:0]  tile_sel;
  wire [7:0]   column_write;
  wire [39:0]  column_addr;
  wire [255:0] column_wdata;
  wire [511:0] tile_rdata;
  wire [1:0]   fc_sel;
  wire         fc_write;
  wire [4:0]   fc_addr;
  wire [31:0]  fc_wdata;

  rc_config_bus u_bus (
    .clk          (clk),
    .column_rst_n (column_rst_n),
    .end_rst_n    (end_rst_n),
    .cmd_sel      (bus_sel),
    .cmd_write    (bus_write),
    .cmd_addr     (bus_addr),
    .cmd_wdata    (bus_wdata),
    .tile_sel     (tile_sel),
    .column_write (column_write),
    .column_addr  (column_addr),
    .column_wdata (column_wdata),
    .tile_rdata   (tile_rdata),
    .fc_sel       (fc_sel),
    .fc_write     (fc_write),
    .fc_addr      (fc_addr),
    .fc_wdata     (fc_wdata),
    .fc_rdata     (fc_rdata),
    .return_valid (return_valid),
    .return_data  (return_data)
  );

  // Reset copies of the tile, sampled from its pin as in rc_tile
  reg [2:0] reset_copy;

  always @(posedge clk)
    reset_copy <= {3{~tile_rst_n}};

  // Both configuration blocks
  wire [31:0]        original_rdata;
  wire [15:0]        original_source;
  wire [47:0]        original_lanes;
  wire [31:0]        original_alpha;
  wire [3:0]         original_flags;
  wire [17:0]        original_rgb_scale;
  wire [5:0]         original_alpha_scale;
  wire [65:0]        original_rgb_offset;
  wire [21:0]        original_alpha_offset;
  wire [2*NREGS-1:0] original_rgb_route;
  wire [2*NREGS-1:0] original_alpha_route;
  wire [39:0]        original_constant0;
  wire [39:0]        original_constant1;
  wire               original_enable;

  rc_tile_config original (
    .clk              (clk),
    .reset            (reset_copy),
    .test_mode        (test_mode),
    .cfg_sel          (tile_sel[TILE]),
    .cfg_write        (column_write[COLUMN]),
    .cfg_addr         (column_addr[5*COLUMN +: 5]),
    .cfg_wdata        (column_wdata[32*COLUMN +: 32]),
    .cfg_rdata        (original_rdata),
    .rgb_source_code  (original_source),
    .rgb_lane_control (original_lanes),
    .alpha_input      (original_alpha),
    .rgb_dot_ab       (original_flags[0]),
    .rgb_dot_cd       (original_flags[1]),
    .rgb_mux          (original_flags[2]),
    .alpha_mux        (original_flags[3]),
    .rgb_scale        (original_rgb_scale),
    .alpha_scale      (original_alpha_scale),
    .rgb_offset       (original_rgb_offset),
    .alpha_offset     (original_alpha_offset),
    .rgb_route        (original_rgb_route),
    .alpha_route      (original_alpha_route),
    .constant0        (original_constant0),
    .constant1        (original_constant1),
    .enable           (original_enable)
  );

  wire [31:0]        mutant_rdata;
  wire [15:0]        mutant_source;
  wire [47:0]        mutant_lanes;
  wire [31:0]        mutant_alpha;
  wire [3:0]         mutant_flags;
  wire [17:0]        mutant_rgb_scale;
  wire [5:0]         mutant_alpha_scale;
  wire [65:0]        mutant_rgb_offset;
  wire [21:0]        mutant_alpha_offset;
  wire [2*NREGS-1:0] mutant_rgb_route;
  wire [2*NREGS-1:0] mutant_alpha_route;
  wire [39:0]        mutant_constant0;
  wire [39:0]        mutant_constant1;
  wire               mutant_enable;

  rc_tile_config_mutant mutant (
    .clk              (clk),
    .reset            (reset_copy),
    .test_mode        (test_mode),
    .cfg_sel          (tile_sel[TILE]),
    .cfg_write        (column_write[COLUMN]),
    .cfg_addr         (column_addr[5*COLUMN +: 5]),
    .cfg_wdata        (column_wdata[32*COLUMN +: 32]),
    .cfg_rdata        (mutant_rdata),
    .rgb_source_code  (mutant_source),
    .rgb_lane_control (mutant_lanes),
    .alpha_input      (mutant_alpha),
    .rgb_dot_ab       (mutant_flags[0]),
    .rgb_dot_cd       (mutant_flags[1]),
    .rgb_mux          (mutant_flags[2]),
    .alpha_mux        (mutant_flags[3]),
    .rgb_scale        (mutant_rgb_scale),
    .alpha_scale      (mutant_alpha_scale),
    .rgb_offset       (mutant_rgb_offset),
    .alpha_offset     (mutant_alpha_offset),
    .rgb_route        (mutant_rgb_route),
    .alpha_route      (mutant_alpha_route),
    .constant0        (mutant_constant0),
    .constant1        (mutant_constant1),
    .enable           (mutant_enable)
  );

  // The bus returns the read data of the original block. Until the outputs first
  // differ, the mutant would return the same word, so this covers the mutant top too.
  assign tile_rdata = {other_rdata[511:32*(TILE+1)], original_rdata, other_rdata[32*TILE-1:0]};

  // Clock and reset
  // The clock gates hold latches, so the model runs on the solver's own step and
  // clk is an input that must toggle at every step.
  reg clk_before;

  always @($global_clock)
    clk_before <= clk;

  reg [1:0] edges = 2'd0;

  always @(posedge clk)
    if (edges != 2'd3)
      edges <= edges + 2'd1;

  wire in_reset = edges != 2'd3;

  always @* begin
    if (!$initstate)
      assume (clk != clk_before);
    if (in_reset)
      assume (!tile_rst_n && column_rst_n == 8'd0 && !end_rst_n && !ctrl_rst_n && !occupancy_rst_n);
`ifndef SCAN_MODE
    // Functional mode. In test mode every word gate opens and the mutant shows.
    assume (!test_mode);
`endif
  end

  // Outputs of both blocks in every cycle after reset
  wire [OUTPUT_BITS-1:0] original_outputs = {
    original_rdata, original_source, original_lanes, original_alpha, original_flags,
    original_rgb_scale, original_alpha_scale, original_rgb_offset, original_alpha_offset,
    original_rgb_route, original_alpha_route, original_constant0, original_constant1,
    original_enable
  };
  wire [OUTPUT_BITS-1:0] mutant_outputs = {
    mutant_rdata, mutant_source, mutant_lanes, mutant_alpha, mutant_flags,
    mutant_rgb_scale, mutant_alpha_scale, mutant_rgb_offset, mutant_alpha_offset,
    mutant_rgb_route, mutant_alpha_route, mutant_constant0, mutant_constant1,
    mutant_enable
  };

  always @*
    if (!in_reset)
      assert (original_outputs == mutant_outputs);

endmodule
