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

The first whole run with the stage
----------------------------------

The whole run of 3778e5e (:doc:`closure_run`) reached the stage with the
routed database clean (0 violations). Its ``shift`` session mended 13 hold
endpoints without routing, and its ``tap`` session inserted 11 slew buffers,
resized one cell for setup and inserted 535 hold buffers at a margin of
12 ps, of which 478 endpoints already passed. The router's first iteration
left 1,759 violations and the second 678, and the third stopped on a scan
input that the first trial had stopped on too:

.. code-block:: text

   [ERROR DRT-1231] Pin u_egress_buf.g_lane\[2\].wr_stage\[36\]_reg/SI does not have access point

With the pin's net unrouted the router stopped on the same pin again, and
with every new cell given a site of room on each side (91c4372) it did once
more. Each attempt costs a full detailed route, about 30 minutes at 12
threads, because the router works through the whole block in its first
iteration even when about a thousand nets lost their wires.

The routed database of that run was then signed off without the ECO
(:doc:`closure_run`). It showed the stage's own reading of ``shift`` to be
wrong: the session read the constraints before the SPEF, so the scan input
delays referred to a register that lay about 50 ps later than with the
routed wires, and the session saw +10 ps where sign-off saw -58 ps. The
stage now reads the SPEF first, holds to a margin of 5 ps so that it touches
only real misses, and gives the new cells near a blocked pin four sites of
room before routing again (20fbae1).

Since room around the new cells did not help, 3c46b8b also moves the flop
with the blocked pin and unroutes its nets before the next attempt. A trial
of that change on the saved ``shift`` result of the run (``tap`` session
alone, 7 threads) stopped on the same pin in the third iteration, moved the
flop, and in the next attempt stopped on its neighbour in the row above:

.. code-block:: text

   [ERROR DRT-1231] Pin u_egress_buf.g_lane\[2\].wr_stage\[47\]_reg/SI does not have access point

Both flops sit at about (116.3, 82.6) um in the 10 um channel between the
lane 2 macros, in a dense group of flops, two clock buffers and seven hold
buffers of the earlier stages. The route stage routed the same
cells without a violation, so the blockage comes from the router's own
rerouting in its third iteration rather than from the cells alone, and
moving cells one at a time only shifts it. The third attempt stopped on a
pin elsewhere, the data input of ``u_egress_buf.g_lane\[0\].wr_stage\[12\]_reg``
in the lane 0 channel, and the stage gave up after three attempts. So the
stops are not tied to one spot: each routing pass of the ECO finds some pin
in the dense egress channels that it cannot reach in its third iteration.
The cause is not found, and the stage has not yet produced a database.

The shift reading, found
------------------------

The explanation above for the shift reading was wrong. Reading the SPEF
first did not change it. On the routed database of 3778e5e, with the SPEF
of the ECO's own extraction and the constraints of ``shift``, the flow found
no path at all from ``scan_in[1]``:

.. code-block:: text

   report_checks -path_delay min -from [get_ports scan_in[1]]
   No paths found.

Its only load is ``u_apb_regs.request_addr[3]_reg/SI``, a flop behind the
clock gate ``u_apb_regs.u_request_gate``. In ``shift`` the gate's test
enable SE is held at 1 by case analysis. The kit's ICG cells give their
falling arc from CLK to GCLK the condition ``(ENA) + (!ENA * SE)``. With
that condition the timer disables the cell's unconditional arc, so no
rising edge passes the held gate, and every register behind a clock gate
was untimed in ``shift`` (and wherever else SE is held). 'signoff help
closing' names this trap for ASAP7, and sign-off times such registers with
its own copy of the view. The flow's run-time views (``flow/libs.py``) now
take the condition off that arc. With the mended views the same session
reads what sign-off read:

.. code-block:: text

   Startpoint: scan_in[1] (input port clocked by clk)
   Endpoint: u_apb_regs.request_addr[3]_reg
   Corner: slow
              -59.7250   slack (VIOLATED)

   u_apb_regs.core_addr[11]_reg/D (SDFHx1_ASAP7_75t_L)  250.8  237.2  -13.6 (VIOLATED)

The second line is the pclk to clk crossing in ``shift``, which sign-off
read at -9.8 ps at SS. The hold stage's ``shift`` session of 44acd3d
then found 152 port endpoints under its margin, down to -126.2 ps, and 88
between clock branches, down to -77.9 ps, and repaired them.

The same trial with this session's stage
----------------------------------------

The ECO of 44acd3d, run by hand on the routed database of 3778e5e with the
mended views (3 threads, scratch build folder), added 79 cells in ``shift``
and 5 in ``tap``. Its router stopped on the same pin as every earlier
attempt, although no cell near it had changed: the flop, its neighbours
within 1 um and the nets on its pins were the same as in the route stage,
where the pin was reached.

.. code-block:: text

   [ERROR DRT-1231] Pin u_egress_buf.g_lane\[2\].wr_stage\[36\]_reg/SI does not have access point
   eco: routing again after DRT-1231 on u_egress_buf.g_lane\[2\].wr_stage\[36\]_reg/SI

So the stop belongs to the router's incremental mode on this database, not
to the new cells. Since 0b03fa2 the stage clears every signal wire once any
session has changed the block, and routes again from the global routes that
the database keeps (every net had its guides), as the route stage does. If
the router still stops on a pin without access, the stage passes the route
stage's database on and says so in its report.

The whole run with routing from the guides
------------------------------------------

In the second closure run (:doc:`closure_run2`) the ECO of 8d548d1 added 48
cells in ``shift`` and 12 in ``tap``, cleared the wires of all 45,801
signal nets and routed the block again from its guides: 13,968 violations
after the first iteration, 2,083 after the second and 0 at the end, in 41
minutes at 12 threads. No pin lacked access. Its database signed off with
hold met in every mode and corner and setup at -2.0 ps on one endpoint at
SS, which the threshold swap stage after it mends without new wires.
