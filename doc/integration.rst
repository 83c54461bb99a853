Integration notes
=================

The SEU is one flat ASAP7 block of 173.448 x 216.810 um (``seu``, 32 lanes, layout run 34, release 1.5), and
``seu16``, the same design at 16 lanes, is a block of 130.464 x 163.080 um (layout run 35, release 1.5). It runs on
``core_clk`` at 851 ps, has an AHB-Lite register port on ``ahb_hclk`` at 2.5 ns, and carries a 300-bit pass-through
bus of the L2 return path straight across from its south edge to its north edge. The chip holds eight copies, one in
each core. These notes give what a copy assumes of the core around it. The outline and the pins are the same in
every release. Ports, transfers and registers are defined in *Interface of the SEU*, and the floorplan in *SEU
specification*, section "Floorplan".

Release 1.5
-----------

Release 1.5 mends six faults of the function and lays both blocks out again on their frozen outlines (*Runs 34 and
35: both blocks laid out again with the function mends*). It has release 1.4's ports, pins, budgets, clocks,
resets, registers and ``ID``. Two rules touch the load/store unit:

- While three stopped streams wait for their ``last`` beat on one operand port, ``iss_ready`` stays low. The
  load/store unit must send those ``last`` beats without waiting for ``iss_ready``, or the two units deadlock.
- A TR or TRT with ``iss_tload`` and L1 = 0 takes the whole table on operand 2 and gets no stream stop, and a TR then
  sends its one closing store beat after the last entry has been written.

A bad ``iss_par[32]`` now ends a CUSE or SRST on a machine check, as a bad bit of an issued field does. What
integration takes in:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.5
   * - LEF abstract and pin order
     - Unchanged: ``views/seu.lef``, ``views/seu_pins.csv`` and ``seu16``'s, rebuilt byte for byte.
   * - Liberty, slow and fast
     - New: ``views/seu_slow.lib``, ``views/seu_fast.lib`` from run 34 and ``seu16``'s from run 35. The arcs that count
       a register's clock move with the insertion delays below.
   * - SDC of each mode
     - New: ``views/seu_func.sdc``, ``seu_bist.sdc`` and ``seu_shift.sdc`` and ``seu16``'s. The budgets are the same,
       and each budget's reference register is chosen again from run 34's mean arrival (356.9 ps at SS, 192.0 ps at
       FF).
   * - GDS, netlist and SPEF
     - ``make views`` writes them into ``build/views``.

The clock tree and its insertion delays are new (see `Clock tree`_), and so are the power figures (see `Power`_).

seu16
-----

``seu16`` is the same design at 16 lanes, a block of its own for a core whose load/store port moves 16 bytes a
cycle. It has every port of ``seu`` under the same name, with the operand and store buses at half width (*Interface
of the SEU*, table of the lane count), the same clocks, resets, budgets, register map and test pins, and ``ID``
0x5E551002. The notes below give what differs. Everything else in this document holds for it as for ``seu``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``seu16`` (layout run 35)
   * - Die, core
     - 130.464 x 163.080 um (21,276 um2), core 126.414 x 158.760 um
   * - Views
     - ``views/seu16.lef``, ``seu16_slow.lib``, ``seu16_fast.lib``, ``seu16_func.sdc``, ``seu16_bist.sdc``,
       ``seu16_shift.sdc`` and ``seu16_pins.csv``, written by ``make views-commit BLOCK=seu16``. The GDS, netlist
       and SPEF come from ``make views BLOCK=seu16`` in ``build/views_seu16``.
   * - Macros
     - 24 (16 fakeram7_256x32, 8 fakeregfile_32x46)
   * - Cells
     - 39,679 synthesized, 50,044 after routing, 7,030 um2 besides fill

Pins. The west edge holds 466 pins on M4: lane k's 28 pins in a row as in ``seu``, lanes 0 to 7 from 11.2 to
53.1 um and lanes 8 to 15 from 110.0 to 151.8 um, with the 18 handshake, stop and last pins in the spine between
them (54.7 to 108.3 um, in order of their names). The east edge holds the same 781 pins as ``seu``'s in the same
order, from 2.3 to 160.8 um at about 0.2 um. ``l2r_in`` and ``l2r_out`` span 23.5 to 124.1 um on the south and north
edges on M5, bit i of ``l2r_out`` straight above bit i of ``l2r_in``.

Clock tree. The tree has 627 buffers and 34 gates on ``core_clk`` and 4 buffers on ``ahb_hclk``. Both intake gates
and the 16 lane gates hang on one buffer below the root (*SEU specification*, section "Clocks, power and budgets").
The insertion delays below were measured on run 35 with the extraction of sign-off's layout part in CI (commit
e0efaf5, which builds run 35) by ``make check-clock-tree BLOCK=seu16``, as late rising arrivals
from the block's clock pin with the 5% derate, in ps:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - To the registers, min / max / mean
     - To the macro clock pins, min / max / mean
     - Skew, all registers
     - Skew without the late group
   * - ``core_clk``, SS
     - 265.8 / 355.1 / 283.9
     - 278.1 / 301.4 / 295.3
     - 89.3
     - 31.1
   * - ``core_clk``, TT
     - 183.7 / 245.9 / 197.5
     - 195.5 / 213.8 / 207.0
     - 62.2
     - 25.9
   * - ``core_clk``, FF
     - 137.4 / 184.3 / 149.1
     - 149.3 / 164.7 / 157.6
     - 46.8
     - 26.9
   * - ``ahb_hclk``, SS
     - 80.3 / 82.7 / 81.2
     - no macro
     - 2.4
     - 2.4
   * - ``ahb_hclk``, FF
     - 40.1 / 43.0 / 41.3
     - no macro
     - 2.8
     - 2.8

The late group is the 288 aligned-byte registers of the lanes (mean 52.9 ps after the other registers at SS). The
2,655 port registers on ``core_clk`` lie from -12.1 to +12.5 ps of their mean at SS, and sign-off S22 found every
port register within 13.3 ps of the mean at SS, against 42.55 ps. The worst clock pin slew at TT is 32.7 ps at a
register, 32.9 ps at a gate and 24.3 ps at a macro.

Power. Sign-off S22 put ``seu16`` at 46.66 mW on the testbench's workload run (mode func, typical corner, 0.7 V):
29.57 mW in the SRAM macros (the specification's estimates), 8.26 mW in the registers, 4.74 mW in the clock tree and
4.10 mW in combinational logic. The idle run in CI on e0efaf5 gives 2.50 mW in the cells and the clock network
(0.97 mW of it in the clock network) with 7,072 of the 8,102 core flops seeing no clock edge. The grid is fed by 12
VDD and 12 VSS bumps on the 40 um pitch, and the static drop is 1.99% on VDD and 1.80% on VSS (S22).

Test. Every flop is on one of 32 chains, as in ``seu``, so the core's test controller drives both blocks through
the same ports and chain map. From ``make check-chains BLOCK=seu16`` on run 35: chains 0 to 29 hold 262 flops each,
chain 30 holds 242 and chain 31 the 79 ``ahb_hclk`` flops, 8,181 in all. The BIST map of the 24 macros is in
*BIST memory map*.

Pins
----

Every signal pin is on the die edge. The tables below were derived from the pin list of layout run 10, the same in
run 16, ``views/seu_pins.csv``, which ``make views-commit`` writes from the final layout with each pin's edge,
centre and layer (run 8 placed every pin at the same place). Positions are pin centres along the edge in um, counted
from the die's south-west corner: y on the west and east edges, x on the south and north edges. Pitch is the mean
spacing within a group. The pins sit on routing tracks (0.048 um on M4 and M5), so a single step differs from the
mean by less than one track.

The west pins run in byte-lane order from south to north, level with the lanes that use them. Lane k takes 28 pins in
a row: ``ls_op1_data[8k]`` to ``ls_op1_data[8k+7]`` and ``ls_op1_par[k]``, then the same for ``ls_op2`` and ``ls_st``,
then ``ls_st_be[k]``. A row of the lane array holds eight lanes, and the 18 handshake, stop and last pins lie in the
spine between rows 1 and 2, in order of their names.

.. list-table:: West edge, M4
   :header-rows: 1

   * - Pins
     - Count
     - First
     - Last
     - Pitch
   * - ``ls_op1_data``
     - 256
     - 7.596
     - 205.452
     - 0.1875 within a lane row, one lane every 5.25 um
   * - ``ls_op1_par``
     - 32
     - 9.084
     - 205.644
     - one a lane
   * - ``ls_op2_data``
     - 256
     - 9.276
     - 207.132
     - as ``ls_op1_data``
   * - ``ls_op2_par``
     - 32
     - 10.764
     - 207.324
     - one a lane
   * - ``ls_st_data``
     - 256
     - 10.956
     - 208.860
     - as ``ls_op1_data``
   * - ``ls_st_par``
     - 32
     - 12.492
     - 209.052
     - one a lane
   * - ``ls_st_be``
     - 32
     - 12.636
     - 209.196
     - one a lane
   * - ``ls_op1_last`` to ``ls_st_valid`` (handshakes, ``ls_op_stop``, ``ls_op_stop_tag``, last flags)
     - 18
     - 94.956
     - 121.836
     - 1.581

.. list-table:: Lane rows on the west edge
   :header-rows: 1

   * - Lanes
     - First
     - Last
   * - 0 to 7
     - 7.596
     - 49.404
   * - 8 to 15
     - 52.284
     - 94.092
   * - 16 to 23
     - 122.748
     - 164.556
   * - 24 to 31
     - 167.388
     - 209.196

The east pins run from south to north in five groups: issue port, test pins, core clock and reset, AHB-Lite, result
port. Within a group the pins are in order of their names, with the bits of a bus from 0 upwards (``iss_char``,
``iss_ctx``, ``iss_op1_addr`` ... ``iss_valid``).

.. list-table:: East edge, M4, pitch 0.272 um
   :header-rows: 1

   * - Pins
     - Count
     - First
     - Last
   * - ``iss_*``
     - 312
     - 2.316
     - 86.892
   * - ``bist_done``, ``bist_fail``, ``bist_mode``, ``bist_start``
     - 4
     - 87.180
     - 87.996
   * - ``scan_en``
     - 1
     - 88.284
     -
   * - ``scan_in``
     - 32
     - 88.524
     - 96.972
   * - ``scan_out``
     - 32
     - 97.260
     - 105.708
   * - ``test_mode``
     - 1
     - 105.948
     -
   * - ``core_clk``
     - 1
     - 106.236
     -
   * - ``core_rst_n``
     - 1
     - 106.524
     -
   * - ``ahb_*``, with ``ahb_hclk`` at 110.028 and ``ahb_hresetn`` at 119.580
     - 88
     - 106.764
     - 130.428
   * - ``res_*``
     - 309
     - 130.716
     - 214.524

The pass-through pins span the lane array, bit 0 at the west end. Bit i of ``l2r_out`` lies straight above bit i of
``l2r_in``.

.. list-table:: South edge, M5, pitch 0.378 um
   :header-rows: 1

   * - Pins
     - Count
     - First
     - Last
   * - ``l2r_in``
     - 300
     - 32.940
     - 145.932

.. list-table:: North edge, M5, pitch 0.378 um
   :header-rows: 1

   * - Pins
     - Count
     - First
     - Last
   * - ``l2r_out``
     - 300
     - 32.940
     - 145.932

Port timing
-----------

Each budget below is the part of the clock period that the path outside the block may take, from the core's launching
register to an input pin, or from an output pin to the core's capturing register. Budgets count from the mean clock
arrival at the block's registers. Every input and output also has a minimum outside delay of 0, so hold is closed
inside the block against a zero outside delay. The constraints are ``constraints/seu_ports.sdc``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside delay, max
   * - ``ls_*``
     - west
     - ``core_clk``
     - 340 ps
   * - ``iss_*``, ``res_*``, ``bist_*``, ``scan_*``, ``test_mode``, ``core_rst_n``
     - east
     - ``core_clk`` (``scan_*`` on the chain's clock)
     - 380 ps
   * - ``l2r_in``, ``l2r_out``
     - south, north
     - ``core_clk``
     - 425 ps
   * - ``ahb_*``
     - east
     - ``ahb_hclk``
     - 1.1 ns

Every input is taken to be driven by a BUFx4_ASAP7_75t_R, and every port, input or output, to carry a 5 fF load.

Clock tree
----------

Each clock enters on one pin and is buffered inside the block, so the core's tree sees each clock pin as one sink.
Since release 1.1 the ``core_clk`` tree holds 50 integrated clock gates (*SEU specification*, section "Clock
gating"). Each gate stands at the centre of the registers that it clocks, the tree builder builds a tree below each
gate, and it balances the gated branches against the free ones, so the insertion delays below count from the clock
pin through the gates. The table gives them as measured on layout run 34 with the extraction of sign-off's layout
part in CI (commit e0efaf5, which builds run 34) by the project's clock tree check (``make check-clock-tree``). The figures are late
rising arrivals with the constraints' 5% derate, counted from the block's clock pin, so the delay of the core's
driver into that pin (a BUFx4_ASAP7_75t_R into 5 fF in the constraints) is not included. Times are in ps.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - To the registers, min / max / mean
     - To the macro clock pins, min / max / mean
     - Skew, all registers
     - Skew without the late group
   * - ``core_clk``, SS
     - 350.5 / 435.9 / 370.4
     - 362.5 / 386.2 / 377.6
     - 85.4
     - 34.4
   * - ``core_clk``, TT
     - 246.2 / 313.7 / 262.6
     - 255.9 / 281.5 / 267.7
     - 67.5
     - 29.6
   * - ``core_clk``, FF
     - 184.3 / 243.7 / 201.4
     - 195.9 / 221.3 / 205.5
     - 59.4
     - 31.4
   * - ``ahb_hclk``, SS
     - 81.2 / 83.2 / 82.2
     - no macro
     - 2.0
     - 2.0
   * - ``ahb_hclk``, FF
     - 42.9 / 45.1 / 44.0
     - no macro
     - 2.3
     - 2.3

The tree's leaves are clusters of at most 40 um, not leaves held to a sharp slew at every sink. The late group is
the 576 aligned-byte registers of the lanes, which the tree clocks later on purpose (on average 44.5 ps after the
other registers at SS and 21.6 ps at FF) for the staging macros' read paths (*SEU specification*, section "Clocks, power and budgets").
They sit behind the lane gates, and the delay is built below each gate. The group holds no port register.
``core_clk`` has 1,199 buffers and 50 gates, ``ahb_hclk`` 6 buffers, and neither has an inverter. The gates' clock
pins are reached 139.3 to 262.8 ps after the clock pin at SS. At TT the worst clock pin slew is 31.7 ps at a
register, 50.1 ps at a gate (lane 24's) and 23.9 ps at a macro, against 60 ps, and at SS 45.2, 59.5 and 34.5 ps.

The port registers lie within 5% of the period of the mean clock arrival, so the core can balance its tree to the
block's clock pin with the insertion delay above. On ``core_clk`` at SS the 3,582 port registers lie from -15.0 to
+16.3 ps of their mean, against the specification's 42 ps, and the 2,635 of them behind gates average 4.3 ps after
the 947 free ones. Sign-off S22, which counts from the mean arrival of the port registers (358.9 ps at SS, 253.7 ps
at TT, 194.5 ps at FF), found every port register within 15.7 ps of it at SS, 12.5 ps at TT and 11.9 ps at FF,
against its bar of 42.55 ps, and the worst register clock slew at TT 31.8 ps, against 60 ps. The gates add nothing
that the core must time: their enables are timed inside the block, and ``scan_en`` reaches their test enables
through the block's own scan enable tree.

Clocks and resets
-----------------

``core_clk`` and ``ahb_hclk`` are asynchronous, and the core's timing must treat them so. Every crossing between them
lies in the AHB slave, both resets included, and ends in a two-flop synchronizer or in a held bus that a synchronized
handshake qualifies. The block's crossing constraints bound each such path and drop its hold check, so the core needs
no timing relation between the two clocks or between the two resets. In scan shift both clocks run at 100 MHz.

Both resets are active low and synchronous, each sampled by its own clock within the port budgets above, on assertion
and on release. Each must be held for at least 4 cycles of its own clock. Both clocks must run while either reset is
asserted, because each reset reaches the other domain through a synchronizer clocked there. A reset given while the
other clock is stopped is never seen on that side, and later AHB transfers can then wait for ever with
``ahb_hreadyout`` low, until the same reset is given again with both clocks running.

No order is needed between the two releases. At power-up both resets are held while both clocks run, and either may
be released first. Register accesses get an ERROR response while the core domain is in reset and for up to 4
``ahb_hclk`` cycles after ``core_rst_n`` rises, so boot code should start them only after that, or retry on ERROR.

A reset of one domain alone acts as follows (*Interface of the SEU*, section "Clocks and resets"):

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - The operation in progress, its streams, its queued store lines, the register file and any BIST run are
       abandoned, and every ready and valid output of the core domain is 0. The AHB slave is not reset, and it
       answers every transfer with ERROR until the time given above.
   * - ``ahb_hresetn`` alone
     - Only the AHB slave is reset, with ``ahb_hreadyout`` at 1 and ``ahb_hresp`` at 0. The core domain, its
       registers and its operation go on. A register access that was open is finished or dropped on the core side,
       so software must not rely on either. New transfers get ERROR until that has happened, at most 12
       ``ahb_hclk`` cycles after ``ahb_hresetn`` rises.

Neither reset touches the SRAM contents or the pass-through bus.

Pass-through bus
----------------

``l2r_out`` is ``l2r_in`` delayed by exactly two ``core_clk`` cycles (*Interface of the SEU*, section
"Pass-through"), so the core must count two cycles for the block in the L2 return path to the vector unit. The two
stations of 300 flops each lie in strips along the south and north edges and have no reset, enable or clock gate.
After power-up ``l2r_out`` is therefore unknown until two cycles of ``l2r_in`` have passed. The station flops are on
the scan chains, so ``scan_en`` must be low for the bus to pass data. While it is high, ``l2r_out`` carries chain
data.

Power
-----

Sign-off's layout part in CI (commit e0efaf5, run 34) put the block at 84.9 mW on the testbench's workload run
(3,386 ns in mode func, typical corner, 0.7 V), against release 1.3's 84.7 mW (S17) and release 1.0's 95.0 mW (S5).
Activity came from a simulation without cell delays, so glitch power is not included.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.5 (run 34)
     - Release 1.3 (S17)
     - Release 1.0 (S5)
   * - SRAM macros
     - 59.1 mW
     - 59.1 mW
     - 59.1 mW
   * - Registers
     - 11.4 mW
     - 11.4 mW
     - 19.2 mW
   * - Clock tree
     - 8.0 mW
     - 7.6 mW
     - 9.8 mW
   * - Combinational logic
     - 6.4 mW
     - 6.6 mW
     - 6.8 mW
   * - Total
     - 84.9 mW
     - 84.7 mW
     - 95.0 mW

The gates close groups during the workload, which takes 7.8 mW off the registers against release 1.0. The tree's
leaves are bounded in size rather than held to a sharp edge at every sink, and run 34's tree, with 1,199 buffers,
takes 8.0 mW against the specification's 8.5 mW.

Idle, the cells and the clock network take 2.76 mW (clock network 1.12 mW), against the specification's 3.32 mW,
and 11,723 of the 12,753 ``core_clk`` flops (91.9%) see no clock edge (the project's idle power run: 2,000 idle
cycles from reset at TT with the extraction of sign-off's layout part, ``make idle-power``, in CI on commit
e0efaf5). What still runs idle is the free group (the pass-through stations, the issue port's capture registers,
the handshake outputs, the synchronizers and the flag of an ``ERR_INJ`` write), the ``ahb_hclk`` domain, and the
tree up to the gates. The macros' share is apart: 6.2 mW in the views, nearly all leakage, or 52.8 mW with the
specification's estimate, which assumes them active.

The SRAM models carry no power of their own, so 52.8 mW of the macros' 59.1 mW is the specification's estimate of
1.2 mW for each 256x32 macro and 0.9 mW for each 32x46 macro. The other 6.3 mW comes from the kit's macro views,
nearly all of it leakage, and their power figures are placeholders. The whole macro share, and the drop that follows
from it, therefore rests on estimates. Leakage makes up 6.3 mW of run 34's total, and 6.2 mW of that is the macros'.

The grid has rails on M1 and M2 and pairs of VDD and VSS straps above, the M5 straps also picking up the macros' M4
supply pins. Pitch is from one strap of a net to the next of the same net.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width
     - Pitch
   * - M1, M2
     - rails along the cell rows
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical, over cells and macros
     - 0.12 um
     - 5.4 um
   * - M6
     - horizontal, over cells and macros
     - 0.288 um
     - 5.4 um
   * - M7
     - vertical, joining M6 to M8
     - 0.544 um
     - 10.0 um
   * - M8
     - horizontal
     - 1.6 um
     - 10.0 um
   * - M9
     - vertical, under the bump columns
     - 1.6 um
     - 8.0 um

The drop analysis fed the grid as the core will feed it, from VDD and VSS bumps each on a 40 um grid. VDD bumps
stand at x and y of 20 + 40i um from the die's south-west corner and VSS bumps at 40 + 40i um, 20 of each over the
die. Each bump's 16 um pad feeds the M9 strap of its net under the pad's centre, at 9 points 2 um apart, where the
analysis holds the supply ideal. The M9 pitch is a fifth of the bump pitch, so that a strap of the right net runs
under every bump.

S22 found a static drop of 1.46% (10.2 mV) on VDD and 1.78% (12.5 mV) on VSS on layout run 34 (S12: 1.79% and 1.84%
on run 16), against the specification's limit of 3% (21 mV) on each rail. These figures cover the block's grid from
the M9 feed points down. Any drop between the supply and those points, in the bumps, the package or the core's own
grid, is not included, and the core's analysis must add it to the block's.

Test
----

Every flop is on one of 32 scan chains, stitched by location after global placement. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``, and ``scan_en`` high selects shift on every chain. The lengths below come from
``make check-chains`` on the routed netlist of layout run 34, 12,832 flops in all. Every chain has an odd number of
inversions from ``scan_in`` to ``scan_out``, so a pattern comes out inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 29
     - ``core_clk``
     - 412
   * - 30
     - ``core_clk``
     - 393
   * - 31
     - ``ahb_hclk``
     - 79, every ``ahb_hclk`` flop

``scan_en`` goes to every scan flop and to the test enable (SE) of each of the 50 clock gates, so shift clocks
every register whatever the gates' functional enables say. In capture the functional enables act. ``test_mode`` is not
read, because the gates need no test mode of their own. The port is kept for the core's test controller, and it is
held at 0 in functional use, as ``scan_en`` is.

Memory BIST runs March C- at the core clock over all 48 macros, the lane and staging groups at once, in 2,567 cycles
(the testbench's BIST run in S8). A run leaves every word at 0 with bad parity, so each table context must be loaded
again before a TR or TRT uses it, as after power-up. The entry points are:

.. list-table::
   :header-rows: 1

   * - Pin or register
     - Use
   * - ``bist_mode``
     - Selects every collar. It may change only while ``core_rst_n`` is low. While it is 1 the block takes no
       operation and sends no result or store beat.
   * - ``bist_start``
     - Registered. A run starts two edges after the first edge that samples it high after it was low.
   * - ``bist_done``
     - High from the end of a run until the next start or core reset.
   * - ``bist_fail``
     - With ``bist_done``, a macro failed.
   * - ``BIST_CTRL`` (0x004)
     - ``START`` starts a run over the AHB-Lite port. ``INJ_MACRO`` and ``INJ_EN`` make one macro's collar fail.
   * - ``BIST_STATUS`` (0x008)
     - ``BUSY``, ``DONE``, ``FAIL`` and the ``CYCLES`` of the last run.

Each macro's index, instance, place and fail record are in *BIST memory map*, and the register fields in
*Interface of the SEU*, section "Registers".

Not analysed
------------

Sign-off S5 passed on layout run 10, and S12 checked layout run 16, but the following were not analysed, or only in
part:

- Signal integrity. Neither crosstalk delay nor crosstalk noise was analysed. One set of RC rules served both the
  slow and the fast corner.
- Electromigration, on the signal wires and on the grid.
- Dynamic IR drop. Only the static drop above was computed, at the workload's mean power.
- SRAM timing. The macros have typical timing views only, which sign-off derates by 10%, so every path into or out of
  a macro is an estimate. Their power is the estimate given under Power.
- The macros' layout. DRC and LVS took each macro as its LEF pins, with nothing inside.
- DRC in full. In S12 the kit's deck ran on 80 of the die's 396 windows, and 67,512 markers in 14 rules that stock
  blocks also break were not judged. The layout has no metal fill, and metal density was not checked.
- Device-level LVS. The kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device
  was extracted.
- Antennas, since the kit has no antenna rules.
- Crossings beyond their structure. No synchronizer MTBF was computed, and the shift mode was not searched.
- Scan beyond shift. The netlist was compared with the RTL only with ``scan_en`` at 0. The project's own check
  simulates shift through every chain, and no test patterns or fault coverage exist.
- A full proof of the netlist against the RTL. In S12, 16 of 42,467 compare points rest on 20,000 random cycles
  instead.
