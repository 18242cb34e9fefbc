// Population count of 31 bits as a tree of carry adders.
module mme_count31 (
  input  logic [30:0] bits,
  output logic [4:0]  count
);

  logic [1:0] count3 [8];
  logic [2:0] count7 [4];
  logic [3:0] count15 [2];

  // EIGHT 3:2 COUNTERS
  for (genvar j = 0; j < 8; j++) begin : g_count3
    mme_carry_adder #(.WIDTH(1)) u_add (
      .a        (bits[3*j]),
      .b        (bits[3*j+1]),
      .carry_in (bits[3*j+2]),
      .sum      (count3[j])
    );
  end

  // The spare bits enter as carry inputs, so every adder is a full one.
  for (genvar j = 0; j < 4; j++) begin : g_count7
    mme_carry_adder #(.WIDTH(2)) u_add (
      .a        (count3[2*j]),
      .b        (count3[2*j+1]),
      .carry_in (bits[24+j]),
      .sum      (count7[j])
    );
  end

  for (genvar j = 0; j < 2; j++) begin : g_count15
    mme_carry_adder #(.WIDTH(3)) u_add (
      .a        (count7[2*j]),
      .b        (count7[2*j+1]),
      .carry_in (bits[28+j]),
      .sum      (count15[j])
    );
  end

  mme_carry_adder #(.WIDTH(4)) u_count31 (
    .a        (count15[0]),
    .b        (count15[1]),
    .carry_in (bits[30]),
    .sum      (count)
  );

endmodule
