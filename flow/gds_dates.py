# ============================================================================
# gds_dates.py
# Rewrite a GDS without its date stamps
# ============================================================================

# The stream writer stamps the library and every cell with the time of
# writing, so that a rebuilt level would never equal its signed-off GDS.

import pya

layout = pya.Layout()
layout.read(gds)

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds, options)
