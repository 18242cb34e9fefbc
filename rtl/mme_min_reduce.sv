// Binary minimum over candidates in priority order, the lower position winning ties.
module mme_min_reduce #(
  parameter int INPUTS      = 16,
  parameter int LEVELS      = 2,
  parameter int INDEX_WIDTH = 1
) (
  input  logic [INPUTS-1:0][8:0]                    key_in,
  input  logic [INPUTS-1:0][INDEX_WIDTH-1:0]        index_in,    // carried with the key
  output logic [(INPUTS>>LEVELS)-1:0][8:0]          key_out,
  output logic [(INPUTS>>LEVELS)-1:0][INDEX_WIDTH-1:0] index_out,
  output logic [(INPUTS>>LEVELS)-1:0][LEVELS-1:0]   path_out     // winner position inside its group
);

  logic [INPUTS-1:0][8:0]             key   [LEVELS+1];
  logic [INPUTS-1:0][INDEX_WIDTH-1:0] index [LEVELS+1];
  logic [INPUTS-1:0][LEVELS-1:0]      path  [LEVELS+1];

  assign key[0]   = key_in;
  assign index[0] = index_in;
  assign path[0]  = '0;

  // Each node takes the later candidate only when its key is strictly
  // lower, and records that choice as the next bit of the position.
  for (genvar k = 1; k <= LEVELS; k++) begin : g_level
    for (genvar j = 0; j < INPUTS; j++) begin : g_node
      if (j < (INPUTS >> k)) begin : g_used
        logic pick_later;

        assign pick_later = key[k-1][2*j+1] < key[k-1][2*j];
        assign key[k][j] = pick_later ? key[k-1][2*j+1] : key[k-1][2*j];
        assign index[k][j] = pick_later ? index[k-1][2*j+1] : index[k-1][2*j];
        assign path[k][j][k-1] = pick_later;
        if (k > 1) begin : g_lower
          assign path[k][j][k-2:0] = pick_later ? path[k-1][2*j+1][k-2:0] : path[k-1][2*j][k-2:0];
        end
        if (k < LEVELS) begin : g_upper
          assign path[k][j][LEVELS-1:k] = '0;
        end
      end else begin : g_unused
        assign key[k][j]   = '1;
        assign index[k][j] = '0;
        assign path[k][j]  = '0;
      end
    end
  end

  for (genvar j = 0; j < (INPUTS >> LEVELS); j++) begin : g_out
    assign key_out[j]   = key[LEVELS][j];
    assign index_out[j] = index[LEVELS][j];
    assign path_out[j]  = path[LEVELS][j];
  end

endmodule
