// Ring west skid buffer

module ring_west_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_west_n,
  input  logic         scan_en,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [255:0] ring_in_data,
  input  logic [7:0]   cluster_after_next,
  input  logic         out_ready,
  input  logic         hold,
  output logic         head_valid,
  output logic         head_build,
  output logic [255:0] head_data
);

  localparam logic [7:0] OPCODE_BUILD = 8'h01;

  // Entry state
  logic [255:0] entry_data [2];
  logic [1:0]   entry_valid;
  logic         write_entry;
  logic         read_entry;
  logic         ready;

  // Entry control
  logic         push;
  logic         pop;
  logic [1:0]   load;
  logic [1:0]   valid_next;
  logic [1:0]   build_next;
  logic         read_next;
  logic         in_build;
  logic [1:0]   held_build;

  assign push = ring_in_valid & ready;
  assign pop  = head_valid & out_ready;

  // Select the free entry for a new flit
  assign load[0] = push & ~write_entry;
  assign load[1] = push & write_entry;

  // Match BUILD flits against the id of the core copy in the cycle after the head's, when the centre uses the flag
  assign in_build      = ring_in_data[7:0] == OPCODE_BUILD && ring_in_data[15:8] == cluster_after_next;
  assign held_build[0] = entry_data[0][7:0] == OPCODE_BUILD && entry_data[0][15:8] == cluster_after_next;
  assign held_build[1] = entry_data[1][7:0] == OPCODE_BUILD && entry_data[1][15:8] == cluster_after_next;

  // Count entries after this cycle
  always_comb begin
    valid_next = entry_valid;
    if (pop) begin
      valid_next[read_entry] = 1'b0;
    end
    if (push) begin
      valid_next[write_entry] = 1'b1;
    end
  end

  assign read_next     = read_entry ^ pop;
  assign build_next[0] = load[0] ? in_build : held_build[0];
  assign build_next[1] = load[1] ? in_build : held_build[1];

  // Update control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_entry <= 1'b0;
      read_entry  <= 1'b0;
      ready       <= 1'b0;
      head_valid  <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      write_entry <= write_entry ^ push;
      read_entry  <= read_next;
      ready       <= ~&valid_next & ~(hold & pop);
      head_valid  <= valid_next[read_next];
    end
  end

  // Register the next head's match, so the command offer comes straight from a flop
  always_ff @(posedge clk) begin
    head_build <= build_next[read_next];
  end

  // Store entries
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         entry_clk;
    logic [255:0] stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= ring_in_data;
    end

    assign entry_data[entry] = stored;
  end

  assign head_data = read_entry ? entry_data[1] : entry_data[0];

  // Drop the ready as soon as reset asserts
  assign ring_in_ready = ready & rst_west_n;

endmodule
