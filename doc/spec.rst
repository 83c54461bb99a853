SEU specification
=================

The SEU is the string and translate execution unit of the mainframe core. The issue unit sends it four operations:
compare until substring equal (CUSE), translate (TR), translate and test (TRT) and search string (SRST). The unit
streams one or two operands from the load/store unit at one memory line a cycle, returns a result to the issue unit
and, for TR, sends the translated lines back to the load/store unit. The number of byte lanes, and with it the line,
is a parameter. ``seu`` is the block at 32 lanes, 32 bytes a cycle and 48 SRAM macros, one flat block in ASAP7 at
1.175 GHz, and the processor chip holds eight copies, one in each core. ``seu16`` is the same design at 16 lanes, with
24 macros, for a core whose load/store port moves 16 bytes a cycle, laid out and signed off on its own outline.

What the unit does at its pins, the result of each operation, the error rules and the register map are given in
*Interface of the SEU*. This document covers how the unit is built, its timing plan and its floorplan.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top modules and sign-off levels
     - ``seu`` (32 lanes), configured by the sign-off configuration ``seu`` with ``design.json``, and ``seu16``, a
       top that holds one ``seu`` with ``LANES`` = 16 and nothing else, configured by ``seu16`` with
       ``designs/seu16.json``
   * - ``ID`` register
     - 0x5E550002 in ``seu``, 0x5E551002 in ``seu16``
   * - Core clock
     - ``core_clk``, 851 ps
   * - Fabric clock
     - ``ahb_hclk``, 2.5 ns, asynchronous to ``core_clk``
   * - Resets
     - ``core_rst_n`` and ``ahb_hresetn``, active low, synchronous
   * - Modes
     - ``func``, ``bist`` (memory BIST at 851 ps), ``shift`` (both clocks at 10 ns)
   * - Lanes
     - ``LANES`` byte lanes, ``LANES`` bytes a cycle, 32 in ``seu`` and 16 in ``seu16`` (see `Size`_)

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Job
   * - Intake
     - ``seu_intake``, ``seu_stage``, ``seu_align``
     - Input registers for both streams. A 32-entry ring per operand in ``LANES``/4 staging macros
       (fakeregfile_32x46), macro m holding bytes 4m to 4m+3 of each beat with their parity in 36 of its 46 bits. Write, read and commit
       pointers. A two-beat window and byte rotator per operand puts the operand's first byte in lane 0.
   * - Translate lanes
     - ``seu_lane`` (one a lane)
     - Aligned-byte registers, BIST collar, one fakeram7_256x32 and the context select. Word bits [8:0], [17:9] and
       [26:18] hold contexts 0, 1 and 2 as parity and byte.
   * - Comparator array
     - ``seu_lane_cmp`` (two a lane), ``seu_scan``
     - Per lane, operand 1 byte equal to operand 2 byte, operand 2 byte equal to the terminator, and function byte
       nonzero, each from two copies that are compared. Centrally, the run-length scan for CUSE, with the run carried
       between beats and saturating at 255.
   * - Progress unit
     - ``seu_progress``, ``seu_carry_net``
     - First-match find over the match vector masked by the remaining length, pointer and length updates with
       predicted parity, the update check, result formation, checkpoint and retry.
   * - Store path
     - ``seu_store``
     - Rotates translated bytes back to memory alignment, builds byte enables and holds a 9-entry queue of committed
       lines. The queue head is checked as it moves into the output register.
   * - Control
     - ``seu_ctrl``
     - Issue port, operation sequencing, table load sequencing and the stream stop.
   * - AHB and registers
     - ``seu_ahb``, ``seu_regs``
     - AHB-Lite slave on ``ahb_hclk`` and a request and acknowledge crossing into the register file on ``core_clk``.
   * - BIST
     - ``seu_bist_top``, ``seu_bist_ctrl`` (two), ``seu_collar_sp`` (one a lane), ``seu_collar_tp`` (one a staging
       macro)
     - March C- controllers for the lane group and the staging group, which run at once. Each collar registers the
       broadcast command, compares read data and keeps its macro's fail record.
   * - Pass-through
     - ``seu_l2r_station`` (two)
     - 300 flops each, with no reset, enable or clock gate.
   * - Wrappers
     - ``seu_sram_sp256x32``, ``seu_sram_tp32x46``, ``seu_sync``
     - SRAMs and two-flop synchronizers.

Every flop resets synchronously or not at all, because no ASAP7 scan flop has an asynchronous reset.

Clock gating
------------

At full rate nearly every register loads every cycle, but the unit idles between string instructions, and the chip
holds eight copies. Release 1.1 therefore stops the clock of every group of registers that has nothing to do. Each
group has one gate, ``seu_clock_gate``, which holds the kit's integrated clock gate (ICGx2, a latch and an AND). Its
ENA input is the OR of a few registers of the previous cycle and of the open term below, and its SE input is
``scan_en``. No other logic sits in a clock path, and no gate drives another gate.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers and macro clocks
     - Clock runs while
   * - Free
     - Both pass-through stations, every synchronizer, the AHB slave's core side, the issue port's capture registers,
       the registers that drive ``iss_ready``, ``ls_op1_ready``, ``ls_op2_ready``, ``ls_op_stop``, ``res_valid`` and
       ``ls_st_valid``, ``bist_done`` and ``bist_fail`` (these two load only when the BIST gate passes an edge, and
       reset at the first edge of a reset), the setup register, the registered reset and ``bist_mode``'s register
     - always
   * - Control
     - The rest of ``seu_ctrl``: state, table load, beat tokens, beat numbers, failure and machine-check reports
     - the setup cycle, a state other than idle, a beat token, a pending virtual beat or an open report
   * - Intake 1 and intake 2
     - ``seu_intake``, ``seu_align`` and that operand's eight staging macro clocks
     - the setup cycle of an operation that reads the stream (operand 1: CUSE, TR, TRT; operand 2: CUSE, SRST and
       every table load), and then while the stream is open, beats are being dropped, the window is active or a beat
       waits in the input register, the window or a ring read
   * - Lane, one gate a lane
     - ``seu_lane`` with its aligned-byte, edge 2 and edge 3 registers (comparators, parity checks and looked-up
       byte) and its table macro clock
     - as the control group
   * - Scan
     - ``seu_scan``
     - as the control group
   * - Progress
     - ``seu_progress`` except ``res_valid``
     - as the control group, and the cycle after ``res_valid`` rises, which clears the result port
   * - Store front
     - Rotate-back stage, line assembly, write pointer, entry count, line count and the failed flag of ``seu_store``
     - a TR is in setup or in flight, until its last store line has been taken
   * - Store entry, one gate an entry
     - One of the 9 queue entries (338 bits: 288 data and parity, 32 byte enables, the last and closing flags and a
       16-bit line number)
     - the store front runs and the entry is one of the two that a push can write
   * - Store head
     - Read pointer and the store output register except ``ls_st_valid``
     - the queue holds a line or ``ls_st_valid`` is high
   * - Registers
     - ``seu_regs``, with ``ERR_FIRST`` and ``MCHK_FIRST`` from release 1.2
     - an AHB access reaches the register file, or the control group runs (a report or an injection can be logged)
   * - BIST
     - ``seu_bist_top`` with both controllers except ``bist_done`` and ``bist_fail``, and the command, compare and
       fail-record registers of every collar
     - ``bist_mode`` is 1

The scan stage is gated with the control group, not with the three operations that use its run length and match
vector, because its edge 4 registers also carry TR's function bytes to the store path and TR's lane checks 0 and 2.
The ``ahb_hclk`` domain (79 flops) is not gated.

The setup cycle of an operation is a register of the free group, set by the issue handshake. The control state
machine itself never holds the setup state, because the handshake edge comes from the pins and the control gate is
closed at that edge while the unit is idle. Every group that acts on ``op_start`` or opens a stream in that cycle
takes the setup register into its enable, so the first edge that the operation needs is always clocked.

Flops reset synchronously, so a closed gate would leave its group unreset. ``core_rst_n`` is registered in the free
group, and that register opens every gate from the second cycle of a reset, which lasts at least 4 cycles. The
handshake outputs are in the free group, so they fall at the first edge that samples the reset, and at the handshake
edge, whatever any gate does. A ready rises only when the group behind it is clocked in the next cycle. ``bist_mode``
opens every core group, and in shift ``scan_en`` opens every gate through SE. In capture the functional enables act,
so the enable logic is tested by scan as well.

A group is never closed while a result, a store line or a fail record of it can still change, or while a port output
that it drives is away from its idle value. Registers that only load pipeline data every cycle (beat tokens' lane
counts and masks, aligned bytes, compare results) keep their last value while closed, and that value is never used,
because every consumer qualifies it with a beat token. The testbench's lockstep runs compare every output pin against
a second copy of the unit with every gate held open, cycle by cycle.

``test_mode`` is kept at the port for the core's test controller and is not read inside the block.

First-failure registers
-----------------------

Release 1.2 adds ``ERR_FIRST`` and ``MCHK_FIRST`` to ``seu_regs``, 34 flops in all (valid, check and beat of the
first failure, valid, check and tag of the first machine check). They take the same report registers of
``seu_ctrl`` that ``ERR_LOG`` and ``MCHK_LOG`` take, in the same cycle, but only while their valid bit is 0 or a
clear of the register is written in that cycle. The read mux gains the two offsets, and ``ID`` its new revision.

The new flops are clocked by the register file's gate, as the logs are, and reset with ``core_rst_n``. The gate
needs no new enable term. A failure or machine check is reported only while the control group runs, and a clear
is a register access, so each already opens the gate, also when the unit was idle before it.

Release 1.2 was made as a functional ECO on release 1.1's routed database, with the change as a patch to a copy
of ``seu_regs``. Release 1.3 takes that change into ``rtl/seu_regs.sv`` exactly and lays the block out again from
the RTL, so that the 34 flops are placed, clocked and chained like every other register.

Size
----

The statement of work takes the number of byte lanes as the sizing parameter, planned at 32 and accepted from 16 to
32. ``LANES`` is a parameter of ``seu`` and of every unit whose size follows it, and it takes 16 or 32 only.
Elaboration stops with a message on any other value. Both legal values are powers of two, so the lane offset of an
address is its low log2(``LANES``) bits, and the aligner, the length mask and the pointer update keep their
bit-select form. A value such as 24 would need a modulo aligner and a divider in the pointer update, and is not
offered.

Two blocks are built from the same sources. ``seu`` is the block at 32 lanes. ``seu16`` is a top of its own that holds one ``seu`` with ``LANES`` = 16, because
sign-off's testbench takes the top as it stands and may not override a parameter, and because integration can then
hold both cells in one library. Each block has its own sign-off configuration (``seu`` and ``seu16``), design
description, outline, layout and views.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - ``seu``
     - ``seu16``
   * - Operand beat, each stream
     - 8 ``LANES`` data bits, ``LANES`` parity bits
     - 256 + 32
     - 128 + 16
   * - Store beat
     - data, parity and byte enables
     - 256 + 32 + 32
     - 128 + 16 + 16
   * - Memory line
     - ``LANES`` bytes, aligned
     - 32 B
     - 16 B
   * - Staging macros
     - ``LANES``/4 per operand, 32 beats deep
     - 16
     - 8
   * - Lane macros and single-port collars
     - ``LANES``
     - 32
     - 16
   * - Macros in all
     - 1.5 ``LANES``
     - 48
     - 24
   * - Clock gates
     - ``LANES`` lane gates and 18 others
     - 50
     - 34
   * - West pins
     - 28 ``LANES`` + 18
     - 914
     - 466
   * - Length loop mask
     - low log2(``LANES``) bits of the length and a registered flag that it is under ``LANES``
     - 5 bits
     - 4 bits
   * - Scan chains
     - 32 at either size, the ``ahb_hclk`` flops on chain 31
     - 32
     - 32
   * - ``ID``
     - ``ID[15:8]`` = 32 - ``LANES``
     - 0x5E550002
     - 0x5E551002
   * - Throughput
     - ``LANES`` bytes a cycle
     - 32
     - 16

The 18 gates besides the lanes are the two intake gates, the nine store entry gates, the store front, the store
head, control, progress, registers, scan and BIST. March C- takes about 2,570 cycles at either size, because the lane
group's 256-word macros bound the run and all macros of a group are tested at once.

Unchanged at either size: the pipeline edges and the 10-cycle result bound, the ring depth of 32 beats, the 9-entry
store queue (sized in beats, so in lines of either width), checkpoint and seven retries, the 300-bit pass-through with
its two stations, the AHB-Lite slave and the layout of the register map. Register fields that index a macro or a lane
keep their width and take values below the macro count (*Interface of the SEU*).

The scan chain count stays at 32 so that the core's test controller drives both blocks through the same ports and
chain map. ``seu16``'s chains are shorter.

Pipeline
--------

Edge 0 takes an operand beat into the input register at the west pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - Input register
   * - 1
     - Window and rotate into the aligned-byte registers of each lane, straight from the input register. The ring is
       written at the same edge.
   * - 2
     - Lane macro read, with the aligned operand 1 byte as address
   * - 3
     - Lane compare and parity check registers
   * - 4
     - Scan and cross-check registers (the registered match vector)
   * - 5
     - First-match find, length and pointer update with predicted parity
   * - 6
     - Update check, commit and checkpoint, result register driving ``res_*``
   * - 7
     - Store queue head checked into the output register driving ``ls_st_*``

The loop from the edge-4 match vector through first-match find to the edge-5 length update closes in one cycle. An
error-free result leaves 6 cycles after the operand beat that decides it. A TR result leaves when its last beat
commits, and ``iss_ready`` stays low until its closing store beat has been taken.

The window needs the next raw beat to fill the upper lanes of an unaligned operand. If that beat has not arrived, the
aligned beat goes on with a lane-valid mask, and a match among its valid lanes decides the operation. Otherwise the
beat is not committed, and it is formed again from the ring once the next raw beat is in. In a CUSE the mask is the
narrower of the two operands' masks, and the operand with the wider mask can still send its own masked beat once the
other operand's next raw beat is in. An aligned beat that cannot launch in the cycle it arrives, for example beside the
first beat of an unaligned CUSE operand, waits in the window's register for the older raw beat and launches from there
in the next cycle. The window reads the ring whenever it holds an older beat than the input register, which happens
after a replay, a table load or a full store queue. ``ls_opN_ready`` keeps the beats taken but not yet in the window to
at most two, so a beat waits at most two cycles in the intake.

The store queue has 9 entries. A beat completes at most one memory line, except the operation's last beat, which can
complete two. The intake launches a beat only while the queue has room for one line for every beat in flight, plus a
second line for a last beat that spans two lines. For TR, ``ls_op1_ready`` also counts every raw beat taken and not
yet stored against the queue, so that a beat is never taken that cannot launch at once. Without that, a stalled store
port held taken beats in the intake and a TR result left far more than 10 cycles after its last beat. In steady state
an unaligned TR holds one beat in the input register, one in the window, six in flight and one line in the queue, so
the queue needs 9 entries to take one beat a cycle when ``ls_st_ready`` is high. ``ls_st_ready`` never stalls the
pipeline directly.

Table load
~~~~~~~~~~

A table entry is written by read-modify-write into every lane in step, in two cycles: read the word at the entry's
address, then write it back with the new context. The load takes 512 cycles for 256 entries. Only the new entry's
parity is checked, and the two other contexts are written back with their stored parity, so a context with bad parity
(from power-up or a BIST run) never blocks the load of another. Its errors are found on lookup instead. A failing entry
is written again from the ring, at most seven times.

Checking and retry
------------------

Parity travels with every byte from the west pins to the store and result ports. The aligned byte's parity is checked
before it addresses a lane macro, a looked-up byte keeps its stored parity, and the duplicated comparators are
cross-checked. Checks look only at lanes inside the operand.

Pointer and length updates predict their byte parity from the operands and from the carries of a second carry
network, independent of the adder's own carries, as in the ALU section of *Design Considerations for a VLSI
Microprocessor*. A carry fault in the adder then shows as a parity mismatch instead of being folded into the
prediction. Parity alone misses a wrong carry that flips an even number of bits in one byte. For example, a stuck
carry out of the low ten bits of a deciding length update turned 0x807 into 0x407, which flips bits 10 and 11 and
keeps the parity of byte 1. Every update therefore also compares the carries that its adder used, recovered as
sum ^ a ^ b, with the second network's carries, and the carry that picks the upper bits of a deciding update with the
predicted one. A mismatch fails the update check (a step) or the result check (a deciding update). The update, its
predicted parity and the carry compare are registered at edge 5 and checked at edge 6, and a beat commits at edge 6
only when none of its checks failed. The comparator copies and the second carry network are separate modules
that synthesis keeps apart, so that neither is merged with its twin.

The checkpoint holds every state that carries from beat to beat: pointers, lengths, the CUSE run count and candidate
start, the ring read position and the store line being assembled. A failed check drops the beat and every younger
beat, restores the checkpoint and replays from the ring. The eighth failure of the same beat ends the operation with a
machine check. An error found at the store queue head, after commit, cannot be replayed and is reported as a separate
machine-check result once the closing store beat has been taken.

The 10-cycle bound holds for every error-free beat. A replay restarts the count from its read of the ring, because
seven replays cannot fit in 10 cycles.

Resets
------

Each reset acts on its own domain only. A core reset abandons the operation, streams, store queue, register file and
any BIST run, and holds every ready and valid output of the core domain low. An AHB reset resets only the AHB-Lite
slave. Each reset is synchronized into the other domain, and the crossing stays idle while either is asserted. While
the core is in reset, or while a request from before an AHB reset is still open, the slave answers ERROR instead of
waiting, so an AHB master is never left hanging while both clocks run. Both clocks must run while either reset is
asserted, because a reset given and released while the other domain's clock is stopped is never seen on the other
side, and every later transfer then waits until the reset is given again with both clocks running. The SRAM contents and the pass-through bus are never touched by a
reset. *Interface of the SEU*, section Clocks and resets, gives what is seen at the pins.

Test logic
----------

``bist_mode`` selects every collar and changes only while ``core_rst_n`` is asserted. March C- is 10 operations a
word, so the lane group takes about 2,560 cycles and the staging group 320 at either size, and both run at once, well
inside the 5,000 allowed. Every flop is on one of 32 scan chains of at most 600 flops, stitched by location after global
placement, with the ``ahb_hclk`` flops on chain 31. ``scan_en`` selects shift.

Floorplan
---------

The outline is 1.25 times as tall as it is wide, with the core sized from 63% starting utilization of cells and
macros. In ``seu`` the macros take 32 x 351.1 + 16 x 102.1 = 12,870 um2. The floorplan script derives the core from
the first synthesis's cell area, but only until the block's RTL is frozen. From then on the outline stands in a file
of its own (``seu``'s since release 1.0), so a later change to the shared RTL moves neither block's outline, its rows
or its pins. The floorplan, pin, macro, grid and scan scripts take the lane count from the netlist and place every
object by query, and the rules below hold at either size.

- West strip: input and output registers against the pins, then the staging macros in two columns (operand 1 and
  operand 2), one macro per four-lane band and level with its lanes, mirrored so that their pins face the rotators.
- Lane array: pairs of lane macros, the left one mirrored, with the pins of both facing a channel that holds the two
  lanes' logic. Four pairs make a row, and row r holds lanes 8r to 8r+7, level with their west pins. ``seu`` has
  four rows and ``seu16`` two.
- Spine: a horizontal channel at mid-height for the scan and progress unit, between the lower and upper half of the
  rows, so within two macro heights of every lane in ``seu`` and one in ``seu16``.
- East strip: issue and result registers, control, AHB and register file, BIST controllers.
- Pass-through: the ``l2r`` pins span the lane array's width. Station 1 is a strip along the south edge and station 2
  along the north edge. The bus runs on M5 and M7 over the macros, which block only M1 to M4.
- Taps: every row lies within 30 um of a tap, including short rows between macros.

The west pins run in byte-lane order from south to north. Lane k holds operand 1 byte k, operand 2 byte k and store
byte k, each with its parity, and the store byte enable. The handshake, stop and last pins sit in the spine, between
lanes 15 and 16 in ``seu`` (914 west pins) and between lanes 7 and 8 in ``seu16`` (466).

In ``seu16`` the macros take 16 x 351.1 + 8 x 102.1 = 6,435 um2 and the first synthesis's cells 6,210 um2 with the
flops counted as scan flops, so the core is 20,070 um2 at 63% (126.414 x 158.760 um, die 130.464 x 163.080 um).
That outline is frozen since the first layout that met every target (run 32). The lane macros take 67 um of a row's
width, and the channels and both strips share the 41 um that is left. With ``seu``'s shares of that width, the
channels came out 4.96 um wide, with only about 3 um of rows between the macros' halos (run 29). ``seu16`` therefore
gives each channel 0.17 of the width in place of 0.12 (7.0 um), keeps 4 um at the east end of the rows for the east
port registers, and moves the control, register file, progress unit and BIST controllers into the spine, which is
57 um tall, three times ``seu``'s. The east pins stay on the east edge.

At either size the channels hold the lanes' macro address and read data logic, but few of the lanes' other cells
(8.8% of their named cells in ``seu16``, 9.6% in ``seu``). The aligned-byte registers sit by the rotators at the
west end of the spine and the comparator copies in the spine beside the run-length scan, where their data come from
and go to. Holding them in the channels would lengthen the staging read path, the longest in the block.

Clocks, power and budgets
-------------------------

One tree from ``core_clk`` on the east edge clocks the registers and the macros, through the clock gates (50 in
``seu``, 34 in ``seu16``). Each
gate is placed at the centre of the flops and macro clock pins that it clocks, the tree below it is built with the
rest, and the gated branches are balanced against the free ones. A macro clock pin is placed on the tree below its
own gate, next to the registers of that gate that it talks to. The port registers lie within 5% of the period (42 ps) of the mean
arrival. The lanes' aligned-byte registers are the one planned exception: each leaf's group of them hangs on a buffer
of its own that clocks it 30 to 43 ps later, because the staging macro read through the window and the rotator is
the longest path in the block, while the paths leaving those registers have over 200 ps to spare. ``ahb_hclk``
clocks the AHB slave and its synchronizers in the east strip.

The tree is built for power. Its leaves are clusters of at most 40 um across, which splits a lane gate's 55
registers into three or four leaves, and each gate's clock pin is kept sharp by the upper tree rather than by a
limit on every leaf. Release 1.3 holds the clock network to 8.5 mW and the workload to 86.0 mW at TT, the idle
cells and clock network to release 1.2's 3.32 mW with at least 90% of the core flops without an idle edge, every
macro path to its 43 ps and no less than release 1.2's +50.1 ps in and +46.3 ps out, and every register, gate and
macro clock pin to 60 ps of slew at TT.

``seu16``'s tree is built the same way, with one addition. In ``seu`` the staging macros' read clocks come off the
intake gates' trees, which span the die, while the aligned-byte registers that capture the read data hang on the
lane gates' short trees, and the tree builder parts the two at the root buffer, so on-chip variation counts on
nearly all of both paths. In ``seu16`` both intake gates and all 16 lane gates hang on one buffer below the root,
placed before the tree is built and kept by the tree builder, which then balances that branch like any other. A
staging macro's read clock and its capture register then share about 136 ps of some 390 ps of insertion at SS
(35%, against 26% without the branch). The gates themselves cannot be shared. ``seu16``'s power, clock network and
idle figures are recorded, not held to targets.

The grid uses M1 and M2 rails, M5 and M6 straps including straps over every macro, and M8 and M9 top straps. Signals
stay on M1 to M7. The macros are taken at 1.2 mW each (256x32) and 0.9 mW each (32x46), 52.8 mW in all. These are
estimates, because the macro models carry no power. With the logic at about 50 mW, the block draws about 100 mW at
0.7 V, or 3 W/mm2. The grid is fed as the core feeds it, by VDD and VSS bumps each on a 40 um pitch, each bump's 16 um
pad footprint feeding the M9 strap under it. The M8 and M9 straps are wide (about 1.6 um), and the grid is designed
to 2.5% so that 3% (21 mV) holds on each rail.

Path budgets at the slow corner, against 825 ps (the period less the setup uncertainty):

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
     - Slack
   * - Input register, rotate across 200 um, aligned-byte register
     - 400 ps
     - 425 ps
   * - Staging macro read (240 ps with the 10% typical-view derate), window, rotate, aligned-byte register
     - 620 ps
     - 205 ps
   * - Aligned-byte register, collar mux, lane macro address
     - 150 ps
     - 675 ps
   * - Lane macro read, context select, compare register
     - 400 ps
     - 425 ps
   * - Match vector, length mask, first-match find, 64-bit length update with parity prediction, in SLVT
     - 700 ps
     - 125 ps
   * - Pass-through pin to station
     - 400 ps available
     -

The length loop is the tightest path. Its cells are SLVT, and the lane mask comes from the low log2(``LANES``) bits of
the length (five in ``seu``, four in ``seu16``) and a registered flag that the length is under ``LANES``, so the wide
compare stays out of the loop. Every functional path
into and out of a macro must keep 43 ps of setup slack with its collar in place. The staging read estimate above
proved low: placed, the window and the rotator take eight AND-OR stages and about 530 ps across the die, which the
skew of the aligned-byte registers and a repair margin on every macro path make up (the runs record). At 16 lanes the
rotators span half the height, and the staging read path is no longer the longest in the block (run 32).

Verification figures
--------------------

The testbench takes the lane count from its design description, which also names the top, so the same testbench runs
against ``seu`` and ``seu16`` without overriding a parameter. Its workload run prints ``FIGURE bytes_per_cycle``:
``LANES`` times the full aligned beats retired by its longest operation (at least 4 KB, streams never empty, store port
always ready), divided by the cycles from the first of those beats to the last, both counted. It also prints
``FIGURE result_latency_cycles``, the most cycles from a deciding beat to its result over error-free results. The
BIST run prints ``FIGURE bist_cycles`` for one March C- pass over every macro. The limits hold these to at least
``LANES`` (32 or 16), at most 10 and at most 5,000.
