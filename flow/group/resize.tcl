# GAIN-BASED BUFFERING
# High-fanout nets are buffered by gain first, because the stock repair
# builds chains of the smallest buffer on them. The stock repair then fixes
# the slew, capacitance and fanout that remain.
repair_design -buffer_gain 4.0 -verbose
