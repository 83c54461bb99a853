Runs 12 to 17: the gated layout, and the clock slew
=====================================================

Release 1.1 puts 50 clock gates into the RTL (*SEU specification*, section "Clock gating"). Runs 12 to 17 built
the gated block from synthesis to the routed ECO result on the frozen outline, each on 8 or 4 threads of the same
machine, and took about ten minutes each. Each changed one thing that the run before had shown. Run 16 is the layout
of release 1.1: run 15's flow on the RTL in which ``bist_done`` and ``bist_fail`` moved to the free clock, after
sign-off S7 had found them able to stay high into a reset (record *Sign-off of release 1.1*). Slack and hold below are the ECO's own figures on the flow's extraction, unless a sign-off run is
named; clock slews at TT are from a session of the layout tool at the typical corner with the flow's extraction,
reading the slew at every ``CLK`` pin.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Setup / hold (ECO)
     - Tree buffers
     - Worst clock-pin slew, TT
     - Workload power (clock network)
     - Idle cells and clock network
   * - 12
     - first gated layout: gates at the centre of their flops, scan enable tree to the gates, macro clock pins left
       on their gates' nets for the tree builder
     - +14.1 / +9.6 ps
     - 995
     - 43.3 ps at a register (sign-off's TT table); 63.3 ps at the progress gate's clock pin
     - 84.82 mW (7.67 mW)
     - 2.803 mW (clock network 1.104 mW)
   * - 13
     - useful-skew buffer chosen within a slew bound of 40 ps (slow-corner estimate)
     - +10.4 / +9.5 ps
     - 1,008
     - 26.6 ps on the useful-skew nets; 61.2 ps at the progress gate
     -
     -
   * - 14
     - the tree builder's slew limit of 30 ps at every sink (``CTS_MAX_SINK_SLEW_PS``)
     - +15.7 / +9.4 ps
     - 2,365
     - 25.5 ps
     -
     -
   * - 15
     - the useful-skew bound lowered to the same 30 ps; rebuilt by ``make eco`` from commit a9a8f88 with the same
       DEF as the trial
     - +36.6 / +9.8 ps
     - 2,391
     - 25.2 ps
     - 88.44 mW (11.05 mW)
     - 3.278 mW (clock network 1.535 mW)
   * - 16
     - ``bist_done`` and ``bist_fail`` on the free clock (RTL, commit 89f780c); flow as run 15
     - +17.0 / +10.0 ps
     - 2,149
     - 32.4 ps at a lane gate's clock pin; 22.2 ps on the useful-skew nets
     - 88.43 mW (11.28 mW)
     - 3.319 mW (clock network 1.636 mW)
   * - 17
     - trial: the tree builder's cluster span bounded at 40 um in place of the slew limit at every sink
     - +19.7 / +8.8 ps
     - 1,286
     - 33.6 ps at a register; 22.6 ps on the useful-skew nets
     - 84.84 mW (7.80 mW)
     - 2.836 mW (clock network 1.160 mW)

The tree buffers are counted by walking the clock network from ``core_clk`` through buffers and gates, the useful-skew
buffers included; the trial table below gives the tree builder's own count, which leaves those out. Release 1.0
(run 10, rebuilt from commit 07ce339 by ``make eco``) has 645 by the same count, with 18.2 mm of routed clock wire;
run 12 has 45.2 mm, run 15 49.9 mm and run 16 50.7 mm.

Release 1.0's clock slew
------------------------

Release 1.0 read 55.6 ps against the limit of 60 at sign-off (S5, TT), at ``g_lane[22].u_lane.op2_byte[7]``, and
its record had not looked further. We rebuilt run 10 from commit 07ce339 and read every register clock pin at TT on
the flow's extraction. The worst, 58.4 ps, is the same pin, on net ``clknet_skew_39``, which a BUFx3_ASAP7_75t_R
drives to 27 aligned-byte registers of five lanes. All 224 pins over 50 ps are on useful-skew nets, and no pin
elsewhere is over 28.6 ps. The project's clock tree check, run with today's script on that layout at SS (``make
check-clock-tree`` with the rebuilt layout's results and the flow's extraction), gives the same net at 89.3 ps:

    registers on useful-skew nets 89.3 ps at g_lane[22].u_lane.op2_byte[7]$_DFFE_PP_/CLK, net clknet_skew_39
    driven by clkbuf_skew_39/Y (BUFx3_ASAP7_75t_R) to 27 pins

The cause is the useful-skew step (``flow/cts_skew.tcl``). It takes the late group of each leaf net onto a buffer of
its own and picked the master whose delay came nearest the aim of 40 ps. The weaker two- and three-drive buffers made
that delay by driving their registers slowly, so the chosen buffer was the slowest edge in the tree. The tree
builder's own leaves aim at 37.5 ps and were not the cause. The same check shows the staging macros' write clocks,
which release 1.0 hung on copies of leaf buffers after the tree, at up to 107.9 ps at SS; sign-off's clock slew
counts registers only and did not see them.

The fix is at that choice. Each choice is one buffer, or two in a row (``SKEW_CHOICES``), and the nearest delay is
taken among the choices that keep the slew at the registers within ``SKEW_MAX_SLEW_PS``. Run 13 bounded it at 40 ps
and its useful-skew nets read 26.6 ps at TT. Run 15 bounds it at 30 ps, the same as the tree's sinks; 36 of its 103
skew buffers are then a two-drive buffer into a six-drive one, and two stay above the bound (34.7 and 30.5 ps at the
slow-corner estimate) because no choice met it. In run 15 the macro clock pins are on the tree, below their gates.

The gates' clock pins
---------------------

Run 12 showed a new edge: 63.3 ps at TT at the progress gate's clock pin. In run 13 that net, ``clknet_leaf_3_core_clk``,
is 128 um of wire from a BUFx24_ASAP7_75t_R to eight gates and two buffers, and the progress gate at its far end reads
61.2 ps. The tree builder aims its leaves at the registers, but the gates hang on the tree's upper levels, where no aim
held. We tried its options on run 13's placement, at the slow corner with placement parasitics, one at a time:

.. list-table::
   :header-rows: 1

   * - Tree builder option
     - Buffers
     - Clock wire (estimate)
     - Skew
     - Worst gate clock pin
   * - none (runs 12, 13)
     - 907
     - 44.0 mm
     - 26.2 ps
     - 61.8 ps
   * - ``-max_sink_slew 45``
     - 907
     - 44.0 mm
     - 26.2 ps
     - 61.8 ps (no change)
   * - ``-max_sink_slew 40``
     -
     - 47.3 mm
     - 27.9 ps
     - 59.1 ps
   * - ``-max_sink_slew 35``
     -
     - 47.5 mm
     - 41.7 ps
     - 52.0 ps
   * - ``-max_sink_slew 30``
     - 2,252
     - 49.4 mm
     - 26.1 ps
     - 32.9 ps
   * - ``-max_slew 30``
     -
     - 47.2 mm
     - 32.9 ps
     - 48.4 ps
   * - ``-sink_clustering_max_diameter 40`` (run 15's placement)
     - 1,108
     - 44.5 mm
     - 23.5 ps
     - 48.4 ps
   * - ``-sink_clustering_max_diameter 60`` (run 15's placement)
     - 965
     - 44.4 mm
     - 29.1 ps
     - 48.6 ps

Only the limit of 30 ps at every sink bounded the gates' clock pins, and it is what runs 14 and 15 use. It also aims
the leaves at 24 ps, so the tree has 2,391 buffers where run 12 had 995, and the clock network takes 11.05 mW of the
workload's 88.44 mW where run 12's took 7.67 mW of 84.82 mW. The cluster diameter of 40 um would have kept the tree
near 1,100 buffers with its gates at 48 ps at the slow-corner estimate; it was not built through to a routed layout.
Both power targets hold with the limit in place (record *Sign-off of release 1.1*).

Runs 15 and 16
--------------

Sign-off's checks of the layout alone (``--only power,slack,electrical,placement,routing,size,goals``) passed on run
15: setup +39.3 ps and hold +9.6 ps, the workload at 88.44 mW. Its netlist was proved equal to the RTL (``make
equivalence``), and the project's checks all passed on it. The whole sign-off run S7 on run 15 then found
``bist_done`` able to stay high into a reset from a random power-up state (record *Sign-off of release 1.1*), and
run 16 is the same flow on the RTL with that fixed.

On run 16, sign-off S8 passed placement, size, routing, power, slack, electrical, bench, gatesim and goals (setup
+27.5 ps, hold +10.0 ps, the workload at 88.43 mW with the clock network at 11.28 mW) and the equivalence check proved
its netlist equal to the RTL. The project's checks (``make checks`` with S8's extraction) all passed. From the clock
tree check, at SS:

- Gates: clock pins from 124.8 to 293.4 ps, and from each gate to its registers and macros 108.8 to 283.8 ps; a gate
  with a large, spread group sits early (store front 124.8 ps, then 264.7 to 276.9 below it), a small one late
  (registers 289.5, then 110.6 to 121.1).
- Registers: 383.3 to 419.0 ps without the late group (skew 35.7 ps); the late group, all behind the lane gates, at
  426.9 to 466.0 ps, on average 52.8 ps after the rest.
- Port registers: 3,540, from -10.5 to +21.6 ps of their mean against the specification's 42 ps; the 2,602 behind
  gates average 4.3 ps after the 938 free ones.
- Macro clock pins: 396.2 to 427.0 ps. The macro paths keep +50.1 ps into and +46.3 ps out of the macros (check
  ``macro_slack``, margin 43 ps).
- Clock pins: 25.6 ps at worst at a register or macro, 31.8 ps on a useful-skew net and 42.6 ps at a gate (a lane
  gate at the end of a six-load leaf), at SS.

The gates' enables have +81.1 ps of setup and +276.1 ps of hold in func at SS, and the mode timing check found no
endpoint without a required time in any mode. The idle power run on S8's extraction gave 3.319 mW for the cells and
the clock network (clock network 1.636 mW), with 11,686 of 12,715 ``core_clk`` flops (91.9%) seeing no clock edge.

Run 17, a trial
---------------

The trials above showed the tree builder's cluster span as the cheaper way to keep the gates' clock pins sharp. Run 17
built run 16's netlist with ``CTS_ARGS`` set to ``-sink_clustering_enable -repair_clock_nets
-sink_clustering_max_diameter 40`` in place of the slew limit, on a commit of its own that did not land. Its tree has
1,286 buffers where run 16's has 2,149, no clock pin over 33.6 ps at TT on the flow's extraction, gates included, and
sign-off's power check put the workload at 84.84 mW with the clock network at 7.80 mW, under release 1.0's 9.84 mW.
The idle run gave 2.836 mW. Sign-off's slack, electrical, routing, placement and size checks passed (setup +20.9 ps,
hold +8.7 ps), and the equivalence check proved its netlist. The project's macro path check failed it: the read data
of staging macro 5 kept 43.0 ps, short of the specification's 43 ps by less than a tenth of a picosecond::

    FAIL slack out of macros: worst 43.0 ps at u_stage.g_macro[5].u_collar.u_sram.u_macro/rdata_out[3], margin 43 ps,
         1 of 48 macros short, 0 without a timed path

Run 17 is therefore not the release layout. The ECO's macro margin (``MACRO_MARGIN_ECO_PS``, 50 ps) would be the
place to recover it; no run tried that.
