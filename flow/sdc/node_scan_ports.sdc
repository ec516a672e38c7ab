# Node top: scan outputs outside shift mode, for the func and mbist sign-off modes

# The chains shift only in shift mode. Here scan_en is held at 0 by case
# analysis, so scan_out shows the last flop of each chain, which the tester
# samples only while scan_en is high. The ports' setup checks are therefore
# left out in these modes, and their hold checks stay. Shift mode times them
# at 10 ns. The scan inputs keep both checks: without a setup check sign-off
# takes them as asynchronous inputs into the partitions.
set_false_path -setup -to [get_ports scan_out*]
