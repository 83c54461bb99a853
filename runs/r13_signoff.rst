Sign-off of release 1.1
=======================

Seven sign-off runs decided release 1.1: S7, the whole run on layout run 15, which found a reset fault and was
stopped; S8, checks of layout run 16 in parts; S9, ``make signoff`` with ``--record`` in a fresh clone of run 16's
commit, which ran out of memory; S11, the same on the trial layout run 17, stopped; S12, the whole run on run 16,
stopped in its constraint audits; S13, the whole run on run 16 with ``--record``, which ended in ``SIGNOFF PASS``
and wrote the record; and S14, the release run, ``make signoff`` in a fresh clone of the commit that holds S13's
record, which ended in ``SIGNOFF PASS`` with the release bars. Each ran on 3 to 8 threads of the same machine, with the committed configuration, ``signoff/seu.toml``.

S7: whole run on run 15
-----------------------

S7 ran ``signoff run signoff/seu.toml -j 8 --record`` on run 15 (commit 9df45e8, whose views had just been
committed). Its constraint audits of the three modes were the slowest part, as in S5: each traces every port, and one
trace took 1.1 s on the gated layout against 0.73 s on release 1.0's (timed in OpenROAD on 7 ports, run 12 with
its sign-off extraction and the rebuilt run 10 with the flow's), so they had not ended when S7 was stopped after 24 minutes. By then 23 checks had passed, among them
bench, coverage, mutants, equiv, rtl, crossings, power, ir, slack, electrical, drc and lvs, and one had failed::

    FAIL  gatesim      0 of 24 items passed, 1048 s
            fail synth/test=workload: fails from seed1: BENCH FAIL: workload, 1 errors, after: BENCH ERROR at 1278,
            cycle 2: a valid output is not 0 during core reset

The gate-level runs start from three random states and from all ones. On each netlist one random start failed in
every one of the twelve runs of the testbench (seed 1 of the synthesized netlist, seed 2 of the final one), and the
other 36 runs of each passed. ``bist_done`` was a register of the BIST group, whose gate opens only from the second
cycle of a reset, when the registered reset has been taken. From a power-up state with that gate closed and
``bist_done`` at 1, the first reset edge left it at 1, and the testbench's reset check saw a valid output high. RTL
runs start from zeros, so the locked testbench had not seen it. Commit 89f780c put ``bist_done`` and ``bist_fail`` on
the free clock: a core reset clears them at its first edge, and otherwise they load only when the BIST gate passes an
edge, so their behaviour outside reset is unchanged. The other outputs that the reset check reads were already free.

S7's mutant run caught 27 of 30 mutants over all modules and 18 of 20 in control logic, above the bars of 85% and
70%. Two survivors were new: 22, the registered reset stuck at 0, and 32, 33 in place of 32 where the intake decides
at open whether a replay needs a second beat. Commit 7517b2d answers both with gating bench tests, ``reset_idle`` (a
core reset while idle after a logged failure and a BIST run, with the logs and the BIST status read back) and
``intake_edge`` (operand 2 ending one byte into its second beat, with a parity failure on beat 0). ``make
gating-faults`` plants each mutant as a patch, and each test fails on it:

    PASS reset_open caught by reset_idle: BENCH ERROR at 1667790, cycle 1958: lockstep: ahb_hrdata differs at
         core_clk edge 1958: dut 81000201, open_ref 0
    PASS intake_restart caught by intake_edge: BENCH ERROR at 1611558, cycle 1892: SRST tag 4 (#4): result differs

The survivors that release 1.0 listed (S7's numbers 8, the fail-count saturation of a staging collar; 98, a reload of the intake's
offset between operations; 106, a commit term that another term covers) survived again, for the reasons given there.
S7 wrote no record, since its record check comes last.

S8: run 16 in parts
-------------------

S8 ran sign-off on run 16 (commit 301e367) in five parts into folders of their own, while the rest of the work went
on:

- ``--only size,placement,routing,power,slack,electrical,bench,gatesim,goals --record``: all passed, gatesim 24 of 24
  (both netlists, three random starts and all ones). The 13 main figures that its record check wrote were first set
  aside for a whole run's record.
- ``--only coverage,mutants``: lines 98.7%, branches 98.3%; 27 of 30 mutants over all modules and 18 of 20 in control
  logic caught, the same five survivors as in S7.
- ``--only ir,drc,lvs,macros,grid,structure,crossings,equiv,rtl,corners,parasitics,lock,design,rebuilt,faults``:
  lock, design, rebuilt, structure, grid, equiv, lvs, macros, crossings and rtl passed (the proof of the final
  netlist against the RTL left 16 of 42,467 compare points to 20,000 random cycles, against S5's 25 of 42,427). It
  was stopped there, before ir, drc, corners, parasitics and faults, which S9 and S12 ran (faults in a run of its
  own).
- ``--only sdc,constrained,exceptions,clocks --record``, the constraint audits: stopped after 22 minutes. With four
  threads the command ran the func and bist audits side by side and would have started shift's only after one of
  them ended, over four hours in all. The whole runs S9 and S12 ran the three side by side instead; neither ended
  them.
- ``--only size,placement,routing,power,slack,bench,goals --record``, as a fallback while S9 ran: all passed with the same figures, and its record check wrote the 13 main figures of run 16 into
  ``runs/signoff.csv`` (commit c0a4000), beside S5's four audit figures.

The lines that carry the targets::

    pass setup/func/SS : 0.027533 ns (at least 0)
    pass hold/func/FF : 0.00996 ns (at least 0)
    pass total : 88.43 mW on the run test=workload, mode func, corner TT
    pass die_area_um2 : 37605 (at most 37606)

The S8 figures and release 1.0's (S5):

.. list-table::
   :header-rows: 1

   * - Figure
     - S5 (run 10)
     - S8 (run 16)
   * - Setup, func and bist, SS
     - +33.7 ps
     - +27.5 ps
   * - Setup, shift, SS
     - +568.7 ps
     - +569.6 ps
   * - Hold, FF / SS
     - +9.3 / +24.7 ps
     - +10.0 / +24.9 ps
   * - Power (workload run, TT)
     - 94.96 mW
     - 88.43 mW
   * - Clock network in it
     - 9.84 mW
     - 11.28 mW
   * - Synthesized cells / placed cells
     - 63,087 / 79,904
     - 62,717 / 85,910
   * - Cell area
     - 11,044 um2
     - 11,587 um2
   * - Wire length
     - 851,037 um
     - 871,171 um
   * - Coverage, lines / branches
     - 98.6 / 98.4%
     - 98.7 / 98.3%
   * - Mutants, all / control
     - 29 of 30 / 18 of 20
     - 27 of 30 / 18 of 20

The placed cells grew by 6,006 over release 1.0 from 370 fewer synthesized cells: the layout added 23,193 cells to
the netlist where run 10 added 16,817, of them 2,149 clock tree cells where run 10 had 645, and 10,366 hold buffers.


S9: make signoff with --record from a fresh clone
-------------------------------------------------

S9 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit d25e4b9, with an empty environment. It
rebuilt run 16 from synthesis byte for byte (the same DEF and netlist as the working layout), wrote the views, which
equalled the committed ones, and started the whole sign-off run six minutes after the clone, on 8 threads. In 70
minutes 24 checks passed and none failed: lock, rebuilt, placement, size, structure, grid, design, bench, lvs, equiv,
coverage, crossings, macros, parasitics, electrical, slack, corners, rtl, power, ir, routing, gatesim, drc and
mutants. Then the kernel's out-of-memory killer ended the sign-off command, while its three constraint audits ran,
because two more sign-off runs and a layout build had been started beside it (S11 and the parts of run 17). S9 wrote
no record. Its figures that sign-off had printed by then equal S8's; the static drop was 1.79% on VDD and 1.84% on
VSS, and DRC judged 80 of 396 windows with 67,512 markers in the 14 rules that stock blocks break too.

S11: the trial of run 17
------------------------

S11 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the trial commit of run 17 (record *Runs 12 to 17:
the gated layout, and the clock slew*), which rebuilt run 17 byte for byte. It was stopped once the project's macro
path check had failed run 17, with 21 checks passed and its constraint audits cut short, and wrote no record.

S12: the whole run on run 16
----------------------------

S12 is the whole run, ``signoff run signoff/seu.toml -j 8 --record``, in the working tree at commit be2476f, whose
build inputs are d25e4b9's, on run 16 as ``make eco`` had built it there, the layout that S9 had rebuilt byte for
byte. It ran alone on the machine.

Its first start stopped in 3 s on the rebuilt check, because ``build/views`` still held run 17's views, written
for the trial; ``make views`` wrote run 16's again, equal to the committed ones, and S12 started over. In 25 minutes
24 checks passed and none failed: lock, rebuilt, placement, size, structure, grid, design, crossings, lvs, equiv, rtl,
bench, coverage, power, parasitics, electrical, slack, corners, macros, routing, ir, gatesim, drc and mutants, with
the figures of S8 (setup +27.5 ps, hold +10.0 ps at FF, shift +569.6 ps, the workload at 88.43 mW, gatesim 24 of 24,
27 of 30 and 18 of 20 mutants). Its static drop was 1.79% (12.5 mV) on VDD and 1.84% (12.9 mV) on VSS, DRC judged 80
of 396 windows with 67,512 markers in the 14 rules that stock blocks break too, and the proof against the RTL left
16 of 42,467 compare points to 20,000 random cycles. In its TT timing session the worst register clock pin had a
slew of 21.5 ps (``g_lane[19].u_lane.op2_byte[3]``), against S5's 55.6 ps; the clocks check that judges it had not
ended. The faults check, run alone (``--only faults``), passed its four planted faults.

The constraint audits of the three modes then ran alone on the machine. Each traces every one of the 2,295 ports,
before and after the path exceptions; func and bist traced about 34 ports a minute and shift about 23, so shift's
audit alone takes over three hours, against 75 minutes for all three modes in S5. When this work was committed they
had not ended, so S12 gave no verdict and wrote no record. ``runs/signoff.csv`` holds the 13 main figures that S8
wrote for run 16 beside S5's four audit figures (exceptions, excepted and timed endpoints, the sum of the delay
limits). The shift mode's one fewer case analysis should move the count of exceptions from 18 to 17, by a count of
the constraints' exception sites, so a release run will fail the record check until a whole run with ``--record``
has ended.

The rate of 23 ports a minute was read in the first 40 minutes of the audits. S13 shows that the first ports in the
command's order trace slowest, so that figure overstated the audits' length (see S13).

S13: the whole run on run 16, with --record
-------------------------------------------

S13 is ``signoff run signoff/seu.toml -j 8 --record`` in the working tree at commit 8c5931d, whose build inputs are
d25e4b9's, on run 16 as ``make eco`` had built it there (final DEF equal to S9's fresh-clone rebuild), with
``build/views`` equal to the committed views. It ran alone on the machine, from 04:21 to 06:47 by the machine's
clock, 145 minutes. The verdict::

    SIGNOFF PASS seu: 30 passed; not applicable: frozen, antenna, levels, record

Nothing is frozen, the kit has no antenna rules and the block has no hardened block inside; the record check wrote
17 figures and compared none, as ``--record`` does. The 26 checks other than the constraint audits ended within 25
minutes, with S12's figures. The audits of the three modes ran side by side from minute 12 and ended at minute 145:
each traced the 2,281 ports that are not clock sources before the path exceptions are taken out, in about 55 minutes
(about 17 ports a minute in func over the first 25 minutes, about 57 a minute after), and again after, in about 80.

The lines that carry the targets::

    pass setup/func/SS : 0.027533 ns (at least 0), ls_op2_valid to u_intake2.input_beat[281]$_DFFE_PP_/D
    pass setup/shift/SS : 0.56959 ns (at least 0), u_ahb.held_addr[2]$_DFFE_PP_/QN to u_ahb.reg_addr[2]$_DFFE_PP_/D
    pass hold/func/FF : 0.00996 ns (at least 0), u_progress.work[3][2]$_DFFE_PP_/QN to u_progress.work[3][0]$_DFFE_PP_/SI
    pass port_skew/func/SS/core_clk : 0.017243 ns (at most 0.04255), u_store.read_slot[1]$_SDFFE_PP0P_/CLK at
         0.4031, mean 0.3859; 0 of 3539 port registers over
    pass port_skew/shift/SS/core_clk : 0.062131 ns (at most 0.5), 0 of 12715 port registers over
    pass slew/func/TT : 21.541 ps (at most 60), g_lane[19].u_lane.op2_byte[3]$_DFFE_PP_/CLK; 0 of 12794 pins over
    pass drop/VDD : 1.7927 % (at most 3), 12.5 mV at clkbuf_leaf_28_core_clk (49.572, 208.71)
    pass drop/VSS : 1.8381 % (at most 3), 12.9 mV at u_stage.g_macro[0].u_collar.u_sram.u_macro (8.44, 17.376)
    pass total : 88.43 mW on the run test=workload, mode func, corner TT
    pass die_area_um2 : 37605 (at most 37606)
    pass opens : 0 of 89494 nets open              (LVS)
    pass all : 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
    pass control : 90 % (at least 70), 18 of 20 caught
    pass 0 of 17 exceptions match no path in any mode
    pass endpoints/shift : 0 endpoints are unconstrained

gatesim passed 24 of 24 (both netlists, three random starts and all ones, every test), faults its four planted
review faults, and clocks reported a clock skew of 76.9 ps over all registers and an insertion of 386 ps at SS.

The record moved in two figures, which ``runs/signoff.csv`` now holds as the command wrote them (commit 0d3d1c7):

.. list-table::
   :header-rows: 1

   * - Figure
     - S5 (run 10)
     - S13 (run 16)
   * - Exceptions
     - 18
     - 17
   * - Timed endpoints
     - 86,596
     - 99,602
   * - Excepted endpoints
     - 426
     - 426
   * - Sum of the delay limits
     - 5.302 ns
     - 5.302 ns

The count of exceptions fell by the one case analysis that the shift mode no longer sets, as foreseen. The timed
endpoints grew by 13,006, about the number of registers (12,794): with ``scan_en`` free, the shift mode times each
register's data input beside its scan input, and the 50 gates add their gating checks. That reading comes from the
constraints' change; the command's count was not broken down by pin.

S14: the release run
--------------------

S14 is ``make signoff`` in a fresh clone of commit 0d3d1c7, the commit that holds S13's record, with an empty
environment (``env -i HOME=<empty folder> PATH=$PATH make signoff``), alone on the machine. The Makefile's
``SIGNOFF_FLAGS`` default, ``--release``, applied the release bars. It removed the clone's layout folder, rebuilt run 16
from synthesis (final DEF and netlist byte for byte equal to S13's), wrote the views (equal to the committed ones, and
each SDC read back with no warning), ran the whole sign-off on 8 threads, then the project's checks, the
fault-injection run, the clock gating tests and planted faults and the idle power run. The make took 139 minutes,
from 06:53 to 09:11 by the machine's clock, the sign-off run 132 of them. The verdict::

    SIGNOFF PASS seu: 31 passed; not applicable: frozen, antenna, levels

Its record check compared the 17 figures of S13 and passed all of them (``record 19 of 19 items passed``), and every
figure equalled S13's: setup +27.5 ps, hold +10.0 ps at FF, 88.43 mW, 17 exceptions and 99,602 timed endpoints.
The project's steps after it printed 203 passing lines and no failure, among them the scan shift through all 32
chains, the gating checks and zero untimed endpoints in every mode, both fault-injection runs (5 of 5 on the RTL, 3
of 3 on the routed netlist), every planted gating fault caught, and the idle power run at 3.319 mW with 11,686 of
12,715 core flops (91.9%) without a clock edge.
