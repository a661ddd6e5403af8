Runs
====

Each run that decided something has a record of its own. Slack is in picoseconds at SS
unless stated, and hold is the worst of SS and FF. Overflow is the global router's and
DRC the router's count, both empty until routing.

==========================  ==================  =======  =======  =======  ========  =====  ==========
Record                      Stage reached       WNS      TNS      Hold     Overflow  DRC    Cell area
==========================  ==================  =======  =======  =======  ========  =====  ==========
``ulbf_tile_synth.rst``     synthesis                                                        5,416 um2
``ulbf_tile_place.rst``     detailed placement  -6.1     -6.7     -7.0                       5,810 um2
==========================  ==================  =======  =======  =======  ========  =====  ==========
