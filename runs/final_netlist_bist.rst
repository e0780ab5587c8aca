Final-netlist memory BIST
=========================

The memory BIST program ran from the TAP pins of the netlist below, with the core clock at 941 ps
and ``tck`` at 20 ns, once as it is (``make check-bist``) and once with read data bit 5 of
``u_egress_buf.u_lane1_hi`` held at 1 (``make check-bist-stuck``). Each macro's status is its
``FAIL`` bit as read through the IJTAG network at the TAP. This record was written by
``scripts/sim/result_record.py`` from the two simulation logs.

These results come from an earlier run's netlist, used while the final-netlist checks were being set
up. They are to be written again from the signed-off run's netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Netlist
     - ``build/yotei_dmap/final/yotei_dmap.v``
   * - Run
     - Final stage whose cell count and slack (45,741 cells, -38.9 ps) match the clean make signoff run on ee71b01
   * - Stage key
     - ``ce4842201b01332a931291cf00a2cec6a0273e69567c1ebba62c2908f0037450`` (``inputs.sha256`` of the stage folder)
   * - Netlist SHA-256
     - ``d1c6b134ea86115ba5d34524328d4fa28a5f85d23667af6ed8b89b4394855a7b``
   * - Checkout
     - ``8058ac48ae342fae044587117cf745e454cb7dff with uncommitted changes``

.. list-table::
   :header-rows: 1

   * - Macro
     - Status
     - Status with bit 5 of ``u_egress_buf.u_lane1_hi`` stuck at 1
   * - ``u_egress_buf.u_lane0_lo``
     - pass
     - pass
   * - ``u_egress_buf.u_lane0_hi``
     - pass
     - pass
   * - ``u_egress_buf.u_lane1_lo``
     - pass
     - pass
   * - ``u_egress_buf.u_lane1_hi``
     - pass
     - FAIL
   * - ``u_egress_buf.u_lane2_lo``
     - pass
     - pass
   * - ``u_egress_buf.u_lane2_hi``
     - pass
     - pass
   * - ``u_egress_buf.u_lane3_lo``
     - pass
     - pass
   * - ``u_egress_buf.u_lane3_hi``
     - pass
     - pass
   * - ``u_ingress_buf.u_bank0``
     - pass
     - pass
   * - ``u_ingress_buf.u_bank1``
     - pass
     - pass
   * - ``u_ingress_buf.u_bank2``
     - pass
     - pass
   * - ``u_ingress_buf.u_bank3``
     - pass
     - pass

The program took 7,123 core cycles, within the specification's 50,000, and 7,123 with the stuck bit.
The plain run ended in ``BIST PASS``. With the stuck bit, ``u_egress_buf.u_lane1_hi`` failed, and
the run ended in ``BIST PASS``, which is a pass only when exactly the stuck macro fails.

Lines of the plain run:

::

   BIST status 0x0f00f after 1 reads, DONE read 4782 core cycles after step 5
   BIST cycles 7123
   BIST PASS


Lines of the stuck-bit run:

::

   BIST status 0x0f08f after 1 reads, DONE read 4782 core cycles after step 5
   BIST cycles 7123
   BIST PASS


The simulation is zero-delay, so it shows function only. Timing of the BIST paths is left to
sign-off in the ``mbist`` and ``tap`` modes.
