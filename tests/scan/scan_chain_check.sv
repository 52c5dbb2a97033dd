// =============================================================================
// scan_chain_check.sv : shift and compare of the chains of one clock
// =============================================================================
`timescale 1ns / 1ps

module scan_chain_check #(
  parameter int FIRST      = 0,
  parameter int CHAINS     = 8,
  parameter int MAX_LENGTH = 1024
) (
  input  logic              clk,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  int unsigned length    [CHAINS];
  logic        inverting [CHAINS];
  int          longest;
  int          segment;
  int          errors;

  // Pattern of chain c at shift cycle t: alternating, walking one, then a
  // hash of both, so that no two chains carry the same bits
  function automatic logic pattern(int chain, int cycle);
    int unsigned hash;
    if (cycle < segment)
      return logic'((cycle + chain) % 2);
    if (cycle < 2 * segment)
      return logic'((cycle - segment) % (61 + chain) == chain % 61);
    hash = (cycle * 32'h9e37_79b1) ^ ((chain + 1) * 32'h85eb_ca6b);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b_3c6d;
    return hash[16];
  endfunction

  initial begin
    int unsigned first_change [CHAINS];
    logic        settled      [CHAINS];
    int          cycles;

    scan_in = '0;
    done    = 1'b0;
    errors  = 0;
    wait (start);

    // Flush with zeros: every chain settles to its parity
    repeat (MAX_LENGTH + 2) @(negedge clk);
    for (int c = 0; c < CHAINS; c++) begin
      settled[c]      = scan_out[c];
      inverting[c]    = scan_out[c];
      first_change[c] = 0;
      if ($isunknown(scan_out[c])) begin
        $error("scan: chain %0d is unknown after %0d shifts of zero", FIRST + c, MAX_LENGTH + 2);
        errors++;
      end
    end

    // One rising step at every input, timed to each output
    scan_in = '1;
    for (int t = 1; t <= MAX_LENGTH; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++)
        if (first_change[c] == 0 && scan_out[c] !== settled[c])
          first_change[c] = t;
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = first_change[c];
      if (first_change[c] == 0) begin
        $error("scan: chain %0d passes no step within %0d shifts", FIRST + c, MAX_LENGTH);
        errors++;
      end
      if (length[c] > longest)
        longest = length[c];
    end

    // Patterns over the longest chain twice each, checked at every output
    segment = 2 * longest + 2;
    cycles  = 3 * segment + longest;
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = t < 3 * segment ? pattern(c, t) : 1'b0;
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        int source;
        logic expected;
        if (length[c] == 0)
          continue;
        source = t + 1 - int'(length[c]);
        if (source < 0 || source >= 3 * segment)
          continue;
        expected = pattern(c, source) ^ inverting[c];
        if (scan_out[c] !== expected) begin
          if (errors < 20)
            $error("scan: chain %0d shift %0d gives %b for %b", FIRST + c, t, scan_out[c], expected);
          errors++;
        end
      end
    end

    for (int c = 0; c < CHAINS; c++)
      $display("scan: chain %0d length %0d %s", FIRST + c, length[c],
               inverting[c] ? "inverting" : "non-inverting");
    done = 1'b1;
  end

endmodule
