// =============================================================================
// reset_check_pkg.sv : unknown and reset-value record of one output
// =============================================================================
package reset_check_pkg;

  class output_check;
    string name;
    bit    zero_in_reset;
    int    observed;
    int    unknown;
    int    nonzero;
    int    last_unknown;
    bit    ends_unknown;

    function new(string name, bit zero_in_reset);
      this.name          = name;
      this.zero_in_reset = zero_in_reset;
    endfunction

    // Cycles before the settling time count only towards the known-from cycle
    function void observe(int cycle, bit checked, bit in_reset, logic is_unknown, logic is_nonzero);
      if (is_unknown)
        last_unknown = cycle;
      ends_unknown = is_unknown;
      if (!checked)
        return;
      observed++;
      if (is_unknown)
        unknown++;
      else if (in_reset && zero_in_reset && is_nonzero)
        nonzero++;
    endfunction

    function int report();
      string padded = name;
      string known  = ends_unknown ? "never" : $sformatf("%0d", last_unknown + 1);
      while (padded.len() < 14)
        padded = {padded, " "};
      while (known.len() < 5)
        known = {" ", known};
      $display("reset: %s known from cycle %s, %4d cycles checked, %4d unknown, %4d nonzero in reset",
               padded, known, observed, unknown, nonzero);
      if (unknown)
        $error("reset: %s unknown in %0d cycles, the last at cycle %0d", name, unknown, last_unknown);
      if (nonzero)
        $error("reset: %s not zero in %0d cycles of reset", name, nonzero);
      return unknown + nonzero;
    endfunction
  endclass

endpackage
