Clock trees of run 10: insertion delay, skew and power share
============================================================

The core's tree is meant to see each of the block's clock pins as one sink with a known insertion delay. Run 10
rebuilt the block from synthesis with the carry compare, on the frozen outline, so its clock trees are new. We
measured them on the final layout of run 10 with the project's clock tree check, at the slow (SS) and fast (FF)
corners, in the functional mode.

Each corner ran in a session of its own in the layout tool, with only that corner's cell Liberty loaded, the final
database of run 10 (the ECO result in ``build/flow/results/asap7/seu/eco``), ``constraints/seu_func.sdc`` with the
clocks propagated, and the sign-off command's own extraction from run S5 (``build/signoff/seu/parasitics/SS.spef``
and ``FF.spef``). The check takes that extraction only when S5's report holds the same hash for ``6_final.def`` as the
layout being measured, which it did (``2424d7a8...``). ASAP7 has one set of extraction rules, so the two files are the
same. The check ran with its defaults::

    make check-clock-tree

A second run of the same command into a work folder of its own wrote the same tables and took 7 s on three threads.

Every figure is the late (max) rising arrival at a clock pin, with the constraints' derates as they stand (1.05 on
cells and nets). The constraints drive every input, the clock ports included, with a BUFx4_ASAP7_75t_R into a 5 fF
load. That driver's delay belongs to the core, so it is taken off, and the figures count from the block's clock pin.
The delay taken off is the arrival at the input of the tree's root buffer, given in the table. Skew is the latest
register arrival less the earliest.

.. list-table::
   :header-rows: 1

   * - Figure (times in ps)
     - core_clk, SS
     - core_clk, FF
     - ahb_hclk, SS
     - ahb_hclk, FF
   * - Registers
     - 12,713
     - 12,713
     - 79
     - 79
   * - Insertion to registers, min / max / mean
     - 291.2 / 365.5 / 307.0
     - 162.4 / 206.0 / 172.6
     - 75.4 / 77.1 / 76.4
     - 38.9 / 40.8 / 40.0
   * - Skew over all registers
     - 74.3
     - 43.6
     - 1.7
     - 1.9
   * - Skew without the late group
     - 25.9
     - 24.8
     - 1.7 (none in the group)
     - 1.9 (none in the group)
   * - Late group (576 registers), min / max / mean
     - 341.1 / 365.5 / 351.3
     - 188.7 / 206.0 / 194.5
     - 
     - 
   * - Insertion to the macros' 64 clock pins, min / max / mean
     - 285.5 / 314.1 / 302.7
     - 163.9 / 180.7 / 171.8
     - no macro
     - no macro
   * - Port driver, taken off
     - 16.2
     - 7.6
     - 18.1
     - 8.7
   * - Buffers / inverters in the tree
     - 645 / 0
     - 645 / 0
     - 6 / 0
     - 6 / 0

The 48 macros have 64 clock pins, because each of the 16 staging macros (fakeregfile_32x46) has a read and a write
clock. Only ``core_clk`` clocks macros. Of the 645 buffers on ``core_clk``, 62 form the trunk, 486 drive the leaves,
48 are the macro buffers and 49 the leaf buffers of the late group. ``ahb_hclk`` has a root buffer and five leaf
buffers. The tree of run 8 had 1,146 buffers on ``core_clk``, 956 of them on the leaves, with the same clock tree
settings in ``flow/config.mk``. Its mean register insertion at SS was 323.1 ps, 16.1 ps more than run 10's.

The late group is the lanes' aligned-byte registers (``SKEW_REGISTERS`` in ``flow/config.mk``), which the tree clocks
later on purpose for the staging macros' read paths. It accounts for most of the skew. At SS its mean arrival lies
46.5 ps after that of the other registers, and 22.9 ps after at FF. Without it the skew of ``core_clk`` is 25.9 ps at
SS and 24.8 ps at FF. The check's lines for ``core_clk`` at SS::

    PASS core_clk registers: 12713 registers, 291.2 to 365.5 ps, mean 307.0, skew 74.3; without the 576 of the late
         group, 291.2 to 317.1 ps, mean 304.8, skew 25.9; the late group 341.1 to 365.5 ps, mean 351.3, skew 24.4
    PASS core_clk macros: 64 clock pins on 48 macros, 285.5 to 314.1 ps, mean 302.7, skew 28.6

The earliest and latest register sinks of ``core_clk``, with their insertion delay in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
     - Latest outside the late group
   * - SS
     - 291.2 ``u_store.newest[30]``, 291.3 ``u_store.previous[98]``, ``[35]``, ``[26]`` and ``[28]``
     - 365.5 ``g_lane[8].u_lane.op1_byte[1]``, ``[3]`` and ``[4]``, 365.1 ``g_lane[0].u_lane.op1_byte[0]``,
       364.7 ``g_lane[3].u_lane.op1_byte[5]``
     - 317.1 ``u_intake1.input_beat[246]`` and ``[250]``, 317.0 ``u_intake2.input_beat[243]``,
       316.9 ``u_intake1.input_beat[243]``, 316.8 ``u_intake2.input_beat[242]``
   * - FF
     - 162.4 ``u_station1.q[235]``, 162.5 ``u_station1.q[238]``, 162.7 ``u_station1.q[247]`` and
       ``u_store.newest[30]``, 162.8 ``u_store.previous[98]``
     - 206.0, 205.5 and 205.1 on the same five registers as at SS
     - 187.1 ``u_intake2.input_beat[222]`` and ``[224]`` and ``u_intake1.input_beat[229]``,
       187.0 ``u_intake1.input_beat[228]``, 186.9 ``u_intake1.input_beat[230]``

The earliest macro clock pin is that of lane macro 19 at both corners (285.5 ps at SS, 163.9 ps at FF). The latest
are the read and write clocks of staging macro 2 at SS (314.1 ps) and of staging macro 6 at FF (180.7 ps). On
``ahb_hclk`` the 79 registers lie within 1.7 ps at SS and 1.9 ps at FF, from ``u_ahb.ahb_hrdata[24]`` (75.4 ps at SS,
38.9 ps at FF) to ``u_ahb.held_wdata[19]`` (77.1 ps, 40.8 ps).

Clock power
-----------

The clock network draws 9.84 mW of the 94.96 mW that sign-off run S5 reports (10.4%), in the functional mode at the
typical corner on the workload run. Both figures are S5's, from its report (``power_mw`` and ``clock_power_mw``), and
the check only divides them::

    PASS clock power: clock network 9.84 mW of 94.96 mW, 10.4%, func mode at TT, run test=workload, from
         build/signoff/seu/report.json

The report puts the macros at 59.10 mW (``macro_power_mw``). Its power notes say that this figure holds only what the
macro Liberty and the sign-off settings state, which are the specification's per-macro estimates, so it is an
estimate too. Without the macros the clock network is 27.4% of the remaining 35.86 mW.

Against the sign-off report and the flow's extraction
-----------------------------------------------------

S5's report gives each clock's arrival as the mean of the early and late arrivals at its port registers, counted from
the clock edge with the port driver, and names the port register furthest from that mean. A session with the same
inputs as the check read both arrivals at the registers named, and they tie out within 0.1 ps. ``u_station1.q[235]``
at SS arrives at 263.9 ps early and 308.4 ps late, a mean of 286.1 ps, where S5 gives 0.2862 ns.
``u_intake2.input_beat[222]`` at FF arrives at 167.1 and 194.7 ps, a mean of 180.9 ps, where S5 gives 0.1809 ns. On
``ahb_hclk``, ``u_ahb.ahb_hrdata[24]`` at SS gives 78.8 and 93.5 ps, a mean of 86.1 ps, against S5's 0.08611 ns. The
report also holds a skew figure (``clock_skew_ns``, 68.1 ps) that names no corner or set of pins, so it was not
compared.

A second run with the flow's extraction (``6_final.spef``) in place of sign-off's moved no register figure by more
than 3.3 ps and no macro figure by more than 3.5 ps. The sign-off run was pointed at a folder that does not exist, so
that no sign-off extraction was found::

    make check-clock-tree CHECK_SIGNOFF_RUN=build/clock/none CHECK_WORK=build/clock/flowspef

.. list-table::
   :header-rows: 1

   * - core_clk (ps)
     - Sign-off extraction, SS
     - Flow extraction, SS
     - Sign-off extraction, FF
     - Flow extraction, FF
   * - Insertion to registers, min / max / mean
     - 291.2 / 365.5 / 307.0
     - 290.6 / 368.2 / 306.8
     - 162.4 / 206.0 / 172.6
     - 161.4 / 205.9 / 171.2
   * - Skew, all / without the late group
     - 74.3 / 25.9
     - 77.6 / 24.6
     - 43.6 / 24.8
     - 44.6 / 22.4
   * - Insertion to the macro clock pins, min / max / mean
     - 285.5 / 314.1 / 302.7
     - 284.7 / 312.7 / 301.4
     - 163.9 / 180.7 / 171.8
     - 162.2 / 177.2 / 169.7

On ``ahb_hclk`` the flow's extraction gave 76.0 / 77.6 / 76.9 ps at SS and 39.2 / 41.0 / 40.2 ps at FF, with the same
skew as sign-off's. The port drivers moved by 0.3 ps at most. That run could not read a sign-off report either, so its
clock power item failed as intended::

    FAIL clock power: could not run: couldn't open "build/clock/none/report.json": no such file or
         directory

The check
---------

Run 10 measured the trees with the check as it stood then, at SS and FF. The check has since changed, and
``make check-clock-tree`` now works as follows.

It runs ``scripts/clock_tree.tcl`` once a corner, at TT, SS and FF, each in a session of its own with only that
corner's cell Liberty loaded, and then ``scripts/clock_tree_table.tcl``, which joins the three tables and adds the
power share from the sign-off report. Besides insertion delay and skew, each corner gives the worst clock slew at the
register, gate and macro clock pins, and a row for every clock gate with its sinks, buffers and slews. The slew limit
(``CHECK_CLOCK_SLEW_PS``, 60 ps by default) is judged at TT, the corner at which sign-off judges slew, and SS and FF
are reported only. It writes ``clock_tree_TT.log``, ``clock_tree_SS.log``, ``clock_tree_FF.log``,
``clock_tree.log`` and the table ``clock_tree.txt`` in the checks' work folder, which for ``seu16`` is a folder of
its own.

It fails when a clock reaches no register, a register, gate or macro clock pin is on no tree, a driver of a tree has
no parasitics, a tree passes through a cell that is neither a buffer, an inverter nor a clock gate, a clock pin's
slew at TT is over the limit, an input or report is missing, a corner is missing from the table, or a figure of the
table is not a number. The power share item also fails when the sign-off report was made on another layout than the
one measured, judged by the hash of ``6_final.def`` that the report keeps. A corner session in that case takes the
flow's extraction and says so in its extraction line.

``make checks-cases`` shows the parts failing on bad inputs in ``tests/cases``: a small netlist in which ``ahb_hclk``
drives only an output, a lane macro takes its clock from a data port and the extraction leaves the clock nets out; a
second one whose clock net is slow enough to fail the slew limit; and a table with an unparsed skew, missing corners
and gate rows, and a report that lacks ``clock_power_mw``. Release 1.3's records (``runs/r21_clock_power.rst``)
give the check's figures on the gated trees.

Not measured
------------

- Early (min) arrivals, except on the three registers above, where they lie 14 to 16% below the late ones.
- The typical corner, the falling edge, and the bist and shift modes. We expect the same trees in those modes,
  because the trees hold nothing but buffers and the modes differ only in case analysis on data pins. S5's report
  gives the same port register arrivals in all three modes.
- The delay of each late-group buffer against the other registers of its own leaf, which the specification puts at
  30 to 43 ps. The 46.5 ps between the means at SS also holds the spread between leaves, so it does not show whether
  every group lies in that range.
- The clock power at SS and FF, and with any activity other than S5's workload run.
- Slew (in run 10), duty cycle and the effect of another driver on the clock pin. The root buffer's delay assumes
  the constraints' BUFx4_ASAP7_75t_R and 5 fF. S5 reported 55.6 ps of slew at worst at TT. The check has measured
  slew at every clock pin since release 1.3.
