// Ring path test

  // Ring bounds from the specification
  localparam int DONE_PASSING_CYCLES = 16;
  localparam int BIN_RECORDS = 64;

  // The stage holds at most six flits, two in each skid buffer, the same
  // figure that bounds the flits lost at a core reset
  localparam int STAGE_CAPACITY = LOST_FLIT_BOUND;

  // A flit held while ring_out_ready was low entered by edge T - 1, where T is
  // the first edge with ring_out_ready high again, and is at most 3 edges from
  // the pin. The east skid sends one flit an edge, so the flit with k flits
  // ahead of it leaves by T + 2 + k.
  localparam int RESTART_BOUND = RING_LATENCY_BOUND - 1;

  // Once ready, the DONE waits at most 16 passing cycles and the hold, and its
  // slot needs at most 3 edges to the pin, so at most 1 + 16 + 3 passing flits
  // leave between the last bin record and the DONE.
  localparam int DONE_PASSING_MAX = DONE_READY_DELAY + DONE_PASSING_CYCLES + RING_LATENCY_BOUND;
  localparam int IDLE_DONE_BOUND = DONE_READY_DELAY + RING_LATENCY_BOUND;

  // Every flit that enters the stage after the DONE became ready is pushed
  // into the centre behind it, so at most the 17 that precede its priority
  // leave ahead of it.
  localparam int DONE_PRIORITY_FLITS = DONE_PASSING_CYCLES + 1;

  // Bench limits
  localparam int PHASE_LIMIT = 6000;
  localparam int BUILD_COUNT = 7;
  localparam int MERGE_BUILD_COUNT = 6;

  // Ready patterns of the east neighbour
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_PERIODIC = 3;

  // DONE placement cases
  localparam int DONE_SATURATED = 0;
  localparam int DONE_GAP = 1;
  localparam int DONE_IDLE = 2;
  localparam int DONE_STALLED = 3;
  localparam int DONE_PRIORITY = 4;

  bit ring_path_on = 1'b0;
  logic [7:0] path_cluster = 8'h00;

  // Builds

  typedef struct {
    logic [15:0] tag;
    int count;
    logic [63:0] instance_base;
    logic [63:0] output_base;
    int placement;
    int gap;
    logic [255:0] command;
    int requests;
    int writes;
    longint written_cycle;
    longint done_cycle;
    int holds;
    longint hold_cycle;
    int passing_since_written;
    int accepted_since_written;
    int idle_slots;
    int before_slot;
    int after_slot;
    int taken_ahead;
  } path_build_t;

  path_build_t path_builds[$];
  int path_current = -1;

  function automatic logic [255:0] path_done_flit(input int build);
    logic [255:0] flit;
    flit = '0;
    flit[7:0] = OP_DONE;
    flit[15:8] = path_cluster;
    flit[31:16] = path_builds[build].tag;
    flit[55:32] = 24'(path_builds[build].count);
    return flit;
  endfunction

  function automatic bit path_done_waiting();
    return path_current >= 0 && path_builds[path_current].written_cycle > 0 && path_builds[path_current].done_cycle == 0;
  endfunction

  function automatic string path_build_name(input int build);
    return $sformatf("build tag %h", path_builds[build].tag);
  endfunction

  // Flits

  typedef struct {
    logic [255:0] data;
    int number;
    int build;
    longint in_cycle;
    longint deadline;
    bit steady;
    int ahead;
    bit flagged;
  } path_flit_t;

  path_flit_t path_to_send[$];
  path_flit_t path_held[$];
  longint path_left_cycle[int];
  int path_next_number = 0;

  // Passing flits carry their number in the reserved bits, which the block ignores
  function automatic logic [255:0] path_passing_flit(input int number);
    logic [255:0] flit;
    for (int word = 0; word < 8; word++) begin
      flit[32 * word +: 32] = random32();
    end
    case (random_below(6))
      0: begin
        flit[7:0] = OP_BUILD;
        flit[15:8] = path_cluster ^ (8'd1 << random_below(8));
      end
      1: begin
        flit[7:0] = OP_BUILD;
      end
      2: begin
        flit[7:0] = OP_DONE;
        flit[15:8] = path_cluster;
      end
      3: begin
        flit[7:0] = OP_BUILD ^ (8'd1 << random_range(1, 7));
        flit[15:8] = path_cluster;
      end
      4: begin
        flit[7:0] = 8'h00;
      end
      default: begin
      end
    endcase
    if (flit[7:0] == OP_BUILD && flit[15:8] == path_cluster) begin
      flit[15:8] = ~path_cluster;
    end
    flit[255:224] = {8'hA5, 24'(number)};
    return flit;
  endfunction

  function automatic string path_flit_name(input path_flit_t item);
    if (item.build >= 0) begin
      return $sformatf("BUILD of %s", path_build_name(item.build));
    end
    return $sformatf("flit #%0d (opcode %h, cluster %h)", item.number, item.data[7:0], item.data[15:8]);
  endfunction

  function automatic int path_number_of(input logic [255:0] data);
    if (data[255:248] != 8'hA5) begin
      return -1;
    end
    return int'(data[247:224]);
  endfunction

  function automatic void path_queue_passing(input int count);
    path_flit_t item;
    for (int flit = 0; flit < count; flit++) begin
      item.number = path_next_number;
      item.data = path_passing_flit(path_next_number);
      item.build = -1;
      item.in_cycle = 0;
      item.deadline = 0;
      item.steady = 1'b0;
      item.ahead = 0;
      item.flagged = 1'b0;
      path_next_number++;
      path_to_send.push_back(item);
    end
  endfunction

  // Traffic settings
  int path_inject_percent = 100;
  int path_traffic_left = 0;
  int path_ready_mode = READY_HIGH;
  int path_ready_percent = 100;
  int path_ready_period = 4;
  int path_ready_low_cycles = 3;
  int path_stall_left = 0;
  bit path_stall_low = 1'b0;
  longint path_bubble_cycle = 0;
  bit path_saturated_check = 1'b0;
  bit path_exact_check = 1'b0;

  // Statistics
  int path_passed_flits = 0;
  int path_steady_flits = 0;
  int path_steady_latency_min = 1000;
  int path_steady_latency_max = 0;
  int path_held_flits = 0;
  int path_restart_slack_min = 1000;
  int path_restarts = 0;
  int path_most_held = 0;
  int path_full_stalls = 0;
  int path_done_checked = 0;
  int path_due_checks = 0;
  int path_priority_done = 0;
  int path_priority_most = 0;

  // Ring monitor state
  bit path_run_active = 1'b0;
  longint path_run_start = 0;
  bit path_previous_offer = 1'b0;
  logic [255:0] path_previous_out_data = '0;
  bit path_in_taken = 1'b0;
  int path_last_in_number = -1;
  int path_last_out_number = -1;
  longint path_last_out_edge = 0;
  bit path_want_after_gap = 1'b0;
  bit path_want_after_hold = 1'b0;

  // Give a flit its deadline behind the flit ahead of it
  function automatic void path_arm(input int position, input longint base, input bit steady);
    longint deadline;
    deadline = base;
    if (position > 0 && path_held[position - 1].deadline + 1 > deadline) begin
      deadline = path_held[position - 1].deadline + 1;
    end
    path_held[position].deadline = deadline;
    path_held[position].steady = steady && deadline == base;
    path_held[position].ahead = position;
  endfunction

  // Arm every held flit when ring_out_ready returns
  function automatic void path_restart(input longint edge_cycle);
    longint base;
    base = edge_cycle + longint'(RESTART_BOUND);
    // A waiting DONE may sit ahead of every held flit
    if (path_done_waiting()) begin
      base = base + 1;
    end
    foreach (path_held[position]) begin
      path_arm(position, base, 1'b0);
    end
    if (path_held.size() > 0) begin
      path_restarts++;
    end
    path_run_active = 1'b1;
    path_run_start = edge_cycle;
  endfunction

  function automatic void path_check_deadlines(input longint edge_cycle);
    foreach (path_held[position]) begin
      if (path_held[position].deadline > 0 && !path_held[position].flagged && edge_cycle >= path_held[position].deadline) begin
        path_held[position].flagged = 1'b1;
        if (path_held[position].steady) begin
          fail($sformatf("%s entered at cycle %0d and is still in the stage at cycle %0d with ring_out_ready high since cycle %0d, more than %0d cycles west to east",
                         path_flit_name(path_held[position]), path_held[position].in_cycle, edge_cycle, path_run_start, RING_LATENCY_BOUND));
        end else begin
          fail($sformatf("%s entered at cycle %0d and is still in the stage at cycle %0d; ring_out_ready came back at cycle %0d with %0d flits ahead of it, so it was due by cycle %0d",
                         path_flit_name(path_held[position]), path_held[position].in_cycle, edge_cycle, path_run_start,
                         path_held[position].ahead, path_held[position].deadline));
        end
      end
    end
  endfunction

  function automatic void path_passing_left(input path_flit_t item, input longint edge_cycle);
    int latency;
    latency = int'(edge_cycle - item.in_cycle);
    path_left_cycle[item.number] = edge_cycle;
    path_passed_flits++;
    if (item.deadline > 0 && item.steady) begin
      path_steady_flits++;
      if (latency < path_steady_latency_min) begin
        path_steady_latency_min = latency;
      end
      if (latency > path_steady_latency_max) begin
        path_steady_latency_max = latency;
      end
    end else if (item.deadline > 0) begin
      path_held_flits++;
      if (int'(item.deadline - edge_cycle) < path_restart_slack_min) begin
        path_restart_slack_min = int'(item.deadline - edge_cycle);
      end
    end
    if (path_done_waiting()) begin
      path_builds[path_current].passing_since_written++;
      if (item.in_cycle >= path_builds[path_current].written_cycle + longint'(DONE_READY_DELAY)) begin
        path_builds[path_current].taken_ahead++;
      end
    end

    // The flit behind the DONE's slot
    if (path_want_after_hold || path_want_after_gap) begin
      if (item.number != path_builds[path_current].after_slot) begin
        fail($sformatf("%s left right after the DONE of %s at cycle %0d; the slot %s was flit #%0d",
                       path_flit_name(item), path_build_name(path_current), edge_cycle,
                       path_want_after_hold ? "after the ring input hold" : "after the gap", path_builds[path_current].after_slot));
      end
      path_want_after_hold = 1'b0;
      path_want_after_gap = 1'b0;
    end
    path_last_out_number = item.number;
  endfunction

  // Placement of the DONE flit among the passing flits
  function automatic void path_check_done_slot(input longint edge_cycle);
    int delay;
    delay = int'(edge_cycle - path_builds[path_current].written_cycle);
    case (path_builds[path_current].placement)
      DONE_SATURATED: begin
        if (path_builds[path_current].holds != 1) begin
          fail($sformatf("DONE of %s left at cycle %0d after %0d cycles of ring input hold; with every slot taken it needs exactly one",
                         path_build_name(path_current), edge_cycle, path_builds[path_current].holds));
        end else begin
          if (path_last_out_number != path_builds[path_current].before_slot) begin
            fail($sformatf("DONE of %s left at cycle %0d after flit #%0d; the slot that the hold at cycle %0d left follows flit #%0d",
                           path_build_name(path_current), edge_cycle, path_last_out_number, path_builds[path_current].hold_cycle,
                           path_builds[path_current].before_slot));
          end
          path_want_after_hold = 1'b1;
        end
        if (path_builds[path_current].passing_since_written < DONE_PASSING_CYCLES ||
            path_builds[path_current].passing_since_written > DONE_PASSING_MAX) begin
          fail($sformatf("DONE of %s left at cycle %0d behind %0d passing flits after its last bin record at cycle %0d, expected %0d to %0d",
                         path_build_name(path_current), edge_cycle, path_builds[path_current].passing_since_written,
                         path_builds[path_current].written_cycle, DONE_PASSING_CYCLES, DONE_PASSING_MAX));
        end
      end
      DONE_GAP: begin
        if (path_builds[path_current].holds != 0) begin
          fail($sformatf("ring input held for %0d cycles (first at cycle %0d) before the DONE of %s, though the gap at cycle %0d was free",
                         path_builds[path_current].holds, path_builds[path_current].hold_cycle, path_build_name(path_current), path_bubble_cycle));
        end
        if (path_last_out_number != path_builds[path_current].before_slot) begin
          fail($sformatf("DONE of %s left at cycle %0d after flit #%0d, not in the free slot at cycle %0d after flit #%0d",
                         path_build_name(path_current), edge_cycle, path_last_out_number, path_bubble_cycle, path_builds[path_current].before_slot));
        end
        path_want_after_gap = 1'b1;
      end
      DONE_PRIORITY: begin
        if (path_builds[path_current].taken_ahead > DONE_PRIORITY_FLITS) begin
          fail($sformatf("DONE of %s left at cycle %0d behind %0d flits taken after it became ready, more than the %0d that precede its priority",
                         path_build_name(path_current), edge_cycle, path_builds[path_current].taken_ahead, DONE_PRIORITY_FLITS));
        end
        path_priority_done++;
        if (path_builds[path_current].taken_ahead > path_priority_most) begin
          path_priority_most = path_builds[path_current].taken_ahead;
        end
      end
      DONE_IDLE: begin
        if (delay > IDLE_DONE_BOUND) begin
          fail($sformatf("DONE of %s left at cycle %0d on an idle ring, %0d cycles after its last bin record at cycle %0d, bound %0d",
                         path_build_name(path_current), edge_cycle, delay, path_builds[path_current].written_cycle, IDLE_DONE_BOUND));
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void path_on_done(input logic [255:0] data, input longint edge_cycle);
    if (data != path_done_flit(path_current)) begin
      fail($sformatf("DONE of %s at cycle %0d is %h, expected %h (cluster %h, tag %h, count %0d)", path_build_name(path_current),
                     edge_cycle, data, path_done_flit(path_current), path_cluster, path_builds[path_current].tag, path_builds[path_current].count));
    end
    path_check_done_slot(edge_cycle);
    path_builds[path_current].done_cycle = edge_cycle;
    path_done_checked++;
    $display("cycle %0d: DONE of %s left %0d cycles after its last bin record, behind %0d passing flits (%0d taken after it became ready), %0d cycles of ring input hold",
             edge_cycle, path_build_name(path_current), edge_cycle - path_builds[path_current].written_cycle,
             path_builds[path_current].passing_since_written, path_builds[path_current].taken_ahead, path_builds[path_current].holds);
  endfunction

  function automatic void path_on_ring_out(input logic [255:0] data, input longint edge_cycle);
    int number;
    path_flit_t item;

    // Next flit in order
    if (path_held.size() > 0 && data == path_held[0].data) begin
      item = path_held.pop_front();
      path_passing_left(item, edge_cycle);
      return;
    end

    // The block's own DONE
    if (data[7:0] == OP_DONE && data[15:8] == path_cluster && data[255:248] != 8'hA5) begin
      if (path_done_waiting()) begin
        path_on_done(data, edge_cycle);
      end else begin
        fail($sformatf("DONE flit %h left at cycle %0d with no build that has written its bin table", data, edge_cycle));
      end
      return;
    end

    // Lost, reordered, duplicated or changed
    number = path_number_of(data);
    foreach (path_held[later]) begin
      if (later > 0 && path_held[later].data == data) begin
        fail($sformatf("%s (in at cycle %0d) left at cycle %0d ahead of %0d earlier flits, the first %s (in at cycle %0d): lost or reordered",
                       path_flit_name(path_held[later]), path_held[later].in_cycle, edge_cycle, later, path_flit_name(path_held[0]),
                       path_held[0].in_cycle));
        for (int drop = 0; drop < later; drop++) begin
          void'(path_held.pop_front());
        end
        item = path_held.pop_front();
        path_passing_left(item, edge_cycle);
        return;
      end
    end
    if (number >= 0 && path_left_cycle.exists(number)) begin
      fail($sformatf("flit #%0d left again at cycle %0d after leaving at cycle %0d: duplicated", number, edge_cycle,
                     path_left_cycle[number]));
      return;
    end
    if (path_current >= 0 && data == path_builds[path_current].command) begin
      fail($sformatf("BUILD of %s for this cluster passed on at cycle %0d with the block enabled and the queue empty",
                     path_build_name(path_current), edge_cycle));
      return;
    end
    if (path_held.size() > 0) begin
      fail($sformatf("flit %h left at cycle %0d in place of %s (in at cycle %0d): changed or inserted", data, edge_cycle,
                     path_flit_name(path_held[0]), path_held[0].in_cycle));
      item = path_held.pop_front();
      path_passing_left(item, edge_cycle);
    end else begin
      fail($sformatf("flit %h left at cycle %0d with no flit in the stage", data, edge_cycle));
    end
  endfunction

  function automatic void path_on_ring_in(input logic [255:0] data, input longint edge_cycle);
    path_flit_t item;
    if (path_to_send.size() == 0 || path_to_send[0].data != data) begin
      fail("bench ring driver presented a flit out of its queue");
      return;
    end
    item = path_to_send.pop_front();
    item.in_cycle = edge_cycle;
    if (path_current >= 0 && path_builds[path_current].after_slot < 0 &&
        (path_builds[path_current].holds > 0 || (path_builds[path_current].placement == DONE_GAP && edge_cycle > path_bubble_cycle &&
                                      path_bubble_cycle > 0))) begin
      path_builds[path_current].after_slot = item.number;
    end
    if (path_done_waiting()) begin
      path_builds[path_current].accepted_since_written++;
    end
    if (item.build >= 0) begin
      $display("cycle %0d: BUILD of %s taken (%0d instances)", edge_cycle, path_build_name(item.build),
               path_builds[item.build].count);
      return;
    end
    path_last_in_number = item.number;
    path_held.push_back(item);
    if (path_run_active) begin
      path_arm(path_held.size() - 1, edge_cycle + longint'(RING_LATENCY_BOUND), 1'b1);
    end
  endfunction

  function automatic void path_ring_edge(input longint edge_cycle);
    bit in_fire;
    bit out_fire;
    in_fire = ring_in_valid && ring_in_ready;
    out_fire = ring_out_valid && ring_out_ready;

    // Offered flit holds until it leaves
    if (path_previous_offer && (!ring_out_valid || ring_out_data != path_previous_out_data)) begin
      fail($sformatf("ring_out_valid fell or ring_out_data changed at cycle %0d before the offered flit %h left",
                     edge_cycle, path_previous_out_data));
    end
    path_previous_offer = ring_out_valid && !ring_out_ready;
    path_previous_out_data = ring_out_data;

    // Deadlines hold only while ring_out_ready stays high
    if (!ring_out_ready) begin
      path_run_active = 1'b0;
      foreach (path_held[position]) begin
        path_held[position].deadline = 0;
      end
    end else if (!path_run_active) begin
      path_restart(edge_cycle);
    end

    // Input hold for the DONE
    if (ring_in_valid && !ring_in_ready) begin
      if (path_done_waiting()) begin
        path_builds[path_current].holds++;
        if (path_builds[path_current].holds == 1 && path_builds[path_current].placement != DONE_STALLED &&
            path_builds[path_current].placement != DONE_PRIORITY) begin
          path_builds[path_current].hold_cycle = edge_cycle;
          path_builds[path_current].before_slot = path_last_in_number;
          $display("cycle %0d: ring input held for the DONE of %s, %0d flits taken since its last bin record",
                   edge_cycle, path_build_name(path_current), path_builds[path_current].accepted_since_written);
        end
      end else if (path_saturated_check) begin
        fail($sformatf("ring_in_ready low at cycle %0d with ring_out_ready high since cycle %0d, %0d flits held and no DONE waiting",
                       edge_cycle, path_run_start, path_held.size()));
      end
    end

    // Free slot for the DONE
    if (path_current >= 0 && path_builds[path_current].placement == DONE_GAP && edge_cycle == path_bubble_cycle) begin
      if (ring_in_valid) begin
        fail($sformatf("bench could not leave a gap at cycle %0d for the DONE of %s", edge_cycle, path_build_name(path_current)));
      end
      path_builds[path_current].before_slot = path_last_in_number;
    end
    if (path_done_waiting() && path_saturated_check && !ring_out_valid && edge_cycle > path_builds[path_current].written_cycle) begin
      path_builds[path_current].idle_slots++;
    end

    // Each flit leaves by the first edge with ring_out_ready high that is 3 edges after it
    // was taken and after the flit ahead of it, a DONE included, has left
    if (path_exact_check && ring_out_ready && path_held.size() > 0 && edge_cycle > path_last_out_edge &&
        edge_cycle >= path_held[0].in_cycle + longint'(RING_LATENCY_BOUND)) begin
      path_due_checks++;
      if (!out_fire) begin
        fail($sformatf("%s entered at cycle %0d and did not leave at cycle %0d with ring_out_ready high, the flit ahead of it gone at cycle %0d",
                       path_flit_name(path_held[0]), path_held[0].in_cycle, edge_cycle, path_last_out_edge));
      end
    end

    if (out_fire) begin
      path_on_ring_out(ring_out_data, edge_cycle);
      path_last_out_edge = edge_cycle;
    end
    if (in_fire) begin
      path_on_ring_in(ring_in_data, edge_cycle);
      path_in_taken = 1'b1;
    end

    // Stage capacity
    if (path_held.size() > path_most_held) begin
      path_most_held = path_held.size();
    end
    if (in_fire && path_held.size() > STAGE_CAPACITY) begin
      fail($sformatf("ring_in_ready was high at cycle %0d and took %s, so %0d flits are held (the first %s, in at cycle %0d), more than the stage's %0d",
                     edge_cycle, path_flit_name(path_held[path_held.size() - 1]), path_held.size(), path_flit_name(path_held[0]),
                     path_held[0].in_cycle, STAGE_CAPACITY));
    end
    if (in_fire && !ring_out_ready && path_held.size() == STAGE_CAPACITY) begin
      path_full_stalls++;
    end
    path_check_deadlines(edge_cycle);
  endfunction

  // L2 and write port

  typedef struct {
    logic [1023:0] data;
    longint ready_cycle;
  } path_response_t;

  path_response_t path_l2_queue[$];
  bit path_rsp_taken = 1'b0;

  function automatic logic [1023:0] path_record_at(input logic [63:0] address);
    logic [1023:0] record;
    record = filler_from(address ^ 64'(seed_value));
    if (record[407:384] == 24'hFF_FFFF) begin
      record[407:384] = 24'd0;
    end
    record[415:408] = 8'hFF;
    return record;
  endfunction

  function automatic void path_on_request(input logic [63:0] address, input longint edge_cycle);
    path_response_t response;
    if (path_current < 0 || path_builds[path_current].requests >= path_builds[path_current].count) begin
      fail($sformatf("read request at %h at cycle %0d with no build reading", address, edge_cycle));
      return;
    end
    if (address != path_builds[path_current].instance_base + 64'(128 * path_builds[path_current].requests)) begin
      fail($sformatf("read request %0d of %s at %h at cycle %0d, expected %h", path_builds[path_current].requests,
                     path_build_name(path_current), address, edge_cycle,
                     path_builds[path_current].instance_base + 64'(128 * path_builds[path_current].requests)));
    end
    path_builds[path_current].requests++;
    response.data = path_record_at(address);
    response.ready_cycle = edge_cycle + longint'(random_range(2, 12));
    path_l2_queue.push_back(response);
  endfunction

  function automatic void path_on_write(input logic [63:0] address, input longint edge_cycle);
    logic [63:0] expected;
    if (path_current < 0 || path_builds[path_current].writes >= path_builds[path_current].count + BIN_RECORDS) begin
      fail($sformatf("write at %h at cycle %0d with no build writing", address, edge_cycle));
      return;
    end
    expected = path_builds[path_current].output_base + 64'(32 * path_builds[path_current].writes);
    if (address != expected) begin
      fail($sformatf("write %0d of %s at %h at cycle %0d, expected %h", path_builds[path_current].writes, path_build_name(path_current),
                     address, edge_cycle, expected));
    end
    path_builds[path_current].writes++;
    if (path_builds[path_current].writes == path_builds[path_current].count + BIN_RECORDS) begin
      path_builds[path_current].written_cycle = edge_cycle;
      $display("cycle %0d: last bin record of %s written", edge_cycle, path_build_name(path_current));
      if (path_builds[path_current].placement == DONE_GAP) begin
        path_bubble_cycle = edge_cycle + longint'(path_builds[path_current].gap);
        $display("cycle %0d: gap in the ring input planned at cycle %0d", edge_cycle, path_bubble_cycle);
      end
    end
  endfunction

  // Monitor, called on every rising core clock edge
  function automatic void ring_path_monitor();
    path_ring_edge(cycle);
    if (req_valid && req_ready) begin
      path_on_request(req_addr, cycle);
    end
    if (rsp_valid && rsp_ready) begin
      void'(path_l2_queue.pop_front());
      path_rsp_taken = 1'b1;
    end
    if (wr_valid && wr_ready) begin
      path_on_write(wr_addr, cycle);
    end
  endfunction

  // Drivers on the falling core clock edge

  function automatic bit path_next_ready();
    case (path_ready_mode)
      READY_RANDOM: begin
        return chance(path_ready_percent);
      end
      READY_STALLS: begin
        if (path_stall_left == 0) begin
          path_stall_low = !path_stall_low;
          path_stall_left = path_stall_low ? random_range(8, 120) : random_range(1, 24);
        end
        path_stall_left--;
        return !path_stall_low;
      end
      READY_PERIODIC: begin
        return int'(cycle % longint'(path_ready_period)) >= path_ready_low_cycles;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  task automatic ring_path_drive();
    // Keep the ring fed
    if (path_traffic_left > 0 && path_to_send.size() < 3) begin
      path_queue_passing(1);
      path_traffic_left--;
    end

    // Ring input holds a flit until it is taken
    if (path_in_taken || !ring_in_valid) begin
      if (path_to_send.size() > 0 && cycle + 1 != path_bubble_cycle && chance(path_inject_percent)) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= path_to_send[0].data;
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= {8{random32()}};
      end
    end
    path_in_taken = 1'b0;
    ring_out_ready <= path_next_ready();
    req_ready <= 1'b1;
    wr_ready <= 1'b1;

    // L2 returns in request order
    if (path_rsp_taken || !rsp_valid) begin
      if (path_l2_queue.size() > 0 && path_l2_queue[0].ready_cycle <= cycle + 1) begin
        rsp_valid <= 1'b1;
        rsp_data <= path_l2_queue[0].data;
      end else begin
        rsp_valid <= 1'b0;
      end
    end
    path_rsp_taken = 1'b0;
  endtask

  // Sequencing

  task automatic path_drain(input string what);
    int waited;
    path_traffic_left = 0;
    waited = 0;
    while (path_to_send.size() > 0 || path_held.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > PHASE_LIMIT) begin
        stop_failed($sformatf("%s: %0d flits still held and %0d unsent after %0d cycles", what, path_held.size(),
                              path_to_send.size(), PHASE_LIMIT));
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic path_ready_phase(input string what, input int mode, input int inject, input int flits);
    $display("cycle %0d: %s", cycle, what);
    path_ready_mode = mode;
    path_inject_percent = inject;
    path_traffic_left = flits;
    while (path_traffic_left > 0) begin
      @(posedge clk);
    end
    path_ready_mode = READY_HIGH;
    path_drain(what);
  endtask

  task automatic path_run_build(input int placement, input int gap, input int count, input int lead, input string what);
    path_build_t entry;
    path_flit_t item;
    int waited;
    $display("cycle %0d: %s", cycle, what);
    entry.tag = 16'(random32());
    entry.count = count;
    entry.instance_base = {8'd0, 24'(random32()), random32()} & ~64'd127;
    entry.output_base = {8'd1, 24'(random32()), random32()} & ~64'd31;
    entry.placement = placement;
    entry.gap = gap;
    entry.command = '0;
    for (int word = 0; word < 8; word++) begin
      entry.command[32 * word +: 32] = random32();
    end
    entry.command[7:0] = OP_BUILD;
    entry.command[15:8] = path_cluster;
    entry.command[31:16] = entry.tag;
    entry.command[55:32] = 24'(count);
    entry.command[127:64] = entry.instance_base;
    entry.command[191:128] = entry.output_base;
    entry.requests = 0;
    entry.writes = 0;
    entry.written_cycle = 0;
    entry.done_cycle = 0;
    entry.holds = 0;
    entry.hold_cycle = 0;
    entry.passing_since_written = 0;
    entry.accepted_since_written = 0;
    entry.idle_slots = 0;
    entry.before_slot = -1;
    entry.after_slot = -1;
    entry.taken_ahead = 0;
    path_builds.push_back(entry);
    path_current = path_builds.size() - 1;
    path_bubble_cycle = 0;

    // Send the BUILD among the passing flits
    path_queue_passing(lead);
    item.data = entry.command;
    item.number = -1;
    item.build = path_current;
    item.in_cycle = 0;
    item.deadline = 0;
    item.steady = 1'b0;
    item.ahead = 0;
    item.flagged = 1'b0;
    path_to_send.push_back(item);
    path_inject_percent = 100;
    if (placement != DONE_IDLE) begin
      path_traffic_left = 1000000;
    end

    // Run until the DONE and the flit after its slot have left
    waited = 0;
    while (path_builds[path_current].done_cycle == 0 || path_want_after_hold || path_want_after_gap) begin
      @(posedge clk);
      waited++;
      if (waited > PHASE_LIMIT) begin
        stop_failed($sformatf("%s: no DONE after %0d cycles (%0d of %0d reads, %0d of %0d writes)", path_build_name(path_current),
                              PHASE_LIMIT, path_builds[path_current].requests, path_builds[path_current].count, path_builds[path_current].writes,
                              path_builds[path_current].count + BIN_RECORDS));
      end
    end
    if (path_builds[path_current].placement == DONE_SATURATED && path_builds[path_current].idle_slots > 0) begin
      fail($sformatf("ring_out_valid low on %0d cycles between the last bin record of %s at cycle %0d and its DONE at cycle %0d under saturated traffic",
                     path_builds[path_current].idle_slots, path_build_name(path_current), path_builds[path_current].written_cycle,
                     path_builds[path_current].done_cycle));
    end
    path_drain(what);
    path_bubble_cycle = 0;
    path_current = -1;
  endtask

  task automatic path_finish();
    $display("ring: %0d flits passed; with ring_out_ready high %0d flits took %0d to %0d cycles (bound %0d)",
             path_passed_flits, path_steady_flits, path_steady_latency_min, path_steady_latency_max, RING_LATENCY_BOUND);
    $display("ring: %0d restarts after ring_out_ready was low, %0d held flits left with at least %0d cycles to spare",
             path_restarts, path_held_flits, path_restart_slack_min);
    $display("ring: at most %0d flits held (capacity %0d), the stage filled %0d times while stalled",
             path_most_held, STAGE_CAPACITY, path_full_stalls);
    $display("ring: %0d DONE flits checked", path_done_checked);
    $display("summary: %0d errors", error_count);
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
    end else if (path_passed_flits < 2000 || path_steady_flits < 500 || path_held_flits < 100 || path_done_checked != BUILD_COUNT ||
                 path_most_held < 2) begin
      $display("BENCH FAIL: the run checked too little");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Test

  task automatic test_ring_path();
    watchdog_cycles = 40000;
    path_cluster = 8'(random_range(1, 254));
    configure(1'b1, path_cluster, scene_of(32'hC580_0000, F_4096));
    wait_status_valid();
    @(posedge clk);
    monitor_on = 1'b0;
    ring_path_on = 1'b1;
    $display("cycle %0d: ring path test for cluster %h", cycle, path_cluster);

    // Latency with ring_out_ready high
    path_saturated_check = 1'b1;
    path_ready_phase("ring_out_ready high, saturated input", READY_HIGH, 100, 600);
    path_ready_phase("ring_out_ready high, random input", READY_HIGH, 55, 300);
    path_saturated_check = 1'b0;

    // Back-pressure
    path_ready_percent = 50;
    path_ready_phase("ring_out_ready random, saturated input", READY_RANDOM, 100, 500);
    path_ready_phase("ring_out_ready in long stalls, saturated input", READY_STALLS, 100, 500);
    path_ready_period = 4;
    path_ready_low_cycles = 3;
    path_ready_phase("ring_out_ready high one cycle in four, random input", READY_PERIODIC, 70, 200);
    path_ready_period = 2;
    path_ready_low_cycles = 1;
    path_ready_phase("ring_out_ready high every second cycle, saturated input", READY_PERIODIC, 100, 200);
    path_ready_percent = 85;
    path_ready_phase("ring_out_ready mostly high, random input", READY_RANDOM, 75, 400);

    // DONE placement under saturated traffic
    path_saturated_check = 1'b1;
    path_run_build(DONE_SATURATED, 0, 6, 0, "build under saturated traffic, no free slot");
    path_run_build(DONE_GAP, 2, 5, 0, "build under saturated traffic, free slot 2 cycles after the last bin record");
    path_run_build(DONE_GAP, 9, 7, 0, "build under saturated traffic, free slot 9 cycles after the last bin record");
    path_run_build(DONE_SATURATED, 0, 0, 0, "empty build under saturated traffic, no free slot");
    path_saturated_check = 1'b0;
    path_run_build(DONE_IDLE, 0, 4, 0, "build on an idle ring");

    // BUILDs that wait in the west skid buffer behind stalled flits
    path_ready_mode = READY_STALLS;
    path_stall_low = 1'b0;
    path_stall_left = 0;
    path_run_build(DONE_STALLED, 0, 6, 3, "build behind 3 flits under saturated traffic with ring_out_ready in stalls");
    path_stall_low = 1'b0;
    path_stall_left = 0;
    path_run_build(DONE_STALLED, 0, 3, 4, "build behind 4 flits under saturated traffic with ring_out_ready in stalls");
    path_ready_mode = READY_HIGH;
    path_drain("last build");
  endtask

  task automatic path_merge_finish();
    $display("ring merge: %0d flits passed, %0d edges on which the head flit was due, at most %0d flits held (capacity %0d)",
             path_passed_flits, path_due_checks, path_most_held, STAGE_CAPACITY);
    $display("ring merge: %0d DONE flits checked, %0d under back-pressure with at most %0d flits taken after they became ready ahead of them (bound %0d)",
             path_done_checked, path_priority_done, path_priority_most, DONE_PRIORITY_FLITS);
    $display("summary: %0d errors", error_count);
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
    end else if (path_passed_flits < 1500 || path_due_checks < 1000 || path_held_flits < 100 ||
                 path_done_checked != MERGE_BUILD_COUNT || path_most_held < STAGE_CAPACITY) begin
      $display("BENCH FAIL: the run checked too little");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Test of latency under back-pressure and of the DONE merge

  task automatic test_ring_merge();
    watchdog_cycles = 30000;
    path_cluster = 8'(random_range(1, 254));
    configure(1'b1, path_cluster, scene_of(32'hC580_0000, F_4096));
    wait_status_valid();
    @(posedge clk);
    monitor_on = 1'b0;
    ring_path_on = 1'b1;
    path_exact_check = 1'b1;
    $display("cycle %0d: ring merge test for cluster %h", cycle, path_cluster);

    // Fill the stage, then release it
    path_ready_period = 50;
    path_ready_low_cycles = 40;
    path_ready_phase("ring_out_ready low 40 cycles in 50, saturated input", READY_PERIODIC, 100, 150);
    path_ready_percent = 50;
    path_ready_phase("ring_out_ready random, saturated input", READY_RANDOM, 100, 600);
    path_ready_period = 3;
    path_ready_low_cycles = 2;
    path_ready_phase("ring_out_ready high one cycle in three, saturated input", READY_PERIODIC, 100, 150);
    path_ready_percent = 80;
    path_ready_phase("ring_out_ready mostly high, saturated input", READY_RANDOM, 100, 400);

    // Hold after 16 passing flits
    path_saturated_check = 1'b1;
    path_run_build(DONE_SATURATED, 0, 5, 0, "build under saturated traffic with ring_out_ready high");
    path_saturated_check = 1'b0;

    // Priority after the 17th, with the west buffer never empty
    path_ready_percent = 50;
    path_ready_mode = READY_RANDOM;
    path_run_build(DONE_PRIORITY, 0, 6, 0, "build under saturated traffic with ring_out_ready random");
    path_run_build(DONE_PRIORITY, 0, 0, 0, "empty build under saturated traffic with ring_out_ready random");
    path_ready_percent = 30;
    path_run_build(DONE_PRIORITY, 0, 3, 0, "build under saturated traffic with ring_out_ready mostly low");
    path_ready_period = 2;
    path_ready_low_cycles = 1;
    path_ready_mode = READY_PERIODIC;
    path_run_build(DONE_PRIORITY, 0, 4, 0, "build under saturated traffic with ring_out_ready every second cycle");
    path_ready_mode = READY_STALLS;
    path_stall_low = 1'b0;
    path_stall_left = 0;
    path_run_build(DONE_PRIORITY, 0, 5, 2, "build behind 2 flits under saturated traffic with ring_out_ready in stalls");
    path_ready_mode = READY_HIGH;
    path_drain("last build");
  endtask

