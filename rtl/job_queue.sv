// Build job register

module job_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Jobs from the build controller
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [63:0]  job_out_base,
  input  logic [23:0]  job_count,
  input  logic [95:0]  job_origin_half,
  input  logic [95:0]  job_scale,
  input  logic         job_done,
  output logic         job_accept,

  // Dispatcher side
  output logic         dispatch_pending,
  output logic [23:0]  dispatch_count,
  output logic [191:0] dispatch_config,
  input  logic         dispatch_next,

  // Bin unit side
  output logic         bin_pending,
  output logic [23:0]  bin_count,
  output logic [63:0]  bin_out_base,
  input  logic         bin_next
);

  // Take a job only once the previous one is done, so builds never overlap
  logic busy;

  assign job_ready  = !busy;
  assign job_accept = job_valid && job_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy             <= 1'b0;
      dispatch_pending <= 1'b0;
      bin_pending      <= 1'b0;
    end else begin
      if (job_accept) begin
        busy <= 1'b1;
      end else if (job_done) begin
        busy <= 1'b0;
      end
      if (job_accept) begin
        dispatch_pending <= 1'b1;
      end else if (dispatch_next) begin
        dispatch_pending <= 1'b0;
      end
      if (job_accept) begin
        bin_pending <= 1'b1;
      end else if (bin_next) begin
        bin_pending <= 1'b0;
      end
    end
  end

  // Hold the job's parameters for the dispatcher and the bin unit
  logic entry_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (job_accept),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    dispatch_count  <= job_count;
    dispatch_config <= {job_scale, job_origin_half};
    bin_out_base    <= job_out_base;
  end

  assign bin_count = dispatch_count;

endmodule
