# kilbirnie-seu

**Release 1.2: first-failure registers.** Release 1.2 is release 1.1 with functional ECO 1: two read-only registers,
`ERR_FIRST` and `MCHK_FIRST`, that keep the first failure and the first machine check since they were cleared, and
the revision in `ID` moved to 0x5E550002. It is made as an ECO on release 1.1's routed database, which make rebuilds
from the frozen RTL and scripts byte for byte: a patch in `eco/` applied to a copy of the RTL, and a layout script
that adds 194 cells and moves none (layout run 20). It is signed off by its release run S16, `make signoff` in a
fresh clone of commit 7cf4e54, which rebuilt release 1.1 and run 20 byte for byte and ended in `SIGNOFF PASS
seu-eco1: 32 passed` with the release bars; the project's checks after it passed once the clock tree table's
reading of the report was mended (commits cc8fd3f and after). Its figures come from sign-off S15, run in parts on
run 20 with `--record` (record commit 7243e0c), and from the project's checks on run 20. What changed, what was run and the known limits are in
`doc/release.rst`, and the ECO's runs in *Runs 18 to 20: functional ECO 1 on release 1.1*.

**Release 1.1** is commit 0d3d1c7, the block of layout run 16 with 50 clock gates, signed off by its release run S14
(`make signoff` in a fresh clone of that commit, `SIGNOFF PASS seu: 31 passed`). `make signoff-release-1.1` runs its
sign-off again on `signoff/seu.toml`. **Release 1.0** is commit 07ce339, the block of layout run 10, signed off by
its release run S6 (`SIGNOFF PASS seu: 30 passed`).

The SEU is the string and translate execution unit of our mainframe core. It runs compare until substring equal,
translate, translate and test, and search string on operands streamed from the load/store unit at 32 bytes a cycle,
with byte parity carried end to end, duplicated comparators, parity-predicted pointer updates and retry from a
checkpoint. It is one flat ASAP7 block at 1.175 GHz (851 ps) with 48 SRAM macros: 32 translate-table macros
(fakeram7_256x32) and 16 staging macros (fakeregfile_32x46), each under a March C- BIST collar. The chip holds eight
copies.

![Layout of the SEU](doc/images/seu_eco1_layout.png)

*The routed block of layout run 20 (standard cells grey, wires and grid left out): staging macros in two columns on
the west, the lane macros in four rows of eight, two rows above the spine and two below, and the pass-through station
strips along the north and south edges. The 194 cells of ECO 1 are marked in magenta, in the east strip beside the
register file. Drawn by `make eco1-picture` from the final DEF.*

## Targets and results

Figures of release 1.2 come from sign-off S15 on layout run 20, run in three parts with `--record`, and from the
project's own checks on run 20; those of release 1.1 from the whole sign-off run S13 on run 16 and its checks, as
recorded in `runs/`. `runs/signoff.csv` holds the 17 main figures of each, as the command wrote them. Slack on paths
through an SRAM is an estimate, because the macros have typical timing views only.

| Target | Specification | Release 1.2 (run 20) | Release 1.1 (run 16) | Run (release 1.2) |
|---|---|---|---|---|
| Start cells moved | 0 | 0 | | S15 (frozen) |
| Start cells removed | at most 20 | 0 | | S15 (frozen) |
| Cells added | at most 400 | 194 (34 flops) | | S15 (frozen) |
| Nets routed again | at most 1,000 | 334 | | S15 (frozen) |
| Start database | release 1.1's, rebuilt by make | DEF equal to run 16's (`0602aeb6...`) | | make, `eco/start.md5` |
| Idle power, cells and clock network | at most 25% of release 1.0's (6.53 mW) | 3.32 mW, 12.7% of release 1.0's (clock network 1.64 mW) | 3.32 mW (clock network 1.64 mW) | idle power run on S15's extraction |
| Core flops without a clock edge when idle | at least 90% | 11,720 of 12,749 (91.9%) | 11,686 of 12,715 (91.9%) | idle power run |
| Workload power | at most 94.96 mW | 88.51 mW, clock network 11.31 mW | 88.43 mW, clock network 11.28 mW | S15 |
| Core clock, func and bist | 851 ps (1.175 GHz), setup at SS 0.63 V 100 C with 5% OCV, 26 ps uncertainty | +25.5 ps | +27.5 ps | S15 |
| Scan shift | 100 MHz | +569.4 ps setup at SS | +569.6 ps setup at SS | S15 |
| Hold | SS and FF, 8 ps uncertainty | +7.2 ps (FF), +24.3 ps (SS) | +10.0 ps (FF), +24.9 ps (SS) | S15 |
| Port registers | within 5% of the period of the mean clock arrival | 25.7 ps at most from the mean (SS), at the new flop `u_regs.mchk_first_tag[7]`; 0 of 3,573 over | 17.2 ps at most from the mean (SS); own check -10.5 to +21.6 ps | S15 |
| Clock slew | at most 60 ps at TT | 41.3 ps at TT, at the same flop; 0 of 12,828 register clock pins over | 21.5 ps at TT | S15 |
| Macro paths | at least 43 ps of setup slack into and out of every macro | +50.1 ps into, +46.3 ps out of a macro | +50.1 ps into, +46.3 ps out of a macro | own check, flow extraction |
| Throughput | 32 bytes a cycle sustained | 32 | 32.0 | S15 (bench) |
| Result latency | at most 10 cycles from the deciding beat | 7 in the workload run | 7 in the workload run, 9 at most over all runs | S15 (bench) |
| March C- over 48 macros | at most 5,000 cycles | 2,567 | 2,567 | S15 (bench) |
| Scan chains | at most 600 flops each | 32 chains, longest 445 (chain 20), all 12,828 flops on a chain | 32 chains, longest 411, all 12,794 flops | own check |
| SLVT share | at most 35% of cells | 11.3% | 11.2% | own check |
| Static IR drop | at most 3% per rail, macros at 1.2 and 0.9 mW | 1.79% (VDD), 1.84% (VSS) | 1.79% (VDD), 1.84% (VSS) | S15 |
| Cells | planned 80,000 (estimate), locked ceiling 160,000 | 62,951 synthesized, 86,104 placed | 62,717 synthesized, 85,910 placed | S15 |
| Outline | 1.25 aspect, die at most 37,606 um2, frozen | unchanged, 37,605 um2 | 173.448 x 216.810 um (37,605 um2) | S15, own check |
| DRC, LVS, routing | no error beyond a stock block's | 0 router violations; DRC and LVS pass | 0 router violations; DRC and LVS pass | S15 |
| Coverage | 90% of lines and branches | 97.8% lines, 97.6% branches | 98.7% lines, 98.3% branches | S15 |
| Mutants | 85% of all, 70% in control (sign-off's bars) | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | S15 |
| Equivalence | the ECO's netlist equal to the resynthesized patched RTL | proved (sign-off's equiv and the project's check) | | S15, CI |
| Checked datapath | every injected fault detected | 5 of 5 on the RTL, 3 of 3 on the routed netlist | 5 of 5 on the RTL, 3 of 3 on the routed netlist | fault-injection run |

The planned size of 80,000 cells was an estimate. The unit is built at 32 byte lanes and synthesizes to about 63,000
cells, so the planned figure is taken as 63,000. The outline was frozen at RTL freeze: die 173.448 x 216.810 um
(37,605 um2), core 169.398 x 212.490 um (35,995 um2). Releases 1.1 and 1.2 keep it.

The SEU is one flat level with no hardened block inside, so flat timing across a hierarchy does not apply, and sign-off's
`levels` check has nothing to judge. The SRAM power in the IR analysis is the specification's estimate, because the
kit's views carry only placeholder power, which `flow/macro_views.py` takes out of sign-off's copies.

## Open items and estimates

- Release 1.2's own open items: the clock gating testbench runs on the patched RTL only, not on the ECO's netlist,
  because it forces and watches registers by their RTL names and its lockstep copy opens the gates with `scan_en`,
  which in a netlist shifts the chains (the ECO's tests, the scan shift, the four-state reset run and the
  fault-injection run do run on the netlist). The ECO's hold at the fast corner is 2.8 ps under release 1.1's, from
  the 34 new flops on the register file gate's leaves, and still positive. One new flop, `mchk_first_tag[7]`, was
  hung on a leaf 55 um away, because the nearer leaves had reached their share of 14 flops: it sets the block's
  worst register clock slew (41.3 ps at TT against 21.5 ps) and worst port register arrival (25.7 ps from the mean
  against 17.2 ps), both within their bars. A bound on the leaf's distance in `flow/eco1.tcl` would have kept it
  near; it was found after the release run had started and is not applied. The base configuration's whole run was
  not repeated for release 1.2: `make` rebuilds its database byte for byte, and the ECO's frozen check holds the
  layout to it.
- Sign-off's constraint audits trace every port of every mode twice, and took 133 minutes on the gated block in S13
  against 75 in release 1.0, so a whole run takes about two and a half hours, and `make signoff` about 140 minutes
  (S14).
- The clock network takes 11.28 mW of the workload's 88.43 mW, against release 1.0's 9.84 mW: the tree builder's
  slew limit at every sink, which keeps the gates' clock pins sharp, more than tripled the tree's buffers (record
  *Runs 12 to 17: the gated layout, and the clock slew*).
- Sign-off's clock slew judges register clock pins only; the gates' and the macros' clock pins are
  judged by the project's clock tree check.
- The lane count is not a parameter. The RTL, the testbench, the reference model and the floorplan and pin scripts
  are written for 32 lanes, and the 16-to-32 range that the statement of work accepts is not carried through them
  (*SEU specification*, section "Size").
- Slack on paths through an SRAM is an estimate, because the macros have typical timing views only.
- The SRAM power in the power and drop figures is the specification's estimate, because the macro views carry only
  placeholder power.
- Five mutants survive the locked testbench in release 1.1; two of them are caught by the clock gating testbench,
  which sign-off does not count at a release (see Verification).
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
- `doc/release.rst`: what releases 1.2, 1.1 and 1.0 hold, how each was signed off and its known limits
- `views/`: the hand-off views that integration reads: the LEF and pin order of every release, and release 1.1's
  Liberty and SDCs, written by `make views-commit`; `views/eco1/` holds release 1.2's Liberty and SDCs, written by
  `make eco1-views-commit`
- `eco/`: ECO 1's patches, its design file, the start database's hash and its make targets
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

Release 1.2 runs the locked testbench on the patched copy with one change, the expected `ID`, and adds a testbench
of the two new registers (`tests/eco1/`, `make eco1-tests`), written from *Interface of the SEU*, section
"First-failure registers". Its seven runs cover two failures of different checks in one operation, two operations
that each end on a machine check, a clear of each register while the unit is idle and every clock gate is closed,
a clear in the same cycle as a failure (a sweep of 14 offsets, which the RTL run proves to include the same cycle,
and which each netlist run must match step by step), a core reset and an AHB reset alone in mid-traffic with both
registers valid, and `ID`. They pass on the patched RTL, the ECO's synthesized netlist and its routed netlist, and
fail on release 1.1's. The ECO's sign-off plants two faults of its own, the copy without the register change and the
new registers on a gate that the register access does not open, and each fails the tests. The clock gating
testbench runs on the patched RTL only: it forces and watches registers by their RTL names, and its lockstep copy
opens the gates with `scan_en`, which in a netlist shifts the chains.

## Building

The project needs the machine's EDA image: OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
KLayout, Verilator, and the synthesis, layout, simulation and equivalence tools named in `tools/`. Sign-off is the
installed command `signoff`; only its verdict `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench through sign-off, flow at full size to GDS with the ECO, the views, sign-off of the layout in parts (timing, power and the committed views among them) and early sign-off of the placed design, the project's own checks and their bad cases, the fault-injection run, equivalence of the routed netlist and the RTL; then ECO 1 on that layout, the function part of its sign-off, its timing modes, the equivalence of its netlist with the patched RTL and its tests on the patched RTL and the routed netlist |
| `make synth`, `make floorplan` ... `make finish` | Synthesis and the layout stages; a stage is redone when the content of its inputs changes |
| `make eco` | Scripted timing repair on the routed database |
| `make views` | Hand-off views in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF, one SDC per mode and the pin order; each SDC is read back on the netlist, and a warning fails |
| `make views-commit` | The small views (LEF, Liberty, SDCs, pin order) copied into `views/`, which sign-off holds equal to the rebuilt ones |
| `make fault-inject`, `make fault-inject-case` | The fault-injection run on the RTL and the routed netlist, and the same run failing on a lane whose equality cross-check is cut |
| `make signoff` | Release 1.2's sign-off: a clean rebuild of release 1.1 to GDS, held to layout run 16's hash, ECO 1 on it, the ECO's views, the whole sign-off run of `signoff/seu_eco1.toml` as a release, then the project's own checks, the fault-injection run, the clock gating tests and faults, the idle power run and the ECO's tests on its layout; `SIGNOFF_FLAGS=--record` runs it to write the record instead of a release |
| `make signoff-release-1.1` | Release 1.1's sign-off as its release run made it, on `signoff/seu.toml` |
| `make eco1-src`, `make eco1-synth` | The patched copy of the RTL and testbench in `build/eco1/src`, and its synthesis |
| `make eco1-layout` | ECO 1 on release 1.1's routed database, to `build/flow/results/asap7/seu/eco1` |
| `make eco1-views`, `make eco1-views-commit` | The ECO's hand-off views in `build/eco1/views`, and its Liberty views and SDCs copied into `views/eco1/` |
| `make eco1-tests` | The tests of `ERR_FIRST` and `MCHK_FIRST` on the patched RTL, or with `ECO1_TEST_NETLIST=` on a netlist |
| `make eco1-checks`, `make eco1-checks-layout`, `make eco1-idle-power`, `make eco1-equivalence` | Release 1.1's own checks, the idle power run and the equivalence check, on the ECO's copy and layout |
| `make checks`, `make checks-cases` | The project's own checks on the layout, and each on the bad input that it must fail |
| `make gating-tests`, `make gating-faults` | The clock gating testbench on the RTL, and each planted gating fault or answered mutant against the tests that must catch it |
| `make idle-power`, `make idle-power-cases` | The final netlist through 2,000 idle cycles, its power at TT with sign-off's extraction split by gating group and the flops that saw a clock edge, and the run failing on its bad inputs |

`build/` is a scratch folder; make it a link to a cache folder if you like.
