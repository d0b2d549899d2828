// Ring centre skid buffer

module ring_centre_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   cluster_next,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_build,
  input  logic [255:0] in_data,
  output logic         hold,
  input  logic         done_valid,
  output logic         done_ready,
  input  logic [255:0] done_flit,
  output logic         cmd_valid,
  output logic [255:0] cmd_flit,
  input  logic         cmd_take,
  output logic         out_valid,
  output logic         out_pending,
  input  logic         out_ready,
  output logic [255:0] out_data
);

  localparam logic [7:0] OPCODE_BUILD       = 8'h01;
  localparam logic [4:0] DONE_HOLD_PASS     = 5'd15;
  localparam logic [4:0] DONE_PRIORITY_PASS = 5'd16;

  // Entry state
  logic [255:0] main_data;
  logic [255:0] skid_data;
  logic         main_valid;
  logic         skid_valid;
  logic         main_build;
  logic         ready;

  // Merge control
  logic         push_west;
  logic         push_done;
  logic         push;
  logic [255:0] merged_data;
  logic         merged_build;
  logic         main_free;
  logic         main_load;
  logic         skid_load;
  logic         main_valid_next;
  logic         skid_valid_next;
  logic         main_match;
  logic         skid_match;

  // DONE wait state
  logic [4:0]   done_wait;
  logic [4:0]   done_wait_next;
  logic         done_priority;
  logic         done_priority_next;

  // Merge the DONE flit into a slot that the west buffer leaves free
  assign push_west    = in_valid & ready;
  assign push_done    = done_valid & ~skid_valid & ~push_west;
  assign push         = push_west | push_done;
  assign done_ready   = ~skid_valid & ~push_west;
  assign merged_data  = push_west ? in_data : done_flit;
  assign merged_build = push_west & in_build;

  // Free the port entry when the east buffer or the command queue takes it
  assign main_free = ~main_valid | out_ready | cmd_take;

  // Load only when a flit could arrive, as in the east buffer
  assign main_load = main_free & (skid_valid | in_valid | done_valid);
  assign skid_load = ~skid_valid & main_valid & ~out_ready & (in_valid | done_valid);

  logic main_clk;
  logic skid_clk;

  clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  // Store entries, refilling the port entry from the skid entry first
  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : merged_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= merged_data;
  end

  // Match held BUILD flits against the id that the core copy holds after this edge, as the west buffer does
  assign main_match = main_data[7:0] == OPCODE_BUILD && main_data[15:8] == cluster_next;
  assign skid_match = skid_data[7:0] == OPCODE_BUILD && skid_data[15:8] == cluster_next;

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_build <= skid_valid ? skid_match : merged_build;
    end else begin
      main_build <= main_match;
    end
  end

  // Count entries after this cycle
  always_comb begin
    main_valid_next = main_valid;
    skid_valid_next = skid_valid;
    if (main_free) begin
      main_valid_next = skid_valid | push;
      skid_valid_next = 1'b0;
    end else if (!skid_valid) begin
      skid_valid_next = push;
    end
  end

  // Count passing flits while the DONE flit waits, and give it priority after the 17th
  always_comb begin
    done_wait_next     = done_wait;
    done_priority_next = done_priority;
    if (!done_valid || push_done) begin
      done_wait_next     = 5'd0;
      done_priority_next = 1'b0;
    end else if (push_west) begin
      done_wait_next     = done_wait + 5'd1;
      done_priority_next = done_wait == DONE_PRIORITY_PASS;
    end
  end

  // Update control, registering the ready and the hold that cross to the west edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid    <= 1'b0;
      skid_valid    <= 1'b0;
      ready         <= 1'b0;
      hold          <= 1'b0;
      done_wait     <= 5'd0;
      done_priority <= 1'b0;
    end else begin
      main_valid    <= main_valid_next;
      skid_valid    <= skid_valid_next;
      ready         <= ~skid_valid_next & ~done_priority_next;
      hold          <= done_wait_next == DONE_HOLD_PASS;
      done_wait     <= done_wait_next;
      done_priority <= done_priority_next;
    end
  end

  assign in_ready = ready;

  // Offer a held BUILD, and pass every flit that the command queue leaves
  assign cmd_valid   = main_valid & main_build;
  assign cmd_flit    = main_data;
  assign out_valid   = main_valid & ~cmd_take;
  assign out_pending = main_valid;
  assign out_data    = main_data;

endmodule
