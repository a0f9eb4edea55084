Run 09: the project's own checks seen failing
=============================================

Each check that the project writes was run once on a bad input, on the
layouts of runs 03 to 08, and failed as it should. The good runs are in run
08.

======================== ============================================ =====================================================================
Check                    Bad input                                    What it printed
======================== ============================================ =====================================================================
``make check-floorplan`` two ring macros turned R180 and R0, 0.02 um  ``FAIL g_ring\[0\].u_ring.u_macro is placed R180, not R0 or MY``,
                         apart                                        ``floorplan check: 2 failures``
``make clock-report``    insertion cap lowered to 250 ps              ``FAIL insertion 276.6 ps at u_scoreboard.slot_word[821]..., over 250.0 ps``
``make clock-report``    four buffers in front of one ring macro's    ``FAIL insertion 451.7 ps at g_ring[0].u_ring.u_macro``,
                         clock pin                                    ``FAIL skew 195.7 ps, over 80.0 ps``
``make hold-area``       limit lowered to 3%                          ``FAIL hold buffers over the limit`` (4.06%)
``make vt-share``        limit lowered to 3%                          ``FAIL SLVT share over the limit`` (3.41%)
``make scan-shift``      ``SCAN_ARGS=+flip_scan_in=6``                ``chain 6: first mismatch at output cycle 1112``,
                                                                      ``SCAN SHIFT FAIL: 1 of 16 chains``
scan shift, by hand      a netlist copy with links of chains 3 and 4  ``SCAN SHIFT FAIL: 2 of 16 chains``; through ``make scan-shift`` the
                         swapped                                      chain trace stops first: ``chain 3 stops at net scan_in[4]``
``make xcheck``          ``XCHECK_ARGS=+float_llr_valid``             ``llr_out_valid is 000z at core cycle 29``,
                                                                      ``600 unknown control outputs after reset``
======================== ============================================ =====================================================================

The floorplan stage also stopped, as it should, on a constraint naming a port
that does not exist and on constraints that left the completion-queue outputs
untimed.
