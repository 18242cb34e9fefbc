// Population count of 15 bits as a tree of carry adders.
module mme_count15 (
  input  logic [14:0] bits,
  output logic [3:0]  count
);

  logic [1:0] count3 [4];
  logic [2:0] count7 [2];

  // FOUR 3:2 COUNTERS
  for (genvar j = 0; j < 4; j++) begin : g_count3
    mme_carry_adder #(.WIDTH(1)) u_add (
      .a        (bits[3*j]),
      .b        (bits[3*j+1]),
      .carry_in (bits[3*j+2]),
      .sum      (count3[j])
    );
  end

  // The spare bits enter as carry inputs, so every adder is a full one.
  for (genvar j = 0; j < 2; j++) begin : g_count7
    mme_carry_adder #(.WIDTH(2)) u_add (
      .a        (count3[2*j]),
      .b        (count3[2*j+1]),
      .carry_in (bits[12+j]),
      .sum      (count7[j])
    );
  end

  mme_carry_adder #(.WIDTH(3)) u_count15 (
    .a        (count7[0]),
    .b        (count7[1]),
    .carry_in (bits[14]),
    .sum      (count)
  );

endmodule
