Final-netlist TAP
=================

The TAP and the IJTAG network were driven from the TAP pins of the netlist below (``make
check-tap``), with the core clock at 941 ps and ``tck`` at 20 ns. The expected IDCODE, opcodes and
SIB order were taken from the ICL. This record was written by ``scripts/sim/result_record.py`` from
the simulation log.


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

   * - Item
     - Result
     - tck cycles
     - What was seen
   * - ``idcode``
     - PASS
     - 126
     - 0x27d3a001, 32 bits, after power-up and as an instruction
   * - ``bypass``
     - PASS
     - 448
     - 14 opcodes select a 1-bit register capturing 0
   * - ``network``
     - PASS
     - 351
     - 2 SIBs opened and closed alone and together, paths of 2 to 20 bits, write bits read back
   * - ``tms_reset``
     - PASS
     - 238
     - five TMS ones from Shift-DR with trst_n high: IDCODE in the DR path, SIBs closed, write bits clear
   * - ``trst_reset``
     - PASS
     - 223
     - trst_n low in Shift-DR for three tck cycles: IDCODE in the DR path, SIBs closed, write bits clear
   * - ``ir_capture``
     - PASS
     - 1403
     - 21 IR scans captured 0x1 in a 4-bit register, low bits 01
   * - ``tdo_edges``
     - PASS
     - 1403
     - 1403 rising and 1402 falling edges, 569 changes after falling edges, 0 while tck was high, tdo_en wrong at 0 rising edges

The whole sequence took 1,388 ``tck`` cycles and 29,482 core cycles and ended in ``TAP PASS``,
expecting IDCODE 0x27D3A001.

The ``tck`` count of ``ir_capture`` and ``tdo_edges`` is that of the whole run, since both are
checked at every IR scan and at every edge. The simulation is zero-delay, so the order of edges is
checked, not the 8 ns output budget of ``tdo``, which is left to sign-off.
