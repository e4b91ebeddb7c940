# narrow every side of both core rings to 0.4 um, so that the currents sign-off found for the
# full width are over the ring's derated limit or no longer fit the ring
s/\(TopMetal[12]\) [1-9][0-9]* + SHAPE RING (/\1 400 + SHAPE RING (/
