// Broadcast register stage

module broadcast_stage #(
  parameter int RECORD_STROBES = 12
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      in_config,
  input  logic [RECORD_STROBES-1:0] in_record,
  input  logic [607:0]              in_data,

  output logic                      out_config,
  output logic [RECORD_STROBES-1:0] out_record,
  output logic [607:0]              out_data
);

  // Strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_config <= 1'b0;
      out_record <= '0;
    end else begin
      out_config <= in_config;
      out_record <= in_record;
    end
  end

  // Data, held between beats
  logic data_clk;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (in_config || |in_record),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
