// Write port skid buffer

module write_buffer #(
  parameter int WIDTH = 321
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_port_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             port_valid;
  logic [WIDTH-1:0] port_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             drain;
  logic             port_load;
  logic             skid_load;

  // Accept from the pipeline while the skid entry is empty
  assign in_ready  = !skid_valid;
  assign drain     = !port_valid || out_ready;
  assign port_load = drain && (skid_valid || in_valid);
  assign skid_load = in_valid && !drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (drain) begin
        port_valid <= skid_valid || in_valid;
        skid_valid <= 1'b0;
      end else if (skid_load) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Port register, refilled from the skid entry first
  logic port_clk;

  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_load),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= skid_valid ? skid_data : in_data;
  end

  // Skid entry
  logic skid_clk;

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  // Hold off the port while in reset
  assign out_valid = port_valid && rst_port_n;
  assign out_data  = port_data;

  // The pipeline pushes only when told it may
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && skid_valid));
    end
  end

endmodule
