Release 1.0
===========

Release 1.0 of the SEU is the block of layout run 10: 32 byte lanes at 1.175 GHz (851 ps) in ASAP7, with 48 SRAM
macros, on the frozen outline of 173.448 x 216.810 um. It is tagged ``v1.0``. Everything in it is built from this
repository and the installed tools, so a clean checkout gives the same layout, views and figures.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where
   * - RTL, one module per file, with the SRAMs, synchronizers and BIST collars behind wrappers
     - ``rtl/``
   * - Testbench and reference model, written from the interface document
     - ``tb/`` and ``model/``. The fault-injection run is in ``tb/fault/``
   * - Constraints by mode, as the flow and sign-off read them
     - ``constraints/seu_func.sdc``, ``seu_bist.sdc`` and ``seu_shift.sdc``, which source the clocks, port budgets
       and crossings beside them
   * - Constraints by mode for integration, self-contained
     - ``views/seu_func.sdc``, ``seu_bist.sdc`` and ``seu_shift.sdc``, written from the final layout with every
       budget's reference resolved, so that they read without the sign-off command
   * - Flow hooks: synthesis, scan, floorplan, macros and pins, power grid, placement, clock tree, routing and ECO
     - ``flow/`` (settings in ``flow/config.mk``, the frozen outline in ``flow/outline.mk``), and ``tools/`` for
       what names the tools
   * - The routed database
     - Not committed. ``make finish`` and ``make eco`` rebuild it from synthesis in about five minutes on 8
       threads, to ``build/flow/results/asap7/seu/eco/6_final.odb``, with its DEF, netlist, SPEF, SDC and GDS
   * - Hand-off views
     - ``views/``: LEF abstract, Liberty timing models at the slow and fast corners (functional mode), the three
       SDCs and the pin order. ``make views`` also writes the GDS, netlist and SPEF into ``build/views``.
       Sign-off holds the committed views equal to the rebuilt ones
   * - Pin order
     - ``views/seu_pins.csv``, with a table per edge in *Integration notes*, section "Pins"
   * - BIST memory map
     - *BIST memory map*
   * - Integration notes
     - *Integration notes*
   * - Specification, interface and design review
     - *SEU specification*, *Interface of the SEU* and *Design review*
   * - Sign-off configuration and the locked limits
     - ``signoff/``
   * - Runs and their records
     - ``runs/``

What was run
------------

Whole sign-off run S5 on layout run 10 passed (``SIGNOFF PASS seu: 29 passed``), recorded the main figures in
``runs/signoff.csv`` and gave the figures of the README's targets table, with the project's own checks on the same
layout (*Sign-off S5: whole run on run 10*).

The release itself is signed off by ``make signoff`` in a fresh clone of the release commit, with an empty
environment: synthesis and the layout to GDS with the ECO, ``make views``, the whole sign-off run with ``--release``,
which holds the main figures within 2% of S5's, then the project's own checks and the fault-injection run. ``make
views`` runs once more after it, to put each mode's read-back slack beside sign-off's. That run is the release run S6,
on commit 07ce339, and its record (*Sign-off S5: whole run on run 10*, section "Release run S6") gives its target
lines and run time. It rebuilt run 10 byte for byte and ended in::

    SIGNOFF PASS seu: 30 passed; not applicable: frozen, antenna, levels, faults

with every figure equal to S5's, and every project check and the fault-injection run passed after it.

CI (``make ci``) runs the testbench, coverage and mutants, the flow to GDS, the views, the layout, timing, power and
rebuilt parts of sign-off, the early sign-off of the placed design, the project's own checks with their bad cases,
the fault-injection run and the equivalence of the routed netlist with the RTL. It passed in 23 minutes in a fresh
clone of the release commit.

Known limits
------------

- Slack on every path into or out of an SRAM is an estimate, because the macros have typical timing views only,
  derated by 10% at every corner.
- The SRAM power in the power and drop figures is the specification's estimate (1.2 mW a 256x32 macro, 0.9 mW a
  32x46 macro), because the kit's macro views carry only placeholder power.
- The lane count is written as 32 throughout the RTL, testbench, model and floorplan scripts. The 16-to-32 range of
  the statement of work is not carried through them.
- Three mutants survive the testbench: the fail-count saturation of a staging collar, a reload of the intake's
  offset between operations and a commit term that another term covers. No test at the pins reaches them.
- The fault-injection run forces its adder and carry network cases on the RTL only, because their nets have
  generated names in the routed netlist. Faults inside the synthesized adders are not simulated at all.
- Both clocks must run while either reset is asserted (*Integration notes*, section "Clocks and resets").
- Not analysed: signal integrity, electromigration, dynamic drop, metal density and device-level LVS
  (*Integration notes*, section "Not analysed").
