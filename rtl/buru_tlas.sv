// Buru-TLAS top level

module buru_tlas #(
  parameter  int TILE_COUNT  = 12,
  localparam int SCAN_CHAINS = 4 * TILE_COUNT + 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  // Command ring
  input  logic                   ring_in_valid,
  output logic                   ring_in_ready,
  input  logic [255:0]           ring_in_data,
  output logic                   ring_out_valid,
  input  logic                   ring_out_ready,
  output logic [255:0]           ring_out_data,

  // Instance record reads
  output logic                   req_valid,
  input  logic                   req_ready,
  output logic [63:0]            req_addr,
  input  logic                   rsp_valid,
  output logic                   rsp_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1023:0]          rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Leaf writes
  output logic                   wr_valid,
  input  logic                   wr_ready,
  output logic [63:0]            wr_addr,
  output logic [255:0]           wr_data,

  // Register access
  input  logic                   apb_sel,
  input  logic                   apb_enable,
  input  logic                   apb_write,
  input  logic [11:0]            apb_addr,
  input  logic [31:0]            apb_wdata,
  output logic [31:0]            apb_rdata,
  output logic                   apb_ready,
  output logic                   apb_slverr,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Tiles below WEST_TILES sit west of the centre block
  localparam int WEST_TILES = TILE_COUNT / 2;

  // Reset synchronizers
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // Give each port edge its own copy of the core reset, so the handshake gates stay short
  logic core_rst_west_n;
  logic core_rst_east_n;
  logic core_rst_south_n;

  reset_sync u_core_reset_west (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_west_n)
  );

  reset_sync u_core_reset_east (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_east_n)
  );

  reset_sync u_core_reset_south (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_south_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_pin_n (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  // Configuration and status
  logic         cfg_valid;
  logic         cfg_enable;
  logic [7:0]   cfg_cluster_next;
  logic [7:0]   cfg_cluster_after_next;
  logic [191:0] cfg_scene;
  logic         st_busy;
  logic         st_waiting;

  apb_regs u_apb_regs (
    .pclk                   (pclk),
    .presetn                (apb_rst_n),
    .presetn_async          (apb_rst_n),
    .scan_en                (scan_en),
    .apb_sel                (apb_sel),
    .apb_enable             (apb_enable),
    .apb_write              (apb_write),
    .apb_addr               (apb_addr),
    .apb_wdata              (apb_wdata),
    .apb_rdata              (apb_rdata),
    .apb_ready              (apb_ready),
    .apb_slverr             (apb_slverr),
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .cfg_valid              (cfg_valid),
    .cfg_enable             (cfg_enable),
    .cfg_cluster_next       (cfg_cluster_next),
    .cfg_cluster_after_next (cfg_cluster_after_next),
    .cfg_scene              (cfg_scene),
    .st_busy                (st_busy),
    .st_waiting             (st_waiting)
  );

  // Ring stage
  logic         cmd_valid;
  logic [255:0] cmd_flit;
  logic         cmd_take;
  logic         done_valid;
  logic         done_ready;
  logic [255:0] done_flit;

  ring_stage u_ring (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .rst_west_n         (core_rst_west_n),
    .rst_east_n         (core_rst_east_n),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_ready      (ring_in_ready),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_ready     (ring_out_ready),
    .ring_out_data      (ring_out_data),
    .cmd_valid          (cmd_valid),
    .cmd_flit           (cmd_flit),
    .cmd_take           (cmd_take),
    .cluster_next       (cfg_cluster_next),
    .cluster_after_next (cfg_cluster_after_next),
    .done_valid         (done_valid),
    .done_ready         (done_ready),
    .done_flit          (done_flit)
  );

  // Build control
  logic         job_valid;
  logic         job_ready;
  logic [63:0]  job_inst_base;
  logic [63:0]  job_out_base;
  logic [23:0]  job_count;
  logic [95:0]  job_origin_half;
  logic [95:0]  job_scale;
  logic         job_done;

  build_ctrl u_build_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .cfg_scene       (cfg_scene),
    .cmd_valid       (cmd_valid),
    .cmd_flit        (cmd_flit),
    .cmd_take        (cmd_take),
    .done_valid      (done_valid),
    .done_ready      (done_ready),
    .done_flit       (done_flit),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_inst_base   (job_inst_base),
    .job_out_base    (job_out_base),
    .job_count       (job_count),
    .job_origin_half (job_origin_half),
    .job_scale       (job_scale),
    .job_done        (job_done),
    .st_busy         (st_busy),
    .st_waiting      (st_waiting)
  );

  // Job queue
  logic         job_accept;
  logic         dispatch_pending;
  logic [23:0]  dispatch_count;
  logic [191:0] dispatch_config;
  logic         dispatch_next;
  logic         bin_pending;
  logic [23:0]  bin_count;
  logic [63:0]  bin_out_base;
  logic         bin_next;

  job_queue u_job_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_out_base     (job_out_base),
    .job_count        (job_count),
    .job_origin_half  (job_origin_half),
    .job_scale        (job_scale),
    .job_done         (job_done),
    .job_accept       (job_accept),
    .dispatch_pending (dispatch_pending),
    .dispatch_count   (dispatch_count),
    .dispatch_config  (dispatch_config),
    .dispatch_next    (dispatch_next),
    .bin_pending      (bin_pending),
    .bin_count        (bin_count),
    .bin_out_base     (bin_out_base),
    .bin_next         (bin_next)
  );

  // Fetch
  logic slot_release;

  fetch u_fetch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_port_n    (core_rst_south_n),
    .scan_en       (scan_en),
    .job_accept    (job_accept),
    .job_inst_base (job_inst_base),
    .job_count     (job_count),
    .slot_release  (slot_release),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_addr      (req_addr),
    .rsp_ready     (rsp_ready)
  );

  // Staging buffer
  logic         stage_fill_active;
  logic         stage_fill_bank;
  logic [6:0]   stage_read_slot;
  logic [607:0] stage_read_data;

  stage_buffer u_stage (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data[607:0]),
    .fill_active (stage_fill_active),
    .fill_bank   (stage_fill_bank),
    .read_enable (slot_release),
    .read_slot   (stage_read_slot),
    .read_data   (stage_read_data)
  );

  // Dispatcher
  logic                  merge_valid;
  logic [255:0]          merge_data;
  logic                  result_release;
  logic                  broadcast_config;
  logic [TILE_COUNT-1:0] broadcast_record;
  logic [607:0]          broadcast_data;

  dispatcher #(
    .TILE_COUNT (TILE_COUNT)
  ) u_dispatcher (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .job_pending      (dispatch_pending),
    .job_count        (dispatch_count),
    .job_config       (dispatch_config),
    .job_next         (dispatch_next),
    .fill_active      (stage_fill_active),
    .fill_bank        (stage_fill_bank),
    .read_enable      (slot_release),
    .read_slot        (stage_read_slot),
    .read_data        (stage_read_data),
    .result_release   (result_release),
    .broadcast_config (broadcast_config),
    .broadcast_record (broadcast_record),
    .broadcast_data   (broadcast_data)
  );

  // Centre broadcast register
  logic                  centre_config;
  logic [TILE_COUNT-1:0] centre_record;
  logic [607:0]          centre_data;

  broadcast_stage #(
    .RECORD_STROBES (TILE_COUNT)
  ) u_broadcast_centre (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_config  (broadcast_config),
    .in_record  (broadcast_record),
    .in_data    (broadcast_data),
    .out_config (centre_config),
    .out_record (centre_record),
    .out_data   (centre_data)
  );

  // Spine broadcast registers, one for each half of the tiles
  logic                                west_config;
  logic [WEST_TILES-1:0]               west_record;
  logic [607:0]                        west_data;
  logic                                east_config;
  logic [TILE_COUNT-WEST_TILES-1:0]    east_record;
  logic [607:0]                        east_data;

  broadcast_stage #(
    .RECORD_STROBES (WEST_TILES)
  ) u_broadcast_west (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_config  (centre_config),
    .in_record  (centre_record[WEST_TILES-1:0]),
    .in_data    (centre_data),
    .out_config (west_config),
    .out_record (west_record),
    .out_data   (west_data)
  );

  broadcast_stage #(
    .RECORD_STROBES (TILE_COUNT - WEST_TILES)
  ) u_broadcast_east (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_config  (centre_config),
    .in_record  (centre_record[TILE_COUNT-1:WEST_TILES]),
    .in_data    (centre_data),
    .out_config (east_config),
    .out_record (east_record),
    .out_data   (east_data)
  );

  // Transform tiles
  logic [TILE_COUNT-1:0]        tile_valid;
  logic [TILE_COUNT-1:0][255:0] tile_data;

  for (genvar tile = 0; tile < TILE_COUNT; tile++) begin : gen_tile
    logic         tile_rst_n;
    logic         tile_config;
    logic         tile_record;
    logic [607:0] tile_load_data;

    // Give each tile its own copy of the core reset, which asserts at once like the edge copies
    reset_sync u_tile_reset (
      .clk       (clk),
      .rst_pin_n (rst_n),
      .test_mode (test_mode),
      .rst_n     (tile_rst_n)
    );

    if (tile < WEST_TILES) begin : gen_west
      assign tile_config    = west_config;
      assign tile_record    = west_record[tile];
      assign tile_load_data = west_data;
    end else begin : gen_east
      assign tile_config    = east_config;
      assign tile_record    = east_record[tile-WEST_TILES];
      assign tile_load_data = east_data;
    end

    xform_tile u_tile (
      .clk       (clk),
      .rst_n     (tile_rst_n),
      .scan_en   (scan_en),
      .scan_in   (scan_in[4*tile +: 4]),
      .scan_out  (scan_out[4*tile +: 4]),
      .ld_cfg    (tile_config),
      .ld_rec    (tile_record),
      .ld_data   (tile_load_data),
      .res_valid (tile_valid[tile]),
      .res_data  (tile_data[tile])
    );
  end

  // Stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:4*TILE_COUNT] = '0;

  // Result collection and buffer
  collect #(
    .TILE_COUNT (TILE_COUNT),
    .WEST_TILES (WEST_TILES)
  ) u_collect (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tile_valid  (tile_valid),
    .tile_data   (tile_data),
    .merge_valid (merge_valid),
    .merge_data  (merge_data)
  );

  logic         result_fill_active;
  logic         result_fill_bank;
  logic         result_read_enable;
  logic [8:0]   result_read_slot;
  logic [255:0] result_read_data;

  result_buffer u_results (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .fill_valid  (merge_valid),
    .fill_data   (merge_data),
    .fill_active (result_fill_active),
    .fill_bank   (result_fill_bank),
    .read_enable (result_read_enable),
    .read_slot   (result_read_slot),
    .read_data   (result_read_data)
  );

  // Bin unit and leaf writes
  bin_unit u_bin (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_port_n     (core_rst_south_n),
    .scan_en        (scan_en),
    .job_pending    (bin_pending),
    .job_count      (bin_count),
    .job_out_base   (bin_out_base),
    .job_next       (bin_next),
    .job_done       (job_done),
    .fill_active    (result_fill_active),
    .fill_bank      (result_fill_bank),
    .read_enable    (result_read_enable),
    .read_slot      (result_read_slot),
    .read_data      (result_read_data),
    .result_release (result_release),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data)
  );

endmodule
