Repeatable runs
===============

Two clean runs of release v1.0's inputs at 12 threads diverged in the clock
tree stage: its last detailed placement mirrored 14,037 instances in one and
14,036 in the other, and the runs ended 2.6 ps apart in setup. This record
finds the step and pins it.

The first step that differs
---------------------------

On the flop-mapping commit two builds ran side by side at ``THREADS=12``
from the same synthesized netlist, one with ``BUILD_DIR`` relative
(``build/yotei_dmap``) and one with an absolute path. Synthesis, floorplan,
global placement and the placement stage's netlist were byte-identical. The
first line of the two logs that differed was the placement stage's
``optimize_mirroring``:

.. code-block:: text

   [INFO DPL-0020] Mirrored 9702 instances      (build/yotei_dmap)
   [INFO DPL-0022] HPWL after           308718.5 u
   [INFO DPL-0020] Mirrored 9701 instances      (/var/cache/.../det_b/yotei_dmap)
   [INFO DPL-0022] HPWL after           308718.0 u

The legalised placement before it had the same HPWL, 311,170.2 um, in both.
The stage was then run again with ``write_db`` put in just before
``optimize_mirroring`` (a scratch copy of ``flow/place.tcl``), four times
side by side from one global placement: two runs at 12 threads and two at
one thread, each with an absolute build path. All four databases before
the mirroring were byte-identical, and so were all four after it (9,701
instances mirrored). Two more runs with the relative path gave 9,702, byte
for byte alike. The database before the mirroring was the same in both
kinds of run, so the step itself gives a different answer for the same
input.

A session that read that database and ran ``optimize_mirroring`` alone then
showed what decides it:

.. code-block:: text

   FOO= (empty)         Mirrored 9702 instances
   FOO=37 characters    Mirrored 9702 instances
   FOO=500 characters   Mirrored 9701 instances
   FOO=5000 characters  Mirrored 9702 instances
   no FOO, three times  Mirrored 9701 instances, each time
   setarch -R, twice    Mirrored 9701 instances, each time

The same session repeats exactly with the same environment, with address
space randomisation on or off, and with 1 or 12 threads, but an unrelated
environment variable of another length changes the answer. The step orders
some of its work by memory address, and the size of the environment that
the process starts with moves its heap. Two checkouts at different paths,
another shell, make's own variables or CI's empty HOME are each enough to
change it, which is what the two clean runs of v1.0 met in the clock tree
stage's own ``optimize_mirroring``.

What pins it
------------

``flow/openroad_env.py`` starts every OpenROAD session of the flow with only
the variables that the flow's scripts read (``BUILD_DIR``, ``THREADS``,
``MODE`` and the other stage settings), a fixed ``PATH`` and ``LC_ALL=C``;
the Makefile's ``OPENROAD`` goes through it. Stage keys include it. With it,
the mirroring-only session gave 9,701 instances twice in each of two build
folders at different paths, each run with a random extra variable in the
calling shell. Runs still repeat only for the same inputs, the same
``BUILD_DIR`` value and the same thread count.
