// Ring stage

module ring_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_west_n,
  input  logic         rst_east_n,
  input  logic         scan_en,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [255:0] ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [255:0] ring_out_data,
  output logic         cmd_valid,
  output logic [255:0] cmd_flit,
  input  logic         cmd_take,
  input  logic [7:0]   cmd_cluster,
  input  logic         done_valid,
  output logic         done_ready,
  input  logic [255:0] done_flit
);

  localparam logic [7:0] OPCODE_BUILD = 8'h01;
  localparam logic [4:0] DONE_HOLD_PASS     = 5'd15;
  localparam logic [4:0] DONE_PRIORITY_PASS = 5'd16;

  // West buffer state
  logic [255:0] west_data [2];
  logic [1:0]   west_valid;
  logic         west_write;
  logic         west_read;
  logic         west_ready;
  logic         head_valid;
  logic         head_build;

  // East buffer state
  logic [255:0] east_main;
  logic [255:0] east_skid;
  logic         east_main_valid;
  logic         east_skid_valid;

  // DONE wait state
  logic [4:0]   done_wait;
  logic         done_hold;
  logic         done_priority;

  // West buffer control
  logic         west_push;
  logic         west_pop;
  logic [1:0]   west_load;
  logic [1:0]   west_valid_next;
  logic [1:0]   west_build_next;
  logic         west_read_next;
  logic         head_passes;
  logic         in_build;
  logic [1:0]   held_build;

  // East buffer control
  logic         east_ready;
  logic         push_head;
  logic         push_done;
  logic         east_push;
  logic         source_valid;
  logic         east_main_load;
  logic         east_skid_load;
  logic [255:0] east_in;

  assign west_push = ring_in_valid & west_ready;

  // Select the free entry for a new flit
  assign west_load[0] = west_push & ~west_write;
  assign west_load[1] = west_push & west_write;

  // Match BUILD flits for this cluster, refreshing every flag against the same cluster id each cycle
  assign in_build      = ring_in_data[7:0] == OPCODE_BUILD && ring_in_data[15:8] == cmd_cluster;
  assign held_build[0] = west_data[0][7:0] == OPCODE_BUILD && west_data[0][15:8] == cmd_cluster;
  assign held_build[1] = west_data[1][7:0] == OPCODE_BUILD && west_data[1][15:8] == cmd_cluster;

  // Offer the head flit
  assign cmd_flit  = west_read ? west_data[1] : west_data[0];
  assign cmd_valid = head_valid & head_build;

  // Give the DONE flit the east input if the hold did not free a slot
  assign head_passes = head_valid & ~cmd_take & ~done_priority;

  // Steer one flit into the east buffer
  assign east_ready = ~east_skid_valid;
  assign push_head  = head_passes & east_ready;
  assign push_done  = done_valid & east_ready & ~head_passes;
  assign east_push  = push_head | push_done;
  assign east_in    = head_passes ? cmd_flit : done_flit;
  assign done_ready = east_ready & ~head_passes;

  assign west_pop = cmd_take | push_head;

  // Count west entries after this cycle
  always_comb begin
    west_valid_next = west_valid;
    if (west_pop) begin
      west_valid_next[west_read] = 1'b0;
    end
    if (west_push) begin
      west_valid_next[west_write] = 1'b1;
    end
  end

  assign west_read_next     = west_read ^ west_pop;
  assign west_build_next[0] = west_load[0] ? in_build : held_build[0];
  assign west_build_next[1] = west_load[1] ? in_build : held_build[1];

  // Update west control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 2'b00;
      west_write <= 1'b0;
      west_read  <= 1'b0;
      west_ready <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      west_valid <= west_valid_next;
      west_write <= west_write ^ west_push;
      west_read  <= west_read_next;
      west_ready <= ~&west_valid_next & ~done_hold;
      head_valid <= west_valid_next[west_read_next];
    end
  end

  // Register the next head's match, so the offer comes straight from a flop
  always_ff @(posedge clk) begin
    head_build <= west_build_next[west_read_next];
  end

  // Store west entries
  for (genvar entry = 0; entry < 2; entry++) begin : g_west
    logic         west_clk;
    logic [255:0] stored;

    clock_gate u_west_gate (
      .clk       (clk),
      .enable    (west_load[entry]),
      .scan_en   (scan_en),
      .gated_clk (west_clk)
    );

    always_ff @(posedge west_clk) begin
      stored <= ring_in_data;
    end

    assign west_data[entry] = stored;
  end

  // Load east registers only when something could arrive, so the late push decision stays off the clock gates
  assign source_valid   = head_valid | done_valid;
  assign east_main_load = (~east_main_valid | ring_out_ready) & (east_skid_valid | source_valid);
  assign east_skid_load = east_ready & east_main_valid & ~ring_out_ready & source_valid;

  logic east_main_clk;
  logic east_skid_clk;

  clock_gate u_east_main_gate (
    .clk       (clk),
    .enable    (east_main_load),
    .scan_en   (scan_en),
    .gated_clk (east_main_clk)
  );

  clock_gate u_east_skid_gate (
    .clk       (clk),
    .enable    (east_skid_load),
    .scan_en   (scan_en),
    .gated_clk (east_skid_clk)
  );

  // Store east entries
  always_ff @(posedge east_main_clk) begin
    east_main <= east_skid_valid ? east_skid : east_in;
  end

  always_ff @(posedge east_skid_clk) begin
    east_skid <= east_in;
  end

  // Update east control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_main_valid <= 1'b0;
      east_skid_valid <= 1'b0;
    end else begin
      if (~east_main_valid | ring_out_ready) begin
        east_main_valid <= east_skid_valid | east_push;
      end
      if (east_skid_valid) begin
        east_skid_valid <= ~ring_out_ready;
      end else begin
        east_skid_valid <= east_push & east_main_valid & ~ring_out_ready;
      end
    end
  end

  // Hold the ring input for one cycle after the 16th passing flit, so the DONE flit finds a free slot
  assign done_hold = done_valid & push_head & done_wait == DONE_HOLD_PASS;

  // Count passing flits while the DONE flit waits, and give it priority after the 17th
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_wait     <= 5'd0;
      done_priority <= 1'b0;
    end else if (!done_valid || push_done) begin
      done_wait     <= 5'd0;
      done_priority <= 1'b0;
    end else if (push_head) begin
      done_wait     <= done_wait + 5'd1;
      done_priority <= done_wait == DONE_PRIORITY_PASS;
    end
  end

  // Drop the handshake outputs as soon as reset asserts
  assign ring_in_ready  = west_ready & rst_west_n;
  assign ring_out_valid = east_main_valid & rst_east_n;
  assign ring_out_data  = east_main;

endmodule
