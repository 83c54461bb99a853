Integration notes
=================

These notes are for the team that places the eight SEU copies in the core. They give what the block assumes of its
surroundings. Ports, transfers and registers are in *Interface of the SEU*, and the floorplan in *SEU specification*.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's registers. The outside world may use the part of
the period that the table leaves it, and every input and output also has a minimum outside delay of 0, so hold is
closed inside the block against a zero outside delay.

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

Every input is taken to be driven by a mid-size buffer (BUFx4_ASAP7_75t_R) and every output to drive 5 fF. The port
registers lie within 5% of the period of the mean clock arrival, so the core's tree can treat the block's clock pin as
one sink with a known insertion delay.

Clocks and resets
-----------------

``core_clk`` and ``ahb_hclk`` are asynchronous. The block holds its own synchronizers for every crossing between them,
including each reset into the other domain. Both resets must be deasserted synchronously to their own clock. In scan
shift both clocks run at 100 MHz.

The pass-through bus ``l2r_in`` to ``l2r_out`` has exactly two flop stations inside the block, one along the south edge
and one along the north edge, and no reset. The core must count these two cycles in the L2 return path to the vector
unit.

Power
-----

The grid is fed by VDD and VSS bumps, each rail on a 40 um pitch, with each bump's 16 um pad footprint feeding the M9
strap under it. The block's static drop was computed with that feed. The limit of 3% of the supply is shared between
the levels, since the core's grid down to the bumps adds its own drop: the block takes its 3% at its own M9 straps, and
the core must keep the bumps' own drop within what remains of the chip's budget.

The SRAM models carry no power. The drop analysis adds 1.2 mW for each 256x32 macro and 0.9 mW for each 32x46 macro,
which are estimates.

Test
----

The pin order, with each pin's edge, position and layer, is ``doc/seu_pins.csv``, written by ``make pin-order``
from the final layout. The 32 scan chains have ``scan_in[i]`` and ``scan_out[i]`` on the east edge. Chain
31 holds the ``ahb_hclk`` flops. The block has no clock gate, so ``test_mode`` is not read. Memory BIST runs at the core clock under
``bist_mode``, and the BIST memory map gives each macro's index, instance and fail record.
