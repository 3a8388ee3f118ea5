import pya

# Rewrites a GDS in place with its time stamps zeroed.
layout = pya.Layout()
layout.read(gds)  # noqa: F821 - set by klayout -rd
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(gds, options)  # noqa: F821
