Repeatable runs
===============

Two clean runs of release v1.0's inputs at 12 threads diverged in the clock
tree stage: its last detailed placement mirrored 14,037 instances in one and
14,036 in the other, and the runs ended 2.6 ps apart in setup. This record
finds the step, follows it through v1.1, and ends with the flow of v1.2, in
which two clean builds in different checkouts and shells give the same
result file for file, GDS included (sections `The flow of v1.2`_ and `Two
clean builds`_). The sections up to `Where this leaves the flow`_ are the
findings of v1.1 and are kept as they were written.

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

(As written for v1.1.)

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

The flow of v1.2
----------------

Three changes make every stage's result a function of its committed inputs
and the thread count.

**No ``optimize_mirroring``.** Every step that gave a different answer in
the runs above was ``optimize_mirroring``, and it ran three times in the
flow: after the placement stage's legalization, after the clock tree
stage's repair and after each hold session. Its gain at those stages in the
release run of v1.1:

.. code-block:: text

   place  Mirrored  9701 instances   HPWL 311,170.2 -> 308,718.0 um  (-0.8%)
   cts    Mirrored 13296 instances   HPWL 333,853.7 -> 330,410.3 um  (-1.0%)
   hold   Mirrored 13701 instances   HPWL 334,941.8 -> 331,424.5 um  (-1.1%)

and none of it reached the layout. Every later ``detailed_placement`` puts
the cells back into their rows' orientation: the legalization at the start
of the next stage raised HPWL by the same 1% each time (hold stage:
330,581.4 to 334,941.8 um), and the route stage, which runs none, left
2,888 mirrored cells of 49,835 in its database, against 16,184 in the clock
tree stage's. The step only changed the placement estimate that the repairs
of its own stage saw. It is therefore taken out of all three stages
(``flow/place.tcl``, ``flow/cts.tcl``, ``flow/hold.tcl``), with the reason
in each. Without it, the route stage ended at an HPWL of 335,630.3 um
against 335,465.1 um in v1.1 (+0.05%), the routed wire at 371,127 um against
371,054 um, and setup at SS at +14.9 ps against +6.7 ps (run of 6b9aa5a,
below; the hold margin work changed the same run, so the setup figure is
not the mirroring's alone).

**A pinned thread count.** The Makefile's default is now ``THREADS ?= 8``,
the count of the release. Each stage's key includes the count, and another
count builds another layout; the README says so.

**A GDS without write times.** KLayout writes the time of writing into the
library and cell headers of a GDS unless told not to; ``flow/stream.py`` now
writes it with ``gds2_write_timestamps`` off. The SPEF that the final stage
and the hand-off write still carry their writing time on their ``*DATE``
line, which is the one line that the comparison below leaves out.

The OpenROAD wrapper of v1.1 (``flow/openroad_env.py``) stays.

Two clean builds
----------------

``scripts/compare_builds.py BUILD_A BUILD_B`` hashes every result file of
every stage in two build folders (databases, netlists, GDS, scan chains,
run-time libraries, hand-off views and manifest; SPEF without its
``*DATE`` line) and exits 1 when any differs or is missing; for a stage that
differs it prints the first line at which the two stage logs part, times
left out. It was seen to fail on a copy of a build folder with one byte
added to the clock tree stage's database (``79 of 80 result files
identical``, exit 1).

Two pairs of clean builds were made, each pair side by side on this
machine at ``THREADS=8`` from fresh clones with empty build folders:

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Checkout
     - Started from
     - Target
   * - A
     - 6b9aa5a (hold margin 8 ps)
     - ``/var/cache/yotei_dmap/a/y`` (25 characters)
     - bash, the session's whole environment
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
   * - B
     - 6b9aa5a
     - ``/var/cache/yotei_dmap/second_build_with_a_much_longer_checkout_path/yotei-dmap-checkout``
       (87 characters)
     - ``env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/tmp/hb /bin/sh -c``
       (dash, no other variable)
     - ``make handoff THREADS=8``
   * - C
     - 6b9aa5a with the ECO's hold target and the threshold swap's floor at
       10 ps (a scratch branch, not in the history; :doc:`hold_margin`)
     - ``/var/cache/yotei_dmap/c/y`` (25 characters)
     - bash, the session's whole environment
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
   * - D
     - the same as C
     - ``/var/cache/yotei_dmap/second_build_with_a_much_longer_checkout_path_d/yotei-dmap-checkout``
       (89 characters)
     - ``env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/tmp/hd /bin/sh -c``
     - ``make handoff THREADS=8``

Each build folder is ``build/yotei_dmap`` in its checkout, a link to a
folder of its own under ``/var/cache``.

A against B, the release commit (``python3 scripts/compare_builds.py``
on the two build folders; hashes cut to 16 hexadecimal digits):

.. code-block:: text

   ============  ===============================  =================  =================  ====
   Stage         File                             Build A (SHA-256)  Build B (SHA-256)
   ============  ===============================  =================  =================  ====
   lib           asap7sc7p5t_AO_LVT_FF.lib        d74e207fb13c2485   d74e207fb13c2485   same
   lib           asap7sc7p5t_AO_LVT_SS.lib        ce26a2ae21daf4b7   ce26a2ae21daf4b7   same
   lib           asap7sc7p5t_AO_LVT_TT.lib        b9b7c4f4f64b068b   b9b7c4f4f64b068b   same
   lib           asap7sc7p5t_AO_SLVT_FF.lib       aa20c3290833f866   aa20c3290833f866   same
   lib           asap7sc7p5t_AO_SLVT_SS.lib       10af191471e480fa   10af191471e480fa   same
   lib           asap7sc7p5t_AO_SLVT_TT.lib       f30e6f202a89f422   f30e6f202a89f422   same
   lib           asap7sc7p5t_INVBUF_LVT_FF.lib    7eb45e2ee4e507e6   7eb45e2ee4e507e6   same
   lib           asap7sc7p5t_INVBUF_LVT_SS.lib    ab550469114509ac   ab550469114509ac   same
   lib           asap7sc7p5t_INVBUF_LVT_TT.lib    4b0329b76632abf4   4b0329b76632abf4   same
   lib           asap7sc7p5t_INVBUF_SLVT_FF.lib   85bfc51c5e5bfb78   85bfc51c5e5bfb78   same
   lib           asap7sc7p5t_INVBUF_SLVT_SS.lib   904ad11a899fe612   904ad11a899fe612   same
   lib           asap7sc7p5t_INVBUF_SLVT_TT.lib   356e8d1d4fa87855   356e8d1d4fa87855   same
   lib           asap7sc7p5t_LOGIC_LVT_SS.lib     9be4fa5e2cf05ba6   9be4fa5e2cf05ba6   same
   lib           asap7sc7p5t_LOGIC_SLVT_SS.lib    43830f0cf7673d8a   43830f0cf7673d8a   same
   lib           asap7sc7p5t_OA_LVT_FF.lib        8b3299e5b585ad10   8b3299e5b585ad10   same
   lib           asap7sc7p5t_OA_LVT_SS.lib        aa35d2600570e612   aa35d2600570e612   same
   lib           asap7sc7p5t_OA_LVT_TT.lib        03927c1df9e1b14a   03927c1df9e1b14a   same
   lib           asap7sc7p5t_OA_SLVT_FF.lib       5a8b588e535abfcc   5a8b588e535abfcc   same
   lib           asap7sc7p5t_OA_SLVT_SS.lib       0fcd7db5f4535ab6   0fcd7db5f4535ab6   same
   lib           asap7sc7p5t_OA_SLVT_TT.lib       6aa354a4a66a8023   6aa354a4a66a8023   same
   lib           asap7sc7p5t_SEQ_LVT_FF.lib       3a548287880395b1   3a548287880395b1   same
   lib           asap7sc7p5t_SEQ_LVT_SS.lib       79c99505234c238c   79c99505234c238c   same
   lib           asap7sc7p5t_SEQ_LVT_TT.lib       8c3d710504b0c42f   8c3d710504b0c42f   same
   lib           asap7sc7p5t_SEQ_SLVT_FF.lib      eb10610d638d4969   eb10610d638d4969   same
   lib           asap7sc7p5t_SEQ_SLVT_SS.lib      eecd2990105ec530   eecd2990105ec530   same
   lib           asap7sc7p5t_SEQ_SLVT_TT.lib      a5f70d0a44f6c821   a5f70d0a44f6c821   same
   lib           asap7sc7p5t_SIMPLE_LVT_FF.lib    ff741efc9e43b3b0   ff741efc9e43b3b0   same
   lib           asap7sc7p5t_SIMPLE_LVT_SS.lib    1fb13c9e41a48f85   1fb13c9e41a48f85   same
   lib           asap7sc7p5t_SIMPLE_LVT_TT.lib    df7c34ab724fe368   df7c34ab724fe368   same
   lib           asap7sc7p5t_SIMPLE_SLVT_FF.lib   d2fc594c9c84819a   d2fc594c9c84819a   same
   lib           asap7sc7p5t_SIMPLE_SLVT_SS.lib   1744f70e222b0ea3   1744f70e222b0ea3   same
   lib           asap7sc7p5t_SIMPLE_SLVT_TT.lib   bcf7c92a88902465   bcf7c92a88902465   same
   lib           fakeram7_256x34.lib              87ba505501b6b0d5   87ba505501b6b0d5   same
   lib           fakeram7_256x34_FF.lib           0a6b2fa340fbb8e5   0a6b2fa340fbb8e5   same
   lib           fakeram7_256x34_TT.lib           ce4577bcffd7352c   ce4577bcffd7352c   same
   lib           fakeram7_64x256.lib              36813d2779d56743   36813d2779d56743   same
   lib           fakeram7_64x256_FF.lib           67d49a0b5e8399b9   67d49a0b5e8399b9   same
   lib           fakeram7_64x256_TT.lib           de9259877f41f7b1   de9259877f41f7b1   same
   synth         yotei_dmap.instances             5c69447de4ad424f   5c69447de4ad424f   same
   synth         yotei_dmap.v                     1ea47c187d827ca2   1ea47c187d827ca2   same
   floorplan     bumps.toml                       04f67802c5895ae5   04f67802c5895ae5   same
   floorplan     bumps_VDD.csv                    3557d93e805a0a21   3557d93e805a0a21   same
   floorplan     bumps_VSS.csv                    bac71b89db341597   bac71b89db341597   same
   floorplan     yotei_dmap.odb                   7648a07bf5ea54e3   7648a07bf5ea54e3   same
   floorplan     yotei_dmap.v                     5877aac7b37b423f   5877aac7b37b423f   same
   global_place  yotei_dmap.odb                   803c7917903ea6dc   803c7917903ea6dc   same
   global_place  yotei_dmap.scan_chains           2df344369c0fc00e   2df344369c0fc00e   same
   global_place  yotei_dmap.v                     1ed711871c8f8c9a   1ed711871c8f8c9a   same
   place         yotei_dmap.odb                   62021c0ba30dbc7a   62021c0ba30dbc7a   same
   place         yotei_dmap.scan_chains           2df344369c0fc00e   2df344369c0fc00e   same
   place         yotei_dmap.v                     ad6ef99e99f68b44   ad6ef99e99f68b44   same
   cts           tree.odb                         9d61e85a43342930   9d61e85a43342930   same
   cts           yotei_dmap.odb                   8e2e4676cd94c9e1   8e2e4676cd94c9e1   same
   cts           yotei_dmap.scan_chains           2df344369c0fc00e   2df344369c0fc00e   same
   cts           yotei_dmap.v                     f114b4c48841797d   f114b4c48841797d   same
   hold          yotei_dmap.odb                   dd6c8a2d0401c29f   dd6c8a2d0401c29f   same
   hold          yotei_dmap.scan_chains           2df344369c0fc00e   2df344369c0fc00e   same
   hold          yotei_dmap.v                     cbb1a6c91e3a2954   cbb1a6c91e3a2954   same
   route         yotei_dmap.odb                   60b2f6c1e2728be1   60b2f6c1e2728be1   same
   route         yotei_dmap.scan_chains           2df344369c0fc00e   2df344369c0fc00e   same
   route         yotei_dmap.v                     6bbf316cd949d20c   6bbf316cd949d20c   same
   eco           shift.spef (without *DATE)       fe557d2ca0900b0d   fe557d2ca0900b0d   same
   eco           tap.spef (without *DATE)         e52b371af68e81a1   e52b371af68e81a1   same
   eco           tap_after.spef (without *DATE)   03f580c2b5c63bbc   03f580c2b5c63bbc   same
   eco           yotei_dmap.odb                   b4dc46fd015f6971   b4dc46fd015f6971   same
   eco           yotei_dmap.scan_chains           2df344369c0fc00e   2df344369c0fc00e   same
   eco           yotei_dmap.v                     989e5da59e2f636d   989e5da59e2f636d   same
   vt_swap       eco.spef (without *DATE)         03f580c2b5c63bbc   03f580c2b5c63bbc   same
   vt_swap       yotei_dmap.odb                   b4dc46fd015f6971   b4dc46fd015f6971   same
   vt_swap       yotei_dmap.scan_chains           2df344369c0fc00e   2df344369c0fc00e   same
   vt_swap       yotei_dmap.v                     989e5da59e2f636d   989e5da59e2f636d   same
   final         yotei_dmap.gds                   7c48a292a1ac2064   7c48a292a1ac2064   same
   final         yotei_dmap.odb                   058f038b01db4ad7   058f038b01db4ad7   same
   final         yotei_dmap.scan_chains           2df344369c0fc00e   2df344369c0fc00e   same
   final         yotei_dmap.spef (without *DATE)  ce7bbc3a7fdadee2   ce7bbc3a7fdadee2   same
   final         yotei_dmap.v                     98949d3cb210ddfe   98949d3cb210ddfe   same
   handoff       MANIFEST                         5222f9ea91abf204   5222f9ea91abf204   same
   handoff       mbist.pdl                        ce18fdbc036cc42b   ce18fdbc036cc42b   same
   handoff       yotei_dmap.gds                   7c48a292a1ac2064   7c48a292a1ac2064   same
   handoff       yotei_dmap.icl                   dda6a071771775ca   dda6a071771775ca   same
   handoff       yotei_dmap.lef                   320dd6c545a7e3c0   320dd6c545a7e3c0   same
   handoff       yotei_dmap.scan_chains           2df344369c0fc00e   2df344369c0fc00e   same
   handoff       yotei_dmap.spef (without *DATE)  ce7bbc3a7fdadee2   ce7bbc3a7fdadee2   same
   handoff       yotei_dmap.v                     98949d3cb210ddfe   98949d3cb210ddfe   same
   handoff       yotei_dmap_FF.lib                ccf31cdce9e3695d   ccf31cdce9e3695d   same
   handoff       yotei_dmap_SS.lib                11faee0c78906443   11faee0c78906443   same
   handoff       yotei_dmap_TT.lib                bcccd2ed418d4e59   bcccd2ed418d4e59   same
   handoff       yotei_dmap_capture.sdc           50acb08ab332e6f2   50acb08ab332e6f2   same
   handoff       yotei_dmap_func.sdc              9a7e8d7b87e45e23   9a7e8d7b87e45e23   same
   handoff       yotei_dmap_mbist.sdc             90805706af32d022   90805706af32d022   same
   handoff       yotei_dmap_shift.sdc             51bd6135e6965180   51bd6135e6965180   same
   handoff       yotei_dmap_tap.sdc               a1d313a648f2f3d1   a1d313a648f2f3d1   same
   ============  ===============================  =================  =================  ====
   compare_builds: 92 of 92 result files identical

No stage differed, so there is no first differing step to give. The
placement stage, which had differed between checkouts at different paths
in v1.1, and the clock tree stage, which had differed within one checkout,
are the same in both, and so are detailed routing at 8 threads (route and
ECO stages), the threshold swap, the final stage's GDS and every hand-off
view.

C against D (the trial of :doc:`hold_margin`, the ECO's hold target at 10
ps): ``compare_builds: 92 of 92 result files identical``. Their stages up
to routing were also byte-identical to A's and B's.

A later rebuild on a new machine
--------------------------------

A machine of the same kind, booted for a later session (at 17:57 on
2026-12-22) with an empty ``/var/cache`` and the same tool versions
(OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8), built the base from a clean
checkout of 7fb34f3 (``make final``, then ``make handoff`` at 0733fa0,
neither of which changes a base stage's inputs), at 8 threads. Its result
files were hashed against the release table above: 85 of its 86 files
are identical, the final GDS, database and netlist and the hand-off LEF,
Liberty and SDC views among them. The one that differs is the hand-off
``MANIFEST``, which names the checkout's commit. A second build (B) on that
machine was started beside it and stopped during routing, to free cores
and memory, so this is one build against the recorded hashes, not a pair.

What this does not show
-----------------------

Both pairs ran on one machine, with one OpenROAD, Yosys and KLayout, at
one thread count; the later single rebuild ran on a newly booted machine
of the same kind with the same tool versions. A build at another count
gives another layout, and one with other tool versions or on another kind
of machine was not tried. Detailed
routing repeated at 8 threads in both pairs; it is not shown for other
counts. The sign-off run itself (``signoff run``) is not part of the
comparison.
