Final-netlist memory BIST
=========================

The memory BIST program ran from the TAP pins of the netlist below, with the core clock at 941 ps
and ``tck`` at 20 ns, once as it is (``make check-bist``) and once with read data bit 5 of
``u_egress_buf.u_lane1_hi`` held at 1 (``make check-bist-stuck``). Each macro's status is its
``FAIL`` bit as read through the IJTAG network at the TAP. This record was written by
``scripts/sim/result_record.py`` from the two simulation logs.


.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Netlist
     - ``build/yotei_dmap/final/yotei_dmap.v``
   * - Run
     - make signoff on 145fb72
   * - Stage key
     - ``9e64e15e014d0fa2ba256b4f1bbb6b7291ec4d977b96b20d1451035962cea43d`` (``inputs.sha256`` of the stage folder)
   * - Netlist SHA-256
     - ``086f584b417240b57da1d781969752e2e944465f90e3d562bc9f875c115a6729``
   * - Checkout
     - ``145fb7217f5403a447b9cd18d33337ae87efe534``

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
