# cut TopMetal1's DC current limit 25 times, to what a core ring narrowed from 10 um to 0.4 um
# would carry, so that the currents sign-off found are over it
/^LAYER TopMetal1/,/^END TopMetal1/s/DCCURRENTDENSITY AVERAGE 15 ;/DCCURRENTDENSITY AVERAGE 0.6 ;/
