Runs 34 and 35: both blocks laid out again with the function mends
====================================================================

Release 1.5 mends six faults of the RTL, found by directed cases after release 1.4:

- a TR or TRT with a table load and L1 = 0 was taken as decided at its issue, so it stopped the table stream and
  left the context unloaded;
- a CUSE whose masked beat was limited by one operand's lanes marked both operands' masked launch as used, and the
  result then waited for a raw beat that it did not need (latency 37 where 10 is the bound);
- a fourth stopped stream still to drain on one port wrapped the 2-bit drop count, and the next operation took a
  dropped ``last`` beat as its own;
- a CUSE with exactly one operand aligned lost three cycles after its first beats, because the aligned beat that
  could not launch went to the ring;
- an ``ERR_INJ`` write during an operation was cleared when that operation's one-shot injection fired;
- a bad ``iss_par[32]`` went unchecked unless an SRST found its terminator.

The mends are small. The drop count holds the issue port closed while it is full, through a registered flag
(decoding the flag from the count moved synthesis of ``seu`` to 64,814 cells, so it became a register). The aligned
beat that cannot launch waits in the window's held register. The character's parity is a registered flag that
fails the same checks as a bad issued field. The register file keeps a flag of a write since the running operation
took ``ERR_INJ``. Each fault has a testbench run that fails on release 1.4's RTL at both lane counts
(``empty_load``, ``masked``, ``drain``, ``rate``, ``inject_write``, ``char_parity``).

Because the netlist changes, ``seu`` no longer rebuilds release 1.3's layout, and both blocks were laid out again
on their frozen outlines with the flow's eight threads (``make finish``, ``make eco``, ``make views``). Nothing in
the floorplan, clock tree or repair settings changed.

.. list-table:: Flow's figures after the ECO, slow corner for setup, hold at the flow's worst corner
   :header-rows: 1

   * - Figure
     - ``seu`` run 28
     - ``seu`` run 34
     - ``seu16`` run 32
     - ``seu16`` run 35
   * - Synthesized cells
     - 62,951
     - 63,208
     - 39,623
     - 39,703
   * - Setup WNS (ps)
     - +32.6
     - +19.6
     - +9.0
     - +7.7
   * - Hold WNS (ps)
     - +9.6
     - +8.6
     - +10.2
     - +9.1
   * - Router violations
     - 0
     - 0
     - 0
     - 0

The first ECO of run 34 cleared the 57 ps macro margin before its hold repair, as every earlier run's had. The
hold repair then put a 48 ps buffer (``hold28476``, BUFx2) in front of staging macro 15's read enable, on a path from
the control's state register, and CI's macro path check read that path at +39.6 ps, under the 43 ps that the
specification asks for. The ECO now keeps the margin set through hold repair, so a hold buffer on a macro input
can only use the slack above it. Rerun on the same routed database:

.. list-table::
   :header-rows: 1

   * - ``seu`` after the ECO
     - Margin cleared before hold repair
     - Margin kept
   * - Worst path into a macro (own check, flow extraction)
     - +39.6 ps, macro 15 ``ren_in``
     - +63.8 ps, macro 4 ``ren_in``
   * - Worst path out of a macro
     - +49.9 ps
     - +52.7 ps
   * - Setup WNS, flow extraction
     - +23.4 ps
     - +19.6 ps
   * - Hold WNS, flow extraction
     - +8.6 ps
     - +8.6 ps

``seu16``'s ECO left the same DEF either way.

The final report's cell types give 11,546 um2 of standard cells besides fill (taps included) and 12,870 um2 of
macros in run 34, and 7,030 and 6,435 um2 in run 35. The final DEFs are ``a6bea42a...`` (``seu``) and ``7abefd36...`` (``seu16``). The outlines, pins, macro places and
the BIST map are unchanged.

Sign-off
--------

CI on commit e0efaf5 passed in 34 minutes with both blocks. The release run S22 (``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of dd94f00) rebuilt both DEFs byte for byte and ended, in 124 minutes::

    PASS  slack        54 of 54 items passed
    slack setup/func/SS | 0.026346 ns (at least 0), ls_op1_valid to u_intake1.input_beat[235]$_DFFE_PP_/D
    slack hold/func/FF | 0.008636 ns (at least 0), u_station2.q[285]$_DFF_P_/QN to u_station2.q[284]$_DFF_P_/SI
    goals die_area_um2 | 37605 (at most 37606)
    goals power_mw | 84.936 (at most 86)
    SIGNOFF PASS seu: 30 passed; not applicable: frozen, antenna, levels, record

    slack setup/func/SS | 0.013132 ns (at least 0), core_rst_n to u_seu.u_ctrl.mchk_check[1]$_SDFF_PP0_/D
    slack hold/func/FF | 0.00855 ns (at least 0), u_seu.u_progress.work_parity[2][6]$_DFFE_PP_/QN to u_seu.u_progress.work_parity[2][5]$_DFFE_PP_/SI
    goals die_area_um2 | 21276 (at most 21277)
    SIGNOFF PASS seu16: 30 passed; not applicable: frozen, antenna, levels, record

Setup fell against the last release (``seu`` +39.3 to +26.3 ps, ``seu16`` +18.0 to +13.1 ps) and hold at FF rose
(``seu`` +4.7 to +8.6 ps). The worst setup paths of both blocks are now paths from input ports, within their
budgets. Not run here: a release run that compares with the new record.
