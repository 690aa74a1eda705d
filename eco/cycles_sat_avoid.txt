# Spares that release 1.6's plan leaves out, each with the reason: in a trial route of
# an earlier plan the router moved another net's wires to reach the spare's pins.
spare_83_aoi21_0 its output ran beside the input of clock leaf buffer clkbuf_leaf_0__018236_, whose via stack moved
spare_81_buf_0 its output crossed the scan input wire of spare_80_pflop_0, which took a new jog
