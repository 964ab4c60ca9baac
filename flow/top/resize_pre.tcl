# GAIN-BASED BUFFERING
# The reset, scan enable and test nets reach every flop. They are buffered
# by gain first, because the stock repair builds chains of the smallest
# buffer on them.
repair_design -buffer_gain 4.0 -verbose
