Run 1 and 2: setup repair after placement
=========================================

Both runs took an early snapshot of the full RTL (LANES = 32, every unit) through synthesis, the floorplan and
placement at full size. The RTL was still being written, so the snapshot is not a commit of its own.

Run 1 placed with only the stock design repair. Placed timing at the slow corner, with scan flops, 5% derates and
the setup uncertainty in, was far off::

    worst slack max -271.8
    tns max -173902
    u_store.ls_st_data[227]$_SDFFE_PP0P_/D   -271.8  (queue head parity check gating every data bit)

The worst groups were the store queue head check into ``ls_st_data`` (-272 ps), ``u_ctrl`` into the operand 2
intake (-267 ps), ``u_store`` into ``u_ctrl`` (-247 ps), ``u_progress`` into the operand 1 ready logic (-228 ps,
311 endpoints) and the rotators into the lanes (-80 to -130 ps). Synthesis had estimated the snapshot 66 ps short,
so part of this was the RTL.

We added a setup repair after detailed placement (``flow/place_repair.tcl``), and the RTL author took the worst
groups back into the RTL. Run 2 then placed with positive slack and routed clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Placed WNS / TNS (ps)
     - -271.8 / -173,902
     - +37.6 / 0
   * - Trial global route WNS (ps)
     - -229.1
     - +16.6
   * - Overflow
     - none
     - none (12 edges over the adjusted capacity, all with free tracks)
   * - Routed setup / hold at SS, hold at FF (ps, flow extraction)
     - not routed
     - +19.1 / +18.0, +6.4
   * - Router DRC violations
     - not routed
     - 0
   * - SLVT share
     - 
     - 18.1%

Not checked in these runs: sign-off's own extraction and timing, equivalence, and the macro clock arrival, which
came out 80 to 100 ps after the registers on the staging macros.
