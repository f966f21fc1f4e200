ir_slow_corner: static drop at SS, and the M6 and M7 straps
===========================================================

The sign-off judges IR drop at TT, where the layout of `signoff_final`_ passed with 2.56% on VDD
and 2.71% on VSS. A copy of the configuration with ``corner = "SS"`` in its ``[power]`` table
found it over the 3% limit at the slow corner's 0.63 V:

::

   fail drop/VDD: 3.134 % (at most 3), 19.7 mV at u_scheduler.u_queue.u_payload.u_macro (137.884, 65.616)
   fail drop/VSS: 3.3335 % (at most 3), 21 mV at u_read_buffer.g_macro[8].u_sram.u_macro (173.19, 97.056)

Where the drop is
-----------------

The worst points are register files, each drawing its 2.5 mW estimate on top of its Liberty
power (about 12 mA at SS). We read the branch currents that the sign-off's solver wrote for VDD
around the queue payload macro at x = 133.7 to 142.1 um. The feed points sit on every other M7
strap of a net, so the strap that crosses this macro (x = 138.08 um) has none, and the current
reaches it from the fed straps at 128.08 and 148.08 um along the M6 straps:

==================================  =========  ==============  =====================
Branch                              Current    Resistance      Drop
==================================  =========  ==============  =====================
M7 strap at 148.08 um, feed to M6   2.0 mA     0.74 ohm/um     about 3 mV in 2.2 um
M6 strap, 147.37 to 140.98 um       1.0 mA     8.4 ohm         about 8 mV
==================================  =========  ==============  =====================

So about half of the 19.7 mV lies in the sideways run on M6 and a third in the M7 straps, and the
rest in M5, the vias and the macro's own M4 rails.

To rank the fixes before a flow pass, we ran the same static analysis on the routed database
with straps widened in place (overlapping shapes, so no new vias), one net at a time, at SS and
with the sign-off's power and feed points (one-off script, not kept):

=======================================  ======  ======
Grid (layout of signoff_final)           VDD     VSS
=======================================  ======  ======
as built (matches the sign-off's probe)  3.13%   3.33%
M7 straps 1.088 um                       2.72%   2.71%
M6 straps 0.576 um                       2.46%   2.68%
both                                     2.12%   2.11%
=======================================  ======  ======

M7 may not be wider than 640 nm (M7.W.2), so its straps were doubled instead: each net every
5 um, with the M8 feed points unchanged at 20 um both ways. A flow pass of the working tree
with M7 at 5 um and M6 as before gave at SS:

::

   drop/VDD pass 2.9256 % (at most 3), 18.4 mV at u_scheduler.u_queue.u_payload.u_macro (137.884, 65.616)
   drop/VSS fail 3.2067 % (at most 3), 20.2 mV at u_write_buffer.g_macro[8].u_sram.u_macro (173.19, 130.656)

The extra M7 straps carry no feed point, so the current still travels up to 10 um along M6 to
reach them. On that database, widening M6 in place gave:

=======================================  ======  ======
Grid (M7 at 5 um)                        VDD     VSS
=======================================  ======  ======
M6 0.288 um (as built)                   2.93%   3.21%
M6 0.416 um                              2.60%   2.85%
M6 0.544 um                              2.40%   2.71%
=======================================  ======  ======

M6 carries the horizontal signal tracks, where the routing congestion lies, so we took 0.416 um
(13 minimum widths, an odd multiple as M6.W.3 asks). That takes 4.7% more of M6's tracks.

Result
------

The flow of d11d70d and 146335c (M7 at 5 um, M6 at 0.416 um) routed with 43 tracks of global
overflow, 29 after repair, against 128 and 90 before, and 0 router markers. The same copy of the
configuration with ``corner = "SS"`` ran power and ir alone on the working build of 1f9d7e3
(1,683 s):

::

   PASS  ir           2 of 2 items passed, 1678 s
   drop/VDD pass 2.5497 % (at most 3), 16.1 mV at u_write_buffer.g_macro[1].u_sram.u_macro (58.504, 131.04)
   drop/VSS pass 2.6641 % (at most 3), 16.8 mV at u_write_buffer.g_macro[8].u_sram.u_macro (173.19, 130.656)

==================================  ===============  ===============  ===============
Grid                                VDD at SS        VSS at SS        Run
==================================  ===============  ===============  ===============
M7 10 um, M6 0.288 um               3.13%, 19.7 mV   3.33%, 21.0 mV   signoff_final
M7 5 um, M6 0.288 um                2.93%, 18.4 mV   3.21%, 20.2 mV   before d11d70d
M7 5 um, M6 0.416 um                2.55%, 16.1 mV   2.66%, 16.8 mV   this run
==================================  ===============  ===============  ===============

The measured drop with the wider M6 is lower than the in-place estimate (2.60% and 2.85%), since
the real straps also carry more vias to M5 and M7. The power at SS was 189.6 mW (estimate). The
figures at TT, where the sign-off judges the limit, come from `signoff_release`_.

Not checked
-----------

The drop was not computed at FF. The macros' power remains the locked estimate, and no dynamic
drop was computed.

.. _signoff_final: signoff_final.rst
.. _signoff_release: signoff_release.rst
