# timing repair before the tree
# Placement buffers long nets for slew and fanout alone, which leaves weak
# drivers on the critical paths. One round of setup and hold repair here gives
# the tree a placement that meets timing with ideal clocks.
estimate_parasitics -placement
repair_timing_helper
detailed_placement
utl::info FLW 900 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement

# supplies of the repair buffers
global_connect
