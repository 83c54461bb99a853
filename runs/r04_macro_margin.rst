Runs 4 and 5: fixes after the first sign-off, and the SRAM read-out margin
==========================================================================

Run 4 rebuilt the block from synthesis with the fixes that sign-off S1 called for (``bist_start`` registered,
scan output buffers). It routed with no router violation, and the flow's own extraction gave +4.7 ps of setup and
+2.7 ps of hold slack at its corners after the ECO. The partial sign-off S2 on it passed structure, crossings,
power and drop (1.87% at 94.1 mW).

The project's macro path check then failed on run 4::

    PASS slack into macros: worst 51.4 ps at u_stage.g_macro[4].u_collar.u_sram.u_macro/ren_in, margin 43 ps
    FAIL slack out of macros: worst 4.7 ps at u_stage.g_macro[4].u_collar.u_sram.u_macro/rdata_out[1],
         margin 43 ps, 15 of 48 macros short

Every short path runs from a staging macro's read data through the window and the byte rotator into a lane's
aligned-byte register: 240 ps of macro clock-to-output with its 10% derate, six AO32 stages of about 80 ps each,
and wires of up to 150 um to the far lanes. The staging macro's read clock also arrives 46 ps after the lane
register's, because the clock hook-up aims each macro clock at the registers that launch into the macro, and the
read enable into the same macro leaves only 51 ps for an earlier clock.

Run 5 (attempt 1) gave the ECO a maximum delay of the period less 43 ps and the setup uncertainty on every path into
and out of a macro, for its repair alone. The repair changed 254 cells and could not shorten the rotator chain on
a routed database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - Worst slack out of a macro (ps)
     - +4.7
     - +4.4
   * - Worst slack into a macro (ps)
     - +51.4
     - +49.8
   * - Macros short of 43 ps
     - 15 of 48
     - 15 of 48

Run 5 was dropped and the ECO left as it was. The next attempts are structural: a register on the staging read
data ahead of the rotator, which moves the replay path by one cycle, or useful skew that clocks the aligned-byte
registers about 45 ps later, which their own paths onward (about 600 ps to spare into the lane macro) can afford.
Neither was tried in this run set.
