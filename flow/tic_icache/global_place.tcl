# SCAN ENABLE
# Timing-driven global placement stops with RSZ-2008 when it buffers the scan enable, whose 2,800 sinks are
# still piled in their regions. The net is left alone until global placement ends.
set_dont_touch [get_nets scan_en]
