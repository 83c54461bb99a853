Run 29: seu16's first floorplan and placement
=============================================

seu16 is a top of its own that holds ``seu`` at 16 lanes one level down, so every name in its netlist starts with
``u_seu.``. Run 29 took it from its first synthesis to placement with the floorplan, pin and macro scripts of
release 1.3, which now take the lane count from the operand 1 parity pins. Every share of the core is the one that
seu uses, so this run shows what the 32-lane plan gives at half the lanes.

The first synthesis gave 39,623 cells, 8,177 of them registers. Counted with the flops as scan flops, the cells
take 6,210 um2 and the 24 macros 6,435 um2, and the outline script sized the core from them at 63%:

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Run 29
   * - Macros
     - 6,435 um2
     - 6,435 um2 (16 lane, 8 staging)
   * - Cells at synthesis
     - about 6,400 um2
     - 6,210 um2
   * - Core
     - about 20,300 um2, 127 x 159 um
     - 20,070 um2, 126.414 x 158.760 um
   * - Die
     -
     - 130.464 x 163.080 um

At this core the shares leave 41.4 um of width beside the macros and the back-to-back gaps. The channels get
4.96 um each (2.96 um of rows between the macros' halos) and the east strip 12.5 um. Vertically the two lane rows
take 84 um, each station strip 9.0 um and the spine 56.8 um, about three times seu's.

Placement
---------

From ``make flow-placed-report BLOCK=seu16`` (slow corner, ideal clocks, the scan flops, gates, OCV and
uncertainty in)::

    Design area 13040 um^2 65% utilization.
    worst slack max 33.4          (placement)
    worst slack max 13.5          (trial global route)

The trial global route left 2 gcell edges over capacity by 2 tracks, each with free tracks beside it.

The worst path is the progress unit's carry check (``u_progress.decided_carry_error``), the same length loop as
at 32 lanes. The two congested edges lie at the north-west corner of lane 8's macro, where the rotators meet the
upper row. The floorplan check passes all 14 items, among them 16 lanes south to north with the 18 handshake and
stop pins between lanes 7 and 8, and 32 chains of at most 262 flops.

.. figure:: ../doc/images/seu16_placed.png

   Run 29 after placement: staging columns at the west, the two lane rows, the spine between them and the
   station strips along the north and south edges.

The channels
------------

The placed report counts each lane's named cells (its registers, comparator copies and collar) that stand in the
channel between its own pair of macros, and how full the channels are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28 (seu)
     - Run 29 (seu16)
   * - Channel width
     - 10.2 um
     - 4.96 um
   * - Lane cells in their own channel
     - 9.6%
     - 7.8%
   * - Channel fill
     - 48%
     - 32%

So the channels do not hold their lanes' logic at 16 lanes, and did not at 32 either. The aligned-byte registers
sit by the rotators at the west end of the spine (lane 0's ``op1_byte`` at x 19 to 24 um, 80 um north of its
macro), the comparator copies in the spine beside the run-length scan, and the collars between their macros and
the BIST controllers. Only about 3 um of rows between the halos is open in each channel, and the little that the
placer puts there is the macros' own address and read data logic.

The east strip holds the progress unit (x 98 to 127 um over nearly the full height), control and the register
file, and is 58% full. The spine holds the store path, the scan, the comparator copies and the aligned-byte
registers, and is 62% full.

Next
----

Run 30 follows the plan's fallback: the east strip's control, register file and BIST controllers move into the
spine and the east end of the rows, the east pins stay on the east edge, and the width this frees goes to the
channels. The shares become a setting of their own in ``flow/config.mk``, with seu's values as they were.

Unchecked in this run: the clock tree and everything after it, so the macro path margins, hold, clock slew and
the drop.
