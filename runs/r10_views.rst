Hand-off views of run 10: one constraint file per mode, and the timing models against flat timing
=================================================================================================

Integration reads the block through a small set of views: the abstract, a timing model for the slow and the fast
corner, the constraints of each mode and the pin order. Our own constraint files take their port budgets from the
sign-off command's clock arrival procedure, so they cannot be read where that command is not installed. ``make views``
therefore writes one self-contained constraint file per mode from the final layout. The views were first built on
run 8. Run 10 rebuilt the block from synthesis with the carry compare in the progress unit, on the same frozen outline
and with the same pins (*Run 10: the carry compare, found by fault injection*), so we rebuilt the views from run 10
and copied the small ones into ``views/`` for the commit::

    make views-commit

No ``FINAL_RESULTS`` was given, so the views come from the flow's own ECO result of run 10 in
``build/flow/results/asap7/seu/eco`` (database, netlist, SPEF and GDS). ``views-commit`` runs ``make views`` and
copies ``seu.lef``, ``seu_slow.lib``, ``seu_fast.lib``, ``seu_func.sdc``, ``seu_bist.sdc``, ``seu_shift.sdc`` and
``seu_pins.csv`` into ``views/``. GDS, netlist and SPEF stay in ``build/views``. Every session of the layout tool ran
on four threads, and the whole target took about a minute.

Constraints per mode
--------------------

Each mode's file is written by the layout tool from a session with only the slow corner's libraries, the final
database, the flow's extraction and the mode's constraints, with the clock tree taken as built. The parasitics are
read before the constraints, because the procedure picks the register nearest the mean clock arrival as each budget's
reference pin. On run 8, read the other way round, it picked another register (``u_ctrl.in_flight[0]`` in place of
``g_lane[18].u_lane.function_byte[4]``), chosen on arrivals without wire delay. The written file holds that register
by name and sources nothing. A second session at the fast corner measures the mean there, and the file's header
gives both.

.. list-table:: Mean clock arrival at the registers on run 10, all three modes (ps)
   :header-rows: 1

   * - Clock
     - SS
     - FF
     - Reference register (SS)
     - Its distance from the FF mean
   * - ``core_clk``
     - 299.8
     - 166.2
     - ``g_lane[6].u_lane.op2_delayed[1]``
     - 0.2
   * - ``ahb_hclk``
     - 87.9
     - 45.4
     - ``u_ahb.held_addr[6]``
     - 0.0

Sign-off picks its reference register at each corner on its own extraction. In S5 it took
``g_lane[10].u_lane.u_collar.fail_count[6]`` and ``u_ahb.held_addr[6]`` at SS, and ``g_lane[7].u_lane.op2_delayed[7]``
and ``u_ahb.held_wdata[12]`` at FF. Our files name the SS register at both corners, so a top that reads them at FF
counts the budgets from a register 0.2 ps off the mean there. Two edits follow the tool's output: its own stamp and
library list give way to our header, and the input driver is named without its library, so that the same file reads
with either corner's libraries.

``make views`` then reads each file back in a fresh session on the hand-off netlist and SPEF, at both corners. The
messages of ``read_sdc`` go to a log of their own, and any warning or error in it fails the target, as does a
``source`` line, a call to the procedure or a file without both clocks. All six read-backs passed on run 10. S5 ran
after the views were built, so its columns below come from ``flow/views_slack.py``, run afterwards on S5's report
(*Sign-off S5: whole run on run 10*).

.. list-table:: Worst slack of the written constraints on the hand-off netlist of run 10 (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Sign-off S5
     - Hold
     - Sign-off S5
   * - func
     - SS
     - +29.0
     - +33.7
     - +25.4
     - +24.7
   * - func
     - FF
     - +211.9
     - +213.5
     - +9.7
     - +9.3
   * - bist
     - SS
     - +29.0
     - +33.7
     - +25.4
     - +24.7
   * - bist
     - FF
     - +211.9
     - +213.5
     - +9.7
     - +9.3
   * - shift
     - SS
     - +560.6
     - +568.7
     - +25.4
     - +24.7
   * - shift
     - FF
     - +719.1
     - +722.4
     - +9.7
     - +9.3

The differences come mostly from the parasitics, because the read-back takes the flow's extraction and sign-off its
own. To separate the two causes, we timed the functional file once by hand on the hand-off netlist with S5's
extraction in place of the flow's, in a session like the read-back's. It gave +35.0 ps setup and +24.7 ps hold at SS,
and +214.1 ps and +9.3 ps at FF. The hold figures are then S5's, and so is the crossing's maximum delay path from
``u_ahb.held_wdata[10]`` to ``u_ahb.reg_wdata[10]``, the worst setup path of the shift mode (+568.7 ps at SS and
+722.4 ps at FF). At SS the extraction adds 6.0 ps of setup slack, and S5 ends 1.3 ps below that. Its worst setup
path starts at ``ls_op1_valid``, whose budget counts from the reference register's clock, and S5 counts it from
``g_lane[10].u_lane.u_collar.fail_count[6]``, which the clock reaches 1.5 ps after ours on S5's extraction. At FF,
where the worst path starts at ``core_rst_n``, the extraction adds 2.1 ps and S5 ends 0.5 ps below, with its FF
register reached 0.7 ps after ours. The remaining 0.1 to 0.2 ps was not traced. The flow's own figure for
run 10 (+27.1 ps) is the repair's estimate before the final extraction, so it is not comparable with these.

The read-back was run once by hand on run 8's views with four bad inputs, each a copy of ``seu_func.sdc``: one
instance name with a wrong suffix, a ``source`` line ahead of the file, a call to the procedure at its end, and an empty
file. Each session exited 1 and named its fault. The read-back now also has a bad case in ``make checks-cases``,
``tests/cases/views_readback_bad.sdc``, with one clock only, budgets on objects that match nothing, the clock arrival
procedure and a sourced file. ``make checks-cases`` reports it as failed as expected (exit 1), and the session's log
names all four faults, the unmatched objects through the three warnings of ``read_sdc``::

    FAIL views_readback: views_readback_bad.sdc sources another file
    FAIL views_readback: views_readback_bad.sdc calls the clock arrival procedure
    FAIL views_readback: views_readback_bad.sdc does not define both clocks

Timing models against flat timing
---------------------------------

The models are written from the functional mode's constraints without the input drivers, one corner a session.
``flow/views_compare.tcl`` times the final layout flat at the same corner, with the same constraints and SPEF, and
``flow/views_compare.py`` reads the models and the path reports::

    python3 flow/views_compare.py --rst build/views build/flow/views_sdc/compare

For each port group it compares the worst setup and hold requirement at the inputs, and the latest and earliest
clock-to-output delay, with no transition at the ports and 5 fF on each output. The model's load axis counts the
port's own wire, which the model gives as the pin capacitance, so it is read at that capacitance plus 5 fF. Only arcs
against the group's own clock are compared. The east group holds ``iss_*``, ``res_*``, ``bist_*``, ``test_mode``,
``scan_en``, ``core_rst_n`` and scan chains 0 to 30, and the AHB group holds chain 31, which runs on ``ahb_hclk``.
The figures below are run 10's.

.. csv-table:: West (ls_*) at SS, against core_clk (ps)
   :header: Figure, Model, Flat, Model - flat, Flat / model

   "Setup, worst input", 138.0, 138.0, +0.0, 1.000
   "Hold, worst input", 181.6, 181.6, +0.0, 1.000
   "Clock to output, latest", 623.5, 654.1, -30.6, 1.049
   "Clock to output, earliest", 402.1, 382.1, +20.0, 0.950

.. csv-table:: East (iss_*, res_*, bist_*, scan chains 0 to 30, test and reset) at SS, against core_clk (ps)
   :header: Figure, Model, Flat, Model - flat, Flat / model

   "Setup, worst input", 86.4, 86.4, +0.0, 1.000
   "Hold, worst input", 252.2, 252.2, +0.0, 1.000
   "Clock to output, latest", 584.4, 612.7, -28.4, 1.049
   "Clock to output, earliest", 399.4, 379.5, +20.0, 0.950

.. csv-table:: Pass-through (l2r_in, l2r_out) at SS, against core_clk (ps)
   :header: Figure, Model, Flat, Model - flat, Flat / model

   "Setup, worst input", -45.6, -45.6, +0.0, 1.000
   "Hold, worst input", 192.9, 192.9, +0.0, 1.000
   "Clock to output, latest", 501.6, 526.3, -24.7, 1.049
   "Clock to output, earliest", 426.3, 405.3, +21.1, 0.951

.. csv-table:: AHB (ahb_*, scan chain 31) at SS, against ahb_hclk (ps)
   :header: Figure, Model, Flat, Model - flat, Flat / model

   "Setup, worst input", 279.6, 279.5, +0.1, 1.000
   "Hold, worst input", 19.0, 19.0, +0.0, 1.000
   "Clock to output, latest", 293.8, 308.2, -14.4, 1.049
   "Clock to output, earliest", 222.8, 211.7, +11.0, 0.951

.. csv-table:: West (ls_*) at FF, against core_clk (ps)
   :header: Figure, Model, Flat, Model - flat, Flat / model

   "Setup, worst input", 71.5, 71.5, +0.0, 1.000
   "Hold, worst input", 118.9, 118.9, +0.0, 1.000
   "Clock to output, latest", 329.3, 345.7, -16.4, 1.050
   "Clock to output, earliest", 220.6, 209.6, +10.9, 0.950

.. csv-table:: East (iss_*, res_*, bist_*, scan chains 0 to 30, test and reset) at FF, against core_clk (ps)
   :header: Figure, Model, Flat, Model - flat, Flat / model

   "Setup, worst input", 53.3, 53.3, +0.0, 1.000
   "Hold, worst input", 138.1, 138.1, +0.0, 1.000
   "Clock to output, latest", 309.5, 324.6, -15.2, 1.049
   "Clock to output, earliest", 214.0, 203.3, +10.7, 0.950

.. csv-table:: Pass-through (l2r_in, l2r_out) at FF, against core_clk (ps)
   :header: Figure, Model, Flat, Model - flat, Flat / model

   "Setup, worst input", -47.7, -47.7, +0.0, 1.000
   "Hold, worst input", 121.0, 121.0, +0.0, 1.000
   "Clock to output, latest", 260.6, 273.4, -12.8, 1.049
   "Clock to output, earliest", 224.9, 213.7, +11.2, 0.950

.. csv-table:: AHB (ahb_*, scan chain 31) at FF, against ahb_hclk (ps)
   :header: Figure, Model, Flat, Model - flat, Flat / model

   "Setup, worst input", 126.3, 126.3, +0.0, 1.000
   "Hold, worst input", 15.5, 15.5, +0.0, 1.000
   "Clock to output, latest", 136.4, 143.1, -6.7, 1.049
   "Clock to output, earliest", 111.9, 106.4, +5.5, 0.950

Setup and hold agree to 0.01 ps in every group but one. At SS the AHB group's worst input, ``ahb_haddr[1]``, needs
0.1 ps more setup in the model than flat (279.63 against 279.52 ps), which errs on the safe side. The largest
difference is the west group's latest clock-to-output at SS, 30.6 ps short in the model. Every clock-to-output
difference is the constraints' derate: the flat figure is the model's times 1.05 for the latest and 0.95 for the
earliest, so the model's output arcs carry no derate while its setup and hold arcs do. A top that derates cell delays
by the same 5% gets the flat figures back. Of each output's two arcs, the one with an ``sdf_cond`` holds the early
delays, which the tables above confirm.

What the models leave out:

- The crossings. ``ahb_hresetn`` has ordinary setup and hold arcs against ``core_clk``, and ``core_rst_n`` against
  ``ahb_hclk``, where the constraints give a maximum delay with no hold check. The layout tool leaves exceptions
  given with ``-to`` or ``-through`` out of a model, so these arcs are tighter than the constraints.
- The internal paths, register to register and through the SRAMs. Their slack is the block's own (sign-off S5). Where
  a port path reaches an SRAM, its figure rests on the macro's typical view with the 10% derate.
- The input drivers. The models are written without them, so a top gives its own. The constraint files keep the
  stated BUFx4_ASAP7_75t_R and 5 fF.
- The other modes. ``bist_mode`` and ``scan_en`` are held at 0 in the functional mode and have no arcs, and
  ``test_mode`` is not read.

Committed views held equal
--------------------------

``signoff/seu.toml`` lists each of the seven files under ``[[rebuilt]]``, against its copy in ``build/views``. In S5
the check passed 7 of 7 on the run 10 views::

    pass views/seu.lef : equals build/views/seu.lef
    pass views/seu_slow.lib : 0 entries differ from build/views/seu_slow.lib
    pass views/seu_fast.lib : 0 entries differ from build/views/seu_fast.lib
    pass views/seu_func.sdc : equals build/views/seu_func.sdc
    pass views/seu_bist.sdc : equals build/views/seu_bist.sdc
    pass views/seu_shift.sdc : equals build/views/seu_shift.sdc
    pass views/seu_pins.csv : equals build/views/seu_pins.csv

That the check fails on a changed view was shown once, on run 8's views. Run alone on them, it passed::

    signoff run signoff/seu.toml --only rebuilt --out build/views-check/rebuilt
    PASS  rebuilt      7 of 7 items passed, 4 s

Run once more on altered copies of the committed files (a configuration that names the copies, so that
``signoff/seu.toml`` stayed as it is), the check failed the abstract with one pin moved, the slow model with one
setup figure 2% up, the functional constraints with one input budget 1 ps longer and the pin order with one position
changed. A fast model figure moved by 0.3 ps passed, inside the check's tolerance::

    FAIL  rebuilt      3 of 7 items passed, 4 s
            fail build/views-check/altered/seu.lef: differs from build/views/seu.lef
            fail build/views-check/altered/seu_slow.lib: 1 entries differ from build/views/seu_slow.lib:
                 seu/ahb_hready/timing/rise_constraint/values (293.80 against 288.04)
            pass build/views-check/altered/seu_fast.lib: 0 entries differ from build/views/seu_fast.lib
            fail build/views-check/altered/seu_func.sdc: differs from build/views/seu_func.sdc
            fail build/views-check/altered/seu_pins.csv: differs from build/views/seu_pins.csv

This was not repeated on run 10's views.

Not checked: the models at the typical corner, which the flow does not build, and the BIST and shift files on
sign-off's extraction. The functional file was timed on S5's extraction only once by hand, as above, and ``make
views`` itself reads back on the flow's extraction alone. The sign-off check ``rebuilt`` needs ``build/views``, so a
whole sign-off run must follow ``make views``.
