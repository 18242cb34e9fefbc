// Bank select and shift of one reference line to the window's first pixel.
module mme_line_shifter #(parameter int WIDTH = 39) (
  input  logic [1023:0]      bank_data,
  input  logic [7:0]         first_select,    // bank of column c0, one-hot
  input  logic [7:0]         second_select,   // bank of column c0 + 1, one-hot
  input  logic [5:0]         shift,           // first pixel within column c0
  output logic [2*WIDTH-1:0] line             // plane 8 in the low half
);

  logic [127:0] first_word;
  logic [127:0] second_word;

  // BANK SELECT
  always_comb begin
    first_word = '0;
    second_word = '0;
    for (int b = 0; b < 8; b++) begin
      first_word = first_word | ({128{first_select[b]}} & bank_data[128*b +: 128]);
      second_word = second_word | ({128{second_select[b]}} & bank_data[128*b +: 128]);
    end
  end

  // SHIFT
  // The largest step goes first, so each later step is narrower.
  for (genvar p = 0; p < 2; p++) begin : g_plane
    logic [WIDTH+62:0] pair;
    logic [WIDTH+62:0] shifted;

    assign pair = {second_word[64*p +: WIDTH-1], first_word[64*p +: 64]};

    always_comb begin
      shifted = pair;
      for (int k = 5; k >= 0; k--) begin
        if (shift[k]) shifted = shifted >> (1 << k);
      end
    end

    assign line[WIDTH*p +: WIDTH] = shifted[WIDTH-1:0];
  end

endmodule
