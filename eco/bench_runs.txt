# Testbench runs of release 1.1 beyond those of release 1.0
+test=hash_bits
+test=hash_spread
