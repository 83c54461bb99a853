Run 3 and sign-off S1: first whole sign-off of the routed block
===============================================================

Run 3 took the full RTL (the core RTL commit, with the register-file and BIST units before it) through synthesis,
layout, the scripted ECO and the GDS merge in 8 min 17 s on 8 threads. Sign-off S1 was the first whole run of the
sign-off command on it. Of 31 checks, 19 passed (lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
placement, grid, macros, routing, power, lvs, drc, corners, parasitics, goals), 10 failed and 5 had nothing to
judge. The lines that mattered::

    FAIL  slack        fail setup/bist/SS: -0.39333 ns (at least 0), bist_start to
                       u_regs.u_bist.u_stage_ctrl.element[2]$_SDFFE_PP0P_/D; 34 of 27847 endpoints miss
    FAIL  electrical   fail port_buffers: 19 ports meet logic with no buffer or pad between: scan_out[11], ...
    FAIL  ir           fail drop/VDD: 7.4271 % (at most 3), 52 mV at u_stage.g_macro[15]...
                       fail drop/VSS: 10.87 % (at most 3), 76.1 mV at u_stage.g_macro[0]...
    FAIL  structure    fail unread_input: 12 unread inputs not listed ...: ahb_htrans[0], ahb_hwdata[24], ...
    FAIL  crossings    fail unlisted/func: crossings with no [[crossing]] entry ...
    ERROR sdc, exceptions, constrained, clocks: openroad had not finished after 60 minutes
    ERROR record       runs/signoff.csv has no row for seu

Causes and fixes:

- BIST setup. ``bist_start`` came straight from its pin, with 380 ps of outside delay, through the edge detector into
  the start of both March controllers. The pin is now registered before the edge is detected.
- Port buffers. The last flop of a scan chain drove ``scan_out`` and its own logic on one net. The scan stitching
  now puts a buffer between each chain's last flop and its port.
- Static drop. Power was 297 mW against the plan's 100 mW, 261 mW of it in the SRAMs. The kit's fake SRAM views carry
  placeholder internal power (1.3 pJ a clock edge alone), 3.4 mW a lane macro and 6.5 mW a staging macro at full
  rate, on top of the specification's 1.2 and 0.9 mW. The drop sat in the west strip, where the sixteen staging
  macros are, 40 um from the nearest VSS bump. Sign-off now reads copies of the two views without their power
  groups and adds the specification's figures.
- Unread inputs. The eleven AHB bits carry no register field or meaning, and ``test_mode`` has nothing to read it
  since the block has no clock gate. Each is allowed with its reason, and the unused clock-gate wrapper is gone.
- Crossings. The six crossings of the AHB slave are listed, with their schemes.
- Audit time-out. The functional mode's search from each of the 2,295 ports did not end within the hour that the
  default patience allows; the configuration now allows 8 times the time-outs.

.. list-table::
   :header-rows: 1

   * - Figure
     - S1 (run 3)
     - After the fixes (run 4, partial sign-off)
   * - Setup slack, func / bist at SS (ps)
     - +14.7 / -393.3
     - see run 4
   * - Hold slack, worst corner (ps)
     - +9.2 (FF)
     - see run 4
   * - Power (mW)
     - 296.5
     - 94.1
   * - Static drop, worst rail
     - 10.87% (VSS)
     - 1.87%
   * - Router violations, DRC, LVS
     - 0, pass, pass
     -
   * - Mutants caught, all / control
     - 96.7% / 90%
     -
   * - Line / branch coverage
     - 98.6% / 98.4%
     -

Not checked in S1: the clock checks and the constraint audits (time-out), and the record of figures.
