Releases
========

Each release is named by its commit. A clone of the repository holds every commit, so ``git checkout COMMIT`` and
``make signoff`` rebuild a release and sign it off again.

Release 1.5
-----------

Release 1.5 mends six faults of the RTL at both lane counts and lays both blocks out again on their frozen outlines:
``seu`` as layout run 34 and ``seu16`` as run 35 (*Runs 34 and 35: both blocks laid out again with the function
mends*). Ports, pins, registers, ``ID`` and the outlines are release 1.4's. ``seu`` no longer builds release 1.3's
netlist.

What changed
~~~~~~~~~~~~

- A TR or TRT with ``iss_tload`` and L1 = 0 loads the table and is decided when the last entry has been written. It
  raised a stream stop at its issue and left the context unloaded.
- A CUSE result never waits for a raw beat that it does not need. A masked beat now counts as used only in the
  stream whose own lanes limited it, so the other operand can still send its own masked beat.
- Any number of stopped streams waiting for their ``last`` beat is handled. While three wait on one port,
  ``iss_ready`` stays low. A fourth stop used to wrap the drop count, and the next operation then took a dropped
  beat as its own.
- A CUSE with exactly one operand aligned moves a beat of each stream every cycle. An aligned beat that cannot launch
  waits in the window's held register instead of the ring, which cost three cycles.
- An ``ERR_INJ`` write during an operation acts from the next operation. The running operation's one-shot injection
  cleared it.
- The parity of ``iss_char`` is checked for CUSE and SRST as that of the issued fields (check 6, or 7 for an
  operation decided at its issue). It was checked only when an SRST found its terminator.
- Testbench: the runs ``empty_load``, ``masked``, ``drain``, ``rate``, ``inject_write`` and ``char_parity``, one for
  each fault, each failing on release 1.4's RTL at both lane counts. Sign-off takes twelve runs at most, so a run
  may now name several tests. The reference model decides a table load with L1 = 0 at its last entry and takes bad
  issue parity bits.
- ECO: the 57 ps macro margin stays set through hold repair. Cleared before it, as in every earlier release, it let
  a hold buffer take run 34's path into staging macro 15's read enable to +39.6 ps.
- Constraints: the comments on the ``bist_mode`` case say what it holds (the pin reaches only the ``bist_select``
  register and the BIST start, so both collar paths are timed in every mode). Timing does not change.
- Limits: ``seu16``'s frozen die area, 21,277 um2, is a goal of its sign-off, as ``seu``'s is.
- Documents: *Interface of the SEU* states what it left open or stated wrongly (the issue port, resets, stream stop,
  parity, errors and retry, registers, test ports and the pass-through), and *SEU specification*, section
  "Pipeline", the masked CUSE beat and the aligned beat held in the window.

What was run
~~~~~~~~~~~~

- The six new testbench runs on release 1.4's RTL, each failing there at 32 and 16 lanes, and on the mended RTL,
  where every run at both lane counts passes through sign-off's bench check.
- Layout runs 34 and 35 from clean work folders, judged by the flow's reports and then by CI. The first CI attempt
  (commit 1d76043) failed on the project's macro path check, +39.6 ps into staging macro 15's read enable, which
  the ECO change above answers (*Runs 34 and 35*).
- CI (``.ci/run``) in a fresh clone of commit e0efaf5 with an empty ``HOME``, nothing else running: both blocks
  side by side through the flow, the ECO, views, sign-off's function, layout and early parts, the project's checks
  and their bad cases, every bench at both sizes and equivalence (proved for both), then the lane count check,
  release 1.3's testbench on the head's ``seu`` (every run passes) and the clock picture's bad cases, in 34
  minutes.
- The table load's machine-check bound in *Interface of the SEU* comes from a sweep outside the testbench: every
  one of the 256 entries failing eight times, at table offsets 0, 1, 2, 7, 13 and ``LANES`` - 1, with operand 2
  valid every cycle, at both lane counts. The worst was 302 cycles at 32 lanes and 174 at 16, each with the
  failing entry one short of the top lane of its aligned beat at offset 1. The sweep is not part of the testbench.

- The release run S22, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit dd94f00 with an empty
  environment and no other job on the machine, in 124 minutes: both blocks rebuilt side by side from the RTL (run
  34's DEF ``a6bea42a...`` and run 35's DEF ``7abefd36...``, byte for byte), their views, and the whole sign-off
  of each, ``SIGNOFF PASS seu: 30 passed; not applicable: frozen, antenna, levels, record`` and ``SIGNOFF PASS
  seu16: 30 passed; not applicable: frozen, antenna, levels, record``, lock passed for each. The main figures
  moved with the new layouts, so the run wrote the record (``runs/signoff.csv``) instead of comparing with it. The
  project's checks, the fault-injection run, the clock gating tests and faults, the idle power run, the netlist
  gating checks and their fault and the first-failure tests on the RTL and the netlist then passed for both blocks.

Release 1.5 is commit dd94f00, signed off by S22. The commits after it change documents and records only.

What was not run: an equivalence proof between release 1.4's RTL and the head's, since the function changes; a
release run that compares the new record, which only a later release run can do; lane counts other than 16 and 32
beyond elaboration; an ATPG.

Known limits
~~~~~~~~~~~~

- Setup at SS is +26.3 ps for ``seu`` (release 1.3: +39.3) and +13.1 ps for ``seu16`` (release 1.4: +18.0), by
  S22. By the flow's extraction ``seu16`` has +7.7 ps.
- Hold at FF is +8.6 ps at both sizes.
- Lane 24's clock gate in ``seu`` has a clock pin slew of 50.1 ps at TT against 60 ps.
- The table load's machine-check bound in *Interface of the SEU* rests on a sweep, not a proof, and no testbench run
  checks it.
- A load/store unit that waits for ``iss_ready`` before it sends a stopped stream's ``last`` beat deadlocks against
  this release once three stops wait on one port (*Interface of the SEU*, section "Stream stop").
- Every limit of release 1.4 on channels, the shared read clock branch, ``seu16``'s idle share (87.3% of core flops
  without an edge), the surviving mutants (the same three at each size), the fault-injection sites and the scan
  chain count still holds.

Release 1.4
-----------

Release 1.4 makes the number of byte lanes, ``LANES``, a parameter of the RTL, the testbench, the reference model
and the floorplan, pin, grid, clock, scan and check scripts, and builds two blocks from the same sources: ``seu`` at
32 lanes, which is release 1.3's block exactly, and ``seu16`` at 16 lanes, laid out on its own outline and signed
off at the same targets (*SEU specification*, section "Size"). No function of ``seu`` changes, and ``seu16`` has
the same ports, registers and rules at half the width (*Interface of the SEU*).

What changed
~~~~~~~~~~~~

- RTL: ``LANES`` (16 or 32) sizes the ports, the lanes, the staging and lane macros, the clock gates, the length
  mask and the pointer update, and elaboration stops with a message on any other value (``make lanes-cases``
  shows it at 24 and 8). ``rtl/seu16.sv`` is a top that holds one ``seu`` with ``LANES`` = 16. ``ID`` reads
  0x5E551002 in ``seu16`` and 0x5E550002 in ``seu``. Every generate block, instance and register name of release
  1.3 is kept, so ``seu``'s synthesized netlist is release 1.3's byte for byte.
- Testbench and model: the testbench left the lock. It takes the lane count and the top from the design description
  (``SEU_LANES``, ``SEU_TOP``), and its cases scale with the lanes. It keeps every test and check of release 1.3's,
  and adds the lane sweeps, replays with one and two beats left at the checkpoint, and a core reset while idle,
  which answer two mutants that had survived at 32 lanes.
- The project's benches (clock gating, idle power, fault injection, first failure, netlist gating) and checks run
  for either block with ``BLOCK=seu16``, each in a work folder of its own. The review's gating faults and the
  first-failure faults are planted for ``seu16`` by its own sign-off configuration.
- Make: ``BLOCK`` names the top, work folder, outline file, views and sign-off configuration. ``make ci`` and
  ``make signoff`` take both blocks side by side.
- Layout scripts: the lane count comes from the operand 1 parity pins, and objects are found by query. ``seu16``
  takes its own channel share and puts the east strip's logic in the spine, and hangs the intake and lane gates on
  one branch before the tree (runs 29 to 32).
- Outline: ``seu16``'s stands in ``flow/outline_seu16.mk``, frozen from run 32, beside ``seu``'s ``flow/outline.mk``.
- Views: ``views/seu16*`` from run 32. ``seu``'s views are release 1.3's, rebuilt byte for byte.
- Documents: the specification's sections Size and Floorplan, both sizes in the interface and the BIST map, the
  review findings DR-29 to DR-32, and ``seu16`` in the integration notes.

What was run
~~~~~~~~~~~~

- Run 33: ``seu`` from a clean work folder on the parameterized sources gave release 1.3's synthesized netlist
  (``5a4104dc...``) and run 28's final DEF (``c17ec578...``) byte for byte, and ``make views`` gave release 1.3's
  views byte for byte. No equivalence proof of the head's RTL against release 1.3's was run, because the netlists
  are the same. ``make bench-r13`` ran release 1.3's testbench, taken from commit 10c79d0, on the head's ``seu``
  through sign-off's bench check, and every one of its twelve runs passed.
- Layout runs 29 to 32 of ``seu16``, each judged at placement and the trial global route with the slow corner's
  timing, and the routed ones by the flow's reports, the project's checks and sign-off's layout checks in parts.
  A clean rebuild on the frozen outline gave run 32's DEF byte for byte (``11f0e38d...``).
- Sign-off S20 of ``seu16`` on run 32, the whole run with ``--record``: ``SIGNOFF PASS seu16: 30 passed; not
  applicable: frozen, antenna, levels, record``, in 39 minutes, with CI beside it.
- CI (``.ci/run``) in a fresh clone of commit 0dde80f with an empty ``HOME``: both blocks side by side through
  detailed routing, the ECO, views, sign-off's function, layout and early parts, the project's checks and their
  bad cases, every bench at both sizes and equivalence (proved for both), then the lane count check, release 1.3's
  testbench and the clock picture's bad cases, in 31 minutes beside S20. An earlier attempt on commit cc32a1d
  failed at once: the parallel make started a block's early sign-off before its placement, which commit 0dde80f
  fixed.
- The release run S21, ``make signoff`` in a fresh clone of commit a2d3dec with an empty environment and no other
  job on the machine, in 126 minutes: both blocks rebuilt side by side from the RTL (run 28's DEF ``c17ec578...``
  and run 32's DEF ``11f0e38d...``, byte for byte), their views, and the whole sign-off of each as a release,
  ``SIGNOFF PASS seu: 31 passed; not applicable: frozen, antenna, levels`` (about 120 minutes, most of it the
  constraint audits) and ``SIGNOFF PASS seu16: 31 passed; not applicable: frozen, antenna, levels`` (about 47
  minutes), lock and the record check (19 of 19) passed for each. The project's checks, the fault-injection run,
  the clock gating tests and faults, the idle power run, the netlist gating checks and their fault and the
  first-failure tests on the RTL and the netlist then passed for both blocks.

Release 1.4 is commit a2d3dec, signed off by S21. The commits after it change documents and records only.

What was not run: an equivalence proof between release 1.3's RTL and the head's, because their netlists are the
same; lane counts other than 16 and 32 beyond elaboration; an ATPG, as in earlier releases.

Known limits
~~~~~~~~~~~~

- Every limit of release 1.3 below still holds for ``seu``.
- ``seu16``'s setup margin is +18.0 ps at SS by sign-off and +9.0 ps by the flow's extraction, on the progress
  unit's parity prediction, and its hold at FF is +9.8 ps.
- ``seu16``'s channels hold 8.8% of their lanes' named cells, not their lanes' logic as the plan expected. The
  aligned-byte registers sit by the rotators and the comparator copies in the spine, and fencing them into the
  channels was not tried. At 32 lanes the figure is 9.6%.
- The shared read clock branch gives ``seu16``'s staging read clocks 35% of their insertion in common with their
  capture registers (26% without it). Three of the eight staging macros have their worst read path into their own
  collar's fail counters, on the BIST gate, which shares only the root buffer.
- ``seu16``'s idle figure (2.51 mW, 87.3% of the core flops without an edge) and its power are recorded, not held to
  targets.
- Three mutants survive at 16 lanes that no test at the pins can reach (the staging BIST controller's done, intake
  1's store limit stuck at 1, a store entry's gate held open), and three at 32 lanes (release 1.0's kinds).
- The fault-injection run names its netlist sites for each lane count, so a layout that renamed those flops would
  need them found again.
- The scan chain count stays 32 at 16 lanes, so ``seu16``'s chains are at most 262 flops.

Release 1.3
-----------

Release 1.3 is release 1.2's function built from the RTL and laid out again on the frozen outline, with a clock
tree built for power: the block of layout run 28. ECO 1's registers are in ``rtl/seu_regs.sv`` exactly as the ECO
made them, so the registers, their rules and ``ID`` 0x5E550002 are release 1.2's (*Interface of the SEU*).

What changed
~~~~~~~~~~~~

- RTL and testbench: ``rtl/seu_regs.sv`` takes ECO 1's change, and ``tb/seu_tb_env.sv`` is the locked copy, which
  expects ``ID`` 0x5E550002. Nothing else in the RTL changes.
- Release 1.2's ECO files (``eco/``, ``flow/eco1.tcl``, ``flow/eco1.mk``, ``signoff/seu_eco1.toml``, ``views/eco1/``
  and their make targets and CI part) no longer apply to the RTL and are gone from the head of main (commit
  a54008a). Release 1.2 stays in commit 2db85bb: a checkout of that commit and its ``make signoff`` rebuild release
  1.1, make ECO 1 on it and sign it off.
- Clock tree: leaf clusters of at most 40 um across in place of a 30 ps slew limit at every sink. The tree holds
  1,265 buffers on ``core_clk`` where release 1.2's held 2,149, and the clock network takes 7.59 mW of the workload
  where it took 11.31 mW (*Runs 21 to 28: release 1.3, the clock tree built for power*).
- ECO: the macro paths are repaired to 57 ps instead of 50, because rerouting the repaired nets cost run 17's
  staging macro read path 7 ps; paths from input ports are held to 11 ps, because the ECO's two-corner session reads
  them up to 7.3 ps longer at FF than sign-off does.
- Checks: the first-failure tests run on the RTL and on the final netlist in CI and ``make signoff``, and their two
  faults are in ``signoff/seu.toml``. The clock gating checks run on the routed netlist beside the RTL (``make
  gating-gates-tests``), and fail on a netlist with one control flop hung on a store entry's leaf (``make
  gating-gates-fault``). The clock tree check runs at TT, SS and FF, judges the 60 ps slew limit at TT at every
  register, gate and macro clock pin, and writes a table per gate. The flow reports a tree before it is routed
  (``make flow-tree-report``).
- Views: Liberty at both corners and the three mode SDCs rebuilt from run 28. The LEF and the pin order came out
  byte for byte as before.

What was run
~~~~~~~~~~~~

- Layout runs 21 to 28, each judged at the tree stage by the flow's tree report and after routing by sign-off's
  checks of the layout (``--only`` bench, power, slack, electrical, size, placement, routing, corners, parasitics)
  and the project's macro path check; run 17 rebuilt from release 1.1's commit to read its macro path (*Runs 21 to
  28: release 1.3, the clock tree built for power*). A clean rebuild from the committed files gave run 28's DEF byte
  for byte (``c17ec578...``).
- Sign-off S17 on run 28 with ``--record``: first the checks that give the main figures (12 minutes), whose record
  was committed (10c79d0), then the whole run (the whole run, in 202 minutes, ended in ``SIGNOFF PASS seu: 30
  passed; not applicable: frozen, antenna, levels, record``, and renewed ``timed_endpoints`` in the record
  (99,840)).
- The project's checks on run 28: the clock tree check at TT, SS and FF, the timing of every mode with its gating
  checks and untimed endpoints, the scan shift through all 32 chains, the four-state reset run, the chain lengths,
  the comparator copies, the SLVT share, the macro path slack and the outline; the idle power run; the clock gating
  checks on the routed netlist and their fault; the first-failure tests on the RTL and the routed netlist, and both
  of their faults by hand; ``make equivalence``, which proved the routed netlist equal to the RTL in 24 s.
- The release run S18, ``make signoff`` in a fresh clone of commit 10c79d0 with an empty environment, beside S17: it
  rebuilt run 28 byte for byte and passed every check that ended, but the kernel killed its sign-off for want of
  memory after 53 minutes, with CI and S17 running beside it. Its sign-off ran again in the same clone as S19
  (``signoff run signoff/seu.toml -j 8 --release``, empty environment), in 101 minutes: ``SIGNOFF PASS seu: 30
  passed; not applicable: lock, frozen, antenna, levels``, the record check at 19 of 19. The project's checks that
  ``make signoff`` runs after sign-off ran in CI on the same commit instead.
- CI (``.ci/run``) in a fresh clone of commit 10c79d0: it passed in 24 minutes, beside S17 and S18, with an empty
  ``HOME``. It rebuilt run 28 and ran the testbench, coverage and mutants, sign-off's layout part and early part,
  the project's checks and their bad cases, the fault-injection run, the clock gating tests and faults on the RTL
  and the netlist, the idle power run, the first-failure tests on the RTL and the netlist, and the equivalence
  check.

Release 1.3 is signed off by S19, the release sign-off in the fresh clone of commit 10c79d0 where S18's ``make
signoff`` had rebuilt run 28. A whole ``make signoff`` was not run to its end. Commits after 10c79d0 add S17's
renewal of one audit figure in the record (``timed_endpoints``, within 0.3% of the value that S19 compared with),
documents and records only.

What was not run: a sweep of tree settings (the cluster diameter was set once, from the sinks' spread); the clock
gating checks on the netlist with more than one seed; an ATPG, as in earlier releases.

Known limits
~~~~~~~~~~~~

- Every limit of release 1.1 below still holds, except the clock network's power.
- Hold at the fast corner is +4.7 ps, against release 1.2's +7.2 ps. The worst paths run from the L2 return inputs
  into the first station, whose clock arrives about 25 ps after the mean that the input budgets count from. The ECO
  holds paths from inputs to 11 ps in its own view, a margin set from the 7.3 ps gap that run 26 showed between the
  ECO's two-corner session and sign-off, not a cure of that gap.
- Run 17's macro read path was mended by the ECO's repair margin (57 ps). The cause that we read in the path, the
  18 ps by which the read clock of a staging macro on the intake gate's die-wide tree reaches the macro after its
  capture register's clock in the setup check, is still there.
- The clock gating checks on the netlist tell the lane gates, the control gate and the scan gate apart only by
  name, because they share one enable, and leave ``scan_out`` and the macro clock pins unchecked.
- The layout tool's clock power after the tree stage uses its default activity, which ignores the gates' enables.
  It served to compare trees (12.9 mW against run 16's 19.1 mW); the clock network's figure is sign-off's.

Release 1.2
-----------

Release 1.2 is release 1.1 with functional ECO 1: two read-only registers, ``ERR_FIRST`` at 0x028 and
``MCHK_FIRST`` at 0x02C, that keep the first failure and the first machine check since they were cleared, and
``ID`` moved to 0x5E550002 (*Interface of the SEU*, section "First-failure registers"). Firmware that reads the logs
after a machine check now finds its cause even when a later failure of the same operation has replaced it in
``ERR_LOG``. The block is layout run 20, made on release 1.1's routed database.

What changed
~~~~~~~~~~~~

- RTL: nothing in ``rtl/``. ``eco/seu_regs.patch`` adds the two registers, their clears and read cases to
  ``seu_regs``, and ``make eco1-src`` applies it to a copy in ``build/eco1/src``. The 34 new flops sit behind the
  register file's clock gate with the logs, whose enable already covers every report and register access.
- Testbench: nothing in ``tb/``. ``eco/seu_tb_env.patch`` changes the locked testbench's expected ``ID`` in the
  copy and nothing else. The new registers have a testbench of their own, ``tests/eco1/``, run by ``make
  eco1-tests`` on the copy's RTL or on a netlist.
- Layout: ``flow/eco1.tcl`` on release 1.1's final database, which make rebuilds from the frozen files and holds to
  layout run 16's hash. It adds 194 cells (the 34 flops, their next-state logic, the address decode and 29 read
  data ORs), moves and removes no start cell, and routes 285 nets again (*Runs 18 to 20: functional ECO 1 on
  release 1.1*).
- Sign-off: its own configuration, ``signoff/seu_eco1.toml`` (``seu-eco1``), with the same locked limits, the
  patched copy's design and testbench, a ``[frozen]`` table against release 1.1's final DEF, goals on the frozen
  figures and on workload power, the two faults of the new tests and release 1.1's four gating faults, run on the
  copy.
- Views: the Liberty views and the three mode SDCs rebuilt from run 20 in ``views/eco1/``. The LEF and the pin order
  are release 1.1's, and the ECO's sign-off holds the rebuilt ones equal to them.

What was run
~~~~~~~~~~~~

- Sign-off S15 on run 20, with ``--record``, in three parts side by side (*Runs 18 to 20: functional ECO 1 on
  release 1.1*, section "Sign-off"): the constraint audits (``constrained``, ``exceptions``), in 117 minutes; every
  other check, of which all passed that had ended when the record was taken, among them frozen (194 cells added,
  none moved or removed, 334 nets routed again), equiv against the resynthesized patched RTL, rtl, gatesim,
  coverage, mutants, slack, power, ir, drc and lvs; and a short run of the checks that give the main figures.
- The ECO's tests on the patched RTL, its synthesized netlist and its routed netlist, and on release 1.1's, where
  they fail; both planted faults of the ECO configuration and the four review faults on the patched copy, each by
  hand in a copy of the repository.
- Release 1.1's own checks on the ECO: the scan shift through all 32 chains, the four-state reset run, the
  fault-injection run on the copy's RTL and the routed netlist, the clock gating testbench on the copy's RTL, the
  timing of every mode with its gating checks and untimed endpoints, the macro path slack, the SLVT share, the
  comparator copies, the outline and the idle power run. The equivalence check of the ECO's netlist and the patched
  RTL proved them equal.
- CI (``.ci/run``) in a fresh clone of commit 62fa550, which holds every build input of run 20: it passed in 27
  minutes, with S15's audits running beside it, and rebuilt run 20's DEF byte for byte.
- The release run S16, ``make signoff`` in a fresh clone of commit 7cf4e54 with an empty environment, 127 minutes:
  release 1.1 rebuilt and held to run 16's hash (``6_final.def: OK``), run 20 rebuilt byte for byte, the ECO's views
  equal to the committed ones, and ``SIGNOFF PASS seu-eco1: 32 passed; not applicable: antenna, levels``, with the
  record check matching all 19 figures. The project's checks after it then stopped in the clock tree table, which
  took the first DEF hash in the report, the frozen start's, and so found the run to be of another layout. Commits
  cc8fd3f and the one after it make the table, the clock tree check and the timing mode table take the hash under
  the final DEF's own path. The remaining steps of ``make signoff`` (the layout checks, the idle power run, the
  gating faults and the ECO's tests on the routed netlist) were then run in the same clone on the mended commit,
  and passed; ``make checks-cases`` still fails every check on its bad input.

Release 1.2 is signed off by S16.

What was not run: the whole run of release 1.1's configuration (its database is rebuilt byte for byte and held to
layout run 16's hash, and the ECO's frozen check compares the layout with it); the clock gating testbench on the
ECO's netlist; an ATPG, as in release 1.1.

Known limits
~~~~~~~~~~~~

- Every limit of release 1.1 below still holds.
- Hold at the fast corner is +7.2 ps against release 1.1's +10.0 ps. The 34 new flops hang on the leaf nets of the
  register file's gate, which now clock up to 14 flops each instead of 10, so the register file is clocked a little
  later than the registers that feed it.
- Setup in modes func and bist is +25.5 ps against +27.5 ps: the read data path gains one OR in front of its
  register for 29 of its 32 bits.
- One new flop, ``u_regs.mchk_first_tag[7]``, hangs on a leaf of the register file's gate whose buffer stands
  55 um away, because the script gives each new flop the nearest leaf that has not reached its share of 14 flops,
  and the leaves near it had. It sets the block's worst register clock slew, 41.3 ps at TT against release 1.1's
  21.5 ps (bar 60 ps), and its worst port register arrival, 25.7 ps from the mean at SS against 17.2 ps (bar
  42.55 ps). A bound on the distance to the leaf would have kept it near; that was seen only in S15's clocks check,
  after the release run had started, and the script is unchanged.
- The clock gating testbench runs on the patched RTL only. It forces and watches registers by their RTL names, which
  the flat netlist keeps only as single-bit scan flops, and its lockstep copy opens the gates with ``scan_en``,
  which in a netlist shifts every chain.
- The locked testbench never reads or clears the new registers, so the lines of their clears and read cases are
  covered by the ECO's own tests only, which sign-off does not count.

Release 1.1
-----------

Release 1.1 is release 1.0 with idle clock gating, on the same frozen outline of 173.448 x 216.810 um and at the same
1.175 GHz: the block of layout run 16. The unit idles between string instructions and the chip holds eight copies,
so release 1.1 stops the clock of every group of registers that has nothing to do. Nothing changes at the ports
(*Interface of the SEU*).

What changed
~~~~~~~~~~~~

- RTL: 50 clock gates behind one wrapper, ``seu_clock_gate``, each the kit's integrated clock gate with its enable
  from registers and its test enable from ``scan_en``: control, two intakes, one a lane (32), scan, progress, store
  front, one a store entry (9), store head, registers and BIST. The setup cycle of an operation, the handshake
  outputs, the issue port's capture registers, the pass-through stations and a registered copy of ``core_rst_n``,
  which opens every gate during reset, stay on the free clock, and so do ``bist_done`` and ``bist_fail``. The review's
  findings DR-21 to DR-28 are fixed in the RTL (*Design review*, section "Clock gating review"). 11,686 of the 12,715
  ``core_clk`` flops sit behind a gate.
- Constraints: the shift mode leaves ``scan_en`` free instead of holding it at 1, so that every register behind a
  gate is timed there too; no constraint holds a gate's enable at 1.
- Flow: the gates are placed at the centre of the flops and macro clock pins that they clock, after global
  placement, and their test enables join the scan enable tree. The macro clock pins stay on their gates' nets for
  the tree builder. The tree builder holds the slew at every sink, the gates' clock pins included, to 30 ps, and the
  useful-skew buffers are chosen within the same bound, which removes the cause of release 1.0's worst clock slew
  (*Runs 12 to 17: the gated layout, and the clock slew*).
- Checks: the idle power run (``make idle-power``), the clock gating testbench and its planted faults (``make
  gating-tests``, ``make gating-faults``, and four ``[[fault]]`` entries of sign-off), a timing check of every mode
  with its gating checks and untimed endpoints (``make check-timing-modes``), gate rows in the clock tree check, and
  the floorplan check holding the die to the frozen outline.
- Views: Liberty at both corners and the three mode SDCs rebuilt from run 16; the LEF, the pin order and the BIST
  memory map are unchanged.

What was run
~~~~~~~~~~~~

- Release 1.0's idle power, measured with the new idle power run on a rebuild of commit 07ce339 before any RTL
  change: 26.12 mW for the cells and the clock network, every core flop clocked (*Idle power of release 1.0, the
  baseline for clock gating*).
- The locked testbench on the RTL (sign-off's bench, coverage and mutants) and on both netlists from three random
  starts and from all ones (gatesim); the clock gating testbench, its planted faults and 50 seeds of its random
  lockstep run; the fault-injection run on the RTL and the routed netlist; the scan shift through all 32 chains and
  the four-state reset run on the routed netlist; the equivalence check of the routed netlist against the RTL.
- Layout runs 12 to 17 (*Runs 12 to 17: the gated layout, and the clock slew*). Run 16 is the release layout; run
  17, a trial with less clock power, missed the macro path margin by a fraction of a picosecond.
- Sign-off S7, the whole run on run 15, which found ``bist_done`` able to stay high into a reset from a random
  power-up state, and two surviving mutants; S8, checks of run 16 in parts; S9, ``make signoff`` with ``--record``
  in a fresh clone, which rebuilt run 16 byte for byte and passed 24 checks before it ran out of memory; S12, the
  whole run on run 16, stopped in its constraint audits; and S13, the whole run on run 16 with ``--record``:
  ``SIGNOFF PASS seu: 30 passed`` in 145 minutes, whose record commit 0d3d1c7 holds; and S14, the release run
  in a fresh clone of 0d3d1c7, ``SIGNOFF PASS seu: 31 passed`` (*Sign-off of release 1.1*).
- The project's checks on run 16, the idle power run on S8's extraction, and the views rebuilt and read back.
- CI (``.ci/run``) in a fresh clone of commit 301e367, which holds every build input of the release: it passed in 25
  minutes. Later commits change the options of ``make signoff``, the record and documents.

Release 1.1 is signed off. The whole sign-off run S13 on run 16 ended in ``SIGNOFF PASS`` and wrote the record
(commit 0d3d1c7). The release run S14, ``make signoff`` with ``--release`` in a fresh clone of that commit with an
empty environment, rebuilt run 16 byte for byte, compared every figure with the record and ended in ``SIGNOFF PASS
seu: 31 passed``; the project's checks that ``make signoff`` runs after it passed too.

What was not run: an ATPG of the gated netlist (the scan capture with the functional enables acting is described,
not measured); a lockstep run of the gate-level netlist against the open copy (the lockstep runs on the RTL, and the
netlist's idle run checks the ports only); the whole sign-off on run 17, and an ECO that recovers its macro path
margin.

Known limits
~~~~~~~~~~~~

- Every limit of release 1.0 below still holds, except where a figure here replaces it.
- The clock network takes 11.28 mW of the workload's 88.43 mW, against release 1.0's 9.84 mW of 94.96 mW. The
  tree builder's slew limit of 30 ps at every sink, which bounds the gates' clock pins, also aims the leaves at 24 ps
  and more than doubled the tree's buffers. The total stays under release 1.0's, because the gates close groups in
  the workload too. Run 17, with a bound on the cluster span instead, took 7.80 mW of 84.84 mW, but missed the
  macro path margin by a fraction of a picosecond and is not the release layout.
- Each store entry has one gate, and each entry's 338 registers lie across the die beside the lanes that feed them,
  so the nine entry trees each span the die. Clones of those gates by region were not tried.
- Sign-off's clock slew counts register clock pins only. The gates' and the macros' clock pins are measured by the
  project's clock tree check (at SS on run 16, 42.6 ps at worst at a gate and 25.6 ps at a macro, against release
  1.0's macro clock pins at up to 107.9 ps).
- Sign-off's constraint audits take longer on the gated layout: 133 minutes for the three modes side by side in S13,
  against 75 minutes in S5, so a whole run takes about two and a half hours. Each mode traces its 2,281 ports
  that are not clock sources twice, before and after the path exceptions are taken out, and the first ports in the
  command's order trace slowest; S12's estimate of over three hours came from those.
- The equivalence check and sign-off's equiv compare the netlist with the RTL only with ``scan_en`` at 0. The gates'
  test enables are exercised by the scan shift run through every chain, which clocks every register through them.
- Five mutants survive the locked testbench (S8): the three of release 1.0, and the registered reset stuck at 0 and 33
  for 32 in an intake's second-beat test at open, which the clock gating testbench catches (``reset_idle``,
  ``intake_edge``). Sign-off counts only the locked testbench at a release, and its bars hold (27 of 30, 18 of 20).
- Release 1.0's limits on the SRAM views, the lane count, the fault-injection run, the clocks in reset and what was
  not analysed stand unchanged.

Release 1.0
-----------

Release 1.0 of the SEU is commit 07ce339, the block of layout run 10: 32 byte lanes at 1.175 GHz (851 ps) in ASAP7,
with 48 SRAM macros, on the frozen outline of 173.448 x 216.810 um. Everything in it is built from this repository
and the installed tools, so a clean checkout of that commit gives the same layout, views and figures.

Contents
~~~~~~~~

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
~~~~~~~~~~~~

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
~~~~~~~~~~~~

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
