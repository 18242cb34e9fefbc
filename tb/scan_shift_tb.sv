`timescale 1ns/1ps
// Shift test of the stitched scan chains on a layout netlist.
module scan_shift_tb;

  `include "scan_ports.svh"
  `include "scan_plan.svh"

  localparam int PERIOD = 10;         // ns, every clock in shift mode
  localparam int ALTERNATING = 64;
  localparam int GAP = 16;            // zeros before and after the single one
  localparam int RANDOM = 256;
  localparam int WINDOW = 64;         // last edges, in which every flop is checked
  localparam int HEAD = ALTERNATING + 2 * GAP;
  localparam int EDGES = MAX_LENGTH + HEAD + RANDOM + WINDOW;
  localparam int SOLO = 8;            // cycles in which one clock runs alone
  localparam int SOLO_START = EDGES - WINDOW;
  localparam int CYCLES = EDGES + 2 * SOLO;
  localparam int MIN_OVERLAP = 32;    // bits that a guessed chain length must explain
  localparam int SHOWN = 5;

  midleton_me dut (.*);

  // PATTERNS
  // Each chain gets its own phase, marker position and random seed, so that
  // a chain stitched into another does not pass on the same data.
  bit stream [CHAINS][EDGES];

  function automatic void build_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hace1 ^ (16'h1357 * (chain + 1));
      for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
        if (edge_index < ALTERNATING)
          stream[chain][edge_index] = (edge_index + chain) % 2;
        else if (edge_index < HEAD)
          stream[chain][edge_index] = (edge_index == ALTERNATING + GAP + chain % 4);
        else begin
          stream[chain][edge_index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endfunction

  // CLOCK SCHEDULE
  // All clocks run together, except for three stretches before the last
  // window in which each runs alone. A flop clocked from another clock than
  // its chain then drops or repeats data, which the window shows.
  function automatic int clock_index(int chain);
    case (CLOCK[chain])
      "core_clk": return 0;
      "vid_clk": return 1;
      "fabric_clk": return 2;
      default: return -1;
    endcase
  endfunction

  function automatic bit runs(int clock, int cycle);
    if (cycle < SOLO_START || cycle >= SOLO_START + 3 * SOLO)
      return 1;
    return (cycle - SOLO_START) / SOLO == clock;
  endfunction

  // RECORDS
  // Both are indexed by the number of edges of the chain's clock so far.
  logic observed [CHAINS][EDGES];
  logic held [CHAINS][MAX_LENGTH + 1][WINDOW];
  int edges [CHAINS];

  task automatic sample(int chain);
    int edge_index = edges[chain];
    observed[chain][edge_index] = scan_out[chain];
    if (edge_index >= EDGES - WINDOW)
      for (int position = 1; position <= LENGTH[chain]; position++)
        held[chain][position][edge_index - (EDGES - WINDOW)] = state[chain][position];
  endtask

  // CHECKS
  // What a chain of the given length and polarity puts out after some edges
  function automatic logic expected_out(int chain, int length, bit invert, int edge_index);
    return stream[chain][edge_index - length] ^ invert;
  endfunction

  function automatic int output_errors(int chain, int length, bit invert, output int first);
    int errors = 0;
    first = -1;
    for (int edge_index = length; edge_index < EDGES; edge_index++)
      if (observed[chain][edge_index] !== expected_out(chain, length, invert, edge_index)) begin
        if (first < 0)
          first = edge_index;
        errors++;
      end
    return errors;
  endfunction

  function automatic bit explains(int chain, int length, bit invert);
    for (int edge_index = length; edge_index < EDGES; edge_index++)
      if (observed[chain][edge_index] !== expected_out(chain, length, invert, edge_index))
        return 0;
    return 1;
  endfunction

  // The observed sequence is matched against every length and polarity, to
  // tell a short, long or inverted chain from a broken one.
  function automatic string guess_length(int chain);
    for (int length = 1; length <= EDGES - MIN_OVERLAP; length++)
      for (int invert = 0; invert < 2; invert++)
        if (explains(chain, length, invert))
          return $sformatf("it behaves as a chain of %0d flops with %s polarity", length,
                           (invert == LENGTH[chain] % 2) ? "the expected" : "the wrong");
    return "it matches no chain length";
  endfunction

  function automatic logic expected_state(int chain, int position, int slot);
    int edge_index = EDGES - WINDOW + slot;
    return stream[chain][edge_index - position] ^ position[0];
  endfunction

  // Where a flop holds the wrong data, the position whose data it holds is
  // looked up in the same chain.
  function automatic string holder(int chain, int position);
    for (int slot = 0; slot < WINDOW; slot++)
      if ($isunknown(held[chain][position][slot]))
        return "holds an unknown value";
    for (int other = 1; other <= LENGTH[chain]; other++) begin
      bit same = 1;
      for (int slot = 0; slot < WINDOW && same; slot++)
        same = (held[chain][position][slot] === expected_state(chain, other, slot));
      if (same)
        return $sformatf("holds the data of position %0d", other);
    end
    return "holds the data of no position of this chain";
  endfunction

  function automatic int check_chain(int chain);
    int length = LENGTH[chain];
    bit invert = length % 2;
    int first;
    int errors = output_errors(chain, length, invert, first);
    int unknown = 0;
    int wrong = 0;
    int shown = 0;
    string verdict = $sformatf("chain %0d (%s, %0d flops)", chain, CLOCK[chain], length);

    if (edges[chain] != EDGES) begin
      $display("%s: FAIL %0d clock edges given, %0d planned", verdict, edges[chain], EDGES);
      return 0;
    end

    for (int edge_index = length; edge_index < EDGES; edge_index++)
      if ($isunknown(observed[chain][edge_index]))
        unknown++;
    if (errors > 0)
      $display("%s: FAIL scan_out[%0d]: %0d of %0d bits wrong (%0d unknown), first after edge %0d (expected %b, got %b); %s",
               verdict, chain, errors, EDGES - length, unknown, first,
               expected_out(chain, length, invert, first), observed[chain][first], guess_length(chain));

    for (int position = 1; position <= length; position++) begin
      bit same = 1;
      for (int slot = 0; slot < WINDOW; slot++)
        same &= (held[chain][position][slot] === expected_state(chain, position, slot));
      if (!same) begin
        wrong++;
        if (shown < SHOWN) begin
          shown++;
          $display("%s: FAIL position %0d %s %s", verdict, position, flop_name[chain][position],
                   holder(chain, position));
        end
      end
    end
    if (wrong > 0)
      $display("%s: FAIL %0d of %0d flops hold wrong data", verdict, wrong, length);

    if (errors == 0 && wrong == 0)
      $display("%s: pass, %0d bits at scan_out[%0d] and every flop over %0d edges", verdict,
               EDGES - length, chain, WINDOW);
    return errors == 0 && wrong == 0;
  endfunction

  // SHIFT
  // Each cycle samples the chains whose clock runs, drives their scan_in,
  // then raises the clocks that run.
  initial begin
    bit [2:0] running;
    int passed;

    for (int chain = 0; chain < CHAINS; chain++)
      if (clock_index(chain) < 0)
        $fatal(1, "chain %0d has no shift clock: %s", chain, CLOCK[chain]);
    build_streams();
    edges = '{default: 0};
    hold_inputs();
    core_rst_n = 1'b1;
    vid_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    core_clk = 1'b0;
    vid_clk = 1'b0;
    fabric_clk = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int clock = 0; clock < 3; clock++)
        running[clock] = runs(clock, cycle);
      #2;
      for (int chain = 0; chain < CHAINS; chain++)
        if (running[clock_index(chain)] && edges[chain] < EDGES)
          sample(chain);
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        if (running[clock_index(chain)] && edges[chain] < EDGES)
          scan_in[chain] = stream[chain][edges[chain]];
      #2;
      core_clk = running[0];
      vid_clk = running[1];
      fabric_clk = running[2];
      for (int chain = 0; chain < CHAINS; chain++)
        if (running[clock_index(chain)])
          edges[chain]++;
      #(PERIOD / 2);
      core_clk = 1'b0;
      vid_clk = 1'b0;
      fabric_clk = 1'b0;
    end

    $display("scan_shift: %0d cycles of %0d ns, %0d edges of each clock, longest chain %0d",
             CYCLES, PERIOD, EDGES, MAX_LENGTH);
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      passed += check_chain(chain);
    $display("scan_shift: %0d passed, %0d failed", passed, CHAINS - passed);
    if (passed != CHAINS)
      $error("scan shift failed on %0d chains", CHAINS - passed);
    $finish;
  end

endmodule
