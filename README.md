# kilbirnie-seu

**Release 1.3: ECO 1 in the RTL, and the clock network's power recovered.** Release 1.3 holds release 1.2's
function, the first-failure registers `ERR_FIRST` and `MCHK_FIRST` and `ID` 0x5E550002, built from the RTL instead
of an ECO, and lays the block out again on the frozen outline with a clock tree built for power: leaf clusters of
at most 40 um in place of a slew limit at every sink. The tree holds 1,265 buffers where release 1.2's held 2,149,
and the clock network takes 7.59 mW of the workload's 84.75 mW where it took 11.31 mW of 88.51 mW. Its figures
come from layout run 28, which `make` rebuilds byte for byte from commit 10c79d0, from sign-off S17 on that layout
(with `--record`) and from the project's checks. What changed, what was run and the known limits are in
`doc/release.rst`, and the layout runs in *Runs 21 to 28: release 1.3, the clock tree built for power*.

**Signed off by S19.** The release run S18, `make signoff` in a fresh clone of commit 10c79d0 with an empty
environment, rebuilt run 28 byte for byte and passed every check that ended, but the kernel killed its sign-off for
want of memory after 53 minutes, with S17 and CI beside it. Its sign-off then ran again with the release bars in the
same clone, on that rebuilt layout, as S19 (`signoff run signoff/seu.toml --release`), and ended in `SIGNOFF PASS
seu: 30 passed; not applicable: lock, frozen, antenna, levels`, with the record check at 19 of 19, in 101 minutes.
The clone has no locked files beside it, so lock was not applicable there; S17 in the working checkout passed it.
The steps that `make signoff` runs after sign-off were not run in that clone; CI ran them on the same commit and
they passed.

| Release | Commit | What it holds | Signed off by |
|---|---|---|---|
| 1.3 | 10c79d0 | ECO 1 in the RTL, the block laid out again with a clock tree built for power (layout run 28) | S19, the release sign-off in S18's fresh clone of 10c79d0 (S18's `make signoff` was killed for want of memory) |
| 1.2 | 2db85bb | release 1.1 with functional ECO 1, the first-failure registers, made on run 16's routed database (run 20) | S16, `make signoff` in a fresh clone of 7cf4e54 |
| 1.1 | 0d3d1c7 | idle clock gating, 50 gates (layout run 16) | S14, `make signoff` in a fresh clone of that commit |
| 1.0 | 07ce339 | the first release (layout run 10) | S6 |

A release is rebuilt and signed off again by a checkout of its commit and its own `make signoff`.

The SEU is the string and translate execution unit of our mainframe core. It runs compare until substring equal,
translate, translate and test, and search string on operands streamed from the load/store unit at 32 bytes a cycle,
with byte parity carried end to end, duplicated comparators, parity-predicted pointer updates and retry from a
checkpoint. It is one flat ASAP7 block at 1.175 GHz (851 ps) with 48 SRAM macros: 32 translate-table macros
(fakeram7_256x32) and 16 staging macros (fakeregfile_32x46), each under a March C- BIST collar. The chip holds eight
copies.

![Layout of the SEU](doc/images/seu_layout.png)

*The routed block of layout run 28 (standard cells grey, wires and grid left out): staging macros in two columns on
the west, the lane macros in four rows of eight, two rows above the spine and two below, and the pass-through station
strips along the north and south edges. Drawn by `make picture` from the final DEF.*

![Clock tree of the SEU](doc/images/seu_clock_tree.png)

*The clock tree of run 28: each of the 1,268 buffers coloured by the clock gate above it, the gates framed, the
macros grey. The 32 lane gates sit in the spine with their short trees, and the intake, store, BIST and progress
groups spread over the die. Drawn by `make clock-picture` from the final DEF.*

## Targets and results

Figures of release 1.3 come from sign-off S17 on layout run 28, whose first part wrote the main figures with
`--record` and whose whole run with `--record` followed, and from the project's own checks on run 28; those of
release 1.2 from sign-off S15 on run 20 and its checks, as recorded in `runs/`. `runs/signoff.csv` holds the 17
main figures, as the command wrote them. Slack on paths through an SRAM is an estimate, because the macros have
typical timing views only.

The targets of release 1.3 (*SEU specification*, section "Clocks, power and budgets"):

| Figure | Target | Release 1.3 (run 28) | Release 1.2 (run 20) | Release 1.0 (run 10) | Run (release 1.3) |
|---|---|---|---|---|---|
| Clock network power, workload, TT | at most 8.5 mW | 7.59 mW | 11.31 mW | 9.84 mW | S17 (power) |
| Workload power | at most 86.0 mW (goal) | 84.75 mW | 88.51 mW | 94.96 mW | S17 (power, goals) |
| Idle power, cells and clock network | at most 3.32 mW, at least 90% of core flops without an idle edge | 2.74 mW (clock network 1.07 mW), 11,720 of 12,749 flops (91.9%) without an edge | 3.32 mW, 91.9% | 26.12 mW | idle power run, CI on 10c79d0 |
| Macro paths | at least 43 ps, and no lower than +50.1 ps into and +46.3 ps out of a macro | +63.8 ps into, +54.7 ps out of a macro | +50.1, +46.3 | +56.8, +55.4 | own check, flow extraction |
| Clock slew | at most 60 ps at TT at every register, gate and macro clock pin; SS reported | TT: registers 30.5 ps, gates 34.5 ps, macros 24.4 ps; SS: 44.5, 45.8, 34.9 ps | 41.3 ps (one far ECO flop) | 55.6 ps | own clock tree check, sign-off's extraction (CI on 10c79d0) |

Every other target of release 1.2 is held with the same limits:

| Target | Specification | Release 1.3 (run 28) | Release 1.2 (run 20) | Run (release 1.3) |
|---|---|---|---|---|
| Core clock, func and bist | 851 ps (1.175 GHz), setup at SS 0.63 V 100 C with 5% OCV, 26 ps uncertainty | +39.3 ps | +25.5 ps | S17 |
| Scan shift | 100 MHz | +555.3 ps setup at SS | +569.4 ps | S17 |
| Hold | SS and FF, 8 ps uncertainty, every mode | +4.7 ps (FF), +13.8 ps (TT), +24.6 ps (SS) | +7.2 ps (FF), +24.3 ps (SS) | S17 |
| Port registers | within 5% of the period of the mean clock arrival | 15.0 ps at most from the mean in func and bist at SS (13.7 at TT, 13.8 at FF), 0 of 3,574 over | 25.7 ps at most from the mean (SS) | S17 (clocks), own check |
| Throughput | 32 bytes a cycle sustained | 32 | 32 | S17 (bench) |
| Result latency | at most 10 cycles from the deciding beat | 7 in the workload run | 7 | S17 (bench) |
| March C- over 48 macros | at most 5,000 cycles | 2,567 | 2,567 | S17 (bench) |
| Scan chains | at most 600 flops each | 32 chains, longest 412 (chains 0 to 29), all 12,828 flops on a chain | longest 445 | own check |
| SLVT share | at most 35% of cells | 10.5% | 11.3% | own check |
| Static IR drop | at most 3% per rail, macros at 1.2 and 0.9 mW | 1.79% (12.6 mV), worst rail | 1.79% (VDD), 1.84% (VSS) | S17 |
| Cells | planned 80,000 (estimate), locked ceiling 160,000 | 62,951 synthesized, 85,544 placed | 62,951 synthesized, 86,104 placed | S17 |
| Outline | 1.25 aspect, die at most 37,606 um2, frozen, start utilization as frozen | unchanged, 37,605 um2 | unchanged | S17, own check |
| DRC, LVS, routing | no error beyond a stock block's | 0 router violations; DRC and LVS pass | 0 router violations; DRC and LVS pass | S17 |
| Coverage | 90% of lines and branches | 97.8% lines, 97.6% branches | 97.8% lines, 97.6% branches | CI's function part on 10c79d0; S17 passed |
| Mutants | 85% of all, 70% in control (sign-off's bars) | 90% of all and 90% in control; the same five survivors as in release 1.2 | 27 of 30, 18 of 20 | CI's function part on 10c79d0; S17 passed |
| Equivalence | the final netlist equal to the RTL | proved by `make equivalence`; sign-off's equiv passed, and its rtl check rests 35 of 42,569 compare points on random cycles | proved | S17, `make equivalence` |
| Checked datapath | every injected fault detected | 5 of 5 on the RTL, 3 of 3 on the routed netlist | 5 of 5 on the RTL, 3 of 3 on the routed netlist | fault-injection run |
| Four-state reset and scan shift | every control output known after reset, every chain shifts | every chain shifts (3,588 bits compared); 11 control outputs known in all 2,086 samples | passed | own checks |

The planned size of 80,000 cells was an estimate. The unit is built at 32 byte lanes and synthesizes to about 63,000
cells, so the planned figure is taken as 63,000. The outline was frozen at RTL freeze: die 173.448 x 216.810 um
(37,605 um2), core 169.398 x 212.490 um (35,995 um2). Releases 1.1 to 1.3 keep it.

The SEU is one flat level with no hardened block inside, so flat timing across a hierarchy does not apply, and sign-off's
`levels` check has nothing to judge. The SRAM power in the IR analysis is the specification's estimate, because the
kit's views carry only placeholder power, which `flow/macro_views.py` takes out of sign-off's copies.

## Open items and estimates

- Hold at the fast corner is +4.7 ps against release 1.2's +7.2 ps. Its worst paths run from the L2 return inputs
  into the first pass-through station, whose clock arrives about 25 ps after the mean that the input budgets count
  from. The ECO holds paths from inputs to 11 ps in its own view because sign-off read them up to 7.3 ps shorter
  (*Runs 21 to 28*, section "Hold at the input ports"), which is a margin set from one run's gap and not a cure of
  the gap.
- The clock gating checks on the netlist (`make gating-gates-tests`) tell the 32 lane gates, the control gate and
  the scan gate apart only by name, because they share one enable. They leave `scan_out` and the 48 macro clock pins
  unchecked, and they run one seed of a shortened copy of the gating bench's traffic.
- Sign-off's constraint audits trace every port of every mode twice, so a whole run takes about two and a half
  hours. Run beside another whole sign-off and CI, the release run S18 was killed by the kernel for want of
  memory after 53 minutes: a whole run needs the machine to itself or one other run.
- Sign-off's clock slew judges register clock pins only. The gates' and the macros' clock pins are judged by the
  project's clock tree check at TT.
- The lane count is not a parameter. The RTL, the testbench, the reference model and the floorplan and pin scripts
  are written for 32 lanes, and the 16-to-32 range that the statement of work accepts is not carried through them
  (*SEU specification*, section "Size").
- Slack on paths through an SRAM is an estimate, because the macros have typical timing views only.
- The SRAM power in the power and drop figures is the specification's estimate, because the macro views carry only
  placeholder power.
- Five mutants survive the locked testbench in releases 1.1 to 1.3 (S17 listed the same five); two of them are
  caught by the clock gating testbench, which sign-off does not count at a release (see Verification).
- The fault-injection run forces its adder and carry network faults on the RTL only, because those nets have
  generated names in the routed netlist, and faults inside the synthesized adders are not simulated at all.
- Both clocks must run while either reset is asserted (*Integration notes*, section "Clocks and resets").
- Signal integrity, electromigration, dynamic drop, metal density and device-level LVS were not analysed
  (*Integration notes*, section "Not analysed").

## Documents

- `doc/spec.rst`: the specification, with units, pipeline, checking, floorplan, clocking and budgets
- `doc/interface.rst`: ports, transfers, operation results, errors and registers, as the testbench checks them
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: what the block assumes of the core around it
- `doc/bist_map.rst`: the BIST memory map for the test team
- `doc/release.rst`: what releases 1.3, 1.2, 1.1 and 1.0 hold, how each was signed off and its known limits
- `views/`: the hand-off views that integration reads, written by `make views-commit` from the final layout: the
  LEF and pin order (the same in every release), and release 1.3's Liberty and SDCs
- `runs/`: the run table and records of the runs that decided something
- `tools/README.rst`: which tool runs each step, with versions

## Verification

The testbench (`tb/`) is written from the interface document and checks every result against the reference model
in `model/`. Its twelve runs take about 5 s in Verilator. It is locked since release 1.0. In release 1.1 five mutants
survive it (sign-off S8 and S13). Three no test at the pins can catch, as in release 1.0: the fail-count saturation of a
staging collar (a run gives at most 160 failing reads, below the 255 where it acts), a reload of the intake's offset
between operations, when nothing reads it, and a commit term that another term already covers. Two are new: the
registered reset stuck at 0, which leaves a group that is idle at a reset unreset, and 33 in place of 32 where an
intake decides at open whether a replay needs a second beat. The clock gating testbench catches both (`reset_idle`
and `intake_edge`, below). The fault-injection run (`tb/fault/`, `make fault-inject`) forces a stuck-at value on an adder
carry, a carry of the second carry network, two comparator copy outputs and an operand data bit, and expects a replay
for a one-cycle fault and a machine check after seven retries for a held one. It found the carry that picked a
deciding update's upper bits unchecked, which run 10 fixed. The project's own checks (`scripts/`) cover the scan
shift through every chain, a four-state reset run, chain lengths, both comparator copies and carry networks in the
netlist, SLVT share, macro path slack, the clock trees and the floorplan targets, and `make views` reads each written
SDC back. `make checks-cases` and `make fault-inject-case` show each failing on a bad input in `tests/cases/`.

Release 1.1 adds the clock gating testbench (`tb/gating/`, `make gating-tests`). It runs SRST then TR, TRT then TR
and one aligned-byte parity error on a TR beat (DR-21), a TR first after reset and after 100 idle cycles (DR-22),
`iss_valid` held across a reset and requests back to back (DR-23), a reset while idle after a logged failure and a
BIST run, operand 2 ending one byte into its second beat with a replay, and random traffic with resets, idle gaps and
BIST runs. Every test runs in lockstep with a second copy of the unit whose gates are held open, comparing every
output pin at every edge, and checks results against the reference model. `make gating-faults` plants the faults of
DR-21, DR-22, DR-23 and DR-26 and two mutants that survived sign-off's mutant run on the locked testbench, and each is
caught; sign-off plants the four review faults itself (`[[fault]]` in `signoff/seu.toml`). The idle power run (`make
idle-power`) and the timing check of every mode with its clock gating checks (`make check-timing-modes`) are the
project's own, beside sign-off's.

The first-failure registers of release 1.2 have a testbench of their own (`tests/eco1/`, `make first-failure-tests`),
written from *Interface of the SEU*, section "First-failure registers". Its seven runs cover two failures of
different checks in one operation, two operations that each end on a machine check, a clear of each register while
the unit is idle and every clock gate is closed, a clear in the same cycle as a failure (a sweep of 14 offsets, which
the RTL run proves to include the same cycle, and which the netlist run must match step by step), a core reset and
an AHB reset alone in mid-traffic with both registers valid, and `ID`. CI and `make signoff` run it on the RTL and on
the routed netlist. Sign-off plants two faults in the RTL, the register file without the new registers and the new
registers on a gate that the register access does not open, and each fails the tests.

Release 1.3 runs the clock gating checks on the routed netlist too (`tests/gating_gates/`, `make gating-gates-tests`).
The netlist runs beside the RTL with `scan_en` low on the gating bench's traffic and idle stretches, 9,822 cycles:
TR after SRST and TRT, idle stretches of 1 to 200 cycles, back-to-back batches across a reset, a reset while idle
with register reads, random traffic with AHB accesses and both resets, the intake parity cases and a BIST run. It
compares every output each cycle, traces each flop's clock pin in the netlist to its gate, and checks that the flop
sees an edge in exactly the cycles where the RTL's enable of its group is on. `make gating-gates-fault` hangs a
control flop on a leaf of store entry 4's gate in a copy of the netlist, and the check fails on it.

## Building

The project needs the machine's EDA image: OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
KLayout, Verilator, and the synthesis, layout, simulation and equivalence tools named in `tools/`. Sign-off is the
installed command `signoff`; only its verdict `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench through sign-off, flow at full size to GDS with the ECO, the views, sign-off of the layout in parts (timing, power and the committed views among them) and early sign-off of the placed design, the project's own checks and their bad cases, the fault-injection run, the clock gating tests on the RTL and the routed netlist, the first-failure tests on the RTL and the routed netlist, the idle power run, and equivalence of the routed netlist and the RTL; 24 minutes in a fresh clone of 10c79d0 |
| `make synth`, `make floorplan` ... `make finish` | Synthesis and the layout stages; a stage is redone when the content of its inputs changes |
| `make flow-tree-report` | The clock tree after the tree stage (`TREE_STAGE=final` for the routed layout) at TT and SS: tree cells, worst clock slew by pin kind, each gate's pin, skew, buffers and spread, and the clock power by the layout tool's default activity |
| `make eco` | Scripted timing repair on the routed database |
| `make views` | Hand-off views in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF, one SDC per mode and the pin order; each SDC is read back on the netlist, and a warning fails |
| `make views-commit` | The small views (LEF, Liberty, SDCs, pin order) copied into `views/`, which sign-off holds equal to the rebuilt ones |
| `make signoff` | A clean rebuild to GDS, the views, the whole sign-off run as a release, then the project's own checks, the fault-injection run, the clock gating tests and faults on the RTL and the netlist, the idle power run and the first-failure tests on the RTL and the routed netlist; `SIGNOFF_FLAGS=--record` writes the record instead of a release |
| `make checks`, `make checks-cases` | The project's own checks on the layout, and each on the bad input that it must fail |
| `make fault-inject`, `make fault-inject-case` | The fault-injection run on the RTL and the routed netlist, and the same run failing on a lane whose equality cross-check is cut |
| `make gating-tests`, `make gating-faults` | The clock gating testbench on the RTL, and each planted gating fault or answered mutant against the tests that must catch it |
| `make gating-gates-tests`, `make gating-gates-fault` | The clock gating checks on the routed netlist beside the RTL, and the same checks failing on a netlist with a flop moved to another gate's leaf |
| `make first-failure-tests` | The tests of `ERR_FIRST` and `MCHK_FIRST` on the RTL, or with `FIRST_FAILURE_NETLIST=` on a netlist |
| `make idle-power`, `make idle-power-cases` | The final netlist through 2,000 idle cycles, its power at TT with sign-off's extraction split by gating group and the flops that saw a clock edge, and the run failing on its bad inputs |
| `make picture`, `make clock-picture` | The layout picture and the clock tree picture in `doc/images/`, from the final DEF |

`build/` is a scratch folder; make it a link to a cache folder if you like.
