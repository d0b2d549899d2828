// Buru-TLAS four-state control output check

`timescale 1ns/1ps

module fourstate_tb;

  localparam int SCAN_CHAINS = 56;
  localparam real CLK_PERIOD = 1.0;
  localparam real PCLK_HALF = 2.503;
  localparam int RUN_CYCLES = 5000;
  localparam int REPORTED_ERRORS = 10;

  // Register map and opcodes
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_COMMIT = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SCENE = 12'h010;
  localparam logic [11:0] ADDR_ID = 12'h0FC;
  localparam logic [7:0] OP_BUILD = 8'h01;
  localparam logic [7:0] OP_DONE = 8'h02;
  localparam logic [7:0] CLUSTER = 8'd3;

  // Reset pins start unknown, so their first fall is an edge
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;

  // Ports
  logic ring_in_valid = 1'b0;
  wire ring_in_ready;
  logic [255:0] ring_in_data = 'x;
  wire ring_out_valid;
  logic ring_out_ready = 1'b0;
  wire [255:0] ring_out_data;
  wire req_valid;
  logic req_ready = 1'b0;
  wire [63:0] req_addr;
  logic rsp_valid = 1'b0;
  wire rsp_ready;
  logic [1023:0] rsp_data = 'x;
  wire wr_valid;
  logic wr_ready = 1'b0;
  wire [63:0] wr_addr;
  wire [255:0] wr_data;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'bx;
  logic [11:0] apb_addr = 'x;
  logic [31:0] apb_wdata = 'x;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = 'x;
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

  // Clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #0.37;
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  // Random numbers
  integer random_seed = 32'h5EED_0001;

  function automatic logic [31:0] random32();
    return $random(random_seed);
  endfunction

  function automatic bit chance(input int percent);
    return (random32() % 100) < percent;
  endfunction

  // Unknown-value monitor
  longint cycle = 0;
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
  int unknown_count = 0;
  longint core_samples = 0;
  longint apb_samples = 0;
  bit core_in_reset = 1'b0;

  function automatic void unknown(input string name, input logic value, input string when);
    unknown_count++;
    if (unknown_count <= REPORTED_ERRORS) begin
      $display("ERROR cycle %0d: %s is %b %s", cycle, name, value, when);
    end
  endfunction

  function automatic void check_core(input string when);
    if (ring_in_ready !== 1'b0 && ring_in_ready !== 1'b1) unknown("ring_in_ready", ring_in_ready, when);
    if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) unknown("ring_out_valid", ring_out_valid, when);
    if (req_valid !== 1'b0 && req_valid !== 1'b1) unknown("req_valid", req_valid, when);
    if (rsp_ready !== 1'b0 && rsp_ready !== 1'b1) unknown("rsp_ready", rsp_ready, when);
    if (wr_valid !== 1'b0 && wr_valid !== 1'b1) unknown("wr_valid", wr_valid, when);
    core_samples++;
  endfunction

  function automatic void check_apb(input string when);
    if (apb_ready !== 1'b0 && apb_ready !== 1'b1) unknown("apb_ready", apb_ready, when);
    if (apb_slverr !== 1'b0 && apb_slverr !== 1'b1) unknown("apb_slverr", apb_slverr, when);
    apb_samples++;
  endfunction

  // Sample before each edge and a quarter period after it
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (core_checked) begin
      check_core("before a clk edge");
      #(CLK_PERIOD / 4.0);
      check_core("after a clk edge");
    end
  end

  always @(posedge pclk) begin
    if (apb_checked) begin
      check_apb("before a pclk edge");
      #(PCLK_HALF / 2.0);
      check_apb("after a pclk edge");
    end
  end

  // Ring model: unknown data whenever no flit is offered
  logic [255:0] ring_queue[$];
  int done_seen = 0;
  int flits_out = 0;

  always @(posedge clk) begin
    if (!core_in_reset && ring_in_valid && ring_in_ready) begin
      void'(ring_queue.pop_front());
      ring_in_valid <= 1'b0;
    end
    if (!core_in_reset && ring_out_valid && ring_out_ready) begin
      flits_out++;
      if (ring_out_data[7:0] == OP_DONE && ring_out_data[15:8] == CLUSTER) begin
        done_seen++;
        $display("cycle %0d: DONE flit with %0d leaves", cycle, ring_out_data[55:32]);
      end
    end
  end

  // Hold an offered flit until it is taken
  always @(negedge clk) begin
    if (core_in_reset) begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 'x;
    end else if (!ring_in_valid && ring_queue.size() > 0 && chance(80)) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_queue[0];
    end else if (!ring_in_valid) begin
      ring_in_data <= 'x;
    end
    ring_out_ready <= !core_in_reset && chance(75);
    req_ready <= !core_in_reset && chance(85);
    wr_ready <= !core_in_reset && chance(70);
  end

  function automatic logic [255:0] build_flit(input logic [23:0] count, input logic [15:0] tag);
    logic [255:0] flit;
    flit = {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()};
    flit[7:0] = OP_BUILD;
    flit[15:8] = CLUSTER;
    flit[31:16] = tag;
    flit[55:32] = count;
    flit[127:64] = {32'd0, random32()} & ~64'd127;
    flit[191:128] = {32'd1, random32()} & ~64'd31;
    return flit;
  endfunction

  function automatic void send_foreign(input int count);
    logic [255:0] flit;
    for (int index = 0; index < count; index++) begin
      flit = {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()};
      flit[7:0] = chance(50) ? OP_DONE : 8'h40;
      flit[15:8] = 8'd9;
      ring_queue.push_back(flit);
    end
  endfunction

  // L2 model: in order, random latency, unused record bits left unknown
  longint response_due[$];
  longint last_due = 0;
  int requests = 0;

  function automatic logic [1023:0] random_record();
    logic [1023:0] record;
    record = 'x;
    for (int word = 0; word < 19; word++) begin
      record[32 * word +: 32] = random32();
      if (word != 12) begin
        record[32 * word + 23 +: 8] = 8'(110 + random32() % 30);
      end
    end
    return record;
  endfunction

  always @(posedge clk) begin
    longint due;
    if (!core_in_reset && req_valid && req_ready) begin
      requests++;
      due = cycle + 3 + longint'(random32() % 40);
      if (due > last_due) begin
        last_due = due;
      end
      response_due.push_back(last_due);
    end
    if (!core_in_reset && rsp_valid && rsp_ready) begin
      void'(response_due.pop_front());
      rsp_valid <= 1'b0;
    end
  end

  always @(negedge clk) begin
    if (core_in_reset) begin
      rsp_valid <= 1'b0;
      rsp_data <= 'x;
    end else if (!rsp_valid && response_due.size() > 0 && response_due[0] <= cycle && chance(85)) begin
      rsp_valid <= 1'b1;
      rsp_data <= random_record();
    end else if (!rsp_valid) begin
      rsp_data <= 'x;
    end
  end

  // APB access, with unknown address and data between accesses
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits;
    @(posedge pclk);
    #0.5;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? wdata : 'x;
    @(posedge pclk);
    #0.5;
    apb_enable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_ready === 1'b1 || waits > 2000) begin
        break;
      end
      waits++;
    end
    rdata = apb_rdata;
    #0.5;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'bx;
    apb_addr = 'x;
    apb_wdata = 'x;
  endtask

  task automatic configure();
    logic [31:0] rdata;
    apb_access(1'b1, ADDR_CTRL, {16'd0, CLUSTER, 8'd1}, rdata);
    for (int word = 0; word < 3; word++) begin
      apb_access(1'b1, ADDR_SCENE + 12'(4 * word), 32'hC2C8_0000, rdata);
      apb_access(1'b1, ADDR_SCENE + 12'(4 * word + 12), 32'h42C8_0000, rdata);
    end
    apb_access(1'b1, ADDR_COMMIT, 32'd0, rdata);
  endtask

  task automatic wait_status_valid();
    logic [31:0] status;
    status = '0;
    for (int poll = 0; poll < 100 && status[0] !== 1'b1; poll++) begin
      apb_access(1'b0, ADDR_STATUS, 32'd0, status);
    end
    $display("cycle %0d: STATUS %h", cycle, status);
  endtask

  task automatic wait_done(input int total, input int limit);
    int waited;
    waited = 0;
    while (done_seen < total && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Reset the core between clock edges, with every data input unknown
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(0.3 * CLK_PERIOD);
    core_in_reset = 1'b1;
    rst_n = 1'b0;
    response_due.delete();
    ring_queue.delete();
    repeat (cycles) @(posedge clk);
    #(0.6 * CLK_PERIOD);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    core_in_reset = 1'b0;
  endtask

  // Sequence
  initial begin : main
    logic [31:0] rdata;
    $display("four-state run: %0d clk cycles, X on every data input while idle", RUN_CYCLES);

    // Both resets with unknown data inputs
    #0.2;
    core_in_reset = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(posedge clk);
    #(0.4 * CLK_PERIOD);
    rst_n = 1'b1;
    @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    repeat (2) @(posedge clk);
    core_in_reset = 1'b0;
    core_checked = 1'b1;
    repeat (2) @(posedge pclk);
    apb_checked = 1'b1;
    $display("cycle %0d: both resets released, checks on", cycle);

    // Configure and run two builds among foreign flits
    configure();
    wait_status_valid();
    send_foreign(20);
    ring_queue.push_back(build_flit(24'd500, 16'h0101));
    send_foreign(30);
    ring_queue.push_back(build_flit(24'd0, 16'h0102));
    send_foreign(40);
    apb_access(1'b0, ADDR_ID, 32'd0, rdata);
    apb_access(1'b1, 12'h00C, 32'd0, rdata);
    apb_access(1'b0, ADDR_STATUS, 32'd0, rdata);
    wait_done(2, 3000);

    // Core reset alone in mid-traffic
    ring_queue.push_back(build_flit(24'd300, 16'h0103));
    send_foreign(20);
    repeat (250) @(posedge clk);
    $display("cycle %0d: core reset in mid-traffic", cycle);
    core_reset(5);
    $display("cycle %0d: core reset released", cycle);

    // Let STATUS catch up with the reset before trusting its valid bit
    repeat (40) @(posedge pclk);
    wait_status_valid();
    ring_queue.push_back(build_flit(24'd200, 16'h0104));
    send_foreign(30);

    // APB reset alone while the build runs
    repeat (150) @(posedge clk);
    $display("cycle %0d: APB reset in mid-build", cycle);
    @(posedge pclk);
    #1.1;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #2.0;
    presetn = 1'b1;
    wait_done(3, 3000);
    configure();
    repeat (40) @(posedge pclk);
    wait_status_valid();

    // Keep builds coming to the end of the run
    while (cycle < RUN_CYCLES - 600) begin
      ring_queue.push_back(build_flit(24'(100 + random32() % 200), 16'(random32())));
      send_foreign(20);
      wait_done(done_seen + 1, 2000);
    end
    while (cycle < RUN_CYCLES) begin
      @(posedge clk);
    end

    // Report
    $display("summary: %0d clk samples, %0d pclk samples, %0d requests, %0d flits out, %0d DONE flits, %0d unknown values",
             core_samples, apb_samples, requests, flits_out, done_seen, unknown_count);
    if (unknown_count > 0) begin
      $display("FOURSTATE FAIL: %0d unknown control output samples", unknown_count);
    end else if (requests == 0 || done_seen < 4 || flits_out == 0) begin
      $display("FOURSTATE FAIL: too little traffic");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
