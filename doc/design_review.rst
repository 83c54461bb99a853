Design review
=============

The plan was reviewed against the requirements before design work began, by reviewers who had not written it and who
worked concrete cases through it. A second review of the plan followed. Each row gives the failing case, its severity,
the fix that the plan and the specification took, and the testbench run (``+test=NAME``) or layout run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - TRT with a table load and a nonzero function byte in the first beat of operand 1. The beat was taken during the
       512-cycle load, and the result left about 520 cycles later.
     - serious
     - ``ls_op1_ready`` stays low until the last table entry is written.
     - ``tload``, under the latency assertion
   * - DR-2
     - SRST at byte offset 5 with the terminator in the first raw beat, and the second beat 20 cycles late. The aligned
       beat waited for it, and the result left 28 cycles after its deciding beat.
     - serious
     - An aligned beat goes on with a lane-valid mask when the next raw beat is missing. A match among its valid lanes
       decides, otherwise the beat is formed again from the ring.
     - ``stop`` and ``random`` (unaligned operands, random gaps), under the latency assertion
   * - DR-3
     - A stop without a tag, raised after the operation's stream had already ended, cut the next operation's stream.
       A zero-length stream had no beat to mark.
     - serious
     - ``ls_op_stop_tag`` names the operation. The load/store unit ignores the stop on ended or empty streams, and the
       unit drops beats only up to that operation's ``last``.
     - ``stop``
   * - DR-4
     - CUSE run count outside the checkpoint. A failed check on beat 5 replayed with the run count of beat 6 and
       reported a wrong substring start with a good condition code.
     - serious
     - The checkpoint holds every state carried between beats.
     - ``inject`` (CUSE whose run spans beats)
   * - DR-5
     - TR result left while store lines were still queued, and a following SRST read untranslated bytes.
     - serious
     - ``ls_st_last`` closes a TR's stores, and ``iss_ready`` stays low until that beat has been taken.
     - ``store``
   * - DR-6
     - An AHB read during a core reset waited for an acknowledge that never came. An AHB reset alone left a stale
       request on the core side.
     - serious
     - Each reset is synchronized into the other domain, the crossing stays idle while either is asserted, and the
       slave answers ERROR during a core reset or while a request from before an AHB reset is open.
     - ``reset_core``, ``reset_ahb``
   * - DR-7
     - A carry fault in the length update was checkpointed at the same edge, so the retry restored the bad value.
     - serious
     - The update and its predicted parity are registered and compared at the next edge, and the beat commits only
       there.
     - ``inject`` (check 6); placed timing of the check path
   * - DR-8
     - The length loop takes about 700 ps at the slow corner in SLVT, against a budget of 420 ps.
     - serious
     - SLVT cells, a lane mask from the length's low bits and a registered under-32 flag, and a 700 ps budget.
     - placed timing at the slow corner, recorded in runs/
   * - DR-9
     - Ready driven from ring room let 30 beats queue during a table load, and every later result took 14 cycles or
       more.
     - serious
     - ``ls_opN_ready`` keeps at most two beats taken and not launched.
     - latency assertion in every run
   * - DR-10
     - Seven retries cannot fit in the 10-cycle bound.
     - serious
     - The bound holds for error-free beats, and a replay restarts the count from its ring read.
     - ``inject`` (retry latency figure)
   * - DR-11
     - A lookahead adder whose own carries fed the parity prediction hid a stuck borrow.
     - serious
     - The prediction uses a second, independent carry network, and every carry that a sum used is compared with
       it, because parity alone misses a wrong carry that flips an even number of bits in a byte.
     - ``inject`` (check 6), and the fault-injection run ``make fault-inject`` (*Run 10: the carry compare,
       found by fault injection*). It forces a stuck-at on a carry of a deciding length update and on a carry of a
       second carry network (RTL only, as their nets keep no name in the routed netlist), and on a comparator
       copy's equal and terminator outputs and an operand data bit (RTL and routed netlist). A one-cycle fault
       replays once with the fault-free result, and a held one ends in a machine check after seven retries. Its
       deciding-update case, at a length under 1 KB, was not detected before the carry compare was added.
   * - DR-12
     - At 3 W/mm2, single-point feeds 40 um apart gave 3.6 to 7% of static drop.
     - serious
     - Bumps on a 40 um pitch feeding the M9 straps over their 16 um pads, wide M8 and M9 straps, a grid designed to
       2.5%.
     - sign-off ``ir`` check with those feed points, 1.45% (VDD) and 1.93% (VSS) in sign-off run S5
   * - DR-13
     - The first cell-area guess left a core that the strips did not fit.
     - minor
     - Estimate from the flop count, replaced by the first synthesis.
     - first synthesis and the floorplan check
   * - DR-14
     - A parity check on the store path to the pins took 490 ps against 485 ps.
     - minor
     - The queue head is checked into an output register that drives the pins.
     - placed timing of the ``ls_st_*`` outputs
   * - DR-15
     - An upset found at the store queue exit could not be replayed after the result had left.
     - minor
     - The check sits at the queue head, and a failure there raises a machine check.
     - ``inject`` (check 8)
   * - DR-16
     - A flipped broadcast bit during a table load made every later lookup of that entry fail.
     - minor
     - The broadcast entry is checked and written again from the ring on a failure.
     - ``inject`` (check 9)
   * - DR-17
     - Entries freed only on commit let four early-ending SRSTs fill the ring.
     - minor
     - Entries are freed on commit or on drop.
     - ``stop`` (forty early-ending SRSTs)
   * - DR-18
     - Store queue room counted per beat, while an unaligned beat can complete two lines.
     - minor
     - Superseded by SR-4.
     - ``store``, ``workload``
   * - DR-19
     - Stale bytes past the end of a TR had bad parity and failed every replay.
     - minor
     - Checks look only at lanes inside the operand.
     - ``ops`` (TR ending at every offset)
   * - DR-20
     - Counting a 5,000-byte operation's cycles inclusively gave 31.85 bytes a cycle at full rate.
     - minor
     - The figure counts full beats only, both end cycles included.
     - ``workload`` (``FIGURE bytes_per_cycle``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Synthesis can merge the two comparator copies, or the second carry network with the adder's carries. The
       cross-check then compares a signal with itself, and equivalence and error injection still pass.
     - serious
     - Each comparator copy with its register, and the second carry network, are modules that synthesis keeps
       (keep-hierarchy in the synthesis script). A netlist check counts both copies.
     - synthesis script; the project's own netlist check check_copies
   * - SR-2
     - After a BIST run every lane word is zero, which is bad parity. A load of context 0 read contexts 1 and 2, failed
       their parity and retried forever.
     - serious
     - Only the new entry's parity is checked during a load, the other contexts are written back as read, and a table
       entry has the seven-retry limit.
     - ``tload`` (load after a BIST run)
   * - SR-3
     - A store line failing at the queue head either shifted later lines to wrong addresses or left the load/store
       unit without a ``last``.
     - serious
     - The bad line and all later lines of the operation are discarded, a closing beat with ``ls_st_last`` and no byte
       enables follows, and a machine-check result leaves once it has been taken.
     - ``inject`` (check 8)
   * - SR-4
     - Reserving two store lines for every beat allows only four beats in flight, so an unaligned TR runs at 25.6
       bytes a cycle.
     - serious
     - One line is reserved for each beat in flight and one for the last beat. SR-6 later made the queue 9 entries.
     - ``workload`` (unaligned TR throughput)
   * - SR-5
     - A TR result that waits for its last store beat exceeds 10 cycles whenever the store port stalls.
     - serious
     - The TR result leaves at commit, and ``iss_ready`` stays low until ``ls_st_last`` has been taken. A later
       queue-head error is a separate machine-check result with the operation's tag.
     - ``store`` (latency assertion under backpressure)

Implementation findings
-----------------------

These came up while the RTL was built, and changed the plan in the same way as a review finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-6
     - TR with ``ls_st_ready`` held low. The intake took operand 1 beats that could not launch until the store queue
       drained, so the result left up to 239 cycles after its last beat. Holding ``ls_op1_ready`` back by queue room
       fixes that, but with 8 entries an unaligned TR then runs below 32 bytes a cycle.
     - serious
     - ``ls_op1_ready`` counts every raw beat taken and not yet stored against the queue, and the queue has 9 entries:
       one beat in the input register, one in the window, six in flight and one line queued.
     - ``store`` (latency assertion under backpressure), ``workload`` (unaligned TR at 32 bytes a cycle)

Clock gating review
-------------------

Release 1.1 added idle clock gating. Its plan was reviewed in the same way before the RTL was changed, two more
findings came up while the gates were built, and sign-off found one more on the first gated layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - SRST, then TR. The lanes' compare and parity-check registers sat on a comparator gate that ran only for CUSE,
       SRST and TRT, so during the TR they kept the SRST's looked-up bytes, with good parity. Those reached memory
       with no machine check, and a parity error on a TR beat was never replayed.
     - serious
     - Every register of a lane, edge 3 included, is on its lane gate, which runs for every operation and table
       load. The scan gate holds only ``seu_scan`` (see DR-26).
     - gating bench ``srst_tr``, ``trt_tr`` and ``tr_parity`` (one aligned-byte parity error on a TR beat, replayed
       exactly once); lockstep runs
   * - DR-22
     - A TR as the first operation after idle. The rotate-back stage, the line being assembled, the write pointer and
       the entry count sat on the queue head's gate, which stays closed while the queue is empty. Entry 0 was written
       with old data, the count stayed at zero, ``ls_st_valid`` never rose and the result waited for ever.
     - serious
     - A store front gate runs from the TR's setup cycle until its last store line has been taken. Each queue entry
       has its own gate, and the head gate runs while the queue holds a line or ``ls_st_valid`` is high.
     - gating bench ``tr_first`` (after reset) and ``tr_idle`` (after 100 idle cycles)
   * - DR-23
     - ``iss_valid`` held high across a reset given while idle. ``iss_ready`` was a control register, and at the first
       edge that samples ``core_rst_n`` low the control gate was still closed, so it stayed high and a request was
       taken while the capture register was in reset, and lost. After idle it also stayed high for a cycle after a
       handshake and took a second request.
     - serious
     - ``iss_ready``, ``ls_op1_ready``, ``ls_op2_ready``, ``ls_op_stop``, ``res_valid`` and ``ls_st_valid`` are
       registers of the free group. A group closes only when the port outputs that it drives are idle.
     - gating bench ``issue_reset`` and ``issue_b2b`` (each tag returned once, with its own operands)
   * - DR-24
     - The plan took the macros' line of sign-off's power report (59.1 mW) as the specification's estimate, which is
       52.8 mW.
     - minor
     - Both figures are given, and the idle figure leaves the macros apart.
     - idle power record, split by instance
   * - DR-25
     - With ``scan_en`` free in the functional mode, the path from its east pin to the SE pin of a west gate has
       285 ps less OCV. Holding a gate's SE or ENA at 1 by case analysis leaves its registers untimed in OpenSTA.
     - minor
     - func and bist hold ``scan_en`` at 0, shift leaves it free, and no constraint holds an enable at 1.
     - the project's timing check of each mode and corner (``make check-timing-modes``), which lists the clock
       gating checks, counts untimed endpoints and fails on an enable held at 1
   * - DR-26
     - TR after SRST with the scan stage on a gate that runs only for CUSE, SRST and TRT, as planned. The stage's
       edge 4 registers also carry TR's function bytes to the store path and lane checks 0 and 2, so the TR's lines
       and checks would have come from the SRST's last beat, and its match vector would have stayed set.
     - serious
     - The scan gate runs for every operation, as the control group does.
     - gating bench ``srst_tr`` and ``tr_parity``; lockstep runs
   * - DR-27
     - An issue handshake while idle. The control state machine moved from idle to setup at the handshake edge, which
       comes from the pins, while its gate was closed, so the operation never started.
     - serious
     - The setup cycle is a register of the free group, set by the handshake. The state register never holds the
       setup state, and every group that acts in the setup cycle opens on that register.
     - every testbench run; gating bench ``issue_b2b`` and ``tr_idle``
   * - DR-28
     - Power-up with the BIST gate closed and ``bist_done`` at 1. ``bist_done`` and ``bist_fail`` were BIST group
       registers, whose gate opens only from the second cycle of a reset, so the first reset edge left ``bist_done``
       high while every other valid output had fallen. Sign-off's gate-level runs from random starts found it (S7).
     - minor
     - ``bist_done`` and ``bist_fail`` are registers of the free group. A core reset clears them at its first edge,
       and otherwise they load only when the BIST gate passes an edge.
     - sign-off ``gatesim`` (three random starts and all ones on both netlists); the testbench's reset check

Lane count review
-----------------

Release 1.4 makes the lane count a parameter and adds ``seu16``. The plan for it was reviewed once more, with cases
worked through the parameterized units, the derived sizes and seu16's floorplan. Two of the four findings rest on
plan text that had fallen behind the specification, not on the design as specified and built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-29
     - Unaligned TR, read against plan text that reserved two store lines for every beat in flight. With a commit
       five edges after launch, ten lines are reserved at each launch, so an 8-entry queue lets the TR launch in four
       cycles of five: 25.6 bytes a cycle at 32 lanes and 12.8 at 16.
     - minor (stale plan text)
     - None in the design. The specification reserves one line a beat and a second only for a last beat that spans
       two lines, and sizes the queue at 9 entries (SR-6). The plan's text now follows it.
     - ``workload`` (TR of 4,200 bytes from offset 13 at ``LANES`` bytes a cycle), run against ``seu`` and ``seu16``
   * - DR-30
     - The derived-size table read against the release 1.1 gating table (8 store entries, 17 gates besides the
       lanes). A table of 50 gates with a 9-entry queue would then add an entry and change when ``ls_op1_ready``
       falls, and ``seu`` would no longer match release 1.3.
     - minor (stale plan text)
     - None in the design, which has had 9 entries and 50 gates since release 1.1. The tables name the 18 other
       gates and the 9 entries.
     - The netlist gating check, which traces every flop of the routed netlist to one of the 50 gates (``make
       gating-gates-tests``)
   * - DR-31
     - Shared scripts that size the core from each synthesis at 63% would widen ``seu``'s core by about 0.4 um
       (release 1.3 has more cells than release 1.0), so every row, pin and macro moves, run 28's layout can no longer
       be rebuilt, and the frozen die fails. The same rule would move seu16's outline after its freeze.
     - serious
     - Each block's outline stands in a file of its own once frozen. The area rule sizes ``seu16`` only before its
       freeze.
     - The floorplan check of each block against its own outline; each block's final DEF from a clean rebuild
       compared by hash with its layout run's
   * - DR-32
     - ``seu16`` read as outside the statement of work, which asks for one flat block at full size and rules out
       parameter sweeps and reduced stand-ins, and a second signed-off cell lengthens CI and ``make signoff``.
     - serious (by the review); no change
     - The statement names the lane count as the sizing parameter with 16 to 32 accepted, so ``seu16`` is a build of
       the same design within its range. ``seu`` stays the block that the statement signs off, at full size, and
       ``seu16`` is released beside it, not as a stand-in or a comparison. CI runs the two flows side by side.
     - CI's time on a fresh clone (README); SIGNOFF PASS of ``seu`` at every target
