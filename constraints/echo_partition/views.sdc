set period 1000
source constraints/echo_partition/clocks.sdc
source constraints/echo_partition/ports.sdc

# VIEWS
# The partition's timing views are written from this file. It sets no
# driving cells, because write_timing_model would count the clock port's
# driver into every arc, and it leaves test_mode and scan_en free, so that
# the views keep the scan arcs that the top times in shift mode.
