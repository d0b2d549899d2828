// Buru-TLAS top-level testbench

`timescale 1ns/1ps

module buru_tlas_tb;

  import fp32_ref_pkg::*;
  import buru_ref_pkg::*;
  import buru_tb_pkg::*;

  // Interface constants
  localparam int SCAN_CHAINS = 56;
  localparam logic [31:0] ID_VALUE = 32'h4255_5255;
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_COMMIT = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SCENE = 12'h010;
  localparam logic [11:0] ADDR_ID = 12'h0FC;
  localparam logic [7:0] OP_BUILD = 8'h01;
  localparam logic [7:0] OP_DONE = 8'h02;
  localparam logic [23:0] NO_INDEX = 24'hFF_FFFF;

  // Bounds from the specification
  // The ring stage holds two flits in each of its west, centre and east skid buffers.
  localparam int RING_LATENCY_BOUND = 3;
  localparam int LOST_FLIT_BOUND = 6;
  localparam int DONE_SLOT_BOUND = 17;
  localparam int STATUS_RESET_PCLK_BOUND = 7;
  localparam int REFRESH_PCLK_BOUND = 10;

  // Bench limits
  // The DONE flit's wait counts from its last bin record. It may become ready one edge after that
  // record, takes a slot at the ring input within the specification's 17 cycles, and then needs
  // the ring stage's own latency to reach the pin.
  localparam int DONE_READY_DELAY = 1;
  localparam int DONE_LATENCY_BOUND = DONE_READY_DELAY + DONE_SLOT_BOUND + RING_LATENCY_BOUND;
  localparam int REPORTED_ERRORS = 12;
  localparam int STOP_ERRORS = 200;
  localparam int STALL_CYCLES = 40000;
  localparam int APB_WAIT_LIMIT = 4000;
  localparam real APB_DRIVE_NS = 0.5;

  // Flit kinds
  localparam int KIND_PASS = 0;
  localparam int KIND_ACCEPT = 1;
  localparam int KIND_EITHER = 2;
  localparam int KIND_JUDGED = 3;

  // Build states
  localparam int STATE_CREATED = 0;
  localparam int STATE_ACCEPTED = 1;
  localparam int STATE_WRITTEN = 2;
  localparam int STATE_DONE = 3;
  localparam int STATE_ABANDONED = 4;
  localparam int STATE_PASSED = 5;

  // Record generators
  localparam int GEN_NORMAL = 0;
  localparam int GEN_FUZZ = 1;
  localparam int GEN_POINT = 2;
  localparam int GEN_DIRECTED = 3;
  localparam int GEN_CANCEL = 4;

  // FP32 values used by the tests
  localparam logic [31:0] F_ONE = 32'h3F80_0000;
  localparam logic [31:0] F_MINUS_ONE = 32'hBF80_0000;
  localparam logic [31:0] F_TWO = 32'h4000_0000;
  localparam logic [31:0] F_MINUS_TWO = 32'hC000_0000;
  localparam logic [31:0] F_THREE = 32'h4040_0000;
  localparam logic [31:0] F_FIVE = 32'h40A0_0000;
  localparam logic [31:0] F_TEN = 32'h4120_0000;
  localparam logic [31:0] F_128 = 32'h4300_0000;
  localparam logic [31:0] F_100 = 32'h42C8_0000;
  localparam logic [31:0] F_200 = 32'h4348_0000;
  localparam logic [31:0] F_256 = 32'h4380_0000;
  localparam logic [31:0] F_300 = 32'h4396_0000;
  localparam logic [31:0] F_512 = 32'h4400_0000;
  localparam logic [31:0] F_4096 = 32'h4580_0000;
  localparam logic [31:0] F_1E38 = 32'h7E96_7699;
  localparam logic [31:0] F_1P5E38 = 32'h7EE1_B1E6;
  localparam logic [31:0] F_2E38 = 32'h7F16_7699;
  localparam logic [31:0] F_2P2E38 = 32'h7F25_8275;
  localparam logic [31:0] F_3E38 = 32'h7F61_B1E6;
  localparam logic [31:0] F_3P4E38 = 32'h7F7F_C99E;
  localparam logic [31:0] F_1E30 = 32'h7149_F2CA;
  localparam logic [31:0] F_1E_20 = 32'h1E3C_E508;
  localparam logic [31:0] F_2E_20 = 32'h1EBC_E508;
  localparam logic [31:0] F_1P5E_38 = 32'h00A3_55E6;
  localparam logic [31:0] F_MINUS_1P2E_38 = 32'h8082_AB1E;
  localparam logic [31:0] F_1E_37 = 32'h0208_1CEA;
  localparam logic [31:0] F_2E_38 = 32'h00D9_C7DD;
  localparam logic [31:0] F_HALF_SQRT2 = 32'h3F35_04F3;
  localparam logic [31:0] F_2POW_M125 = 32'h0100_0000;
  localparam logic [31:0] F_2POW_M124 = 32'h0180_0000;
  localparam logic [31:0] F_1P5_2POW_M125 = 32'h0140_0000;
  localparam logic [31:0] F_1P5_2POW_M124 = 32'h01C0_0000;

  // Run selection
  string test_name = "workload";
  int seed_value = 1;
  real clk_period_ns = 1.0;
  real pclk_half_ns = 2.503;
  real pclk_phase_ns = 0.37;
  longint watchdog_cycles = 200000;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // Ring ports
  logic ring_in_valid = 1'b0;
  wire ring_in_ready;
  logic [255:0] ring_in_data = '0;
  wire ring_out_valid;
  logic ring_out_ready = 1'b0;
  wire [255:0] ring_out_data;

  // L2 ports
  wire req_valid;
  logic req_ready = 1'b0;
  wire [63:0] req_addr;
  logic rsp_valid = 1'b0;
  wire rsp_ready;
  logic [1023:0] rsp_data = '0;

  // Write port
  wire wr_valid;
  logic wr_ready = 1'b0;
  wire [63:0] wr_addr;
  wire [255:0] wr_data;

  // APB port
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;

  // Test ports
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  buru_tlas dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_addr       (apb_addr),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Random numbers

  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;


  function automatic logic [31:0] random32();
    random_state = next_random_state(random_state);
    return random_state[63:32];
  endfunction


  function automatic int random_below(input int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // Errors and counts

  longint cycle = 0;
  int error_count = 0;
  int checked_leaves = 0;
  int checked_bin_records = 0;
  int checked_flits = 0;
  int checked_done = 0;
  int checked_requests = 0;
  int checked_responses = 0;
  int checked_registers = 0;
  int checked_reset_ports = 0;
  int checked_passed_builds = 0;
  int checked_vectors = 0;
  int lost_flits_total = 0;
  int max_ring_latency = 0;
  int max_done_latency = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= REPORTED_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (error_count == REPORTED_ERRORS) begin
      $display("ERROR further errors are counted only");
    end
  endfunction

  // Report past the error limit
  function automatic void fail_check(input string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic stop_failed(input string reason);
    $display("summary: %0d errors", error_count);
    $display("BENCH FAIL: %s", reason);
    $finish;
  endtask

  // Traffic patterns

  typedef struct {
    int percent;
    int period;
    int low_cycles;
  } pattern_t;

  function automatic pattern_t random_pattern(input int percent);
    pattern_t pattern;
    pattern.percent = percent;
    pattern.period = 0;
    pattern.low_cycles = 0;
    return pattern;
  endfunction

  function automatic pattern_t periodic_pattern(input int period, input int low_cycles);
    pattern_t pattern;
    pattern.percent = 100;
    pattern.period = period;
    pattern.low_cycles = low_cycles;
    return pattern;
  endfunction

  function automatic bit pattern_high(input pattern_t pattern);
    if (pattern.period > 0) begin
      return int'(cycle % longint'(pattern.period)) >= pattern.low_cycles;
    end
    return chance(pattern.percent);
  endfunction

  pattern_t ring_ready_pattern = '{100, 0, 0};
  pattern_t req_ready_pattern = '{100, 0, 0};
  pattern_t wr_ready_pattern = '{100, 0, 0};
  pattern_t rsp_pattern = '{100, 0, 0};
  int ring_inject_percent = 100;
  int ring_background_percent = 0;
  int l2_latency_min = 1;
  int l2_latency_max = 100;

  // Builds and expectations

  typedef struct {
    logic [15:0] tag;
    int count;
    logic [63:0] instance_base;
    logic [63:0] output_base;
    logic [7:0] cluster;
    logic [191:0] scene;
    int record_offset;
    int bin_offset;
    int state;
    longint accept_cycle;
    longint first_request_cycle;
    longint first_leaf_cycle;
    longint last_leaf_cycle;
    longint written_cycle;
    longint done_cycle;
    string pass_reason;
    int wrong_records;
  } build_t;

  build_t builds[$];
  logic [1023:0] record_store[$];
  logic [255:0] leaf_store[$];
  logic [255:0] bin_store[$];
  logic [1023:0] directed_records[$];
  logic [23:0] point_codes[$];
  logic [15:0] next_tag = 16'h1000;
  bit index_sequential = 1'b0;

  // Slots into accepted builds
  int accepted[$];
  int request_slot = 0;
  int request_position = 0;
  int write_slot = 0;
  int write_position = 0;
  int done_slot = 0;


  function automatic logic [31:0] random_float(input int exponent_low, input int exponent_high, input bit negative_too);
    logic [31:0] value;
    value = random32();
    value[30:23] = 8'(random_range(exponent_low, exponent_high));
    if (!negative_too) begin
      value[31] = 1'b0;
    end
    return value;
  endfunction

  // Mostly special or boundary values
  function automatic logic [31:0] fuzz_float();
    logic [31:0] value;
    int pick;
    value = random32();
    pick = random_below(100);
    if (pick < 8) begin
      value[30:23] = 8'd0;
    end else if (pick < 12) begin
      value[30:23] = 8'hFF;
      value[22:0] = chance(50) ? 23'd0 : value[22:0];
    end else if (pick < 24) begin
      value[30:23] = 8'(random_range(1, 4));
    end else if (pick < 34) begin
      value[30:23] = 8'(random_range(250, 254));
    end else if (pick < 80) begin
      value[30:23] = 8'(random_range(110, 140));
    end
    pick = random_below(100);
    if (pick < 10) begin
      value[22:0] = 23'd0;
    end else if (pick < 20) begin
      value[22:0] = 23'h7F_FFFF;
    end
    return value;
  endfunction

  // Exact value of a count of quarters
  function automatic logic [31:0] float_from_quarters(input int quarters);
    if (quarters == 0) begin
      return FP_POS_ZERO;
    end
    return round_pack(1'b0, 64'(quarters), -2, 1'b0, MODE_RN);
  endfunction

  function automatic logic [23:0] random_index();
    logic [23:0] index;
    index = 24'(random32() >> 8);
    if (index == NO_INDEX) begin
      index = 24'd0;
    end
    return index;
  endfunction

  function automatic logic [1023:0] make_record(input int generator, input logic [23:0] index);
    logic [31:0] terms [12];
    logic [31:0] box_min [3];
    logic [31:0] box_max [3];
    logic [31:0] extent;
    logic [23:0] codes;
    logic [7:0] mask;
    logic [1023:0] provisional;
    logic [191:0] box;
    mask = 8'(random_range(1, 255));
    case (generator)
      GEN_FUZZ: begin
        for (int term = 0; term < 12; term++) begin
          terms[term] = chance(70) ? fuzz_float() : random_float(115, 130, 1'b1);
        end
        for (int axis = 0; axis < 3; axis++) begin
          box_min[axis] = chance(70) ? fuzz_float() : random_float(100, 135, 1'b1);
          box_max[axis] = chance(70) ? fuzz_float() : fp_add(box_min[axis], random_float(100, 133, 1'b0), MODE_RU);
        end
        mask = chance(10) ? 8'd0 : mask;
      end
      GEN_CANCEL: begin
        // Columns 0 and 1 nearly cancel on a box that is flat and equal in x and y
        for (int row = 0; row < 3; row++) begin
          terms[4 * row] = random_float(115, 130, 1'b1);
          terms[4 * row + 1] = fp_negate(terms[4 * row]) ^ (random32() >> random_range(9, 31));
          terms[4 * row + 2] = chance(50) ? random_float(90, 125, 1'b1) : FP_POS_ZERO;
          terms[4 * row + 3] = chance(50) ? random_float(90, 130, 1'b1) : FP_NEG_ZERO;
        end
        box_min[0] = random_float(110, 135, 1'b1);
        box_max[0] = box_min[0];
        box_min[1] = box_min[0];
        box_max[1] = box_min[0];
        box_min[2] = random_float(100, 135, 1'b1);
        box_max[2] = fp_add(box_min[2], random_float(100, 130, 1'b0), MODE_RU);

        // Let the translation cancel the lower sum of some rows instead
        provisional = record_from_fields(terms, box_min, box_max, index, mask, '0);
        for (int row = 0; row < 3; row++) begin
          provisional[32 * (4 * row + 3) +: 32] = FP_POS_ZERO;
        end
        box = world_box(provisional);
        for (int row = 0; row < 3; row++) begin
          if (chance(40) && fp_is_normal(box[32 * row +: 32])) begin
            terms[4 * row + 3] = fp_negate(box[32 * row +: 32]) ^ (random32() >> random_range(9, 31));
          end
        end
      end
      GEN_POINT: begin
        codes = point_codes.pop_front();
        for (int term = 0; term < 12; term++) begin
          terms[term] = (term % 5 == 0) ? F_ONE : FP_POS_ZERO;
        end
        for (int axis = 0; axis < 3; axis++) begin
          box_min[axis] = float_from_quarters(4 * int'(codes[8 * axis +: 8]) + 1);
          box_max[axis] = float_from_quarters(4 * int'(codes[8 * axis +: 8]) + 3);
        end
      end
      default: begin
        for (int row = 0; row < 3; row++) begin
          for (int column = 0; column < 3; column++) begin
            terms[4 * row + column] = chance(8) ? (chance(50) ? FP_NEG_ZERO : FP_POS_ZERO) : random_float(115, 127, 1'b1);
          end
          terms[4 * row + 3] = random_float(110, 138, 1'b1);
        end
        for (int axis = 0; axis < 3; axis++) begin
          box_min[axis] = random_float(100, 136, 1'b1);
          extent = random_float(100, 133, 1'b0);
          box_max[axis] = chance(3) ? box_min[axis] : fp_add(box_min[axis], extent, MODE_RU);
        end
        mask = chance(3) ? 8'd0 : mask;
      end
    endcase
    return record_from_fields(terms, box_min, box_max, index, mask, filler_from({random32(), random32()}));
  endfunction

  // Expected leaves and bin table of a build
  function automatic void compute_expectations(input int build);
    logic [191:0] setup;
    logic [1023:0] record;
    logic [280:0] unlinked;
    logic [255:0] leaf;
    logic [255:0] table_record;
    logic [7:0] key;
    logic [23:0] last_index [256];
    logic [23:0] leaf_count [256];
    setup = scene_setup(builds[build].scene);
    for (int bin = 0; bin < 256; bin++) begin
      last_index[bin] = NO_INDEX;
      leaf_count[bin] = 24'd0;
    end
    for (int position = 0; position < builds[build].count; position++) begin
      record = record_store[builds[build].record_offset + position];
      unlinked = leaf_unlinked(record, setup);
      leaf = unlinked[255:0];
      // Link non-empty leaves into their bin
      if (!unlinked[280]) begin
        key = unlinked[279:272];
        leaf[239:216] = last_index[key];
        last_index[key] = record_index(record);
        leaf_count[key] = leaf_count[key] + 24'd1;
      end
      leaf_store.push_back(leaf);
    end
    for (int k = 0; k < 64; k++) begin
      for (int j = 0; j < 4; j++) begin
        table_record[64 * j +: 64] = {16'd0, leaf_count[4 * k + j], last_index[4 * k + j]};
      end
      bin_store.push_back(table_record);
    end
  endfunction

  // Leaves fill record_store and leaf_store in step
  function automatic int create_build(input int count, input int generator, input logic [7:0] cluster,
                                      input logic [191:0] scene);
    build_t entry;
    logic [23:0] index_base;
    logic [23:0] index;
    entry.tag = next_tag;
    next_tag = next_tag + 16'h9E37;
    entry.count = count;
    entry.instance_base = {8'd0, 24'(random32()), random32()} & ~64'd127;
    entry.output_base = {8'd1, 24'(random32()), random32()} & ~64'd31;
    entry.cluster = cluster;
    entry.scene = scene;
    entry.record_offset = record_store.size();
    entry.bin_offset = bin_store.size();
    entry.state = STATE_CREATED;
    entry.accept_cycle = 0;
    entry.first_request_cycle = 0;
    entry.first_leaf_cycle = 0;
    entry.last_leaf_cycle = 0;
    entry.written_cycle = 0;
    entry.done_cycle = 0;
    entry.pass_reason = "";
    entry.wrong_records = 0;
    index_base = index_sequential ? 24'd1000 : 24'(random_below(24'h80_0000));
    for (int position = 0; position < count; position++) begin
      index = index_sequential ? index_base + 24'(position) : random_index();
      if (generator == GEN_DIRECTED) begin
        record_store.push_back(directed_records.pop_front());
      end else begin
        record_store.push_back(make_record(generator, index));
      end
    end
    builds.push_back(entry);
    compute_expectations(builds.size() - 1);
    return builds.size() - 1;
  endfunction

  // One process creates every build, so that its code is generated once
  bit build_request = 1'b0;
  int build_request_count = 0;
  int build_request_generator = 0;
  logic [7:0] build_request_cluster = '0;
  logic [191:0] build_request_scene = '0;
  int build_result = 0;

  always begin
    wait (build_request);
    build_result = create_build(build_request_count, build_request_generator, build_request_cluster,
                                build_request_scene);
    build_request = 1'b0;
  end

  task automatic new_build(input int count, input int generator, input logic [7:0] cluster,
                           input logic [191:0] scene, output int build);
    build_request_count = count;
    build_request_generator = generator;
    build_request_cluster = cluster;
    build_request_scene = scene;
    build_request = 1'b1;
    wait (!build_request);
    build = build_result;
  endtask

  function automatic logic [255:0] build_flit(input int build, input logic [7:0] target);
    logic [255:0] flit;
    for (int word = 0; word < 8; word++) begin
      flit[32 * word +: 32] = random32();
    end
    flit[7:0] = OP_BUILD;
    flit[15:8] = target;
    flit[31:16] = builds[build].tag;
    flit[55:32] = 24'(builds[build].count);
    flit[127:64] = builds[build].instance_base;
    flit[191:128] = builds[build].output_base;
    return flit;
  endfunction

  function automatic logic [255:0] done_flit(input int build);
    logic [255:0] flit;
    flit = '0;
    flit[7:0] = OP_DONE;
    flit[15:8] = builds[build].cluster;
    flit[31:16] = builds[build].tag;
    flit[55:32] = 24'(builds[build].count);
    return flit;
  endfunction

  // Flits of other clusters and other opcodes
  function automatic logic [255:0] foreign_flit();
    logic [255:0] flit;
    for (int word = 0; word < 8; word++) begin
      flit[32 * word +: 32] = random32();
    end
    case (random_below(4))
      0: begin
        flit[7:0] = OP_BUILD;
        flit[15:8] = 8'(random_range(16, 255));
      end
      1: begin
        flit[7:0] = OP_DONE;
        flit[15:8] = 8'(random_range(16, 255));
      end
      default: begin
        while (flit[7:0] == OP_BUILD || flit[7:0] == OP_DONE) begin
          flit[7:0] = 8'(random32());
        end
      end
    endcase
    return flit;
  endfunction

  // Ring model

  typedef struct {
    logic [255:0] data;
    int kind;
    int build;
    longint in_cycle;
    bit flagged;
  } flit_t;

  flit_t ring_tx[$];
  flit_t ring_expect[$];
  bit ring_in_taken = 1'b0;
  bit ring_latency_check = 1'b0;
  bit done_latency_check = 1'b0;
  bit ring_saturated_check = 1'b0;
  longint latency_phase_start = 0;
  int saturated_low_cycles = 0;
  int done_hold_count[$];
  bit await_first_accept = 1'b0;
  longint first_accept_cycle = 0;

  function automatic void send_flit(input logic [255:0] data, input int kind, input int build);
    flit_t item;
    item.data = data;
    item.kind = kind;
    item.build = build;
    item.in_cycle = 0;
    item.flagged = 1'b0;
    ring_tx.push_back(item);
  endfunction

  function automatic void send_foreign(input int count);
    for (int flit = 0; flit < count; flit++) begin
      send_flit(foreign_flit(), KIND_PASS, -1);
    end
  endfunction

  function automatic void accept_build(input int build);
    builds[build].state = STATE_ACCEPTED;
    builds[build].accept_cycle = cycle;
    accepted.push_back(build);
    $display("cycle %0d: build tag %h accepted (%0d instances, cluster %0d)", cycle, builds[build].tag,
             builds[build].count, builds[build].cluster);
  endfunction

  function automatic int builds_in_flight();
    int total;
    total = 0;
    foreach (builds[build]) begin
      if (builds[build].state == STATE_ACCEPTED || builds[build].state == STATE_WRITTEN) begin
        total++;
      end
    end
    foreach (ring_tx[item]) begin
      if (ring_tx[item].kind != KIND_PASS) begin
        total++;
      end
    end
    foreach (ring_expect[item]) begin
      if (ring_expect[item].kind != KIND_PASS) begin
        total++;
      end
    end
    return total;
  endfunction

  // Configuration copy as the ports show it

  localparam longint OPEN_END = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef struct {
    logic [31:0] old_ctrl;
    logic [31:0] new_ctrl;
    longint setup_cycle;
    longint ready_cycle;
    longint old_latest;
    longint new_earliest;
  } copy_change_t;

  copy_change_t copy_changes[$];
  logic [31:0] copy_base_ctrl = '0;
  int judged_taken[$];
  longint judged_moment[int];
  int judged_builds = 0;
  int judged_passed = 0;
  int judged_placing = 0;

  // Find the copy of the cycle after an edge, which is the old or the new set while a COMMIT runs
  function automatic int copy_at(input longint moment, output logic [31:0] old_ctrl, output logic [31:0] new_ctrl);
    old_ctrl = copy_base_ctrl;
    new_ctrl = copy_base_ctrl;
    foreach (copy_changes[change]) begin
      if (moment < copy_changes[change].setup_cycle) begin
        return -1;
      end
      if (moment < copy_changes[change].ready_cycle) begin
        new_ctrl = copy_changes[change].new_ctrl;
        return change;
      end
      old_ctrl = copy_changes[change].new_ctrl;
      new_ctrl = old_ctrl;
    end
    return -1;
  endfunction

  // Count the builds queued in the cycle after an edge, at least and at most
  function automatic void queue_at(input longint moment, output int least, output int most);
    int build;
    int previous;
    longint leave_early;
    longint leave_late;
    least = 0;
    most = 0;
    foreach (judged_taken[item]) begin
      build = judged_taken[item];
      leave_early = OPEN_END;
      leave_late = OPEN_END;

      // Leave as the DONE becomes ready, an edge after the last bin record or after the previous DONE is taken
      if (builds[build].state == STATE_WRITTEN || builds[build].state == STATE_DONE) begin
        leave_early = builds[build].written_cycle + 1;
        leave_late = leave_early;
        if (item > 0) begin
          previous = judged_taken[item - 1];
          if (builds[previous].state != STATE_DONE) begin
            leave_late = OPEN_END;
          end else if (builds[previous].done_cycle - 1 > leave_late) begin
            leave_late = builds[previous].done_cycle - 1;
          end
        end
      end
      if (judged_moment[build] < moment && moment < leave_early) begin
        least++;
      end
      if (judged_moment[build] < moment && moment < leave_late) begin
        most++;
      end
    end
  endfunction

  // Take a BUILD for the copy's id while the copy is enabled and the queue has room
  function automatic bit copy_takes(input logic [255:0] data, input logic [31:0] ctrl, input int queued);
    return data[7:0] == OP_BUILD && data[15:8] == ctrl[15:8] && ctrl[0] && queued < 2;
  endfunction

  // Name one copy, or both while a COMMIT runs
  function automatic string copy_text(input logic [31:0] old_ctrl, input logic [31:0] new_ctrl);
    if (old_ctrl == new_ctrl) begin
      return $sformatf("cluster %h, enable %0d", old_ctrl[15:8], old_ctrl[0]);
    end
    return $sformatf("cluster %h, enable %0d or cluster %h, enable %0d", old_ctrl[15:8], old_ctrl[0], new_ctrl[15:8],
                     new_ctrl[0]);
  endfunction

  // Tell whether some copy and queue that the ports allow take the BUILD
  function automatic bit judged_may_take(input flit_t item);
    logic [31:0] old_ctrl;
    logic [31:0] new_ctrl;
    int least;
    int most;
    void'(copy_at(item.in_cycle + 1, old_ctrl, new_ctrl));
    queue_at(item.in_cycle + 1, least, most);
    return copy_takes(item.data, old_ctrl, least) || copy_takes(item.data, new_ctrl, least);
  endfunction

  // Judge a BUILD against the copy and queue of the cycle after the edge that follows its entry. With
  // ring_out_ready high every flit spends exactly that cycle at the head of the centre buffer.
  function automatic void judge_build(input flit_t item, input bit taken);
    longint moment;
    int change;
    logic [31:0] old_ctrl;
    logic [31:0] new_ctrl;
    int least;
    int most;
    bit old_takes;
    bit new_takes;
    moment = item.in_cycle + 1;
    change = copy_at(moment, old_ctrl, new_ctrl);
    queue_at(moment, least, most);
    judged_builds++;

    // Check the outcome against every copy and queue that the ports allow
    if (taken && !copy_takes(item.data, old_ctrl, least) && !copy_takes(item.data, new_ctrl, least)) begin
      fail($sformatf("BUILD tag %h for cluster %h entered at cycle %0d was taken; the copy (%s) with %0d builds queued passes it on",
                     builds[item.build].tag, item.data[15:8], item.in_cycle, copy_text(old_ctrl, new_ctrl), least));
    end
    if (!taken && copy_takes(item.data, old_ctrl, most) && copy_takes(item.data, new_ctrl, most)) begin
      fail($sformatf("BUILD tag %h for cluster %h entered at cycle %0d passed on; the copy (%s) with %0d builds queued takes it",
                     builds[item.build].tag, item.data[15:8], item.in_cycle, copy_text(old_ctrl, new_ctrl), most));
    end

    // Place the change after every BUILD judged by the old copy and by the first judged by the new one
    if (change >= 0 && least == most) begin
      old_takes = copy_takes(item.data, old_ctrl, least);
      new_takes = copy_takes(item.data, new_ctrl, least);
      if (old_takes != new_takes) begin
        judged_placing++;
        if (taken == new_takes && moment < copy_changes[change].new_earliest) begin
          copy_changes[change].new_earliest = moment;
        end
        if (taken == old_takes && moment > copy_changes[change].old_latest) begin
          copy_changes[change].old_latest = moment;
        end
        if (copy_changes[change].old_latest >= copy_changes[change].new_earliest) begin
          fail($sformatf("BUILD tag %h for cluster %h entered at cycle %0d was %s; the copy judged as %s at cycle %0d and as %s at cycle %0d, but a COMMIT changes it once",
                         builds[item.build].tag, item.data[15:8], item.in_cycle, taken ? "taken" : "passed on",
                         copy_text(new_ctrl, new_ctrl), copy_changes[change].new_earliest, copy_text(old_ctrl, old_ctrl),
                         copy_changes[change].old_latest));
        end
      end
    end

    // Follow the outcome
    if (taken) begin
      judged_moment[item.build] = moment;
      judged_taken.push_back(item.build);
      accept_build(item.build);
    end else begin
      builds[item.build].state = STATE_PASSED;
      judged_passed++;
    end
  endfunction

  // An optional BUILD turned out to be taken
  function automatic void resolve_either_accepted(input int item);
    int build;
    build = ring_expect[item].build;
    ring_expect.delete(item);
    $display("cycle %0d: optional build tag %h was taken", cycle, builds[build].tag);
    accept_build(build);
  endfunction

  // Follow a wrongly taken BUILD, so that the run goes on
  function automatic void resolve_passing_taken(input int item);
    int build;
    build = ring_expect[item].build;
    ring_expect.delete(item);
    fail($sformatf("BUILD tag %h for cluster %h was taken; it must pass on unchanged (%s)", builds[build].tag,
                   builds[build].cluster, builds[build].pass_reason));
    accept_build(build);
  endfunction

  function automatic void resolve_taken(input int item);
    flit_t judged;
    if (ring_expect[item].kind == KIND_JUDGED) begin
      judged = ring_expect[item];
      ring_expect.delete(item);
      judge_build(judged, 1'b1);
    end else if (ring_expect[item].kind == KIND_EITHER) begin
      resolve_either_accepted(item);
    end else begin
      resolve_passing_taken(item);
    end
  endfunction

  // BUILDs that the block must take, by build
  logic [255:0] accept_flits[int];
  string accept_note[int];

  // Follow a BUILD that passed on though the block had to take it
  function automatic void withdraw_accepted(input int build);
    int slot;
    fail($sformatf("BUILD tag %h for cluster %h passed on; the copy was enabled for it and the queue had room%s",
                   builds[build].tag, builds[build].cluster,
                   accept_note.exists(build) ? {" (", accept_note[build], ")"} : ""));
    accept_flits.delete(build);

    // Find it among the builds still to write
    for (slot = write_slot; slot < accepted.size(); slot++) begin
      if (accepted[slot] == build) begin
        break;
      end
    end

    // Drop it while no read or write has been matched to it, so that the run goes on
    if (slot >= accepted.size() || (slot == write_slot && write_position > 0) ||
        (slot == request_slot && request_position > 0) || (slot < request_slot && builds[build].count > 0)) begin
      return;
    end
    accepted.delete(slot);
    if (request_slot > slot) begin
      request_slot--;
    end
    builds[build].state = STATE_PASSED;
  endfunction

  function automatic void on_ring_in(input logic [255:0] data);
    flit_t item;
    if (ring_tx.size() == 0) begin
      fail("bench ring driver lost its queue");
      return;
    end
    item = ring_tx.pop_front();
    item.in_cycle = cycle;
    if (await_first_accept) begin
      first_accept_cycle = cycle;
      await_first_accept = 1'b0;
    end
    if (item.data != data) begin
      fail("bench ring driver presented a different flit");
    end
    if (item.kind == KIND_ACCEPT) begin
      accept_flits[item.build] = data;
      accept_build(item.build);
    end else begin
      ring_expect.push_back(item);
    end
  endfunction

  function automatic void check_done(input logic [255:0] data);
    int build;
    int latency;
    if (done_slot >= accepted.size() || builds[accepted[done_slot]].state != STATE_WRITTEN) begin
      fail($sformatf("DONE flit %h with no build that has written its bin table", data));
      return;
    end
    build = accepted[done_slot];
    if (data != done_flit(build)) begin
      fail($sformatf("DONE flit of build tag %h is %h, expected %h", builds[build].tag, data, done_flit(build)));
    end
    latency = int'(cycle - builds[build].written_cycle);
    if (done_latency_check && builds[build].written_cycle >= latency_phase_start) begin
      if (latency > max_done_latency) begin
        max_done_latency = latency;
      end
      if (latency > DONE_LATENCY_BOUND) begin
        fail($sformatf("DONE of build tag %h left %0d cycles after its last bin record, bound %0d", builds[build].tag,
                       latency, DONE_LATENCY_BOUND));
      end
    end
    builds[build].state = STATE_DONE;
    builds[build].done_cycle = cycle;
    accept_flits.delete(build);
    done_slot++;
    checked_done++;
    $display("cycle %0d: DONE of build tag %h, %0d leaves, %0d cycles after its last bin record", cycle,
             builds[build].tag, builds[build].count, latency);
  endfunction

  function automatic void on_ring_out(input logic [255:0] data);
    flit_t item;
    int latency;
    // Resolve overtaken BUILDs as taken
    for (int later = 1; later < ring_expect.size(); later++) begin
      if (data == ring_expect[later].data) begin
        bit only_builds;
        only_builds = 1'b1;
        for (int ahead = 0; ahead < later; ahead++) begin
          only_builds &= ring_expect[ahead].build >= 0;
        end
        if (only_builds) begin
          repeat (later) resolve_taken(0);
        end
        break;
      end
    end
    if (ring_expect.size() > 0 && data == ring_expect[0].data) begin
      item = ring_expect.pop_front();
      latency = int'(cycle - item.in_cycle);
      if (ring_latency_check && item.in_cycle >= latency_phase_start) begin
        if (latency > max_ring_latency) begin
          max_ring_latency = latency;
        end
        if (latency > RING_LATENCY_BOUND && !item.flagged) begin
          fail($sformatf("flit %h took %0d cycles west to east with ring_out_ready high", data, latency));
        end
      end
      if (item.kind == KIND_EITHER) begin
        builds[item.build].state = STATE_PASSED;
        $display("cycle %0d: optional build tag %h was passed on", cycle, builds[item.build].tag);
      end
      if (item.build >= 0 && item.kind == KIND_PASS) begin
        builds[item.build].state = STATE_PASSED;
        checked_passed_builds++;
      end
      if (item.kind == KIND_JUDGED) begin
        judge_build(item, 1'b0);
      end
      checked_flits++;
      return;
    end

    // Catch a BUILD that the block had to take
    foreach (accept_flits[build]) begin
      if (accept_flits[build] == data) begin
        withdraw_accepted(build);
        return;
      end
    end

    // Our DONE flit
    if (data[7:0] == OP_DONE && done_slot < accepted.size() && builds[accepted[done_slot]].state == STATE_WRITTEN &&
        data[15:8] == builds[accepted[done_slot]].cluster) begin
      check_done(data);
      return;
    end

    // Resynchronise after a lost, reordered or changed flit
    foreach (ring_expect[later]) begin
      if (later > 0 && ring_expect[later].data == data) begin
        fail($sformatf("ring out flit %h overtook %0d earlier flits (lost or reordered), the first %h", data, later,
                       ring_expect[0].data));
        for (int drop = 0; drop <= later; drop++) begin
          void'(ring_expect.pop_front());
        end
        return;
      end
    end
    if (data[7:0] == OP_DONE) begin
      check_done(data);
      return;
    end
    if (ring_expect.size() > 0) begin
      fail($sformatf("ring out flit %h was not expected; next expected %h (changed or inserted)", data,
                     ring_expect[0].data));
      void'(ring_expect.pop_front());
    end else begin
      fail($sformatf("ring out flit %h was not expected; no flit was pending", data));
    end
  endfunction

  // L2 model

  typedef struct {
    logic [1023:0] data;
    longint ready_cycle;
  } response_t;

  response_t l2_queue[$];
  longint l2_last_ready = 0;
  bit l2_running = 1'b0;
  bit rsp_taken = 1'b0;

  // Resolve a BUILD as taken by its reads
  function automatic void resolve_either_by_request(input logic [63:0] address);
    foreach (ring_expect[item]) begin
      if (ring_expect[item].build >= 0 && builds[ring_expect[item].build].instance_base == address) begin
        resolve_taken(item);
        return;
      end
    end
  endfunction

  function automatic void skip_empty_builds();
    while (request_slot < accepted.size() && builds[accepted[request_slot]].count == 0) begin
      request_slot++;
    end
  endfunction

  function automatic void on_request(input logic [63:0] address);
    int build;
    int previous;
    logic [63:0] expected;
    response_t response;
    longint ready;
    skip_empty_builds();
    if (request_slot >= accepted.size()) begin
      resolve_either_by_request(address);
      skip_empty_builds();
    end
    if (request_slot >= accepted.size()) begin
      fail($sformatf("read request at %h with no build running", address));
      return;
    end
    build = accepted[request_slot];
    if (request_position == 0) begin
      builds[build].first_request_cycle = cycle;
      // A waiting build starts after the running build's DONE is queued
      if (request_slot > 0) begin
        previous = accepted[request_slot - 1];
        if (builds[previous].state == STATE_ACCEPTED) begin
          fail($sformatf("build tag %h read its first record before build tag %h wrote its last bin record",
                         builds[build].tag, builds[previous].tag));
        end
      end
    end
    expected = builds[build].instance_base + 64'(128 * longint'(request_position));
    if (address != expected) begin
      fail($sformatf("read request of build tag %h instance %0d at %h, expected %h", builds[build].tag,
                     request_position, address, expected));
    end
    checked_requests++;

    // Queue the record in request order
    ready = cycle + longint'(random_range(l2_latency_min, l2_latency_max));
    if (ready < l2_last_ready) begin
      ready = l2_last_ready;
    end
    l2_last_ready = ready;
    response.data = record_store[builds[build].record_offset + request_position];
    response.ready_cycle = ready;
    l2_queue.push_back(response);
    request_position++;
    if (request_position >= builds[build].count) begin
      request_slot++;
      request_position = 0;
    end
  endfunction

  function automatic void on_response();
    if (l2_queue.size() == 0) begin
      fail("bench L2 model lost its queue");
      return;
    end
    void'(l2_queue.pop_front());
    checked_responses++;
  endfunction

  // Write port checker

  function automatic string describe_record(input logic [1023:0] record);
    string text;
    text = "record M";
    for (int term = 0; term < 12; term++) begin
      text = {text, $sformatf(" %h", record[32 * term +: 32])};
    end
    text = {text, " min"};
    for (int axis = 0; axis < 3; axis++) begin
      text = {text, $sformatf(" %h", record_box_min(record, axis))};
    end
    text = {text, " max"};
    for (int axis = 0; axis < 3; axis++) begin
      text = {text, $sformatf(" %h", record_box_max(record, axis))};
    end
    text = {text, $sformatf(" index %h mask %h", record_index(record), record_mask(record))};
    return text;
  endfunction

  function automatic void report_leaf(input int build, input int position, input logic [255:0] got);
    logic [255:0] expected;
    string text;
    string names [6];
    names = '{"lower x", "lower y", "lower z", "upper x", "upper y", "upper z"};
    expected = leaf_store[builds[build].record_offset + position];
    text = $sformatf("leaf %0d of build tag %h differs:", position, builds[build].tag);
    for (int field = 0; field < 6; field++) begin
      if (got[32 * field +: 32] != expected[32 * field +: 32]) begin
        text = {text, $sformatf(" %s %h expected %h;", names[field], got[32 * field +: 32], expected[32 * field +: 32])};
      end
    end
    if (got[215:192] != expected[215:192]) begin
      text = {text, $sformatf(" index %h expected %h;", got[215:192], expected[215:192])};
    end
    if (got[239:216] != expected[239:216]) begin
      text = {text, $sformatf(" previous index %h expected %h;", got[239:216], expected[239:216])};
    end
    if (got[255:240] != expected[255:240]) begin
      text = {text, $sformatf(" Morton[15:0] %h expected %h;", got[255:240], expected[255:240])};
    end
    fail(text);
    if (error_count <= REPORTED_ERRORS) begin
      $display("  %s", describe_record(record_store[builds[build].record_offset + position]));
      $display("  scene %h", builds[build].scene);
    end
  endfunction

  function automatic void on_write(input logic [63:0] address, input logic [255:0] data);
    int build;
    int count;
    int k;
    logic [63:0] expected_address;
    logic [255:0] expected;
    if (write_slot >= accepted.size()) begin
      fail($sformatf("write at %h with no build running", address));
      return;
    end
    build = accepted[write_slot];
    count = builds[build].count;
    expected_address = builds[build].output_base + 64'(32 * longint'(write_position));
    if (address != expected_address) begin
      fail($sformatf("write %0d of build tag %h at %h, expected %h", write_position, builds[build].tag, address,
                     expected_address));
    end
    if (write_position < count) begin
      // Leaf record
      expected = leaf_store[builds[build].record_offset + write_position];
      if (data != expected) begin
        report_leaf(build, write_position, data);
        builds[build].wrong_records++;
      end
      if (write_position == 0) begin
        builds[build].first_leaf_cycle = cycle;
      end
      builds[build].last_leaf_cycle = cycle;
      checked_leaves++;
      if (checked_leaves % 5000 == 0) begin
        $display("cycle %0d: %0d leaves checked", cycle, checked_leaves);
      end
    end else begin
      // Bin table record
      k = write_position - count;
      expected = bin_store[builds[build].bin_offset + k];
      if (data != expected) begin
        fail($sformatf("bin table record %0d of build tag %h is %h, expected %h", k, builds[build].tag, data, expected));
        builds[build].wrong_records++;
      end
      checked_bin_records++;
    end
    write_position++;
    if (write_position == count + 64) begin
      builds[build].state = STATE_WRITTEN;
      builds[build].written_cycle = cycle;
      write_slot++;
      write_position = 0;
      done_hold_count.push_back(0);
      $display("cycle %0d: build tag %h wrote %0d leaves and its bin table", cycle, builds[build].tag, count);
    end
  endfunction

`include "ring_path_test.svh"

  // Monitor on the core clock

  bit monitor_on = 1'b0;
  bit core_reset_active = 1'b0;
  int core_release_edges = 0;
  longint last_activity_cycle = 0;
  bit previous_ring_out_pending = 1'b0;
  logic [255:0] previous_ring_out_data = '0;
  bit previous_req_pending = 1'b0;
  logic [63:0] previous_req_addr = '0;
  bit previous_wr_pending = 1'b0;
  logic [63:0] previous_wr_addr = '0;
  logic [255:0] previous_wr_data = '0;
  bit previous_core_reset = 1'b0;

  always @(negedge rst_n) begin
    core_reset_active = 1'b1;
    core_release_edges = 0;
  end

  function automatic void check_core_ports_low(input string when);
    if (ring_in_ready) begin
      fail({"ring_in_ready high ", when});
    end
    if (rsp_ready) begin
      fail({"rsp_ready high ", when});
    end
    if (req_valid) begin
      fail({"req_valid high ", when});
    end
    if (wr_valid) begin
      fail({"wr_valid high ", when});
    end
    if (ring_out_valid) begin
      fail({"ring_out_valid high ", when});
    end
    checked_reset_ports++;
  endfunction

  // Valid outputs hold until their transfer
  function automatic void check_stability();
    if (previous_core_reset || core_reset_active) begin
      return;
    end
    if (previous_ring_out_pending && (!ring_out_valid || ring_out_data != previous_ring_out_data)) begin
      fail("ring_out_valid fell or ring_out_data changed before the transfer");
    end
    if (previous_req_pending && (!req_valid || req_addr != previous_req_addr)) begin
      fail("req_valid fell or req_addr changed before the transfer");
    end
    if (previous_wr_pending && (!wr_valid || wr_addr != previous_wr_addr || wr_data != previous_wr_data)) begin
      fail("wr_valid fell or the write changed before the transfer");
    end
  endfunction

  function automatic void check_phases();
    int slot;
    // Flits with ring_out_ready high leave within the bound
    if (ring_latency_check && ring_expect.size() > 0 && ring_expect[0].in_cycle >= latency_phase_start &&
        cycle - ring_expect[0].in_cycle > longint'(RING_LATENCY_BOUND) && !ring_expect[0].flagged) begin
      if (ring_expect[0].kind == KIND_EITHER) begin
        resolve_either_accepted(0);
      end else if (ring_expect[0].kind == KIND_JUDGED && judged_may_take(ring_expect[0])) begin
        resolve_taken(0);
      end else begin
        ring_expect[0].flagged = 1'b1;
        fail($sformatf("flit %h not out %0d cycles after it entered, with ring_out_ready high", ring_expect[0].data,
                       RING_LATENCY_BOUND));
      end
    end

    // DONE takes a slot within the bound
    if (done_latency_check && done_slot < accepted.size() && builds[accepted[done_slot]].state == STATE_WRITTEN &&
        builds[accepted[done_slot]].written_cycle >= latency_phase_start &&
        cycle - builds[accepted[done_slot]].written_cycle == longint'(DONE_LATENCY_BOUND) + 1) begin
      fail($sformatf("DONE of build tag %h not out %0d cycles after its last bin record", builds[accepted[done_slot]].tag,
                     DONE_LATENCY_BOUND));
    end

    // Saturated ring traffic stops only to insert a DONE
    if (ring_saturated_check && ring_in_valid && !ring_in_ready) begin
      saturated_low_cycles++;
      slot = done_slot - (write_slot - done_hold_count.size());
      if (done_slot >= write_slot) begin
        fail("ring_in_ready low under saturated traffic with ring_out_ready high and no DONE waiting");
      end else if (slot >= 0 && slot < done_hold_count.size()) begin
        done_hold_count[slot]++;
        if (done_hold_count[slot] > 1) begin
          fail($sformatf("ring_in_ready held low %0d cycles for one DONE", done_hold_count[slot]));
        end
      end
    end
  endfunction

  function automatic void monitor_edge();
    bit ring_in_fire;
    bit ring_out_fire;
    bit req_fire;
    bit rsp_fire;
    bit wr_fire;
    ring_in_fire = ring_in_valid && ring_in_ready;
    ring_out_fire = ring_out_valid && ring_out_ready;
    req_fire = req_valid && req_ready;
    rsp_fire = rsp_valid && rsp_ready;
    wr_fire = wr_valid && wr_ready;

    // Ports stay closed in reset
    if (core_reset_active) begin
      check_core_ports_low("while the core is in reset");
    end else begin
      check_stability();
      if (rsp_valid && !rsp_ready) begin
        fail("rsp_ready low while a read return is offered and the core is out of reset");
      end
      if (ring_in_fire) begin
        on_ring_in(ring_in_data);
        ring_in_taken = 1'b1;
      end
      if (ring_out_fire) begin
        on_ring_out(ring_out_data);
      end
      if (req_fire) begin
        on_request(req_addr);
      end
      if (rsp_fire) begin
        on_response();
        rsp_taken = 1'b1;
      end
      if (wr_fire) begin
        on_write(wr_addr, wr_data);
      end
      check_phases();
    end
    if (ring_in_fire || ring_out_fire || req_fire || rsp_fire || wr_fire) begin
      last_activity_cycle = cycle;
    end

    // Remember pending outputs
    previous_ring_out_pending = ring_out_valid && !ring_out_ready;
    previous_ring_out_data = ring_out_data;
    previous_req_pending = req_valid && !req_ready;
    previous_req_addr = req_addr;
    previous_wr_pending = wr_valid && !wr_ready;
    previous_wr_addr = wr_addr;
    previous_wr_data = wr_data;
    previous_core_reset = core_reset_active;

    // Release on the second edge after the pin rises
    if (core_reset_active && rst_n) begin
      core_release_edges++;
      if (core_release_edges >= 2) begin
        core_reset_active = 1'b0;
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (monitor_on) begin
      monitor_edge();
      if (error_count >= STOP_ERRORS) begin
        stop_failed($sformatf("%0d errors", error_count));
      end
      if (cycle - last_activity_cycle > longint'(STALL_CYCLES)) begin
        stop_failed($sformatf("no transfer on any port for %0d cycles", STALL_CYCLES));
      end
    end
    if (ring_path_on) begin
      ring_path_monitor();
    end
    if (cycle > watchdog_cycles) begin
      stop_failed($sformatf("watchdog after %0d cycles in test %s", cycle, test_name));
    end
  end

  // Drivers on the falling core clock edge

  always @(negedge clk) begin
    if (ring_path_on) begin
      ring_path_drive();
    end else begin
      // Keep background flits coming
      if (ring_background_percent > 0 && ring_tx.size() < 2 && chance(ring_background_percent)) begin
        send_flit(foreign_flit(), KIND_PASS, -1);
      end

      // Ring input holds a flit until it is taken
      if (ring_in_taken || !ring_in_valid) begin
        if (ring_tx.size() > 0 && chance(ring_inject_percent)) begin
          ring_in_valid <= 1'b1;
          ring_in_data <= ring_tx[0].data;
        end else begin
          ring_in_valid <= 1'b0;
          ring_in_data <= {8{random32()}};
        end
      end
      ring_in_taken = 1'b0;

      // Readies of the block's outputs
      ring_out_ready <= pattern_high(ring_ready_pattern);
      req_ready <= pattern_high(req_ready_pattern);
      wr_ready <= pattern_high(wr_ready_pattern);

      // L2 returns in request order
      if (rsp_taken || !rsp_valid) begin
        if (l2_running && l2_queue.size() > 0 && l2_queue[0].ready_cycle <= cycle + 1 && pattern_high(rsp_pattern)) begin
          rsp_valid <= 1'b1;
          rsp_data <= l2_queue[0].data;
        end else begin
          rsp_valid <= 1'b0;
        end
      end
      rsp_taken = 1'b0;
    end
  end

  // APB domain

  bit apb_reset_active = 1'b0;
  int apb_release_edges = 0;

  // Register model
  logic [31:0] working_ctrl = '0;
  logic [191:0] working_scene = '0;
  logic [31:0] committed_ctrl = '0;
  logic [191:0] committed_scene = '0;
  logic [31:0] copy_ctrl = '0;
  logic [191:0] copy_scene = '0;

  always @(negedge presetn) begin
    apb_reset_active = 1'b1;
    apb_release_edges = 0;
  end

  always @(posedge pclk) begin
    if (apb_reset_active && monitor_on) begin
      if (apb_ready) begin
        fail("apb_ready high while the APB domain is in reset");
      end
      checked_reset_ports++;
    end
    if (apb_reset_active && presetn) begin
      apb_release_edges++;
      if (apb_release_edges >= 2) begin
        apb_reset_active = 1'b0;
      end
    end
  end

  // One process drives every APB access
  bit apb_request = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_wdata = '0;
  logic [31:0] apb_result_rdata = '0;
  bit apb_result_slverr = 1'b0;
  int apb_result_waits = 0;

  always begin
    wait (apb_request);
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = apb_request_write;
    apb_addr = apb_request_address;
    apb_wdata = apb_request_write ? apb_request_wdata : random32();
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_enable = 1'b1;
    apb_result_waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_ready) begin
        break;
      end
      apb_result_waits++;
      if (apb_result_waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access at %h not completed after %0d cycles", apb_request_address, APB_WAIT_LIMIT));
        break;
      end
    end
    apb_result_rdata = apb_rdata;
    apb_result_slverr = apb_slverr;
    #(APB_DRIVE_NS);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 12'(random32());
    apb_wdata = random32();
    apb_request = 1'b0;
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output int waits);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = apb_result_rdata;
    slverr = apb_result_slverr;
    waits = apb_result_waits;
  endtask

  task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expected, input bit expect_error,
                                input string what);
    logic [31:0] rdata;
    bit slverr;
    int waits;
    apb_transfer(1'b0, address, 32'd0, rdata, slverr, waits);
    if (waits != 0) begin
      fail($sformatf("APB read of %s took %0d wait cycles; a plain access completes in its first access cycle", what,
                     waits));
    end
    if (slverr != expect_error) begin
      fail($sformatf("APB read of %s at %h gave apb_slverr %0d, expected %0d", what, address, slverr, expect_error));
    end
    if (rdata != expected) begin
      fail($sformatf("APB read of %s at %h gave %h, expected %h", what, address, rdata, expected));
    end
    checked_registers++;
  endtask

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data);
    int word;
    word = int'(address[11:2]);
    if (word == 0) begin
      working_ctrl = {16'd0, data[15:8], 7'd0, data[0]};
    end else if (word >= 4 && word <= 9) begin
      working_scene[32 * (word - 4) +: 32] = data;
    end
  endfunction

  task automatic apb_write_check(input logic [11:0] address, input logic [31:0] data, input bit expect_error,
                                 input string what);
    logic [31:0] rdata;
    bit slverr;
    int waits;
    apb_transfer(1'b1, address, data, rdata, slverr, waits);
    if (waits != 0) begin
      fail($sformatf("APB write of %s took %0d wait cycles; a plain access completes in its first access cycle", what,
                     waits));
    end
    if (slverr != expect_error) begin
      fail($sformatf("APB write of %s at %h gave apb_slverr %0d, expected %0d", what, address, slverr, expect_error));
    end
    if (!expect_error) begin
      model_write(address, data);
    end
    checked_registers++;
  endtask

  task automatic apb_commit();
    logic [31:0] rdata;
    bit slverr;
    int waits;
    committed_ctrl = working_ctrl;
    committed_scene = working_scene;
    apb_transfer(1'b1, ADDR_COMMIT, random32(), rdata, slverr, waits);
    if (slverr) begin
      fail("APB write of COMMIT gave apb_slverr");
    end
    copy_ctrl = committed_ctrl;
    copy_scene = committed_scene;
    checked_registers++;
  endtask

  task automatic apb_read_value(input logic [11:0] address, output logic [31:0] value);
    bit slverr;
    int waits;
    apb_transfer(1'b0, address, 32'd0, value, slverr, waits);
  endtask

  // STATUS crosses from the core with some delay
  task automatic apb_status_check(input logic [31:0] expected, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    apb_read_value(ADDR_STATUS, status);
    while (status != expected && polls < 100) begin
      apb_read_value(ADDR_STATUS, status);
      polls++;
    end
    if (status != expected) begin
      fail($sformatf("STATUS %s reads %h, expected %h", what, status, expected));
    end
    checked_registers++;
  endtask

  task automatic wait_status_valid();
    logic [31:0] status;
    int polls;
    polls = 0;
    status = 32'd0;
    while (!status[0]) begin
      apb_read_value(ADDR_STATUS, status);
      polls++;
      if (polls > 200) begin
        fail("STATUS never showed a valid configuration copy");
        break;
      end
    end
  endtask

  task automatic write_scene(input logic [191:0] scene);
    for (int word = 0; word < 6; word++) begin
      apb_write_check(ADDR_SCENE + 12'(4 * word), scene[32 * word +: 32], 1'b0, "a scene bound");
    end
  endtask

  task automatic configure(input bit enable, input logic [7:0] cluster, input logic [191:0] scene);
    apb_write_check(ADDR_CTRL, {16'(random32()), cluster, 7'(random32()), enable}, 1'b0, "CTRL");
    write_scene(scene);
    apb_commit();
  endtask

  function automatic logic [191:0] scene_of(input logic [31:0] minimum, input logic [31:0] maximum);
    return {maximum, maximum, maximum, minimum, minimum, minimum};
  endfunction

  // Sequencing tasks

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit bench_idle();
    return ring_tx.size() == 0 && ring_expect.size() == 0 && done_slot == accepted.size() && l2_queue.size() == 0 &&
           builds_in_flight() == 0;
  endfunction

  task automatic wait_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (!bench_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not finished after %0d cycles (%0d flits to send, %0d expected at ring out, %0d builds open)",
                       what, limit, ring_tx.size(), ring_expect.size(), accepted.size() - done_slot));
        stop_failed({what, " did not finish"});
      end
    end
  endtask

  task automatic wait_ring_drained(input int limit);
    int waited;
    waited = 0;
    while (ring_tx.size() != 0 || ring_expect.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ring not drained after %0d cycles", limit));
        stop_failed("ring did not drain");
      end
    end
  endtask

  task automatic wait_state(input int build, input int state, input int limit);
    int waited;
    waited = 0;
    while (builds[build].state < state) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("build tag %h did not reach state %0d within %0d cycles", builds[build].tag, state, limit));
        stop_failed("a build stalled");
      end
    end
  endtask

  task automatic wait_queue_space(input int limit);
    int waited;
    waited = 0;
    while (builds_in_flight() > 1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        stop_failed("no queue space for the next build");
      end
    end
  endtask

  // Send an accepted BUILD and wait until its snapshot is taken
  task automatic send_build(input int build, input int limit);
    send_flit(build_flit(build, builds[build].cluster), KIND_ACCEPT, build);
    wait_state(build, STATE_ACCEPTED, limit);
    wait_cycles(RING_LATENCY_BOUND + 3);
  endtask

  // Send a BUILD for this cluster that must pass on unchanged
  int passing_builds[$];

  task automatic send_passing_build(input int count, input logic [7:0] target, input string why);
    int build;
    new_build(count, GEN_NORMAL, target, copy_scene, build);
    builds[build].state = STATE_CREATED;
    builds[build].pass_reason = why;
    send_flit(build_flit(build, target), KIND_PASS, build);
    passing_builds.push_back(build);
    $display("cycle %0d: BUILD tag %h for cluster %0d sent, expected to pass on (%s)", cycle, builds[build].tag, target,
             why);
  endtask

  // Make BUILDs that must pass on, to be sent back to back
  int prepared_builds[$];

  task automatic prepare_passing_builds(input int flits, input logic [7:0] target, input string why);
    int build;
    for (int flit = 0; flit < flits; flit++) begin
      new_build(2, GEN_NORMAL, target, copy_scene, build);
      builds[build].pass_reason = why;
      prepared_builds.push_back(build);

      // Give the simulator a clock edge now and then, as each build is made in zero time
      if (flit % 32 == 31) begin
        @(posedge clk);
      end
    end
  endtask

  // Send the prepared BUILDs back to back
  function automatic void send_prepared_builds();
    foreach (prepared_builds[item]) begin
      send_flit(build_flit(prepared_builds[item], builds[prepared_builds[item]].cluster), KIND_PASS,
                prepared_builds[item]);
      passing_builds.push_back(prepared_builds[item]);
    end
    $display("cycle %0d: %0d BUILDs for cluster %h queued back to back, expected to pass on (%s)", cycle,
             prepared_builds.size(), builds[prepared_builds[0]].cluster, builds[prepared_builds[0]].pass_reason);
    prepared_builds.delete();
  endfunction

  // Count passed BUILDs
  function automatic void check_passing_builds(input string what);
    int passed;
    passed = 0;
    foreach (passing_builds[item]) begin
      if (builds[passing_builds[item]].state == STATE_PASSED) begin
        passed++;
      end
    end
    $display("cycle %0d: %0d of %0d BUILDs passed on %s", cycle, passed, passing_builds.size(), what);
    if (passed != passing_builds.size()) begin
      fail_check($sformatf("%0d of %0d BUILDs that must pass on were taken %s", passing_builds.size() - passed,
                           passing_builds.size(), what));
    end
    passing_builds.delete();
  endfunction

  // Commit a scene once the queue has space, then send a build that uses it
  task automatic run_build(input int count, input int generator, input logic [191:0] scene, output int build);
    wait_queue_space(200000);
    if (scene != copy_scene) begin
      write_scene(scene);
      apb_commit();
    end
    new_build(count, generator, copy_ctrl[15:8], copy_scene, build);
    send_build(build, 200000);
  endtask

  task automatic set_full_rate();
    ring_ready_pattern = random_pattern(100);
    req_ready_pattern = random_pattern(100);
    wr_ready_pattern = random_pattern(100);
    rsp_pattern = random_pattern(100);
    ring_inject_percent = 100;
  endtask

  task automatic start_latency_phase(input bit saturated);
    latency_phase_start = cycle + 1;
    ring_latency_check = 1'b1;
    done_latency_check = 1'b1;
    ring_saturated_check = saturated;
  endtask

  task automatic stop_latency_phase();
    ring_latency_check = 1'b0;
    done_latency_check = 1'b0;
    ring_saturated_check = 1'b0;
  endtask

  // Resets

  task automatic initial_reset();
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    monitor_on = 1'b1;
    #0.05;
    check_core_ports_low("as rst_n falls at the first reset");
    if (apb_ready) begin
      fail("apb_ready high as presetn falls at the first reset");
    end

    // Bypass both synchronizers for a while; the pins alone must keep every port closed
    test_mode = 1'b1;
    repeat (3) @(posedge clk);
    #(0.3 * clk_period_ns);
    check_core_ports_low("with test_mode set while rst_n is low");
    if (apb_ready) begin
      fail("apb_ready high with test_mode set while presetn is low");
    end
    test_mode = 1'b0;
    repeat (3) @(posedge clk);
    #(0.4 * clk_period_ns);
    rst_n = 1'b1;
    repeat (2) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    l2_running = 1'b1;
    repeat (3) @(posedge pclk);
    wait_status_valid();
    last_activity_cycle = cycle;
  endtask

  // Directed arithmetic vectors

  logic [31:0] vector_terms [12];
  logic [31:0] vector_min [3];
  logic [31:0] vector_max [3];

  function automatic void vector_identity(input logic [31:0] diagonal, input logic [31:0] translation);
    for (int term = 0; term < 12; term++) begin
      vector_terms[term] = FP_POS_ZERO;
    end
    for (int row = 0; row < 3; row++) begin
      vector_terms[5 * row] = diagonal;
      vector_terms[4 * row + 3] = translation;
    end
  endfunction

  function automatic void vector_box(input logic [31:0] minimum, input logic [31:0] maximum);
    for (int axis = 0; axis < 3; axis++) begin
      vector_min[axis] = minimum;
      vector_max[axis] = maximum;
    end
  endfunction

  // A rotation by 45 degrees about z with no zero terms
  function automatic void vector_rotation();
    vector_terms = '{F_HALF_SQRT2, fp_negate(F_HALF_SQRT2), 32'h3DCC_CCCD, F_TEN,
                     F_HALF_SQRT2, F_HALF_SQRT2, 32'hBDCC_CCCD, fp_negate(F_FIVE),
                     32'h3E4C_CCCD, 32'hBE4C_CCCD, 32'h3F7A_E148, F_ONE};
  endfunction

  function automatic void vector_push(input logic [7:0] mask);
    directed_records.push_back(record_from_fields(vector_terms, vector_min, vector_max, random_index(), mask, filler_from({random32(), random32()})));
  endfunction

  // A coordinate whose code depends on the rounding of q = d * scale
  function automatic logic [31:0] rounding_sensitive_coordinate(input logic [31:0] scale);
    logic [31:0] target;
    logic [31:0] guess;
    logic [31:0] offset;
    logic [7:0] nearest;
    bit toward_minus;
    for (int attempt = 0; attempt < 64; attempt++) begin
      target = float_from_quarters(2 * random_range(1, 254));
      guess = fp_div_normal(target, scale, MODE_RN);
      toward_minus = chance(50);
      for (int step = -3; step <= 3; step++) begin
        offset = guess + 32'(step);
        nearest = quantize(fp_mul(offset, scale, MODE_RN));
        if (nearest != quantize(fp_mul(offset, scale, toward_minus ? MODE_RD : MODE_RU))) begin
          // Twice d, since centre_half is half the coordinate and origin_half is 0
          return offset + 32'h0080_0000;
        end
      end
    end
    return F_ONE;
  endfunction

  function automatic void vectors_rounding(input int count, input logic [31:0] maximum);
    logic [63:0] setup;
    logic [31:0] scale;
    setup = axis_setup(FP_POS_ZERO, maximum);
    scale = setup[31:0];
    vector_identity(F_ONE, FP_POS_ZERO);
    for (int vector = 0; vector < count; vector++) begin
      for (int axis = 0; axis < 3; axis++) begin
        vector_min[axis] = rounding_sensitive_coordinate(scale);
        vector_max[axis] = vector_min[axis];
      end
      vector_push(8'h01);
    end
  endfunction

  // A pair of magnitudes whose difference leaves the given count of leading zeros in the adder's near path.
  // That path subtracts 2 * larger - smaller for exponents one apart and 2 * (larger - smaller) for equal ones,
  // as a 25-bit value whose leading one must then sit at bit 24 - zeros.
  function automatic logic [63:0] near_pair(input int zeros, input bit adjacent);
    int exponent;
    int magnitude;
    int difference;
    int lowest;
    int larger;
    int smaller;
    exponent = random_range(110, 140);
    if (adjacent) begin
      magnitude = (1 << (24 - zeros)) | (int'(random32() >> 8) & ((1 << (24 - zeros)) - 1));
      // Keep smaller = 2 * larger - magnitude within one binade
      lowest = (magnitude > 32'h80_0000) ? (magnitude - 32'h80_0000 + 1) / 2 : 0;
      larger = 32'h80_0000 + lowest + random_below((magnitude - 1) / 2 - lowest + 1);
      smaller = 2 * larger - magnitude;
      return {1'b0, 8'(exponent), 23'(larger), 1'b0, 8'(exponent - 1), 23'(smaller)};
    end
    difference = (1 << (23 - zeros)) | (int'(random32() >> 8) & ((1 << (23 - zeros)) - 1));
    larger = 32'h80_0000 + difference + random_below(32'h80_0000 - difference);
    smaller = larger - difference;
    return {1'b0, 8'(exponent), 23'(larger), 1'b0, 8'(exponent), 23'(smaller)};
  endfunction

  // Cancel each row's coordinate against its translation, row r with 1 + (vector + 8r) mod 25 leading zeros,
  // where 25 stands for an exact zero, so that consecutive records on consecutive tiles meet every count
  function automatic void vectors_near_shift(input int count);
    logic [63:0] pair;
    int zeros;
    bit adjacent;
    for (int vector = 0; vector < count; vector++) begin
      vector_identity(F_ONE, FP_POS_ZERO);
      for (int row = 0; row < 3; row++) begin
        zeros = 1 + (vector + 8 * row) % 25;
        adjacent = (vector / 300) % 2 == 0 || zeros == 24;
        if (zeros == 25) begin
          pair = {2{random_float(110, 140, 1'b0)}};
        end else begin
          pair = near_pair(zeros, adjacent);
        end

        // Let either operand be the larger, with either sign
        if (chance(50)) begin
          pair = {pair[31:0], pair[63:32]};
        end
        if (chance(50)) begin
          pair = pair ^ {1'b1, 31'd0, 1'b1, 31'd0};
        end
        vector_min[row] = pair[63:32];
        vector_max[row] = pair[63:32];
        vector_terms[4 * row + 3] = fp_negate(pair[31:0]);
      end
      vector_push(8'h01 | 8'(random32()));
    end
  endfunction

  // Check the reference against the specification's own example
  function automatic void check_reference_example();
    logic [63:0] setup;
    logic [7:0] code;
    setup = axis_setup(fp_negate(F_2E38), F_2E38);
    code = axis_code(F_1P5E38, F_1P5E38, setup);
    if (code != 8'd224) begin
      fail($sformatf("reference model gives code %0d for a centroid of 1.5e38 in a scene of -2e38 to 2e38, expected 224",
                     code));
    end
    checked_vectors++;
    $display("reference check: centroid 1.5e38 in a scene of -2e38 to 2e38 gives code %0d", code);
  endfunction

  // Scene of plus and minus 2e38 with overflowing products and sums
  function automatic void vectors_wide_scene();
    vector_identity(F_ONE, FP_POS_ZERO);
    vector_box(F_1P5E38, F_1P5E38);
    vector_push(8'hFF);
    vector_box(F_2E38, F_2P2E38);
    vector_push(8'h01);
    vector_box(fp_negate(F_2P2E38), fp_negate(F_2E38));
    vector_push(8'h02);
    vector_box(fp_negate(F_3P4E38), F_3P4E38);
    vector_push(8'h04);
    vector_box(F_2E38, F_2E38);
    vector_push(8'h08);
    vector_box(fp_negate(F_2E38), fp_negate(F_2E38));
    vector_push(8'h10);
    vector_box(FP_POS_ZERO, FP_POS_ZERO);
    vector_push(8'h20);
    vector_box(FP_POS_MAX, FP_POS_MAX);
    vector_push(8'h40);
    vector_identity(F_TWO, FP_POS_ZERO);
    vector_box(F_1E38, F_2E38);
    vector_push(8'h80);
    vector_identity(F_MINUS_TWO, FP_POS_ZERO);
    vector_push(8'h81);
    vector_identity(F_ONE, F_3E38);
    vector_box(F_1E38, F_1E38);
    vector_push(8'h82);
    vector_identity(F_1E30, fp_negate(F_3E38));
    vector_box(fp_negate(F_1E30), F_1E30);
    vector_push(8'h83);
    vector_rotation();
    vector_box(fp_negate(F_1E38), F_1P5E38);
    vector_push(8'h84);
    vector_box(F_1P5E38, F_2E38);
    vector_push(8'h85);
  endfunction

  // Degenerate, infinite, NaN and tiny scene ranges share these records
  function automatic void vectors_plain(input int count);
    for (int vector = 0; vector < count; vector++) begin
      directed_records.push_back(make_record(GEN_NORMAL, random_index()));
    end
    vector_identity(F_ONE, FP_POS_ZERO);
    vector_box(FP_POS_ZERO, FP_POS_ZERO);
    vector_push(8'h01);
    vector_box(F_2E_38, F_1E_37);
    vector_push(8'h01);
    vector_box(fp_negate(F_1E_37), fp_negate(F_2E_38));
    vector_push(8'h01);
    vector_box(F_FIVE, F_FIVE);
    vector_push(8'h01);
    vector_box(FP_NEG_INF, FP_POS_INF);
    vector_push(8'h01);
    vector_box(FP_NEG_INF, F_FIVE);
    vector_push(8'h01);
    vector_box(F_FIVE, FP_POS_INF);
    vector_push(8'h01);
  endfunction

  // Subnormal inputs, tiny results and signed zeros
  function automatic void vectors_tiny();
    vector_identity(32'h0040_0000, FP_POS_ZERO);
    vector_box(F_ONE, F_TWO);
    vector_push(8'h01);
    vector_identity(32'h8000_0001, 32'h0000_0003);
    vector_box(fp_negate(F_TWO), F_TWO);
    vector_push(8'h01);
    vector_identity(F_ONE, FP_POS_ZERO);
    vector_box(32'h8000_0005, 32'h0000_0007);
    vector_push(8'h01);
    vector_identity(F_1E_20, FP_POS_ZERO);
    vector_box(F_1E_20, F_2E_20);
    vector_push(8'h01);
    vector_identity(fp_negate(F_1E_20), FP_POS_ZERO);
    vector_push(8'h01);
    vector_identity(F_ONE, F_MINUS_1P2E_38);
    vector_box(F_1P5E_38, F_1P5E_38);
    vector_push(8'h01);
    vector_identity(F_ONE, fp_negate(F_THREE));
    vector_box(F_THREE, F_FIVE);
    vector_push(8'h01);
    vector_identity(F_ONE, F_THREE);
    vector_box(fp_negate(F_FIVE), fp_negate(F_THREE));
    vector_push(8'h01);
    vector_identity(FP_NEG_ZERO, FP_NEG_ZERO);
    for (int term = 0; term < 12; term++) begin
      vector_terms[term] = FP_NEG_ZERO;
    end
    vector_box(F_ONE, F_TWO);
    vector_push(8'h01);
    vector_identity(F_ONE, FP_NEG_ZERO);
    vector_box(F_2POW_M125, F_2POW_M124);
    vector_push(8'h01);
    vector_box(fp_negate(F_2POW_M124), F_2POW_M125);
    vector_push(8'h01);
    vector_identity(F_MINUS_ONE, FP_POS_ZERO);
    vector_box(FP_NEG_ZERO, FP_POS_ZERO);
    vector_push(8'h01);
    vector_rotation();
    vector_box(32'h0000_0001, 32'h807F_FFFF);
    vector_push(8'h01);
  endfunction

  // NaNs, infinities, empty boxes and masks
  function automatic void vectors_special();
    vector_identity(F_ONE, FP_POS_ZERO);
    vector_box(F_ONE, F_TWO);
    vector_terms[0] = FP_QNAN;
    vector_push(8'h01);
    vector_identity(F_ONE, FP_POS_ZERO);
    vector_terms[5] = 32'hFFC0_0001;
    vector_push(8'h01);
    vector_identity(F_ONE, FP_POS_ZERO);
    vector_min[2] = 32'h7F80_0001;
    vector_push(8'h01);
    vector_identity(F_ONE, FP_POS_ZERO);
    vector_terms[10] = 32'h7FFF_FFFF;
    vector_box(F_ONE, F_TWO);
    vector_push(8'h01);
    vector_identity(F_ONE, FP_POS_ZERO);
    vector_terms[5] = FP_POS_INF;
    vector_box(FP_POS_ZERO, F_TWO);
    vector_push(8'h01);
    vector_identity(F_ONE, FP_POS_ZERO);
    vector_terms[0] = FP_POS_INF;
    vector_terms[1] = FP_NEG_INF;
    vector_box(F_ONE, F_TWO);
    vector_push(8'h01);
    vector_identity(F_ONE, FP_POS_INF);
    vector_terms[7] = FP_NEG_INF;
    vector_push(8'h01);
    vector_identity(F_ONE, FP_POS_ZERO);
    vector_box(F_ONE, F_TWO);
    vector_push(8'h00);
    vector_push(8'h80);
    vector_rotation();
    vector_box(FP_POS_INF, FP_NEG_INF);
    vector_push(8'hFF);
    vector_identity(F_ONE, FP_POS_ZERO);
    vector_box(FP_POS_INF, FP_POS_INF);
    vector_push(8'h01);
    vector_box(FP_NEG_INF, FP_NEG_INF);
    vector_push(8'h01);
    vector_box(FP_NEG_INF, F_FIVE);
    vector_push(8'h01);
    vector_box(F_FIVE, FP_POS_INF);
    vector_push(8'h01);
    vector_box(FP_NEG_INF, FP_POS_INF);
    vector_push(8'h01);
    vector_identity(FP_POS_INF, FP_POS_ZERO);
    vector_box(F_ONE, F_TWO);
    vector_push(8'h01);
    vector_identity(FP_NEG_INF, FP_POS_ZERO);
    vector_push(8'h01);
    vector_rotation();
    vector_box(fp_negate(F_FIVE), F_FIVE);
    directed_records.push_back(record_from_fields(vector_terms, vector_min, vector_max, 24'd0, 8'h01, filler_from({random32(), random32()})));
    directed_records.push_back(record_from_fields(vector_terms, vector_min, vector_max, 24'hFF_FFFE, 8'h01, filler_from({random32(), random32()})));
    directed_records.push_back(record_from_fields(vector_terms, vector_min, vector_max, 24'h00_0000, 8'h01, filler_from({random32(), random32()})) |
                               ({1024{1'b1}} << 608));
  endfunction

  // Tests

  task automatic test_workload();
    int build;
    longint sustained;
    watchdog_cycles = 60000;
    set_full_rate();
    // One record a cycle at the longest latency
    l2_latency_min = 100;
    l2_latency_max = 100;
    configure(1'b1, 8'd3, scene_of(32'hC580_0000, F_4096));

    // Prepare every expectation before the build starts
    new_build(20000, GEN_NORMAL, copy_ctrl[15:8], copy_scene, build);
    $display("workload: 20000 records and their leaves prepared");
    send_foreign(8);
    wait_ring_drained(1000);

    // Run the build with light ring traffic
    start_latency_phase(1'b0);
    ring_background_percent = 5;
    send_build(build, 1000);
    wait_state(build, STATE_WRITTEN, 40000);
    ring_background_percent = 0;
    wait_idle(2000, "workload");
    stop_latency_phase();

    // Count from the first leaf to the last, both included
    sustained = builds[build].last_leaf_cycle - builds[build].first_leaf_cycle + 1;
    $display("workload: first leaf at cycle %0d, last leaf at cycle %0d", builds[build].first_leaf_cycle,
             builds[build].last_leaf_cycle);
    $display("FIGURE sustained_instances %0d", builds[build].count);
    $display("FIGURE sustained_cycles %0d", sustained);
  endtask

  task automatic test_gaps();
    int build;
    logic [191:0] scene;
    watchdog_cycles = 60000;
    ring_ready_pattern = random_pattern(60);
    req_ready_pattern = random_pattern(75);
    wr_ready_pattern = random_pattern(65);
    rsp_pattern = random_pattern(65);
    ring_inject_percent = 70;
    ring_background_percent = 40;
    l2_latency_min = 1;
    l2_latency_max = 100;
    configure(1'b1, 8'd5, scene_of(32'hC500_0000, 32'h4500_0000));

    // Run back-to-back builds, each with a scene of its own
    for (int round = 0; round < 4; round++) begin
      scene = {random_float(136, 140, 1'b0), random_float(136, 140, 1'b0), random_float(136, 140, 1'b0),
               random_float(136, 140, 1'b0) ^ 32'h8000_0000, random_float(130, 140, 1'b1),
               random_float(136, 140, 1'b0) ^ 32'h8000_0000};
      run_build(random_range(450, 650), (round == 3) ? GEN_FUZZ : GEN_NORMAL, scene, build);
    end
    wait_idle(60000, "gaps");
    ring_background_percent = 0;
    wait_idle(2000, "gaps ring");
  endtask

  task automatic test_stalls();
    int build;
    watchdog_cycles = 60000;
    ring_ready_pattern = random_pattern(70);
    req_ready_pattern = random_pattern(85);
    wr_ready_pattern = periodic_pattern(1400, 900);
    rsp_pattern = periodic_pattern(37, 11);
    ring_inject_percent = 80;
    ring_background_percent = 30;
    l2_latency_min = 10;
    l2_latency_max = 100;
    configure(1'b1, 8'd6, scene_of(32'hC580_0000, F_4096));

    // Fill the result and staging buffers behind long write stalls
    run_build(1100, GEN_NORMAL, copy_scene, build);
    run_build(700, GEN_FUZZ, scene_of(32'hC400_0000, F_512), build);
    wait_state(build, STATE_WRITTEN, 60000);
    // Switch to short random stalls
    wr_ready_pattern = random_pattern(45);
    rsp_pattern = random_pattern(55);
    run_build(900, GEN_NORMAL, scene_of(32'hC580_0000, F_4096), build);
    wait_idle(60000, "stalls");
    ring_background_percent = 0;
    wait_idle(2000, "stalls ring");
  endtask

  // Codes whose bin is the given key
  function automatic logic [23:0] codes_in_bin(input logic [7:0] bin);
    logic [7:0] x;
    logic [7:0] y;
    logic [7:0] z;
    x = {bin[7], bin[4], bin[1], 5'(random32())};
    y = {bin[6], bin[3], bin[0], 5'(random32())};
    z = {bin[5], bin[2], 6'(random32())};
    return {z, y, x};
  endfunction

  task automatic test_onebin();
    int build;
    logic [7:0] bin_keys [4];
    watchdog_cycles = 40000;
    set_full_rate();
    l2_latency_min = 1;
    l2_latency_max = 20;
    ring_background_percent = 10;
    index_sequential = 1'b1;
    configure(1'b1, 8'd5, scene_of(FP_POS_ZERO, F_256));

    // One bin at full rate
    for (int point = 0; point < 300; point++) begin
      point_codes.push_back(codes_in_bin(8'd77));
    end
    run_build(300, GEN_POINT, copy_scene, build);

    // Neighbouring bin_keys in both bin memories
    bin_keys = '{8'd77, 8'd76, 8'd93, 8'd200};
    for (int point = 0; point < 400; point++) begin
      point_codes.push_back(codes_in_bin(bin_keys[(point % 7 < 3) ? 0 : random_below(4)]));
    end
    run_build(400, GEN_POINT, copy_scene, build);
    wait_state(build, STATE_WRITTEN, 20000);

    // One bin while the write port stalls
    wr_ready_pattern = random_pattern(50);
    rsp_pattern = random_pattern(70);
    for (int point = 0; point < 400; point++) begin
      point_codes.push_back(codes_in_bin(8'd200));
    end
    run_build(400, GEN_POINT, copy_scene, build);

    // Few bin_keys with single-cycle stalls
    wr_ready_pattern = periodic_pattern(3, 1);
    for (int point = 0; point < 400; point++) begin
      point_codes.push_back(codes_in_bin(bin_keys[random_below(3)]));
    end
    run_build(400, GEN_POINT, copy_scene, build);
    wait_idle(30000, "onebin");
    ring_background_percent = 0;
    wait_idle(2000, "onebin ring");
  endtask

  task automatic test_clash();
    int build;
    int phase;
    pattern_t rsp_list [8];
    pattern_t wr_list [8];
    watchdog_cycles = 60000;
    set_full_rate();
    l2_latency_min = 1;
    l2_latency_max = 40;
    ring_background_percent = 20;
    rsp_list = '{periodic_pattern(2, 1), periodic_pattern(3, 1), periodic_pattern(5, 2), random_pattern(100),
                 periodic_pattern(7, 3), random_pattern(50), periodic_pattern(4, 1), random_pattern(100)};
    wr_list = '{random_pattern(100), periodic_pattern(2, 1), periodic_pattern(3, 1), periodic_pattern(1300, 900),
                periodic_pattern(5, 2), random_pattern(50), periodic_pattern(4, 3), random_pattern(100)};
    configure(1'b1, 8'd9, scene_of(32'hC400_0000, F_512));
    run_build(2500, GEN_NORMAL, copy_scene, build);
    run_build(1500, GEN_NORMAL, copy_scene, build);

    // Step through stall patterns of both buffers
    phase = 0;
    while (builds[build].state < STATE_WRITTEN) begin
      rsp_pattern = rsp_list[phase % 8];
      wr_ready_pattern = wr_list[phase % 8];
      $display("cycle %0d: clash phase %0d", cycle, phase);
      wait_cycles((phase % 8 == 3) ? 1400 : 300);
      phase++;
      if (phase > 60) begin
        break;
      end
    end
    set_full_rate();
    ring_background_percent = 0;
    wait_idle(20000, "clash");
  endtask

  task automatic test_arith();
    int build;
    logic [191:0] scene;
    watchdog_cycles = 60000;
    ring_ready_pattern = random_pattern(75);
    req_ready_pattern = random_pattern(90);
    wr_ready_pattern = random_pattern(80);
    rsp_pattern = random_pattern(85);
    ring_background_percent = 15;
    l2_latency_min = 5;
    l2_latency_max = 60;
    check_reference_example();
    configure(1'b1, 8'd5, scene_of(fp_negate(F_2E38), F_2E38));

    // Wide scene with overflow
    vectors_wide_scene();
    run_build(directed_records.size(), GEN_DIRECTED, copy_scene, build);

    // Degenerate scene bounds: min equal to max, min above max, NaN
    vectors_plain(40);
    run_build(directed_records.size(), GEN_DIRECTED, {F_ONE, fp_negate(F_TEN), F_FIVE, 32'h7FC0_0001, F_TEN, F_FIVE}, build);

    // Infinite bounds, a range whose scale overflows and one whose halves flush to zero
    vectors_plain(40);
    run_build(directed_records.size(), GEN_DIRECTED, {F_2E_38, F_1E_37, FP_POS_INF, FP_NEG_ZERO, FP_POS_ZERO, FP_NEG_INF},
              build);

    // Half ranges at the foot of the normal range, both from cancellation: x's is 2^-127 before
    // rounding, so tiny and a scale of +0, and y's is 2^-126, the least normal number, whose
    // scale overflows to +infinity
    vectors_plain(40);
    run_build(directed_records.size(), GEN_DIRECTED,
              {F_ONE, F_1P5_2POW_M124, F_1P5_2POW_M125, F_MINUS_ONE, F_2POW_M124, F_2POW_M125}, build);

    // Subnormals and tiny results
    vectors_tiny();
    run_build(directed_records.size(), GEN_DIRECTED, scene_of(F_MINUS_ONE, F_ONE), build);

    // NaNs, infinities, empty boxes and zero masks
    vectors_special();
    run_build(directed_records.size(), GEN_DIRECTED, scene_of(fp_negate(F_TEN), F_TEN), build);

    // Codes decided by the rounding of q, with a scale of 128 / 1.5
    vectors_rounding(300, F_THREE);
    run_build(directed_records.size(), GEN_DIRECTED, scene_of(FP_POS_ZERO, F_THREE), build);

    // Near cancellation in the world box sums
    run_build(1200, GEN_CANCEL, scene_of(32'hC580_0000, F_4096), build);

    // Every near-path shift on every lane of every tile, at one record a cycle
    req_ready_pattern = random_pattern(100);
    wr_ready_pattern = random_pattern(100);
    rsp_pattern = random_pattern(100);
    l2_latency_min = 30;
    l2_latency_max = 30;
    vectors_near_shift(900);
    run_build(directed_records.size(), GEN_DIRECTED, scene_of(F_MINUS_ONE, F_ONE), build);
    wait_state(build, STATE_WRITTEN, 20000);
    req_ready_pattern = random_pattern(90);
    wr_ready_pattern = random_pattern(80);
    rsp_pattern = random_pattern(85);
    l2_latency_min = 5;
    l2_latency_max = 60;

    // Empty build and single instance
    run_build(0, GEN_NORMAL, scene_of(fp_negate(F_100), F_100), build);
    run_build(1, GEN_NORMAL, scene_of(fp_negate(F_200), F_300), build);

    // Special-heavy random values under random scenes
    for (int round = 0; round < 3; round++) begin
      for (int word = 0; word < 6; word++) begin
        scene[32 * word +: 32] = chance(20) ? fuzz_float() : random_float(120, 150, 1'b1);
      end
      run_build(500, GEN_FUZZ, scene, build);
    end
    wait_idle(40000, "arith");
    ring_background_percent = 0;
    wait_idle(2000, "arith ring");
  endtask

  // Saturated traffic while COMMITs change the copy

  // Keep every id below 16, which foreign flits never carry
  localparam logic [7:0] OTHER_CLUSTER = 8'd12;
  localparam int QUEUE_DRAIN_LIMIT = 2000;

  bit copy_traffic_on = 1'b0;
  bit copy_commit_open = 1'b0;
  int copy_traffic_slot = 0;
  logic [7:0] copy_old_cluster = '0;
  logic [7:0] copy_new_cluster = '0;

  // Mix BUILDs for the old, the new and another id into foreign flits, crowding them while a COMMIT runs
  task automatic send_copy_traffic();
    int build;
    int pick;
    logic [7:0] target;
    copy_traffic_slot++;
    pick = random_below(100);

    // Give every other slot of a COMMIT to the old id, so that each two neighbouring slots carry one
    if (copy_commit_open && copy_traffic_slot % 2 == 0) begin
      target = copy_old_cluster;
    end else if (pick < (copy_commit_open ? 25 : 8)) begin
      target = copy_old_cluster;
    end else if (pick < (copy_commit_open ? 60 : 16)) begin
      target = copy_new_cluster;
    end else if (pick < (copy_commit_open ? 70 : 19)) begin
      target = OTHER_CLUSTER;
    end else begin
      send_flit(foreign_flit(), KIND_PASS, -1);
      return;
    end
    new_build(0, GEN_NORMAL, target, copy_scene, build);
    send_flit(build_flit(build, target), KIND_JUDGED, build);
  endtask

  // Keep a flit ready for every cycle
  always @(posedge clk) begin
    if (copy_traffic_on) begin
      while (ring_tx.size() < 3) begin
        send_copy_traffic();
      end
    end
  end

  // Commit an enable and id under the traffic, noting the cycles in which the COMMIT runs
  task automatic commit_under_traffic(input bit enable, input logic [7:0] cluster);
    copy_change_t change;
    int waited;

    // Empty the queue before enabling, so that a BUILD for the old id finds room
    waited = 0;
    while (enable && !copy_ctrl[0] && done_slot < accepted.size()) begin
      @(posedge clk);
      waited++;
      if (waited > QUEUE_DRAIN_LIMIT) begin
        stop_failed("builds did not finish before an enabling COMMIT");
      end
    end

    // Write the new set
    copy_old_cluster = copy_ctrl[15:8];
    copy_new_cluster = cluster;
    apb_write_check(ADDR_CTRL, {16'(random32()), cluster, 7'(random32()), enable}, 1'b0, "CTRL");
    change.old_ctrl = copy_ctrl;
    change.new_ctrl = working_ctrl;
    change.setup_cycle = OPEN_END;
    change.ready_cycle = OPEN_END;
    change.old_latest = -1;
    change.new_earliest = OPEN_END;

    // Open the change at the setup cycle and close it once apb_ready shows that the core has the set
    copy_commit_open = 1'b1;
    fork
      apb_commit();
      begin
        wait (apb_sel);
        change.setup_cycle = cycle;
        copy_changes.push_back(change);
      end
    join
    copy_changes[copy_changes.size() - 1].ready_cycle = cycle;
    copy_commit_open = 1'b0;
    $display("cycle %0d: COMMIT of cluster %h, enable %0d under saturated traffic, set up at cycle %0d", cycle, cluster,
             enable, copy_changes[copy_changes.size() - 1].setup_cycle);
    wait_cycles(random_range(30, 60));
  endtask

  // Change the copy several times under saturated traffic, judging every BUILD against the copy of its cycle
  task automatic check_copy_changes();
    logic [8:0] settings [7];
    longint first_edge;
    longint last_edge;
    settings = '{{1'b1, 8'd6}, {1'b0, 8'd9}, {1'b1, 8'd10}, {1'b0, 8'd10}, {1'b1, 8'd10}, {1'b0, 8'd3}, {1'b1, 8'd5}};
    $display("cycle %0d: ring phase saturated while COMMITs change the copy's enable and cluster id", cycle);
    ring_ready_pattern = random_pattern(100);
    wr_ready_pattern = random_pattern(100);
    wait_idle(2000, "ring before the copy changes");

    // Start from an empty queue and the copy that the model holds
    copy_base_ctrl = copy_ctrl;
    copy_changes.delete();
    judged_taken.delete();
    copy_old_cluster = copy_ctrl[15:8];
    copy_new_cluster = settings[0][7:0];
    start_latency_phase(1'b1);
    copy_traffic_on = 1'b1;
    wait_cycles(40);
    foreach (settings[step]) begin
      commit_under_traffic(settings[step][8], settings[step][7:0]);
    end
    copy_traffic_on = 1'b0;
    wait_idle(3000, "ring after the copy changes");
    stop_latency_phase();

    // Print where each change fell
    foreach (copy_changes[change]) begin
      first_edge = copy_changes[change].setup_cycle;
      if (copy_changes[change].old_latest + 1 > first_edge) begin
        first_edge = copy_changes[change].old_latest + 1;
      end
      last_edge = copy_changes[change].ready_cycle;
      if (copy_changes[change].new_earliest < last_edge) begin
        last_edge = copy_changes[change].new_earliest;
      end
      $display("ring: copy of %s took its set at an edge from %0d to %0d (COMMIT from cycle %0d to %0d)",
               copy_text(copy_changes[change].new_ctrl, copy_changes[change].new_ctrl), first_edge, last_edge,
               copy_changes[change].setup_cycle, copy_changes[change].ready_cycle);
    end
    $display("ring: %0d BUILDs judged against the copy of their cycle, %0d taken, %0d passed on, %0d of them placing a change",
             judged_builds, judged_taken.size(), judged_passed, judged_placing);
    if (judged_taken.size() < 4 || judged_passed < 50 || judged_placing == 0) begin
      fail_check("the copy changes judged too few BUILDs");
    end
  endtask

  // BUILDs for this cluster that wait behind flits held by a stalled east neighbour

  // Each round offers the stage's six flits and three more, an odd count, so
  // that the west buffer's write entry alternates from one round to the next
  localparam int WAITING_ROUND_FLITS = LOST_FLIT_BOUND + 3;

  task automatic check_waiting_builds();
    int first;
    int second;
    int third;
    int stall;
    int offered;
    int taken;
    $display("cycle %0d: ring phase with BUILDs for this cluster waiting behind stalled flits", cycle);
    ring_ready_pattern = random_pattern(100);
    wr_ready_pattern = random_pattern(100);
    ring_inject_percent = 100;
    wait_idle(2000, "ring before the waiting BUILDs");
    offered = 0;
    taken = 0;

    // Move the BUILD pair one place back each round, through every buffer position to the input pin
    for (int ahead = 0; ahead <= LOST_FLIT_BOUND; ahead++) begin
      // Make two BUILDs that find room and a third that finds the queue full
      new_build(random_range(0, 2), GEN_NORMAL, copy_ctrl[15:8], copy_scene, first);
      new_build(random_range(0, 2), GEN_NORMAL, copy_ctrl[15:8], copy_scene, second);
      new_build(1, GEN_NORMAL, copy_ctrl[15:8], copy_scene, third);
      builds[third].pass_reason = "queue full behind two waiting BUILDs";
      stall = random_range(10, 16);
      accept_note[first] = $sformatf("%0d flits ahead, ring_out_ready low %0d cycles", ahead, stall);
      accept_note[second] = $sformatf("%0d flits ahead, ring_out_ready low %0d cycles", ahead + 1, stall);

      // Queue the round while the east neighbour stalls
      ring_ready_pattern = random_pattern(0);
      send_foreign(ahead);
      send_flit(build_flit(first, copy_ctrl[15:8]), KIND_ACCEPT, first);
      send_flit(build_flit(second, copy_ctrl[15:8]), KIND_ACCEPT, second);
      send_flit(build_flit(third, copy_ctrl[15:8]), KIND_PASS, third);
      send_foreign(WAITING_ROUND_FLITS - ahead - 3);
      wait_cycles(stall);

      // Release the stall and let both builds finish
      ring_ready_pattern = random_pattern(100);
      wait_idle(3000, "BUILDs waiting behind stalled flits");
      offered += 2;
      taken += int'(builds[first].state == STATE_DONE) + int'(builds[second].state == STATE_DONE);
      $display("cycle %0d: BUILDs with %0d and %0d flits ahead after %0d stalled cycles, %0d taken", cycle, ahead,
               ahead + 1, stall, int'(builds[first].state == STATE_DONE) + int'(builds[second].state == STATE_DONE));
    end
    $display("ring: %0d of %0d BUILDs that waited behind stalled flits were taken", taken, offered);
  endtask

  task automatic test_ring();
    int first;
    int second;
    int third;
    int fourth;
    watchdog_cycles = 40000;
    set_full_rate();
    l2_latency_min = 1;
    l2_latency_max = 30;
    configure(1'b1, 8'd5, scene_of(32'hC580_0000, F_4096));

    // Random stalls on both sides
    $display("cycle %0d: ring phase with random injection and ring_out_ready", cycle);
    ring_ready_pattern = random_pattern(50);
    ring_inject_percent = 60;
    send_foreign(400);
    wait_ring_drained(5000);

    // Saturated with ring_out_ready high
    $display("cycle %0d: ring phase saturated with ring_out_ready high", cycle);
    ring_ready_pattern = random_pattern(100);
    ring_inject_percent = 100;
    start_latency_phase(1'b1);
    send_foreign(400);
    wait_ring_drained(2000);
    stop_latency_phase();

    // Saturated with random and periodic ring_out_ready
    $display("cycle %0d: ring phase saturated with stalls", cycle);
    ring_ready_pattern = random_pattern(50);
    send_foreign(400);
    wait_ring_drained(5000);
    ring_ready_pattern = periodic_pattern(4, 1);
    send_foreign(300);
    wait_ring_drained(5000);
    ring_ready_pattern = periodic_pattern(7, 5);
    send_foreign(300);
    wait_ring_drained(5000);
    ring_ready_pattern = periodic_pattern(2, 1);
    send_foreign(300);
    wait_ring_drained(5000);

    // DONE insertion into saturated traffic, and a BUILD that finds the queue full
    $display("cycle %0d: ring phase with builds in saturated traffic", cycle);
    ring_ready_pattern = random_pattern(100);
    wait_ring_drained(100);
    start_latency_phase(1'b1);
    ring_background_percent = 100;
    wr_ready_pattern = random_pattern(0);
    new_build(150, GEN_NORMAL, copy_ctrl[15:8], copy_scene, first);
    send_build(first, 1000);
    new_build(120, GEN_NORMAL, copy_ctrl[15:8], copy_scene, second);
    send_build(second, 1000);
    wait_cycles(200);
    send_passing_build(10, copy_ctrl[15:8], "queue full");
    wait_cycles(40);
    wr_ready_pattern = random_pattern(100);
    wait_state(second, STATE_DONE, 5000);
    new_build(200, GEN_NORMAL, copy_ctrl[15:8], copy_scene, first);
    send_build(first, 1000);
    wait_state(first, STATE_DONE, 5000);
    ring_background_percent = 0;
    wait_idle(2000, "ring builds");
    stop_latency_phase();

    // A disabled block passes BUILDs on
    $display("cycle %0d: ring phase with the block disabled", cycle);
    apb_write_check(ADDR_CTRL, {16'd0, copy_ctrl[15:8], 8'd0}, 1'b0, "CTRL disable");
    apb_commit();
    send_passing_build(10, copy_ctrl[15:8], "block disabled");
    send_foreign(20);
    wait_ring_drained(2000);
    apb_write_check(ADDR_CTRL, {16'd0, copy_ctrl[15:8], 8'd1}, 1'b0, "CTRL enable");
    apb_commit();

    // DONE insertion with random ring_out_ready and saturated input
    $display("cycle %0d: ring phase with builds and ring stalls", cycle);
    ring_ready_pattern = random_pattern(60);
    ring_background_percent = 100;
    wr_ready_pattern = random_pattern(70);
    run_build(300, GEN_NORMAL, copy_scene, first);
    run_build(300, GEN_NORMAL, copy_scene, second);
    wait_state(second, STATE_DONE, 20000);
    ring_background_percent = 0;
    wait_idle(5000, "ring stalls");

    // DONE on an idle ring
    ring_ready_pattern = random_pattern(100);
    start_latency_phase(1'b0);
    run_build(50, GEN_NORMAL, copy_scene, first);
    wait_idle(5000, "ring idle");
    stop_latency_phase();

    // Two DONE flits wait while the east neighbour stalls
    $display("cycle %0d: ring phase with two DONE flits held back", cycle);
    ring_ready_pattern = random_pattern(0);
    run_build(40, GEN_NORMAL, copy_scene, first);
    run_build(0, GEN_NORMAL, copy_scene, second);
    wait_state(second, STATE_WRITTEN, 5000);
    wait_cycles(30);
    if (builds[first].state != STATE_WRITTEN) begin
      fail("a DONE flit left the ring while ring_out_ready was low");
    end

    // Two more builds finish while their DONE flits fill the centre and east entries
    $display("cycle %0d: ring phase with a build finishing behind a held DONE flit", cycle);
    new_build(30, GEN_NORMAL, copy_ctrl[15:8], copy_scene, third);
    send_build(third, 1000);
    new_build(25, GEN_NORMAL, copy_ctrl[15:8], copy_scene, fourth);
    send_build(fourth, 1000);
    wait_state(fourth, STATE_WRITTEN, 5000);
    wait_cycles(30);
    if (builds[first].state != STATE_WRITTEN || builds[third].state != STATE_WRITTEN) begin
      fail("a DONE flit left the ring while ring_out_ready was low");
    end
    ring_ready_pattern = random_pattern(100);
    wait_idle(2000, "held DONE flits");

    // A build finishes while the previous DONE flit waits behind a full ring stage
    $display("cycle %0d: ring phase with a build finishing behind a DONE flit that the full stage holds back", cycle);
    ring_ready_pattern = random_pattern(0);
    new_build(20, GEN_NORMAL, copy_ctrl[15:8], copy_scene, first);
    send_build(first, 1000);
    new_build(15, GEN_NORMAL, copy_ctrl[15:8], copy_scene, second);
    send_build(second, 1000);
    send_foreign(LOST_FLIT_BOUND);
    wait_state(second, STATE_WRITTEN, 5000);
    wait_cycles(30);
    if (builds[first].state != STATE_WRITTEN || builds[second].state != STATE_WRITTEN) begin
      fail("a DONE flit left the ring while ring_out_ready was low");
    end
    ring_ready_pattern = random_pattern(100);
    wait_idle(2000, "DONE flits behind a full ring stage");

    // Offer BUILDs that wait in every buffer position
    check_waiting_builds();

    // Change the configuration copy under saturated traffic
    check_copy_changes();
    $display("ring: longest west-to-east latency %0d cycles, longest DONE wait %0d cycles, %0d saturated stalls",
             max_ring_latency, max_done_latency, saturated_low_cycles);
  endtask

  // Enable a new id under BUILDs for the old
  task automatic check_commit_enables_cluster();
    $display("cycle %0d: COMMIT that enables cluster e0 while BUILDs for the disabled cluster d0 arrive", cycle);
    configure(1'b0, 8'hD0, scene_of(fp_negate(F_100), F_100));
    apb_write_check(ADDR_CTRL, {16'd0, 8'hE0, 8'h01}, 1'b0, "CTRL");
    write_scene(scene_of(fp_negate(F_200), F_300));
    passing_builds.delete();

    // Cover the whole COMMIT
    prepare_passing_builds(100, 8'hD0, "cluster d0 is disabled, then replaced by cluster e0");
    send_prepared_builds();
    apb_commit();
    $display("cycle %0d: COMMIT of cluster e0 done with %0d BUILDs for d0 still to enter", cycle, ring_tx.size());
    wait_ring_drained(2000);
    check_passing_builds("across the COMMIT that replaced cluster d0 with e0");
    wait_idle(5000, "BUILDs across the COMMIT");
  endtask

  // Meet each change of id with one BUILD for the old id, which must pass on or use the old bounds
  task automatic check_commit_around_build();
    logic [7:0] old_cluster;
    logic [191:0] old_scene;
    int build;
    int taken_builds[$];
    int taken_offsets[$];
    $display("cycle %0d: COMMITs that change the cluster id, each met by one BUILD for the old id", cycle);
    configure(1'b1, 8'hAA, scene_of(FP_POS_ZERO, F_256));

    // Move the BUILD earlier until two are taken
    for (int offset = 20; offset >= 4 && taken_builds.size() < 2; offset--) begin
      wait_queue_space(5000);
      old_cluster = copy_ctrl[15:8];
      old_scene = copy_scene;
      for (int point = 0; point < 4; point++) begin
        point_codes.push_back(24'(random32()));
      end
      new_build(4, GEN_POINT, old_cluster, old_scene, build);

      // Swap id and x minimum
      apb_write_check(ADDR_CTRL, {16'd0, old_cluster ^ 8'h01, 8'h01}, 1'b0, "CTRL");
      apb_write_check(ADDR_SCENE, (old_scene[31:0] == FP_POS_ZERO) ? fp_negate(F_256) : FP_POS_ZERO, 1'b0,
                      "SCENE_MIN_X");

      // Offer the BUILD after the setup edge
      fork
        apb_commit();
        begin
          wait (apb_sel && !apb_enable);
          @(posedge pclk);
          repeat (offset - 1) @(posedge clk);
          send_flit(build_flit(build, old_cluster), KIND_EITHER, build);
        end
      join
      wait_ring_drained(1000);
      if (builds[build].state == STATE_PASSED) begin
        $display("cycle %0d: BUILD for cluster %h offered %0d cycles after the COMMIT's setup edge passed on", cycle,
                 old_cluster, offset);
      end else begin
        taken_builds.push_back(build);
        taken_offsets.push_back(offset);
        $display("cycle %0d: BUILD for cluster %h offered %0d cycles after the COMMIT's setup edge was taken", cycle,
                 old_cluster, offset);
      end
    end
    wait_idle(5000, "builds around the COMMITs");

    // Check the bounds of every taken BUILD
    foreach (taken_builds[item]) begin
      build = taken_builds[item];
      if (builds[build].wrong_records > 0) begin
        fail_check($sformatf("BUILD for cluster %h offered %0d cycles after the COMMIT's setup edge was taken, but %0d of its records differ from those of the old bounds",
                             builds[build].cluster, taken_offsets[item], builds[build].wrong_records));
      end else begin
        $display("cycle %0d: BUILD for cluster %h offered %0d cycles after the COMMIT's setup edge wrote the records of the old bounds",
                 cycle, builds[build].cluster, taken_offsets[item]);
      end
    end
    if (taken_builds.size() < 2) begin
      fail_check("no two BUILDs for the old id were taken, so the sweep never met the change of id");
    end
  endtask

  task automatic test_apb();
    int first;
    int second;
    int third;
    logic [31:0] value;
    logic [191:0] first_scene;
    logic [191:0] second_scene;
    watchdog_cycles = 60000;
    set_full_rate();
    l2_latency_min = 1;
    l2_latency_max = 50;

    // Reset values
    apb_read_check(ADDR_ID, ID_VALUE, 1'b0, "ID");
    apb_read_check(ADDR_CTRL, 32'd0, 1'b0, "CTRL after reset");
    apb_read_check(ADDR_STATUS, 32'd1, 1'b0, "STATUS after reset");
    apb_read_check(ADDR_COMMIT, 32'd0, 1'b0, "COMMIT");
    for (int word = 0; word < 6; word++) begin
      apb_read_check(ADDR_SCENE + 12'(4 * word), 32'd0, 1'b0, "a scene bound after reset");
    end

    // Register fields and ignored address bits
    apb_write_check(ADDR_CTRL, 32'hFFFF_FFFE, 1'b0, "CTRL");
    apb_read_check(ADDR_CTRL, 32'h0000_FF00, 1'b0, "CTRL field bits");
    apb_write_check(ADDR_CTRL | 12'h003, 32'hA5A5_A5A5, 1'b0, "CTRL with low address bits");
    apb_read_check(ADDR_CTRL | 12'h002, 32'h0000_A501, 1'b0, "CTRL with low address bits");
    apb_read_check(ADDR_ID | 12'h003, ID_VALUE, 1'b0, "ID with low address bits");
    for (int word = 0; word < 6; word++) begin
      value = random32();
      apb_write_check(ADDR_SCENE + 12'(4 * word) + 12'(random_below(4)), value, 1'b0, "a scene bound");
      apb_read_check(ADDR_SCENE + 12'(4 * word), value, 1'b0, "a scene bound");
    end

    // Errors change nothing and read 0
    apb_write_check(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1, "STATUS");
    apb_write_check(ADDR_ID, 32'h0, 1'b1, "ID");
    apb_write_check(12'h00C, 32'hFFFF_FFFF, 1'b1, "unused 0x00C");
    apb_write_check(12'h028, 32'hFFFF_FFFF, 1'b1, "unused 0x028");
    apb_write_check(12'h800, 32'hFFFF_FFFF, 1'b1, "unused 0x800");
    apb_read_check(12'h00C, 32'd0, 1'b1, "unused 0x00C");
    apb_read_check(12'h028, 32'd0, 1'b1, "unused 0x028");
    apb_read_check(12'h0F8, 32'd0, 1'b1, "unused 0x0F8");
    apb_read_check(12'h100, 32'd0, 1'b1, "unused 0x100");
    apb_read_check(12'hFFC, 32'd0, 1'b1, "unused 0xFFC");
    apb_read_check(ADDR_ID, ID_VALUE, 1'b0, "ID after a write");
    apb_read_check(ADDR_STATUS, 32'd1, 1'b0, "STATUS after a write");
    apb_read_check(ADDR_CTRL, working_ctrl, 1'b0, "CTRL after errors");
    for (int word = 0; word < 6; word++) begin
      apb_read_check(ADDR_SCENE + 12'(4 * word), working_scene[32 * word +: 32], 1'b0, "a scene bound after errors");
    end

    // A working register is not the configuration
    send_passing_build(5, working_ctrl[15:8], "written but not committed");
    wait_ring_drained(2000);

    // Two builds with the first scene, one running and one waiting
    first_scene = {F_TEN, F_TEN, F_100, FP_POS_ZERO, FP_POS_ZERO, FP_POS_ZERO};
    second_scene = {F_TEN, F_TEN, F_300, FP_POS_ZERO, FP_POS_ZERO, F_200};
    configure(1'b1, 8'd5, first_scene);
    wr_ready_pattern = random_pattern(0);
    new_build(400, GEN_NORMAL, 8'd5, first_scene, first);
    send_build(first, 1000);
    new_build(300, GEN_NORMAL, 8'd5, first_scene, second);
    send_build(second, 1000);
    wait_cycles(60);
    apb_status_check(32'd7, "with one build running and one waiting");
    send_passing_build(7, 8'd5, "queue full");

    // Move the scene word by word, change the cluster and commit while both wait
    apb_write_check(ADDR_SCENE, F_200, 1'b0, "SCENE_MIN_X");
    wait_cycles(30);
    apb_write_check(ADDR_SCENE + 12'd12, F_300, 1'b0, "SCENE_MAX_X");
    apb_write_check(ADDR_CTRL, {16'd0, 8'd6, 8'd1}, 1'b0, "CTRL");
    apb_commit();
    apb_commit();
    send_passing_build(6, 8'd5, "cluster changed");
    send_passing_build(6, 8'd6, "queue full after the commit");
    wait_ring_drained(2000);
    wr_ready_pattern = random_pattern(70);
    wait_state(first, STATE_DONE, 20000);

    // A build with the second scene waits behind the first scene's build
    new_build(350, GEN_NORMAL, 8'd6, second_scene, third);
    send_build(third, 1000);
    apb_write_check(ADDR_SCENE + 12'd16, F_100, 1'b0, "SCENE_MAX_Y");
    apb_commit();
    wait_state(second, STATE_DONE, 20000);
    run_build(300, GEN_NORMAL, copy_scene, first);
    wait_idle(30000, "apb builds");
    apb_status_check(32'd1, "when idle");

    // Check changes of cluster id
    check_commit_enables_cluster();
    check_commit_around_build();
  endtask

  // Write CTRL right after an APB reset
  task automatic check_write_after_apb_reset();
    int waits;
    string setup_place;
    for (int variant = 0; variant < 2; variant++) begin
      configure(1'b1, 8'hB8, copy_scene);

      // Reset, releasing just before a pclk edge
      setup_place = (variant == 0) ? "between the synchronizer's two edges" : "in the first cycle after the reset ends";
      $display("cycle %0d: APB reset, then a CTRL write with its setup cycle %s", cycle, setup_place);
      @(posedge pclk);
      #1.2;
      presetn = 1'b0;
      working_ctrl = 32'd0;
      working_scene = '0;
      committed_ctrl = 32'd0;
      committed_scene = '0;
      repeat (3) @(posedge pclk);
      #(2.0 * pclk_half_ns - 0.2);
      presetn = 1'b1;

      // Write enable and cluster b9 with no COMMIT
      repeat (variant + 1) @(posedge pclk);
      #(APB_DRIVE_NS);
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = 1'b1;
      apb_addr = ADDR_CTRL;
      apb_wdata = 32'h0000_B901;
      @(posedge pclk);
      #(APB_DRIVE_NS);
      apb_enable = 1'b1;
      waits = 0;
      forever begin
        @(posedge pclk);
        if (apb_ready) begin
          break;
        end
        waits++;
        if (waits > 20) begin
          fail("CTRL write after the APB reset not completed after 20 cycles");
          break;
        end
      end
      if (apb_slverr) begin
        fail("CTRL write after the APB reset gave apb_slverr");
      end
      if (variant == 1 && waits != 0) begin
        fail($sformatf("CTRL write in the first cycle after the APB reset took %0d wait cycles", waits));
      end
      #(APB_DRIVE_NS);
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      apb_write = 1'b0;
      model_write(ADDR_CTRL, 32'h0000_B901);
      checked_registers++;
      apb_read_check(ADDR_CTRL, working_ctrl, 1'b0, "CTRL written after the APB reset");

      // Wait for the refresh
      repeat (REFRESH_PCLK_BOUND + 2) @(posedge pclk);
      copy_ctrl = 32'd0;
      copy_scene = '0;
      apb_status_check(32'd1, "after the APB reset");
      passing_builds.delete();
      send_passing_build(2, 8'hB9, "CTRL written after the APB reset, never committed");
      send_passing_build(2, 8'hB8, "block disabled by the APB reset");
      wait_ring_drained(2000);
      check_passing_builds("after the APB reset and an uncommitted CTRL write");
      wait_idle(5000, "BUILDs after the APB reset");
    end

    // Refresh from the cleared committed set
    $display("cycle %0d: core reset with CTRL written after the APB reset but never committed", cycle);
    @(posedge clk);
    #(0.3 * clk_period_ns);
    rst_n = 1'b0;
    l2_running = 1'b0;
    void'(forget_core_work());
    repeat (6) @(posedge clk);
    #(0.6 * clk_period_ns);
    rst_n = 1'b1;
    l2_running = 1'b1;
    repeat (REFRESH_PCLK_BOUND + 2) @(posedge pclk);
    apb_status_check(32'd1, "after the core reset");
    send_passing_build(2, 8'hB9, "CTRL written after the APB reset, never committed");
    send_passing_build(2, 8'hB8, "block disabled by the APB reset");
    wait_ring_drained(2000);
    check_passing_builds("after a core reset that refreshed the copy from the committed set");
    wait_idle(5000, "BUILDs after the core reset");
    apb_read_check(ADDR_CTRL, working_ctrl, 1'b0, "CTRL after the core reset");
  endtask

  // Reset the APB domain as a BUILD starts waiting
  task automatic check_status_after_apb_reset();
    int running;
    int waiting;
    real release_ns;
    real sample_ns;
    real delay;
    logic [31:0] status;
    bit current;
    int wrong;
    string reads;
    $display("cycle %0d: APB resets just after a BUILD becomes waiting behind a running one", cycle);
    wr_ready_pattern = random_pattern(0);
    configure(1'b1, 8'hB8, copy_scene);
    new_build(4, GEN_NORMAL, 8'hB8, copy_scene, running);
    send_build(running, 2000);
    for (int round = 0; round < 6; round++) begin
      apb_status_check(32'd3, "with one build running");
      new_build(4, GEN_NORMAL, 8'hB8, copy_scene, waiting);
      send_flit(build_flit(waiting, 8'hB8), KIND_ACCEPT, waiting);
      wait_state(waiting, STATE_ACCEPTED, 2000);

      // Reset for 19 ns
      delay = 0.3 + 1.0 * round;
      #(delay);
      presetn = 1'b0;
      working_ctrl = 32'd0;
      working_scene = '0;
      committed_ctrl = 32'd0;
      committed_scene = '0;
      #19.0;
      presetn = 1'b1;
      release_ns = $realtime;

      // Expect 0 until the first transfer after the reset, which brings the current state 7
      current = 1'b0;
      wrong = 0;
      reads = "";
      for (int read = 0; read < 5; read++) begin
        apb_read_value(ADDR_STATUS, status);
        sample_ns = $realtime - APB_DRIVE_NS - 2.0 * pclk_half_ns - release_ns;
        reads = {reads, $sformatf(" %0d at %0.1f ns", status, sample_ns)};
        if (status == 32'd7) begin
          current = 1'b1;
        end else if (status != 32'd0 || current || sample_ns >= 2.0 * pclk_half_ns * STATUS_RESET_PCLK_BOUND) begin
          wrong++;
        end
        checked_registers++;
      end
      if (wrong > 0) begin
        fail_check($sformatf("STATUS after an APB reset %0.1f ns after a BUILD entered read%s; expected 0, then the current 7 within %0d pclk cycles of the release",
                             delay, reads, STATUS_RESET_PCLK_BOUND));
      end else begin
        $display("cycle %0d: APB reset %0.1f ns after a BUILD entered: STATUS read%s", cycle, delay, reads);
      end

      // Finish the running build and enable again
      copy_ctrl = 32'd0;
      copy_scene = '0;
      wr_ready_pattern = random_pattern(100);
      wait_state(running, STATE_WRITTEN, 5000);
      wr_ready_pattern = random_pattern(0);
      running = waiting;
      apb_write_check(ADDR_CTRL, {16'd0, 8'hB8, 8'h01}, 1'b0, "CTRL");
      apb_commit();
    end
    wr_ready_pattern = random_pattern(100);
    wait_idle(5000, "builds across the APB resets");
  endtask

  task automatic test_apb_reset();
    int first;
    int second;
    int third;
    logic [191:0] first_scene;
    bit ready_before;
    watchdog_cycles = 60000;
    set_full_rate();
    wr_ready_pattern = random_pattern(40);
    rsp_pattern = random_pattern(90);
    l2_latency_min = 20;
    l2_latency_max = 100;
    ring_background_percent = 20;
    first_scene = {F_100, F_100, F_100, fp_negate(F_100), fp_negate(F_100), fp_negate(F_100)};
    configure(1'b1, 8'd9, first_scene);
    new_build(1500, GEN_NORMAL, 8'd9, first_scene, first);
    send_build(first, 2000);
    new_build(400, GEN_NORMAL, 8'd9, first_scene, second);
    send_build(second, 2000);
    wait_cycles(300);

    // Reset the APB domain in the access cycle of a read
    $display("cycle %0d: APB reset with one build running and one waiting", cycle);
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = ADDR_SCENE + 12'd12;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_enable = 1'b1;
    #1.2;
    ready_before = apb_ready;
    presetn = 1'b0;
    #0.02;
    if (!ready_before) begin
      fail("apb_ready low in the first access cycle of a plain read");
    end
    if (apb_ready) begin
      fail("apb_ready did not fall as presetn fell");
    end
    checked_reset_ports++;
    working_ctrl = 32'd0;
    working_scene = '0;
    committed_ctrl = 32'd0;
    committed_scene = '0;
    repeat (3) @(posedge pclk);
    #2.1;
    presetn = 1'b1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;

    // Access in the first cycle after the reset ends
    @(posedge pclk);
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = ADDR_CTRL;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_enable = 1'b1;
    @(posedge pclk);
    if (!apb_ready) begin
      fail("APB read in the first cycle after the APB reset did not complete in its first access cycle");
    end else if (apb_rdata != 32'd0 || apb_slverr) begin
      fail($sformatf("APB read of CTRL after the APB reset gave %h, slverr %0d", apb_rdata, apb_slverr));
    end
    checked_registers++;
    #(APB_DRIVE_NS);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_read_check(ADDR_ID, ID_VALUE, 1'b0, "ID after the APB reset");
    apb_read_check(ADDR_SCENE + 12'd12, 32'd0, 1'b0, "SCENE_MAX_X after the APB reset");

    // Both builds finish with their snapshots
    repeat (100) @(posedge pclk);
    copy_ctrl = 32'd0;
    copy_scene = '0;
    wait_state(second, STATE_DONE, 30000);
    ring_background_percent = 0;
    wait_idle(5000, "builds across the APB reset");
    apb_status_check(32'd1, "after the APB reset");

    // The block is disabled after the APB reset
    send_passing_build(8, 8'd9, "block disabled after the APB reset");
    send_passing_build(8, 8'd0, "block disabled after the APB reset");
    wait_ring_drained(2000);

    // Normal operation afterwards
    wr_ready_pattern = random_pattern(90);
    configure(1'b1, 8'd9, scene_of(fp_negate(F_512), F_512));
    new_build(300, GEN_NORMAL, 8'd9, copy_scene, third);
    send_build(third, 2000);
    wait_idle(20000, "build after the APB reset");

    // Check writes and STATUS just after an APB reset
    ring_background_percent = 0;
    check_write_after_apb_reset();
    check_status_after_apb_reset();
  endtask

  bit commit_done = 1'b0;
  longint commit_done_cycle = 0;

  // Forget work that a core reset abandons
  function automatic int forget_core_work();
    int lost;
    lost = ring_expect.size();
    foreach (ring_expect[item]) begin
      if (ring_expect[item].kind == KIND_EITHER) begin
        builds[ring_expect[item].build].state = STATE_ABANDONED;
      end
    end
    ring_expect.delete();
    l2_queue.delete();
    for (int slot = done_slot; slot < accepted.size(); slot++) begin
      builds[accepted[slot]].state = STATE_ABANDONED;
    end
    request_slot = accepted.size();
    request_position = 0;
    write_slot = accepted.size();
    write_position = 0;
    done_slot = accepted.size();
    done_hold_count.delete();
    return lost;
  endfunction

  // Offer BUILDs for cluster 0 across a refresh
  task automatic check_match_after_core_reset();
    int build;
    real length;
    configure(1'b1, 8'hD7, scene_of(fp_negate(F_128), F_128));

    // Vary the reset length, which moves the refresh among the BUILDs
    for (int step = 0; step < 4; step++) begin
      length = 10.6 + 2.0 * step;
      $display("cycle %0d: core reset of %0.1f ns with BUILDs for cluster 0 offered from its release on", cycle, length);
      passing_builds.delete();
      prepare_passing_builds(64, 8'd0, "the copy is invalid, then holds cluster d7");
      @(posedge clk);
      #(0.9 * clk_period_ns);
      rst_n = 1'b0;
      l2_running = 1'b0;
      send_prepared_builds();
      #(length);
      rst_n = 1'b1;
      l2_running = 1'b1;
      wait_ring_drained(2000);
      check_passing_builds($sformatf("across the refresh after a core reset of %0.1f ns", length));
      wait_idle(5000, "BUILDs across the refresh");
    end

    // Send a BUILD for the refreshed cluster
    apb_status_check(32'd1, "after the core reset");
    new_build(20, GEN_NORMAL, 8'hD7, copy_scene, build);
    send_build(build, 2000);
    wait_idle(5000, "build for cluster d7 after the core reset");
  endtask

  // Sweep core resets across the STATUS transfer
  task automatic check_status_through_core_reset();
    int first;
    int second;
    real delay;
    logic [31:0] status;
    int wrong;
    string reads;
    $display("cycle %0d: core resets at points across the STATUS transfer, one build running and one waiting", cycle);
    wr_ready_pattern = random_pattern(0);
    for (int step = 0; step < 10; step++) begin
      new_build(16, GEN_NORMAL, copy_ctrl[15:8], copy_scene, first);
      send_build(first, 2000);
      new_build(16, GEN_NORMAL, copy_ctrl[15:8], copy_scene, second);
      send_build(second, 2000);
      apb_status_check(32'd7, "with one build running and one waiting");

      // Reset at the next point
      @(posedge pclk);
      delay = 0.3 + 1.3 * step;
      #(delay);
      rst_n = 1'b0;
      l2_running = 1'b0;
      rsp_valid = 1'b0;
      void'(forget_core_work());

      // Read STATUS during the reset
      wrong = 0;
      reads = "";
      for (int read = 0; read < 3; read++) begin
        apb_read_value(ADDR_STATUS, status);
        reads = {reads, $sformatf(" %0d", status)};
        if (status != 32'd7) begin
          wrong++;
        end
        checked_registers++;
      end
      rst_n = 1'b1;
      l2_running = 1'b1;
      if (wrong > 0) begin
        fail_check($sformatf("STATUS during a core reset %0.1f ns after a pclk edge read%s; expected 7, the last value sent before the reset",
                             delay, reads));
      end else begin
        $display("cycle %0d: core reset %0.1f ns after a pclk edge: STATUS read%s", cycle, delay, reads);
      end
      apb_status_check(32'd1, "after the core reset");
    end
    wr_ready_pattern = random_pattern(100);
  endtask

  task automatic test_core_reset();
    int first;
    int second;
    int third;
    int lost;
    int waited;
    longint release_cycle;
    logic [255:0] held_flit;
    watchdog_cycles = 60000;
    set_full_rate();
    l2_latency_min = 60;
    l2_latency_max = 100;
    ring_background_percent = 40;
    ring_ready_pattern = random_pattern(70);
    configure(1'b1, 8'd5, scene_of(32'hC580_0000, F_4096));
    new_build(2000, GEN_NORMAL, 8'd5, copy_scene, first);
    send_build(first, 2000);
    new_build(200, GEN_NORMAL, 8'd5, copy_scene, second);
    send_build(second, 2000);
    while (checked_leaves < 150) begin
      @(posedge clk);
    end

    // Hold every port busy
    wr_ready_pattern = random_pattern(0);
    req_ready_pattern = random_pattern(0);
    ring_ready_pattern = random_pattern(50);
    ring_background_percent = 100;
    ring_inject_percent = 100;
    waited = 0;
    forever begin
      // Look after the drivers have set this cycle's inputs
      @(negedge clk);
      #(0.1 * clk_period_ns);
      if (ring_in_ready && ring_in_valid && rsp_ready && rsp_valid && req_valid && wr_valid && ring_out_valid) begin
        break;
      end
      waited++;
      if (waited > 300) begin
        stop_failed("the ports were never busy together before the core reset");
      end
    end

    // Reset the core between clock edges
    $display("cycle %0d: core reset with traffic on every port", cycle);
    rst_n = 1'b0;
    l2_running = 1'b0;
    rsp_valid = 1'b0;
    #(0.05 * clk_period_ns);
    check_core_ports_low("as rst_n falls");
    lost = forget_core_work();
    lost_flits_total += lost;
    $display("core reset: %0d ring flits lost, the specification's bound is %0d", lost, LOST_FLIT_BOUND);
    if (lost > LOST_FLIT_BOUND) begin
      fail($sformatf("%0d ring flits lost at a core reset, more than %0d", lost, LOST_FLIT_BOUND));
    end
    ring_background_percent = 0;
    copy_ctrl = 32'd0;

    // Commit while the core is in reset
    commit_done = 1'b0;
    commit_done_cycle = 0;
    fork
      begin
        apb_commit();
        commit_done = 1'b1;
        commit_done_cycle = cycle;
      end
    join_none
    wr_ready_pattern = random_pattern(100);
    req_ready_pattern = random_pattern(100);
    ring_ready_pattern = random_pattern(100);
    repeat (12) @(posedge clk);
    if (commit_done) begin
      fail("COMMIT completed while the core was in reset");
    end

    // Release between edges with a flit and an optional BUILD waiting
    held_flit = ring_in_data;
    #(0.4 * clk_period_ns);
    rst_n = 1'b1;
    l2_running = 1'b1;
    release_cycle = cycle;
    await_first_accept = 1'b1;
    new_build(120, GEN_NORMAL, 8'd5, committed_scene, third);
    send_flit(build_flit(third, 8'd5), KIND_EITHER, third);
    start_latency_phase(1'b0);
    waited = 0;
    while (ring_tx.size() > 1 || (ring_tx.size() == 1 && ring_tx[0].kind != KIND_EITHER)) begin
      @(posedge clk);
      waited++;
      if (waited > 40) begin
        stop_failed("the flit offered at the end of the core reset was not taken");
      end
    end
    if (await_first_accept) begin
      fail("no flit was taken after the core reset");
    end
    $display("core reset: flit %h offered across the reset was taken %0d cycles after rst_n rose", held_flit[31:0],
             first_accept_cycle - release_cycle);
    wait_ring_drained(200);
    stop_latency_phase();
    while (!commit_done) begin
      @(posedge clk);
    end
    if (commit_done_cycle <= release_cycle) begin
      fail("COMMIT written in the core reset completed before the core left it");
    end
    wait_status_valid();

    // The optional BUILD is sent again if it passed on
    if (builds[third].state == STATE_PASSED) begin
      new_build(120, GEN_NORMAL, 8'd5, copy_scene, third);
      send_build(third, 2000);
    end
    wait_idle(20000, "build after the core reset");
    if (builds[first].state != STATE_ABANDONED || builds[second].state != STATE_ABANDONED) begin
      fail("an abandoned build changed state after the core reset");
    end

    // A second build confirms normal operation
    ring_background_percent = 30;
    ring_ready_pattern = random_pattern(60);
    run_build(300, GEN_NORMAL, scene_of(fp_negate(F_512), F_512), first);
    wait_idle(20000, "second build after the core reset");
    ring_background_percent = 0;
    wait_idle(2000, "ring after the core reset");

    // A core reset alone refreshes the copy from the committed set
    // Leave a half-written scene behind: only the x minimum is written, and it would zero every x code
    apb_write_check(ADDR_SCENE, 32'h7F80_0000, 1'b0, "an uncommitted x minimum");
    $display("cycle %0d: core reset with an uncommitted scene write", cycle);
    @(posedge clk);
    #(0.7 * clk_period_ns);
    rst_n = 1'b0;
    l2_running = 1'b0;
    #(0.05 * clk_period_ns);
    check_core_ports_low("as rst_n falls");
    repeat (5) @(posedge clk);
    #(0.2 * clk_period_ns);
    rst_n = 1'b1;
    l2_running = 1'b1;

    // Let STATUS catch up with the reset before trusting its valid bit
    repeat (200) @(posedge pclk);
    wait_status_valid();
    new_build(250, GEN_NORMAL, copy_ctrl[15:8], copy_scene, third);
    send_build(third, 2000);
    wait_idle(20000, "build after the second core reset");

    // Check BUILD matching and STATUS across core resets
    check_match_after_core_reset();
    check_status_through_core_reset();
  endtask

  // Main sequence

  task automatic finish_test();
    bit checked;
    $display("summary: test %s, %0d leaves, %0d bin records, %0d flits, %0d DONE, %0d reads, %0d returns, %0d registers, %0d reset checks, %0d passed builds, %0d lost flits, %0d errors",
             test_name, checked_leaves, checked_bin_records, checked_flits, checked_done, checked_requests,
             checked_responses, checked_registers, checked_reset_ports, checked_passed_builds, lost_flits_total,
             error_count);
    checked = checked_leaves > 0 && checked_bin_records > 0 && checked_flits > 0 && checked_done > 0 &&
              checked_registers > 0 && checked_reset_ports > 0;
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
    end else if (!checked) begin
      $display("BENCH FAIL: the run checked too little");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin : main
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    random_state = random_state ^ (64'(seed_value) * 64'h9E37_79B9_7F4A_7C15);
    for (int warm = 0; warm < 8; warm++) begin
      void'(random32());
    end
    pclk_phase_ns = 0.37 + 0.613 * real'(seed_value % 7);
    $display("test %s, seed %0d, clk period %0.3f ns, pclk period %0.3f ns", test_name, seed_value, clk_period_ns,
             2.0 * pclk_half_ns);

    // Start both clocks
    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = 1'b1;
        #(clk_period_ns / 2.0);
        clk = 1'b0;
      end
      begin
        #(pclk_phase_ns);
        forever begin
          pclk = 1'b1;
          #(pclk_half_ns);
          pclk = 1'b0;
          #(pclk_half_ns);
        end
      end
    join_none

    initial_reset();
    $display("cycle %0d: out of reset", cycle);
    if (test_name == "workload") begin
      test_workload();
    end else if (test_name == "gaps") begin
      test_gaps();
    end else if (test_name == "stalls") begin
      test_stalls();
    end else if (test_name == "onebin") begin
      test_onebin();
    end else if (test_name == "clash") begin
      test_clash();
    end else if (test_name == "arith") begin
      test_arith();
    end else if (test_name == "ring") begin
      test_ring();
    end else if (test_name == "apb") begin
      test_apb();
    end else if (test_name == "apbreset") begin
      test_apb_reset();
    end else if (test_name == "corereset") begin
      test_core_reset();
    end else if (test_name == "ringpath") begin
      test_ring_path();
    end else if (test_name == "ringmerge") begin
      test_ring_merge();
    end else begin
      stop_failed({"unknown test ", test_name});
    end
    if (test_name == "ringpath") begin
      path_finish();
    end else if (test_name == "ringmerge") begin
      path_merge_finish();
    end else begin
      finish_test();
    end
  end

endmodule
