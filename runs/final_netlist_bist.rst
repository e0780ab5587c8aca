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
     - make signoff on 2494b64
   * - Stage key
     - ``365b29f6602f5e942dc8e0c085b061608cfaabf0cfff11911b67a98e03ae3740`` (``inputs.sha256`` of the stage folder)
   * - Netlist SHA-256
     - ``68f1dc52e07bf0c7d2f00257e5998a755cf0212dcfa57e4dd526a6b355767530``
   * - Checkout
     - ``2494b642085a673a2df4f8944a902054047bb520``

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
