// Result bus link

module collect_link #(
  parameter bit FIRST = 1'b0
) (
  input  logic         valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [240:0] bus_in,
  output logic [240:0] bus_out
);

  // Gate the result fields by the valid
  logic [240:0] gated;

  assign gated = {data[247:128], data[120:0]} & {241{valid}};

  // Join the bus from the tiles further out
  if (FIRST) begin : gen_first
    assign bus_out = gated;
  end else begin : gen_join
    assign bus_out = bus_in | gated;
  end

endmodule
