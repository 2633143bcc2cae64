# One M9 strap of VDD moved 1 um east, as a change of the power grid would move it
/^  PIN VDD$/,/^  END VDD$/s/RECT  69\.776 112\.01 69\.976 198\.49 ;/RECT  70.776 112.01 70.976 198.49 ;/
