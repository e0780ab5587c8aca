Flop polarity case
==================

Release v1.0 failed sign-off's ``rtl`` check on 6,738 of its 6,830 registers,
and the pending list had called that a fault of the check. This record
shows that the cause was the flow's own flop mapping.

How the kit's flop reads
------------------------

The kit's rising-edge flop without reset, ``DFFHQNx1``, has no Q output. Its
Liberty function is ``ff (IQN, IQNN)`` with ``next_state : "!D"`` and
``QN = IQN``: the cell's state is the complement of the value on D at the
edge, and QN puts that out. Release v1.0 mapped each rising-edge register
through its own template with the inversion on D (``.D(~D), .QN(Q)``), so
that QN carried the register's value under the register's name, while the
flop's state, in the Liberty's reading, was the register's complement.
Yosys's own ``dfflibmap`` maps the same cell the other way round, with the
inversion on QN. The asynchronous and falling-edge registers, which
``flow/synth.tcl`` leaves to ``dfflibmap``, were already mapped that way.

The case
--------

``tests/cases/flop_polarity/`` holds a design of three registers on one
rising clock (``r0 <= a; r1 <= r0 ^ b; r2 <= r1 & ~r0``, with ``y = r2``).
``tests/cases/flop_polarity/run.sh`` puts it through the block's own
synthesis script, ``flow/synth.tcl``, with ``SYNTH_TOP`` naming the small
top, links each netlist on the kit's views in OpenROAD, writes the database
and runs ``signoff run tests/cases/flop_polarity/flop_polarity.toml --only
rtl`` on it. Synthesis names ``r2``'s flop ``y_reg``, after the output that it
drives. The variants:

- (a) the rising-edge template of release v1.0, the inversion on D
  (``tests/cases/flop_polarity/flops_on_d.v``);
- (b) the template of ``flow/flops.v`` now, the inversion on QN as
  ``dfflibmap`` does, with the register names kept as before;
- (c) the netlist of (b) with ``r1_reg`` given the data input of ``r0_reg``
  (``scripts/fixtures/swap_flop_input.py``), a deliberate fault.

Verdicts, signoff 1.6d, from ``tests/cases/flop_polarity/run.sh`` on the
commit that adds this record:

.. code-block:: text

   == variant a (signoff exit 1)
   FAIL  rtl          3 of 5 items passed, 13 s
           fail outputs: 1 of 1 outputs differ from the RTL: y
           fail registers: 2 of 3 registers' next states differ from the RTL: r0, y
   == variant b (signoff exit 0)
   PASS  rtl          5 of 5 items passed, 13 s
   == variant c (signoff exit 1)
   FAIL  rtl          4 of 5 items passed, 19 s

In (a) ``points.txt`` lists the output ``y`` and the registers ``r0`` and
``y`` as different; ``r1`` reads as equal only because an exclusive OR passes
the complement of both of its inputs through unchanged. In (c) it lists
``r1`` alone. So the check reads a flop's state as the Liberty defines it,
passes the mapping with the inversion on QN, and finds a single broken
register in it: the cause was the flow, not the check.

The block
---------

``flow/flops.v`` now maps every rising-edge register with the inversion on
QN; the RTL is unchanged. The one constraint that named a flop's output in
the register's polarity, the case analysis on the BIST enable
synchronizers' QN pins, was turned round with it. On the first database
with the change, the placement of the change's own commit,

.. code-block:: text

   signoff run signoff/yotei_dmap.toml --only rtl -D stage=place -j 4

gave:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 100 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: nothing fails under the pending row yotei_dmap:rtl in signoff 1.6d: remove the row if its fault is mended

The pending row was removed on that reading. The verdict of the routed
database is in :doc:`release_run_v1_1`.
