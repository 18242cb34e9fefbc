// Bank and address of one word of the reference line store.
module mme_slot_address (
  input  logic [5:0] slot,      // line slot, 0 to 47
  input  logic [5:0] column,    // word column, 0 to 39
  output logic [7:0] address,
  output logic [2:0] bank
);

  assign address = 8'(5 * slot) + 8'(column[5:3]);
  assign bank = slot[2:0] + column[2:0];

endmodule
