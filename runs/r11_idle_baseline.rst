Idle power of release 1.0, the baseline for clock gating
=========================================================

Release 1.1 adds clock gating. Its targets are set against release 1.0: the idle power of the cells and the clock
network at most 25% of release 1.0's, and at least 90% of the core_clk flops without a clock edge in the idle
window. We measured release 1.0, commit 07ce339 (layout run 10), with the project's idle power run, which sign-off
does not measure.

The simulator ran the final netlist (``6_final.v`` of the ECO results) with the kit's cell models and the SRAM models
of ``tb/models``, from X. Both resets were held for 16 ``ahb_hclk`` cycles with both clocks running, and 64 core_clk
cycles passed after the release. The dump then covered exactly 2,000 core_clk cycles (1,702 ns) with every input
held: no issue, no operand beat, no AHB transfer, ``ls_st_ready`` at 1, ``bist_mode``, ``scan_en`` and
``test_mode`` at 0, and ``l2r_in`` at a constant pattern. Through the window the bench saw ``iss_ready`` at 1, no
result, store beat or stream stop, every watched output steady, and ``l2r_out`` equal to ``l2r_in``. The router then
read the TT Liberty views that sign-off's power check reads (AO, INVBUF, OA, SEQ and SIMPLE at RVT, LVT and SLVT,
and the SRAM views without their placeholder power), the final DEF, and the TT extraction and port constraints of
the release run S6 (``parasitics/TT.spef`` and ``power/ports.sdc`` in its sign-off folder). Every pin took its
activity from the dump. No clock is defined in that session, because a defined clock replaces the dump's activity
on its whole network, which would hide a gated branch. The run, in a clone of 07ce339 after its ``make signoff``::

    make idle-power IDLE_WORK=build/idle/v1.0

Every item passed::

    PASS idle_sim: 2000 idle core_clk cycles from 95.525 ns to 1797.525 ns, outputs idle and l2r_out held
    PASS parasitics: .../signoff/seu/parasitics/TT.spef: 0 loaded drivers without parasitics, 0 in part, 572 unloaded,
         0 warnings in reading it
    PASS activity: 335882 of 335882 pins (100.00%) take their activity from .../idle.vcd under seu_idle_tb/dut,
         0 unannotated
    PASS clock network: core_clk 645 tree cells, 12777 clock pins, 0 other loads; ahb_hclk 6 tree cells, 79 clock pins,
         0 other loads; 651 cells in the group, 651 on a tree
    PASS window clock: window of 1702.000 ns for 2000 core_clk cycles of 0.851 ns, core_clk 2000 rising edges (2000.0
         expected), ahb_hclk 681 rising edges (680.8 expected)
    PASS power: 32.307 mW by instance against 32.307 mW in the report, 0.001% apart
    PASS idle_power: cells and clock network 26.120 mW (clock network 9.848 mW), macros 6.187 mW in the views and
         52.8 mW estimated, 12713 of 12713 core_clk flops clocked in 2000 cycles

The 572 unloaded drivers are the unused carry outputs of full adders and eleven input ports that nothing reads.

Figures
-------

Power is in mW at TT. The groups follow the instance names of the flat netlist. Flops are counted in their group,
and "clocked" counts those whose clock pin saw at least one rising edge in the window.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Flops
     - Clocked
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - Clock network
     - 651
     - 0
     - 0
     - 3.406
     - 6.442
     - 0.000
     - 9.848
     - 37.7%
   * - BIST (controllers and collars)
     - 2,537
     - 1,802
     - 1,802
     - 2.564
     - 0.000
     - 0.001
     - 2.565
     - 9.8%
   * - Free (stations, synchronizers, top-level registers)
     - 613
     - 613
     - 613
     - 0.867
     - 0.000
     - 0.000
     - 0.867
     - 3.3%
   * - Control
     - 697
     - 697
     - 697
     - 1.013
     - 0.000
     - 0.002
     - 1.015
     - 3.9%
   * - Intake 1
     - 803
     - 803
     - 803
     - 0.962
     - 0.000
     - 0.001
     - 0.963
     - 3.7%
   * - Intake 2
     - 803
     - 803
     - 803
     - 0.964
     - 0.000
     - 0.001
     - 0.965
     - 3.7%
   * - Lanes
     - 3,304
     - 1,728
     - 1,728
     - 2.004
     - 0.000
     - 0.001
     - 2.005
     - 7.7%
   * - Scan
     - 342
     - 342
     - 342
     - 0.408
     - 0.000
     - 0.001
     - 0.409
     - 1.6%
   * - Progress
     - 2,470
     - 1,453
     - 1,453
     - 1.819
     - 0.000
     - 0.011
     - 1.830
     - 7.0%
   * - Store
     - 4,337
     - 4,337
     - 4,337
     - 5.256
     - 0.000
     - 0.003
     - 5.259
     - 20.1%
   * - Registers
     - 71
     - 71
     - 71
     - 0.108
     - 0.000
     - 0.000
     - 0.109
     - 0.4%
   * - AHB domain
     - 143
     - 143
     - 143
     - 0.119
     - 0.000
     - 0.000
     - 0.119
     - 0.5%
   * - Other (no module path)
     - 63,133
     - 0
     - 0
     - 0.000
     - 0.000
     - 0.167
     - 0.167
     - 0.6%
   * - **Cells and clock network**
     - 79,904
     - 12,792
     - 12,792
     - 19.491
     - 6.442
     - 0.188
     - **26.120**
     - 100%
   * - Macros, from their views
     - 48
     -
     - 48
     - 0.000
     - 0.000
     - 6.187
     - 6.187
     -
   * - Macros, specification's estimate
     - 48
     -
     -
     -
     -
     -
     - 52.800
     -

All 12,713 core_clk flops saw a rising edge at their clock pin, 2,000 each, and so did the 79 ahb_hclk flops and
all 48 macros. For release 1.1 this sets the bars at 6.53 mW for the cells and clock network, and at 11,442 core_clk
flops without an edge at release 1.0's count of 12,713.

Idle power is almost all clock. The flops' clock pins draw 16.1 mW and the tree itself 9.85 mW, while the 63,133 cells
without a module path (synthesized logic, timing repair and hold buffers, port buffers) only leak. Note that the tree
alone is above the 6.53 mW bar, so the gates of release 1.1 have to stop most of the tree's buffers as well as the
flops behind them. The store's nine-entry queue holds a third of the flops and a fifth of the power.

For comparison, S6's workload power at TT was 94.96 mW, with 9.84 mW in the clock network and 59.1 mW on the
macros, 52.8 mW of it the estimate. Busy, the cells and clock network therefore drew 35.9 mW, and idle they draw
26.1 mW (73%). The clock network is the same in both, as an ungated tree should be, and the macros' 6.19 mW in the
views is their leakage.

The groups come from instance names. The staging ring holds nothing but the collars of its macros, which count as
BIST, so the intake groups hold only ``u_intake`` and ``u_align``. The synthesized logic and the flow's buffers carry
no module path and form the "other" line.

The whole run took 1 min 33 s on 3 threads, 32 s of simulation and 61 s of analysis of a 300 MB dump, and at most
1 min 41 s over four runs. ``make idle-power-cases`` shows each failure on its bad input in 3 s: a dump of another
design (``activity``), a dump whose core_clk stands still (``window clock``) and the parasitics of another design
(``parasitics``).

Caveats
-------

About 51,000 of the 81,342 nets stay unknown through the window: registers without reset that idle never loads, the
SRAM outputs and the logic they feed. They are steady, so they switch no more than a steady 0 or 1 would, but the
analysis takes an unknown value as low. A second run of the same netlist with every register starting at a random
value left 23,075 nets unknown, and again only the 653 clock nets toggled. That run gave 27.62 mW for the cells and
clock network (+5.8%), nearly all of it in the flops' state-dependent internal power (the store 6.05 mW, the
progress group 2.13 mW, each intake 1.15 mW). The baseline is the run from X, as for the other netlist runs, and
release 1.1 must be measured the same way so that the ratio compares like with like.

Sign-off's workload activity was not put through this script. Sign-off keeps it only as its own per-pin settings,
not as a dump. The script reports the figures and does not judge the release 1.1 targets itself.
