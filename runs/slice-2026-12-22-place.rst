Slice, first placement
======================

Run of ``make place-slice`` on the first slice RTL (32 cache entries, commit 233e185), the
slow corner with ideal clocks, scan flops, clock gates, 5% derates and 25 ps uncertainty.

The point of the run was to see whether the pipeline as written fits the period before the
RTL grows. It does: WNS and TNS are 0 at placement with every endpoint positive.

======================================  ========  ===========================================
Path                                    Slack     Reading
======================================  ========  ===========================================
``flt_ready[3]`` to ``credits[3]``      +12.5 ps  400 ps outside, then a decode and a ripple
                                                  of four adders
directory ``rd_out`` to bank ``ce_in``  +17.0 ps  240 ps SRAM read with its 10% derate, range
                                                  check and bank decode, weak driver to the
                                                  far banks
``cmd_done_write[2]`` to fence count    +25.6 ps  port straight into a counter
======================================  ========  ===========================================

The outline came out 106.92 x 149.04 um. At 10,186 cells the 20 um minimum of the pair
channel (DR-10) sets the width, so the start utilisation is 48.7% rather than 54%. The
cache was then raised to 64 entries, the size nearest the planned slice (next record).
