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

What it does not pin
--------------------

The environment is not all that moves the heap. On 2494b64, with the
wrapper in place, the clock tree stage ran twice from the same placed
database (the placement of the clean run of 2494b64, copied), at
``THREADS=12`` and with the same ``BUILD_DIR`` value, once in that run's
checkout (``/var/cache/yotei_dmap/r8/yotei-dmap``) and once in another
(``/work/main``). The stage's first database, ``tree.odb``, was identical,
and its last ``optimize_mirroring`` was not:

.. code-block:: text

   [INFO DPL-0020] Mirrored 13296 instances     (clean run's checkout)
   [INFO DPL-0020] Mirrored 13294 instances     (the other checkout)

The placement stage alone, run from the same global placement in two more
checkouts, gave:

.. code-block:: text

   /var/cache/yotei_dmap/p1/y                                 Mirrored 9701, database identical to the clean run's
   /var/cache/yotei_dmap/p2_<63 characters>/yotei-dmap-checkout  Mirrored 9702

The environment that the wrapper passed was the same in every one of these
runs, and the working folder was the one thing that differed, so the
checkout's path moves the step's answer too, presumably through the heap
as the environment did.

A trial in those two checkouts gave the OpenROAD process glibc's
``GLIBC_TUNABLES=glibc.malloc.arena_max=1:glibc.malloc.mmap_threshold=33554432``
(one allocation arena, no mapped blocks below 32 MiB), through a scratch
change to the wrapper in those checkouts only. Floorplan, global placement
and placement then came out byte-identical in both (9,702 mirrored in
each), but the clock tree stage still did not: both mirrored 13,295
instances, with the same netlist, and two hold buffers (``hold4088``,
``hold6955``) were mirrored in one and not in the other. The allocator
setting narrows the difference and does not remove it, so it is not in the
flow.

The stage then ran a second time in ``/work/main``, the same checkout,
build folder, environment and thread count as its first run there, after
the first run's results had been moved aside. ``tree.odb`` was again
identical, and the last mirroring gave a third answer:

.. code-block:: text

   [INFO DPL-0020] Mirrored 13294 instances     (/work/main, first run)
   [INFO DPL-0020] Mirrored 13296 instances     (/work/main, second run)
   [INFO DPL-0020] Mirrored 13296 instances     (clean run's checkout)

with HPWL after it of 330,410.2, 330,410.6 and 330,410.3 um, and three
different databases. The logs agree line for line up to that step. So in
the clock tree stage, where timing repair runs before it,
``optimize_mirroring`` does not repeat even in one checkout. The placement
stage repeated in every run above made in one checkout and environment;
between checkouts it sometimes differed.

One thread
----------

The clock tree stage was then run at one thread (``THREADS=1``, the stage's
OpenROAD command called directly, so that the placement of the clean run,
made at 12 threads, stayed its input) in two fresh checkouts of 2494b64
whose paths have the same length (``/var/cache/yotei_dmap/t1/y`` and
``/var/cache/yotei_dmap/t2/y``), side by side. Both took about 40 minutes,
against 25 at 12 threads. ``tree.odb`` was identical to that of the
12-thread runs, and the two final databases were identical byte for byte:

.. code-block:: text

   [INFO DPL-0020] Mirrored 13295 instances     (t1, THREADS=1)
   [INFO DPL-0020] Mirrored 13295 instances     (t2, THREADS=1)
   [INFO DPL-0022] HPWL after           330410.2 u   (both)

Two runs are a small sample, and with paths of one length they do not test
the path's effect at one thread. They point at the threads of the repair
steps as what unsettles the heap before the mirroring in the 12-thread
runs.

Where this leaves the flow
--------------------------

The wrapper stays: it removed the environment's part, which was the cause
of the placement stage's difference. The clock tree stage is not
repeatable at 12 threads, so two runs of the same commit can still end a
few picoseconds apart, as the two clean runs of v1.0 did. Making it
repeat needs the stage at one thread, which repeated in the two runs above
at 15 more minutes, or a mirroring step that visits instances in a fixed
order, such as an own pass in name order in place of ``optimize_mirroring``,
or none after repair. Each changes the placement of every later stage and
needs a closure run of its own, and the one-thread stage needs more than two
runs, in checkouts at paths of different lengths, before it is trusted.
That is open.
