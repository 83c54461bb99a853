Runs 6 to 8: the SRAM read-out paths brought to the 43 ps margin
===================================================================

Run 6 rebuilt the block from synthesis with the fixes of sign-off S1 and S2: ``bist_start`` registered, a buffer on
every input port again after the ECO, and the ports' stated driver and load. Synthesis, layout, ECO and GDS merge
took about four minutes on 8 threads. The project's macro path check on it still failed as on run 4::

    PASS slack into macros: worst 50.0 ps at u_stage.g_macro[10].u_collar.u_sram.u_macro/ren_in, margin 43 ps
    FAIL slack out of macros: worst 22.2 ps at u_stage.g_macro[7].u_collar.u_sram.u_macro/rdata_out[26],
         margin 43 ps, 9 of 48 macros short

The short path, read on run 6's extraction at the slow corner: the staging macro's clock reaches its pin at 319 ps
and the aligned-byte register's at 294 ps; the read takes 240 ps; then come six AO32 stages of the window and the
rotator (50 to 88 ps each, low-Vt, single strength, driving up to 9 fF of wire), one AO221 and the register's enable
mux, 526 ps in all. The same probe gave the aligned-byte registers 278 ps of slack onward into the lane macros and
383 ps into the control.

Run 7 clocked the aligned-byte registers later alone: on each of the 77 leaf nets that clock them, a buffer of their
own, 30 to 43 ps. Out of the macros got worse, +10.2 ps, and into them +46.5 ps. With the extra time, repair (which
stops at zero slack) left the chain weaker than before: a BUFx2 of 95 ps on the wire, and the macro's clock 18 ps
later. Dropped as it stood.

Run 8 kept the skew and gave both repairs a margin on the macro paths: a maximum delay of the period less 70 ps after
the tree (placement parasitics, where the macro clock wires are only estimated) and less 50 ps in the ECO (the
extraction that the check reads), set for the repair alone and removed before the constraints are written out.

.. list-table::
   :header-rows: 1

   * - Figure (project's checks, flow extraction, SS)
     - Run 6
     - Run 7
     - Run 8
   * - Worst slack out of a macro (ps)
     - +22.2
     - +10.2
     - +47.5
   * - Worst slack into a macro (ps)
     - +50.0
     - +46.5
     - +54.4
   * - Macros short of 43 ps
     - 9 of 48
     - 9 of 48
     - 0 of 48
   * - Flow setup / hold slack after the ECO (ps)
     - +22.2 / +9.6
     - +10.1 / +9.3
     - +10.4 / +10.2
   * - SLVT share
     - 10.3%
     -
     - 9.9%

Run 8 passed every project check (floorplan, outline, chains, comparator copies, SLVT share, macro paths, scan shift
through all 32 chains, four-state reset run), and the equivalence of its routed netlist with the RTL. Run 7 was
judged by the macro path check alone.
