ECO stage on a routed database
==============================

The ECO stage was developed on the routed database of the clean run on
ee71b01 (:doc:`release_signoff`), with the stage's script run by hand in a
scratch build folder at 4 threads in ``tap`` mode.

Why the first trial restarted the router
----------------------------------------

The first trial repaired timing on a routed database and then ran the
detailed router on the nets that the repair had touched. The router
reported 146,886 violations in its first iteration and the trial was
dropped. In this session the same script, with extraction in the same
session as before, reached 676,362 violations at 30% of the first
iteration:

.. code-block:: text

   Completing 20% with 0 violations.
   Completing 30% with 676362 violations.

The script extracted the parasitics for the repair with
``extract_parasitics`` in the session that then routed. Extraction rewrites
the routed wires in memory, and the rewritten wires are not the same shapes
(an OpenROAD issue report, "extract_parasitics corrupts the routing it
measures", shows 0 violations turning into 599 after an extraction alone).
The router then started from those wires. The stage now extracts in a session
of its own (``flow/extract.tcl``) and the ECO session reads the SPEF. With
nothing else changed, the first iteration ended with 2,066 violations and the
second with 698:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2066.
   [INFO DRT-0199]   Number of violations = 698.

Repair
------

In ``tap`` mode on the extracted parasitics the repair inserted 10 buffers
on 9 slew violations, mended 17 setup endpoints by resizing 9 cells (WNS from
-24.6 to +6.9 ps in the repair's own view), and inserted 488 hold buffers
for a margin of 12 ps. That is 505 cells added or resized and 1,005 nets
without wires. The other cells were locked while the new ones were legalized.

What is still open
------------------

The router works through the whole block in its first iteration even when
only 1,005 nets lost their wires: pin access took 7:46 and each of the first
two iterations over 33 minutes at 4 threads, about as long as the route
stage's own. The third iteration stopped on two scan inputs without access
points beside new hold buffers:

.. code-block:: text

   [ERROR DRT-1231] Pin u_egress_buf.g_lane\[2\].wr_stage\[36\]_reg/SI does not have access point
   [ERROR DRT-1231] Pin u_egress_buf.g_lane\[0\].bypass_stage\[55\]_reg/SI does not have access point

The stage therefore removes the wires of such a pin's net and routes again,
up to three times. Because every routing pass costs a full detailed route,
the stage repairs ``shift`` first without routing and then ``tap``, and
routes once at the end. The first whole run with the stage is recorded in
:doc:`release_signoff`; this trial did not reach a routed result.
