Runs 21 to 28: release 1.3, the clock tree built for power
=========================================================

Release 1.3 lays the block out again from RTL, with ECO 1's registers folded into ``rtl/seu_regs.sv``, so that the
clock tree can be rebuilt (*SEU specification*, section "Clock gating"). Release 1.1's tree held every sink to
30 ps of slew and took 2,149 buffers and 11.28 mW of clock network in the workload. Run 17, a trial on release
1.1's netlist, had bounded the leaf clusters to 40 um instead and missed one staging macro's read path by under
0.1 ps. Each run below was built on 8 threads from the same RTL. Runs 21 to 23 ran the whole flow, about ten minutes
each, and run 23's routed database equals run 21's. Runs 24 to 28 change only the ECO, which takes about a
minute, and start from run 23's routed database.

The tree
--------

The cluster diameter was set from the spread of the gates' sinks and the gates' distance from the clock port, as
the flow's tree report (``make flow-tree-report``) gives them for run 21:

- Each of the 32 lane gates clocks 55 registers spread over 50 to 120 um by 30 to 72 um. A cluster of 40 um takes
  a third to a quarter of a lane, and its leaf wire is short enough for a strong leaf buffer at about 30 ps.
  Runs 14 and 15 had shown that 60 um keeps fewer buffers but slower leaves (29 against 23.5 ps at the slow
  corner's estimate), because one leaf then spans a lane.
- The gates of the intake, store, BIST and progress groups clock 325 to 1,800 registers over most of the die
  (90 to 166 um by 185 to 203 um). They are split by the tree builder's cluster size long before the diameter
  binds.
- The gates stand 16 to 166 um from the clock port. One strong buffer reaches that far on the clock layers, so
  the upper tree is left to the tree builder. Its gates' clock pins came out at 34.3 ps at most at TT after
  the tree stage, and 33.2 ps after routing.

So ``CTS_ARGS`` carries ``-sink_clustering_max_diameter 40`` in place of the slew limit at every sink, as in run
17. Nothing else in the tree changed. From the tree report after the tree stage (placement parasitics; power by
the layout tool's default activity, which ignores the gates' enables and serves only to compare trees):

.. list-table:: The tree after the tree stage, before routing
   :header-rows: 1

   * - Figure
     - Run 16 (release 1.1)
     - Run 21
   * - Tree cells on ``core_clk`` (buffers the tree builder made)
     - 2,149 (2,016)
     - 1,265 (1,136)
   * - Clock wire by the tree builder's estimate
     - 49,855 um
     - 44,011 um
   * - Clock power, default activity, TT
     - 19.1 mW
     - 12.9 mW
   * - Worst slew at TT: registers, gates, macros
     - 21.9, 31.4, 20.2 ps
     - 33.7, 34.3, 24.9 ps
   * - Worst slew at SS: registers, gates, macros
     - 32.9, 41.3, 26.6 ps
     - 45.6, 45.6, 35.4 ps
   * - Hold buffers of the repair after the tree
     - 6,010
     - 4,936

That met the targets before routing (every clock pin far under 60 ps at TT, and a third less clock power by the
estimate), so run 21 was routed. Its sign-off checks of the layout (``--only bench, power, slack, electrical, size,
placement, routing, corners, parasitics``) put the clock network at 7.59 mW of 84.74 mW.

The macro read path
-------------------

Run 17 was rebuilt from release 1.1's commit with its tree setting, and gave its result exactly: 43.0 ps out of
staging macro 5, at ``rdata_out[3]``. Its path, at SS on the flow's extraction::

    clkbuf_leaf_12__014399_/Y (BUFx12)              369.4
    u_stage.g_macro[5]...u_macro/rclk                373.2   read clock, intake gate's tree
    u_stage.g_macro[5]...u_macro/rdata_out[3]        613.0   239.8 clock to output
    _082982_ _082983_ (AO32x1, LVT)                  726.1   the collar's two mux levels
    _082984_ (AO32x2, 15.5 fF)                       803.9
    ... four more AND-OR levels (window, rotator)   1124.0   data arrival
    g_lane[4].u_lane.op1_byte[3]/CLK                 355.2   capture clock, lane gate, useful skew BUFx4 (+37.5)
    slack                                             43.0

We read the three places the margin can come from:

- The capture register sits 38 um east and 54 um south of the macro, at the west end of its lane, so the path
  already runs about as short as the floorplan allows. Six of its seven AND-OR levels are drive-1 cells.
- The read clock comes off the intake gate's tree, which spans the die, and the capture clock off a lane gate's
  small tree. With the 5% on-chip variation on the 270 ps they do not share, the read clock reaches the macro 18 ps
  after the capture register in the setup check, although by late arrivals alone the capture registers sit after the
  read clocks (run 23: read clocks at 375 to 382 ps, aligned-byte registers at 413 to 439 ps). Run 22 tried to
  balance each staging macro's read clock against its own read address and enable paths, by sizing its leaf buffer
  after the tree. The choice was made before timing repair, where the read address paths were still unrepaired, so
  it slowed the read clocks with drive-3 and drive-5 buffers: 63.9 ps of slew at macro 5's read clock at TT, and
  41.0 ps into macro 4. It was dropped. Aiming the useful skew at the read clocks would take the margin from the
  paths onward from the aligned-byte registers, and was not tried.
- The repair. The ECO held the macro paths to 50 ps for its repair, on the start's wires, and left this path at
  +0.2 ps over that aim. Routing the 195 resized cells' nets again then cost it 7 ps, to 43.0 ps on the final
  extraction.

The last is the cause that the flow controls without moving slack from other paths: the ECO's macro margin is
now 57 ps (``MACRO_MARGIN_ECO_PS``), the former 50 ps and the 7 ps that rerouting cost. In run 24 the worst read
path came out at +53.2 ps, and the worst write path at +64.9 ps.

Hold at the input ports
-----------------------

Run 21 missed hold at FF by 1.2 ps on five inputs into the first station (``l2r_in[234]`` to
``u_station1.q[234]``), where the ECO's own estimate had +4.0 ps at worst. The ECO times both corners in one
session, and the port budgets then count from the register whose arrival suits both corners best: at FF it stood
4.4 ps after that corner's mean arrival, the reference that sign-off takes with one corner a session. Sign-off's
extraction and port drivers read the same paths about 3 ps shorter again. A larger general hold margin did not
reach them (6 ps in run 23: one port 0.04 ps short; 8 ps in run 25: +0.4 ps), because the ECO saw those paths
above it. Run 26 gave paths from inputs a margin of their own in the ECO (``ECO_PORT_HOLD_PS``), 8 ps, which left
one station input at +0.7 ps at sign-off against 8.0 ps in the ECO's view. Run 28 sets it from that gap, 7.3 ps,
to 11 ps, so that the inputs keep about 3 ps at sign-off.

Runs
----

.. list-table:: Setup and hold are sign-off's (``--only`` part, worst over the modes); macro paths are the
   project's check on the flow's extraction
   :header-rows: 1

   * - Run
     - What changed
     - Macro paths in / out
     - Setup / hold
     - Workload power (clock network)
     - Outcome
   * - 17 (rebuilt)
     - release 1.1's netlist, clusters of 40 um
     - +55.3 / +43.0
     - +20.9 / +8.7 (its record)
     - 84.84 mW (7.80)
     - out of macro 5 short
   * - 21
     - folded RTL, clusters of 40 um
     - +50.3 / +49.9
     - +39.3 / -1.2 (FF, 5 input ports)
     - 84.74 mW (7.59)
     - hold short
   * - 22
     - read clock leaf of each staging macro sized before repair
     - +41.0 / +52.6
     - not run
     -
     - dropped: 63.9 ps of slew at a macro clock pin
   * - 23
     - run 21's database, ECO hold margin 6 ps
     - +50.1 / +48.8
     - +39.2 / -0.04 (FF, 1 input port)
     - 84.74 mW
     - hold short
   * - 24
     - ECO macro margin 57 ps
     - +64.9 / +53.2
     - +39.3 / +1.3
     - 84.75 mW
     - passed
   * - 25
     - ECO hold margin 8 ps
     - +65.6 / +50.3
     - +39.3 / +0.4
     - 84.76 mW
     - passed, hold thinner
   * - 26
     - ECO hold margin 2 ps again, inputs held to 8 ps
     - +65.8 / +55.8
     - +39.3 / +0.7
     - 84.74 mW (7.59)
     - passed
   * - 28
     - inputs held to 11 ps
     - +63.8 / +54.7
     - +39.3 / +4.7
     - 84.75 mW (7.59)
     - passed; the layout of release 1.3

Run 27 repeated run 26 with the input paths searched from the inputs alone; it patched the same 19 endpoints and
is left out of the table. Run 23 also carried a useful-skew aim at the staging macros' read clocks, which never
moved any aim off 40 ps at the tree stage's estimate and was taken out; its result equals run 21's with the same
ECO.

Sign-off
--------

A clean rebuild from the committed files gave run 28's DEF byte for byte (``c17ec578e2b00254deef00c5f1c4b25b``),
and its views came out with the LEF and the pin order unchanged. Sign-off S17 then ran on it with ``--record``:
first the checks that give the main figures, in 12 minutes, whose record was committed as 10c79d0, and then the
whole run with ``--record``, so that the release run could start on the committed record beside it::

    PASS  slack        54 of 54 items passed
    PASS  power        4 of 4 items passed
    PASS  goals        5 of 5 items passed
    figures: power_mw=84.748 setup_slack_ns=0.039315 hold_slack_ns=0.004692 synth_cells=62951 wire_length_um=8.5591e+05

The release run S18, ``make signoff`` in a fresh clone of 10c79d0 with an empty environment, started beside
S17's whole run. It rebuilt run 28 byte for byte and passed every check that ended (lvs, equiv, macros, bench,
crossings, coverage, power, rtl, parasitics, electrical, slack, corners, ir, routing, gatesim, drc, mutants), but
CI was started beside both 40 minutes later, and the kernel killed S18's sign-off process for want of memory
after 53 minutes (``Out of memory: Killed process ... (python3) ... anon-rss:6842320kB``). Three whole-size runs
do not fit in this machine's 47 GB. CI itself passed in 24 minutes.

S17's whole run with ``--record`` ended after 202 minutes (its shift mode's audit started last and took 94 minutes)::

    PASS  clocks       24 of 24 items passed, 12098 s
    PASS  constrained  26 of 26 items passed, 12098 s
    PASS  sdc          30 of 30 items passed, 12101 s
    PASS  faults       6 of 6 items passed, 12 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS seu: 30 passed; not applicable: frozen, antenna, levels, record

It renewed one of the four audit figures, ``timed_endpoints`` (99,840 against release 1.1's 99,602), and the
others came out as recorded. Sign-off's clocks check put the port registers within 15.0 ps of their mean at SS and
the worst register clock slew at 30.6 ps at TT.

S19, ``signoff run signoff/seu.toml -j 8 --release`` in S18's clone on its rebuilt layout, ran beside it from 01:55
and ended in 101 minutes::

    PASS  exceptions   3 of 3 items passed, 6066 s
    PASS  constrained  26 of 26 items passed, 6066 s
    PASS  sdc          30 of 30 items passed, 6068 s
    PASS  faults       6 of 6 items passed, 8 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS seu: 30 passed; not applicable: lock, frozen, antenna, levels

Lock is not applicable in the clone, which has no locked files beside it. S19 is the release sign-off of 10c79d0.
The rest of ``make signoff`` (the project's checks, the fault-injection run, the gating tests on the RTL and the
netlist, the idle power run and the first-failure tests) was not run in that clone, and CI ran it on the same
commit.
