# Shift mode has no exception inside the partition. Both clock pins carry clk_scan and case analysis holds both
# resets released, so every path is timed as one clock.
