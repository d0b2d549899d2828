// Leading zero count

module leading_zero_count (
  input  logic [31:0] value,
  output logic [5:0]  count
);

  // Count in a tree of pairs, each node keeping an all-zero flag and the count below it
  logic [15:0]      zero1;
  logic [15:0]      count1;
  logic [7:0]       zero2;
  logic [7:0][1:0]  count2;
  logic [3:0]       zero3;
  logic [3:0][2:0]  count3;
  logic [1:0]       zero4;
  logic [1:0][3:0]  count4;

  for (genvar node = 0; node < 16; node++) begin : g_level1
    assign zero1[node] = ~value[2*node+1] & ~value[2*node];
    assign count1[node] = ~value[2*node+1];
  end

  for (genvar node = 0; node < 8; node++) begin : g_level2
    assign zero2[node] = zero1[2*node+1] & zero1[2*node];
    assign count2[node] = zero1[2*node+1] ? {1'b1, count1[2*node]} : {1'b0, count1[2*node+1]};
  end

  for (genvar node = 0; node < 4; node++) begin : g_level3
    assign zero3[node] = zero2[2*node+1] & zero2[2*node];
    assign count3[node] = zero2[2*node+1] ? {1'b1, count2[2*node]} : {1'b0, count2[2*node+1]};
  end

  for (genvar node = 0; node < 2; node++) begin : g_level4
    assign zero4[node] = zero3[2*node+1] & zero3[2*node];
    assign count4[node] = zero3[2*node+1] ? {1'b1, count3[2*node]} : {1'b0, count3[2*node+1]};
  end

  assign count = (zero4[1] & zero4[0]) ? 6'd32 : (zero4[1] ? {2'b01, count4[0]} : {2'b00, count4[1]});

endmodule
