# kilbirnie-seu

The SEU is the string and translate execution unit of our mainframe core. It runs compare until substring equal,
translate, translate and test, and search string on operands streamed from the load/store unit one memory line a
cycle, with byte parity carried end to end, duplicated comparators, parity-predicted pointer updates and retry from a
checkpoint. The number of byte lanes, `LANES`, is a parameter of the RTL and takes 16 or 32, and the same sources build
two blocks, each one flat ASAP7 block at 1.175 GHz (851 ps) with its SRAM macros under March C- BIST collars:

| Block | Lanes | Bytes a cycle | Macros | Outline (die) | Sign-off configuration |
|---|---|---|---|---|---|
| `seu` | 32 | 32 | 48: 32 translate tables (fakeram7_256x32), 16 staging macros (fakeregfile_32x46) | 173.448 x 216.810 um | `signoff/seu.toml` |
| `seu16` | 16 | 16 | 24: 16 translate tables, 8 staging macros | 130.464 x 163.080 um | `signoff/seu16.toml` |

`seu` is the block of the statement of work, and the chip holds eight copies. `seu16` is a top that holds one `seu`
with `LANES` = 16, a derivative for a core whose load/store port moves 16 bytes a cycle, laid out on its own outline
and signed off at the same targets (*SEU specification*, section "Size").

**Release 1.5: six function mends, both blocks laid out again.** A TR or TRT with a table load and L1 = 0 now loads
the table, a CUSE result no longer waits for a beat that it does not need, any number of stopped streams is drained,
a CUSE with one operand aligned moves a beat a cycle, an `ERR_INJ` write during an operation acts from the next one,
and the parity of `iss_char` is checked. Each has a testbench run that fails on release 1.4's RTL. `seu` is laid out
again as run 34 and `seu16` as run 35, on their frozen outlines, so `seu` no longer builds release 1.3's netlist.
What changed, what was run and the known limits are in `doc/release.rst`, and the layout runs in `runs/`.

**Signed off by S22.** The release run S22, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit dd94f00
with an empty environment and nothing else running on the machine, rebuilt both blocks from the RTL side by side
(run 34's DEF `a6bea42a...` and run 35's DEF `7abefd36...`, each byte for byte), built their views, and ended in
`SIGNOFF PASS seu: 30 passed; not applicable: frozen, antenna, levels, record` and `SIGNOFF PASS seu16: 30 passed;
not applicable: frozen, antenna, levels, record`, with lock passed for each, and every project check, bench and
fault after sign-off passed for both blocks, in 124 minutes. The main figures moved, so the run wrote the record
(`runs/signoff.csv`) instead of comparing with it. The commits after dd94f00 change documents and records only.

| Release | Commit | What it holds | Signed off by |
|---|---|---|---|
| 1.5 | dd94f00 | six function mends; `seu` laid out again (run 34), `seu16` (run 35) | S22, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of dd94f00, both blocks |
| 1.4 | a2d3dec | the lane count as a parameter; `seu` unchanged (run 28, rebuilt as run 33), `seu16` (run 32) | S21, `make signoff` in a fresh clone of a2d3dec, both blocks |
| 1.3 | 10c79d0 | ECO 1 in the RTL, the block laid out again with a clock tree built for power (layout run 28) | S19, the release sign-off in S18's fresh clone of 10c79d0 (S18's `make signoff` was killed for want of memory) |
| 1.2 | 2db85bb | release 1.1 with functional ECO 1, the first-failure registers, made on run 16's routed database (run 20) | S16, `make signoff` in a fresh clone of 7cf4e54 |
| 1.1 | 0d3d1c7 | idle clock gating, 50 gates (layout run 16) | S14, `make signoff` in a fresh clone of that commit |
| 1.0 | 07ce339 | the first release (layout run 10) | S6 |

A release is rebuilt and signed off again by a checkout of its commit and its own `make signoff`.

![Layout of seu](doc/images/seu_layout.png)

*`seu`, the routed block of layout run 34 (standard cells grey, wires and grid left out): staging macros in two
columns on the west, the lane macros in four rows of eight, two rows above the spine and two below, and the
pass-through station strips along the north and south edges. Drawn by `make picture` from the final DEF.*

![Clock tree of seu](doc/images/seu_clock_tree.png)

*The clock tree of run 34: each of the 1,187 buffers and inverters coloured by the clock gate above it, the gates framed, the
macros grey. The 32 lane gates sit in the spine with their short trees, and the intake, store, BIST and progress
groups spread over the die. Drawn by `make clock-picture` from the final DEF.*

![Layout of seu16](doc/images/seu16_layout.png)

*`seu16`, the routed block of layout run 35, drawn the same way: the staging macros in two columns on the west, the
lane macros in two rows of eight around a spine that holds the control, register file, progress unit and BIST
controllers, and the station strips along the north and south edges (`make picture BLOCK=seu16`).*

![Clock tree of seu16](doc/images/seu16_clock_tree.png)

*The clock tree of run 35: 607 buffers and inverters below 34 gates. The intake gates and the 16 lane gates hang on one branch
below the root, so the staging macros' read clocks and the registers that capture their data share the tree down
to it (`make clock-picture BLOCK=seu16`).*

## Targets and results

The figures come from sign-off S22 on layout runs 34 (`seu`) and 35 (`seu16`), and from the project's own checks on
those runs in CI on commit e0efaf5, which builds the same DEFs, with the extraction of sign-off's layout part there.
`runs/signoff.csv` holds each block's main figures, as the command wrote them. Slack on paths through an SRAM is an estimate, because
the macros have typical timing views only.

Both blocks are held to every target of the statement of work (*SEU specification*, sections "Size" and "Clocks,
power and budgets"):

| Target | Specification | `seu` (run 34) | `seu16` (run 35) | Run |
|---|---|---|---|---|
| Core clock, func and bist | 851 ps (1.175 GHz), setup at SS 0.63 V 100 C with 5% OCV, 26 ps uncertainty | +26.3 ps (+19.6 ps by the flow's extraction) | +13.1 ps (+7.7 ps by the flow's extraction) | S22 |
| Fabric clock | 2.5 ns, 75 ps uncertainty | met | met | S22 |
| Scan shift | 100 MHz | +486.8 ps setup at SS | +531.1 ps setup at SS | S22 |
| Hold | SS and FF, 8 ps uncertainty, every mode | +8.6 ps (FF), +16.2 ps (TT), +27.2 ps (SS) | +8.6 ps (FF), +15.8 ps (TT), +19.8 ps (SS) | S22 |
| Port budgets | west 340 ps, east 380 ps, pass-through 425 ps, AHB 1.1 ns | met | met | S22 |
| Port registers | within 5% of the period (42.55 ps) of the mean clock arrival | within 15.7 ps at SS | within 13.3 ps at SS | S22 |
| Macro paths | at least 43 ps into and out of every macro with its collar | +63.8 ps in, +52.7 ps out | +54.0 ps in, +53.8 ps out | own check, flow extraction |
| BIST | at the core clock; March C- over every macro within 5,000 cycles | 2,567 cycles, 48 macros | 2,567 cycles, 24 macros | S22 (bench) |
| Throughput | `LANES` bytes a cycle sustained | 32 | 16 | S22 (bench) |
| Result latency | at most 10 cycles from the deciding beat | 7 in the workload run | 7 in the workload run | S22 (bench) |
| Scan chains | every flop on a chain of at most 600 | 32 chains, longest 412, 12,832 flops | 32 chains, longest 262, 8,181 flops | own check |
| SLVT share | at most 35% of cells | 8.1% | 3.7% | own check |
| Static IR drop | at most 3% per rail, macros at 1.2 and 0.9 mW | 1.78% (12.5 mV, VSS), worst rail | 1.99% (13.9 mV, VDD), worst rail | S22 |
| Clock slew | at most 60 ps at TT at every register, gate and macro clock pin | 31.7 / 50.1 / 23.9 ps | 32.7 / 32.9 / 24.3 ps | own clock tree check, sign-off's extraction |
| Routing | signals on M1 to M7 | M2 to M7, 0 router violations | M2 to M7, 0 router violations | S22 |
| DRC, LVS | no error beyond a stock block's | pass | pass | S22 |
| Outline | 1.25 aspect, core from 63% starting utilization, frozen; die area a goal of sign-off | 173.448 x 216.810 um, frozen since release 1.0; 37,605 um2 against at most 37,606 | 130.464 x 163.080 um, frozen at run 32; 21,276 um2 against at most 21,277 | own floorplan check; S22 (goals) |
| Cells | locked ceiling 160,000 (`seu`), 76,000 (`seu16`) | 63,160 synthesized, 83,542 after routing | 39,679 synthesized, 50,044 after routing | S22; own SLVT check |
| Coverage | 90% of lines and branches | 98.2% lines, 98.2% branches | 98.2% lines, 98.2% branches | S22 |
| Mutants | 26 of 30 drawn, 14 of 20 in control | 29 of 30, 18 of 20 | 28 of 30, 19 of 20 | S22 |
| Equivalence | the final netlist equal to the RTL | proved (`make equivalence`, CI) | proved (`make equivalence BLOCK=seu16`, CI) | CI; S22 |
| Four-state reset and scan shift | every control output known after reset, every chain shifts | pass | pass | own checks |

`seu`'s targets on power and the clock tree from release 1.3 still hold:

| Figure | Target | `seu` (run 34) | `seu16` (run 35, recorded) | Run |
|---|---|---|---|---|
| Workload power, TT | at most 86.0 mW (goal, `seu` only) | 84.94 mW | 46.66 mW | S22 |
| Clock network power, workload, TT | at most 8.5 mW (`seu` only) | 8.00 mW | 4.74 mW | S22 |
| Idle power, cells and clock network | at most 3.32 mW, at least 90% of core flops without an idle edge (`seu` only) | 2.76 mW, 11,723 of 12,753 (91.9%) | 2.50 mW (clock network 0.97 mW), 7,072 of 8,102 core flops (87.3%) without an edge | idle power run, CI |
| Macro paths against release 1.2 | no lower than +50.1 ps in and +46.3 ps out (`seu` only) | +63.8, +52.7 | | own check |

The coverage and mutant figures are those of the head's testbench, which keeps every test of release 1.3's and adds
the lane sweeps and the six runs of release 1.5's mends (release 1.3's testbench gave 97.8% and 97.6%).

Each block is one flat level with no hardened block inside, so flat timing across a hierarchy does not apply, and
sign-off's `levels` check has nothing to judge. The SRAM power in the IR analysis is the specification's estimate,
because the kit's views carry only placeholder power, which `flow/macro_views.py` takes out of sign-off's copies.

## Open items and estimates

- Hold at the fast corner is +8.6 ps at both sizes (S22), on scan paths between neighbouring registers of a
  pass-through station (`seu`) and of the progress unit (`seu16`). The ECO holds paths from inputs to 11 ps in its
  own view because sign-off read them up to 7.3 ps shorter in release 1.3 (*Runs 21 to 28*, section "Hold at the
  input ports"), which is a margin set from one run's gap and not a cure of the gap.
- The clock gating checks on the netlist (`make gating-gates-tests`) tell the 32 lane gates, the control gate and
  the scan gate apart only by name, because they share one enable. They leave `scan_out` and the 48 macro clock pins
  unchecked, and they run one seed of a shortened copy of the gating bench's traffic.
- Sign-off's constraint audits trace every port of every mode twice, so a whole run takes about two and a half
  hours. Run beside another whole sign-off and CI, the release run S18 was killed by the kernel for want of
  memory after 53 minutes: a whole run needs the machine to itself or one other run.
- Sign-off's clock slew judges register clock pins only. The gates' and the macros' clock pins are judged by the
  project's clock tree check at TT.
- The lane count takes 16 and 32 only, the two powers of two in the accepted range. Any other count would need a
  modulo aligner (*SEU specification*, section "Size"), and elaboration refuses it (`make lanes-cases`).
- `seu16`'s setup margin is thin: +13.1 ps at SS by sign-off (S22), on a path from `core_rst_n` within its input
  budget, and +7.7 ps by the flow's extraction. `seu`'s fell from +39.3 to +26.3 ps with the mends, on an operand 1
  input path.
- Lane 24's clock gate in `seu` has the worst gate clock pin slew, 50.1 ps at TT (59.5 ps at SS), against the 60 ps
  limit at TT (own clock tree check on run 34).
- The bound on a machine check during a table load in *Interface of the SEU* (8 `LANES` + 46 cycles) is the worst
  of a sweep of every entry at six table offsets with a stream that never stalls, not a proof, and no testbench
  run checks it.
- The `drain` run accepts a block that holds `iss_ready` at three waiting stops and does not require four to be
  open at once, and the `masked` run rebuilds the faulty case's beat edges, so a block with other ready timing
  might not meet the masked beat there (it must still meet the 10-cycle bound).
- `seu16`'s channels hold only 8.8% of their lanes' named cells (run 30, not measured again). The plan expected the channels to hold the
  lanes' logic; at either size the aligned-byte registers sit by the rotators and the comparator copies in the
  spine, which is where their data go, and fencing them into the channels was not tried.
- Three of `seu16`'s eight staging macros have their worst read path into their own collar's fail counters, whose
  BIST gate shares only the root buffer with the read clock, so the shared read clock branch does not help those
  paths (run 32, not measured again on run 35).
- The netlist names of the fault-injection run's sites are written into the bench for each lane count, and a new
  layout that renamed those flops would need them found again.
- Three of the mutants that survive at 16 lanes no test at the pins can reach: the staging BIST controller's done
  (its 320 cycles always end before the lane group's 2,560), intake 1's store limit stuck at 1 (reached only with
  store lines queued), and a store entry's gate held open (a free entry is written again by the push that fills it).
- Slack on paths through an SRAM is an estimate, because the macros have typical timing views only.
- The SRAM power in the power and drop figures is the specification's estimate, because the macro views carry only
  placeholder power.
- Three mutants survive the testbench at 32 lanes, of the same kinds as release 1.0's three (see Verification). The
  parameterized RTL changed the draw. Of the first draw's five survivors, the registered reset stuck at 0 and the
  intake's restored flag that more than one beat is left are caught by tests added in release 1.4.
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
- `doc/bist_map.rst`: the BIST memory map of both blocks for the test team
- `doc/release.rst`: what releases 1.5 to 1.0 hold, how each was signed off and its known limits
- `views/`: the hand-off views that integration reads, written by `make views-commit` from the final layout of each
  block: for `seu` the LEF and pin order (the same in every release) and run 34's Liberty and SDCs, for `seu16`
  run 35's
- `runs/`: the run table and records of the runs that decided something
- `tools/README.rst`: which tool runs each step, with versions

## Verification

The testbench (`tb/`) is written from the interface document and checks every result against the reference model
in `model/`. Its twelve runs, the most that sign-off takes, last about 5 s in Verilator. A run may name several
tests (`+test=reset_core,reset_ahb,regs`), which run in turn, each from a reset. It was locked from release 1.0 to
1.3. Release 1.4 makes the testbench and the model take the lane count from the design description (the bench
defines `SEU_LANES` and `SEU_TOP`), so the same files run against `seu` (`design.json`) and `seu16` (`designs/seu16.json`) without
overriding a parameter. Its cases scale with the lanes: lengths of `LANES` - 1, `LANES` and `LANES` + 1 from every
start offset within a line for every operation, runs and terminators across lanes and beats, table loads, replays
with one and two beats left at the checkpoint and retries to a machine check, both resets alone in mid-traffic and
an access in the first cycle after each, and BIST over every macro. Release 1.5 adds a test for each fault that it mends (`empty_load`,
`masked`, `drain`, `rate`, `inject_write`, `char_parity`, run in two of the twelve runs), each failing on release 1.4's
RTL at both lane counts. At 32 lanes it keeps every test and check of
release 1.3's testbench, and `make bench-r13` shows that: release 1.3's testbench, taken from commit 10c79d0,
passes all twelve runs on the head's mended `seu` through sign-off's bench check (CI on e0efaf5), and `make bench-r13-case` fails the same
target with one expectation planted wrong. The clock gating, idle, fault-injection, first-failure and netlist gating
benches below run at both sizes, with `BLOCK=seu16` for the 16-lane one.

The rest of this section describes the testbench's history at 32 lanes. In release 1.1 five mutants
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

Every target below works on one block, `seu` unless `BLOCK=seu16` is given: `make finish BLOCK=seu16` builds
`seu16` in `build/flow_seu16`, and `signoff run signoff/seu16.toml` judges it. `make ci` and `make signoff` take both
blocks side by side, each in a make of its own with its log in `build/`.

| Command | What it does |
|---|---|
| `make ci` | The test command, for both blocks side by side: lock, design, testbench, coverage and mutants through sign-off, flow at full size to GDS with the ECO, the views, sign-off of the layout in parts (timing, power and the committed views among them) and early sign-off of the placed design, the project's own checks and their bad cases, the fault-injection run, the clock gating tests on the RTL and the routed netlist, the first-failure tests on the RTL and the routed netlist, the idle power run, and equivalence of the routed netlist and the RTL; then the lane count check, release 1.3's testbench on the head and the clock picture's bad cases; 34 minutes in a fresh clone of e0efaf5 with nothing else running |
| `make lanes-cases` | Elaboration of `seu` at 24 and 8 lanes, which must stop with the design's message, and of `seu` and `seu16`, which must pass |
| `make bench-r13`, `make bench-r13-case` | Release 1.3's testbench from commit 10c79d0 on the head's `seu` through sign-off's bench check, and the same with a wrong expectation, which must fail |
| `make synth`, `make floorplan` ... `make finish` | Synthesis and the layout stages; a stage is redone when the content of its inputs changes |
| `make flow-tree-report` | The clock tree after the tree stage (`TREE_STAGE=final` for the routed layout) at TT and SS: tree cells, worst clock slew by pin kind, each gate's pin, skew, buffers and spread, and the clock power by the layout tool's default activity |
| `make eco` | Scripted timing repair on the routed database |
| `make views` | Hand-off views in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF, one SDC per mode and the pin order; each SDC is read back on the netlist, and a warning fails |
| `make views-commit` | The small views (LEF, Liberty, SDCs, pin order) copied into `views/`, which sign-off holds equal to the rebuilt ones |
| `make signoff` | For each block side by side: a clean rebuild to GDS, the views, the whole sign-off run as a release, then the project's own checks, the fault-injection run, the clock gating tests and faults on the RTL and the netlist, the idle power run and the first-failure tests on the RTL and the routed netlist; `SIGNOFF_FLAGS=--record` writes the record instead of a release |
| `make checks`, `make checks-cases` | The project's own checks on the layout, and each on the bad input that it must fail |
| `make fault-inject`, `make fault-inject-case` | The fault-injection run on the RTL and the routed netlist, and the same run failing on a lane whose equality cross-check is cut |
| `make gating-tests`, `make gating-faults` | The clock gating testbench on the RTL, and each planted gating fault or answered mutant against the tests that must catch it |
| `make gating-gates-tests`, `make gating-gates-fault` | The clock gating checks on the routed netlist beside the RTL, and the same checks failing on a netlist with a flop moved to another gate's leaf |
| `make first-failure-tests` | The tests of `ERR_FIRST` and `MCHK_FIRST` on the RTL, or with `FIRST_FAILURE_NETLIST=` on a netlist |
| `make idle-power`, `make idle-power-cases` | The final netlist through 2,000 idle cycles, its power at TT with sign-off's extraction split by gating group and the flops that saw a clock edge, and the run failing on its bad inputs |
| `make picture`, `make clock-picture`, `make clock-picture-cases` | The layout picture and the clock tree picture of the block in `doc/images/`, from the final DEF, and the clock picture failing on its bad inputs |
| `make bist-map` | The block's table of macros in `doc/bist_map.rst`, from the final DEF |

`build/` is a scratch folder; make it a link to a cache folder if you like.
