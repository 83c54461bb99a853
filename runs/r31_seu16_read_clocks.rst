Runs 31 and 32: seu16's read clocks on one branch, and the first routed layout
==============================================================================

Release 1.3 lost 18 ps on the staging read path to on-chip variation (record of runs 21 to 28). The staging macros'
read clocks come off the intake gates and the aligned-byte registers' clocks off the lane gates, and the tree
builder parts those paths at the root buffer, so 5% counts on about 290 ps of each. The gates themselves cannot be
shared, but the tree above them can. In run 30 the read and capture clocks shared 91 ps of some 330 ps. Both runs
below start from run 30's floorplan and placement, which they repeat exactly.

Run 31: a branch added after the tree (dropped)
-----------------------------------------------

Run 31 added a buffer below the root buffer after the tree was built, moved both intake gates and the eight buffers
that fed lane gates onto it, and sized each moved buffer to keep its arrival. With ten loads the new buffer came
out 19.6 ps slower than the two buffers that had fed the intake gates, and no size did better, so the lane side was
moved the same 19.6 ps to keep the read and capture clocks together. The sharing rose to about 150 ps, but the
whole intake and lane part of the tree now ran late against the rest. The repair then padded the inputs' hold paths
into the input registers at FF, and a single-corner report of the ECO's result at SS failed::

    ls_op2_valid (in), input delay 340                    702.4
    rebuffer5168 rebuffer5169 rebuffer5173 _50787_       956.0
    hold10634 (HB4xp67) hold15838 (HB1xp67)             1099.2   143 ps of hold padding
    u_intake2.input_beat[17]/D                             -0.6   slack

The padding is there for ``ls_op2_par[1]``, whose path into the same AO32 is 30 ps long, but it stands in front of
the register and so delays the enable's long path too. A variant with the new buffer taking only the intake gates
and a trunk for the lane side was tried on run 28's tree: the trunk's single arrival missed the lane side's old
arrivals by up to 56 ps, and it was not run.

Run 32: a branch before the tree
--------------------------------

The cause in run 31 is that the tree was already balanced when the branch came in. Run 32 puts the branch in before
the tree (``flow/cts_share.tcl``, from the hook before the tree for seu16 only): one BUFx16f that the tree builder
may not touch takes the clock pins of both intake gates and all sixteen lane gates. The tree builder builds and
balances the branch like a gate's: the intake gates hang on it directly at 140 ps, and the lane gates two levels
below at 190 to 219 ps, about where they were. The tree builder reports 291.6 to 316.9 ps of latency and 25.3 ps of
skew.

On the final layout at SS, from ``make flow-clock-report``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 30 (after the tree)
     - Run 32 (after the tree)
     - Run 32 (final)
   * - Tree shared by a staging macro's read clock and its worst capture register
     - 91.1 ps
     - 140.3 ps
     - 136.2 ps
   * - Share of the mean insertion
     - 26%
     - 35%
     - 35% (27% to 40%)
   * - Staging read paths
     - +102.8 to +130.9 ps
     - +104.9 to +131.2 ps
     - +59.2 to +86.4 ps

At 16 lanes the read path is no longer the block's longest, so the sharing gains it only a few ps, and routing
takes the paths down to +59 to +86 ps. Three of the eight staging macros have their worst read path into their own
collar's fail counters, which the BIST gate clocks, and share only the root buffer (90 ps).

The layout
----------

Run 32 routed with no router violation. Global routing ended with an overflow of 7 (M3 and M6, the tightest spot
105% at 35 to 38 um, 119 to 121 um, where the rotators meet the upper row), and 2 edges over by 2 tracks after the
repair. The ECO changed 286 cells, routed 626 nets again, patched one input for hold and left no router violation.
The figures below are from the flow's extraction, one corner a session:

.. list-table::
   :header-rows: 1

   * - Target
     - Run 32
   * - Setup at SS (851 ps, 5% OCV, 26 ps uncertainty)
     - +9.0 ps (progress unit's parity prediction); +9.0 ps before the ECO
   * - Hold at SS and FF (8 ps uncertainty)
     - +26.3 ps and +10.2 ps; +22.8 ps and +6.0 ps before the ECO
   * - Bist and shift modes
     - setup +9.0 (bist) and +521.7 ps (shift) at SS, +229.7 and +702.4 ps at FF; hold as in the functional mode
   * - Macro paths, 43 ps
     - +55.7 ps in (``u_stage.g_macro[7]`` ``ren_in``), +59.2 ps out (``u_stage.g_macro[2]`` ``rdata_out[31]``)
   * - Port registers within 42 ps of their mean
     - -10.9 to +11.4 ps at SS, -8.0 to +10.7 ps at FF
   * - SLVT at most 35%
     - 3.8% (1,890 of 49,696 cells)
   * - Clock slew at TT, 60 ps
     - 33.8 ps at a register, 32.2 ps at a gate, 23.5 ps at a macro
   * - Static drop, 3% a rail (placed layout, 26.4 mW of macros)
     - 1.56% VDD, 2.19% VSS
   * - Scan chains of at most 600
     - 32 chains, 262 flops at most, 8,177 flops, the 79 ``ahb_hclk`` flops on chain 31
   * - Signals on M1 to M7
     - M2 to M7

The tree has 660 buffers and 34 gates. The layout holds 6,829 um2 of cells (7,373 repair buffers among them) beside
6,435 um2 of macros. The scan shift run passes on the routed netlist, and the reset run on seu16's RTL.

Sign-off then judged the layout in parts with its own extraction (``signoff run signoff/seu16.toml --only
slack,electrical,clocks,routing,placement,macros,grid``, 34 minutes, most of it the clocks check's audits)::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  clocks       24 of 24 items passed
    figures: ... setup_slack_ns=0.018035 hold_slack_ns=0.009806

Its setup slack at SS is +18.0 ps against the flow's +9.0, and its hold slack +9.8 ps at FF, +26.1 ps at SS and
+15.9 ps at TT. The worst clock pin slew is 33.3 ps at TT. The hand-off views also build (``make views
BLOCK=seu16``), and each mode's constraints read back on the hand-off netlist without a warning.

So run 32 is the first seu16 layout that routes with every target met, by the flow's figures and by the parts of
sign-off that judge them, and its outline (die 130.464 x 163.080 um) can now be frozen.

Unchecked: the rest of sign-off, among it DRC, LVS, the equivalence check, power and the drop, and the idle power,
gating and first-failure runs. The drop above is the flow's analysis of the placed layout, not sign-off's of the
final one, whose configuration does not yet include ``signoff/seu16.power.toml``.

.. figure:: ../doc/images/seu16_layout.png

   Run 32, routed (``make picture BLOCK=seu16``): the staging columns on the west, the two lane rows around the
   spine, which holds the control, register file, progress unit and BIST controllers, and the station strips.

.. figure:: ../doc/images/seu16_clock_tree.png

   Run 32's clock tree (``make clock-picture BLOCK=seu16``): 663 buffers coloured by the gate above them. The lane
   gates and both intake gates hang on the branch below the root, and the lane gates sit in the west half of the
   spine.

Freeze and sign-off S20
-----------------------

The outline of run 32 was then frozen in ``flow/outline_seu16.mk``, and a clean rebuild on it gave run 32's final
DEF byte for byte (``11f0e38dca95ecb4a8ac662bd659c6fe``). With ``signoff/seu16.power.toml`` in the configuration,
the whole sign-off with ``--record`` (S20, ``signoff run signoff/seu16.toml -j 8 --record``, 39 minutes, with CI
beside it) closed the items left open above::

    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       6 of 6 items passed
    SIGNOFF PASS seu16: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S20
   * - Workload power at TT
     - 46.65 mW (macros 29.57, registers 8.25, clock tree 4.73, logic 4.09)
   * - Static drop
     - 1.98% on VDD (13.9 mV), 1.81% on VSS
   * - Coverage
     - 98.0% of lines, 97.9% of branches
   * - Mutants
     - 28 of 30, 19 of 20 in control
   * - Equivalence of the routed and synthesized netlists
     - every output, register and macro input proved

CI in a fresh clone of commit 0dde80f then rebuilt run 32 byte for byte beside ``seu``'s run 28 and ran the
project's checks and benches on it, with the extraction of its own layout part: the idle run gave 2.51 mW for the
cells and the clock network with 87.3% of the core flops seeing no edge, and ``make equivalence BLOCK=seu16``
proved the routed netlist equal to the RTL.
