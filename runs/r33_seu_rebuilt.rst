Run 33: seu rebuilt from the lane count parameter
=================================================

Release 1.4 makes the lane count a parameter of the RTL and of the floorplan, pin, macro, grid, clock, scan and
check scripts. At 32 lanes those sources must still build release 1.3's block, so that release 1.3's sign-off
stands for ``seu``. Run 33 checks that, from a clean work folder on the head of main, with the flow's usual
eight threads::

    rm -rf build/flow
    make finish
    make eco

Both results came out byte for byte as release 1.3's (commit 10c79d0):

.. list-table::
   :header-rows: 1

   * - Result
     - Release 1.3 (run 28)
     - Run 33
   * - Synthesized netlist, ``build/flow/synth/seu.v`` (md5)
     - ``5a4104dc77705b72457c3bac232e2ba0``
     - ``5a4104dc77705b72457c3bac232e2ba0``
   * - Final DEF, ``results/asap7/seu/eco/6_final.def`` (md5)
     - ``c17ec578e2b00254deef00c5f1c4b25b``
     - ``c17ec578e2b00254deef00c5f1c4b25b``

The netlist stayed equal because the parameterized RTL keeps every generate block, instance and register name of
release 1.3. Where a name said 32 (for example ``above_32`` in the intake), it was kept and now means one beat. The
crossing constraints find the AHB slave's registers under any prefix, so that they also serve ``seu16``. That moved
no bit of the netlist either. Since the netlist is the same, no equivalence proof of the head's RTL against release
1.3's RTL was needed, and none was run. CI's equivalence check of the routed netlist against the head's RTL still
runs for ``seu``.

Release 1.3's testbench, taken from its commit into ``build/bench_r13`` with its model and design description, ran
on the head's ``seu`` through sign-off's bench check (``make bench-r13``): 16 of 16 items passed, every one of the
twelve runs, 32 bytes a cycle and a result latency of 7, as in release 1.3. ``make bench-r13-case`` runs the same
target with a wrong expectation planted in the copied bench and fails on that run. The testbench of the head keeps
every test and check of release 1.3's and adds the lane sweeps, so its runs at 32 lanes are a superset.

Not run for run 33: sign-off. Its inputs, the netlist and the DEF, are release 1.3's, which sign-off S17 and S19
passed. CI runs the layout part of sign-off on it again, and release 1.4's release run S21 rebuilt the same DEF in a
fresh clone and signed it off as a whole (``SIGNOFF PASS seu: 31 passed``).
