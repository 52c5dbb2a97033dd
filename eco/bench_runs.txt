# Testbench runs of release 1.1 beyond those of release 1.0, one a line. The
# bench holds at most 12 runs, so the tie-break tests (hash_bits and
# hash_spread) run at the start of both select runs instead.
