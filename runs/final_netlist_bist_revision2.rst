Revision 2 netlist memory BIST
==============================

The memory BIST program ran from the TAP pins of the netlist below, with the core clock at 941 ps
and ``tck`` at 20 ns, once as it is (``make revision2-check-bist``) and once with read data bit 5 of
``u_egress_buf.u_lane1_hi`` held at 1 (``make revision2-check-bist-stuck``). Each macro's status is
its ``FAIL`` bit as read through the IJTAG network at the TAP. This record was written by
``scripts/sim/result_record.py`` from the two simulation logs.


.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Netlist
     - ``build/revision2/yotei_dmap/final/yotei_dmap.v``
   * - Run
     - make signoff on 37e8204
   * - Stage key
     - ``a95c0182b1cdc0d31a774f47e6708d6ef19c4406c8039e28ef448ad8dc8fe174`` (``inputs.sha256`` of the stage folder)
   * - Netlist SHA-256
     - ``661a2020a8dd816d7c0c6a0c6be053e0be5750b7f97a2e928f8bfb14e8eeef8c``
   * - Checkout
     - ``37e82048f6fb7e8563c89b08ab34514a6892aa1a with uncommitted changes``
   * - Sources
     - ``build/revision2/src`` (benches, ICL and PDL)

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
