// Instance record fetch

module fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_port_n,
  input  logic        scan_en,

  // Job start
  input  logic        job_accept,
  input  logic [63:0] job_inst_base,
  input  logic [23:0] job_count,

  // Staging slot freed by the dispatcher
  input  logic        slot_release,

  // Read request port
  output logic        req_valid,
  input  logic        req_ready,
  output logic [63:0] req_addr,

  // Read return port
  output logic        rsp_ready
);

  localparam int SLOTS = 128;

  logic        request_valid;
  logic [63:0] request_address;
  logic [23:0] remaining;
  logic [7:0]  free_slots;
  logic        request_fire;
  logic        more_requests;
  logic        slot_free;
  logic        present_next;
  logic        present_first;
  logic        address_load;
  logic        address_clk;

  // Present the next request only into a free staging slot
  assign request_fire  = request_valid && req_ready;
  assign more_requests = |remaining[23:1];
  assign slot_free     = free_slots != 8'd0;
  assign present_next  = request_fire && more_requests && slot_free;
  assign present_first = !request_valid && remaining != 24'd0 && slot_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      remaining     <= '0;
      free_slots    <= 8'(SLOTS);
    end else begin
      // Track requests of the running job
      if (job_accept) begin
        remaining <= job_count;
      end else if (request_fire) begin
        remaining <= remaining - 24'd1;
      end

      // Hold a request valid until it is taken
      if (present_first || present_next) begin
        request_valid <= 1'b1;
      end else if (request_fire) begin
        request_valid <= 1'b0;
      end

      // Reserve a slot for each request presented
      free_slots <= free_slots - 8'(present_first || present_next) + 8'(slot_release);
    end
  end

  // Step the address after each request taken
  assign address_load = job_accept || request_fire;

  clock_gate u_address_gate (
    .clk       (clk),
    .enable    (address_load),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (job_accept) begin
      request_address <= job_inst_base;
    end else begin
      request_address <= request_address + 64'd128;
    end
  end

  // Open the return port one cycle after reset
  logic return_open;

  always_ff @(posedge clk) begin
    return_open <= rst_n;
  end

  // Hold off both ports while in reset
  assign req_valid = request_valid && rst_port_n;
  assign req_addr  = request_address;
  assign rsp_ready = return_open && rst_port_n;

endmodule
