# Release 3.1's spare inverter of island 3 moved one placement site (54 nm)
/^ *- spare_i003_inv_r /s/( 74358 17280 )/( 74412 17280 )/
