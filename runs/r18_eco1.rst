Runs 18 to 20: functional ECO 1 on release 1.1
===============================================

ECO 1 adds ``ERR_FIRST`` and ``MCHK_FIRST`` (*Interface of the SEU*, section "First-failure registers") to release
1.1's routed database, without touching release 1.1's RTL, testbench or flow scripts. ``make eco1-layout`` rebuilds
release 1.1's final database from the frozen files, checks its DEF against layout run 16's hash in
``eco/start.md5``, and runs ``flow/eco1.tcl`` on it through the flow's ``run`` step, followed by the flow's final
report and GDS merge. Each run below took about 30 seconds on 8 threads, routing included.

The start database
------------------

The rebuild gave run 16's DEF byte for byte::

    0602aeb62615bea54dd62960b59ae50e  6_final.def        (S14's build of run 16 had the same hash)
    6_final.def: OK

The check stops the ECO on any other start. It was seen to fail once on a cut copy of the DEF
(``6_final.def: FAILED``, exit 1).

What the script does
--------------------

The script finds every object by query: the flops of the registers it reads by their RTL names
(``u_ctrl.err_valid``, ``u_ctrl.err_check``, ``u_ctrl.mchk_tag``, ``u_ahb.access``, ``u_ahb.reg_write``,
``u_ahb.reg_addr``, ``u_ahb.held_rdata``), the register file's clock gate ``u_gate_regs.u_icg`` and its leaf nets,
the core reset tree from the port ``core_rst_n``, and the scan chains by tracing each from its ``scan_in`` port.
It then adds, by hand-mapped cells:

- 34 SDFHx1 flops, named as synthesis names the patched RTL's registers
  (``u_regs.err_first_beat[0]$_SDFFE_PP0P_``), so that the equivalence checks pair them directly;
- their next state, one AO22 or AO21 a bit, with shared load, hold and reset terms;
- the address decode of 0x028, 0x02C and 0x000, and the access and write terms;
- one OR a read data bit, in front of the ``held_rdata`` flop that takes ``reg_rdata`` in the access cycle, for the
  29 bits that a new field or the new ``ID`` touches.

Each new flop is placed on its twin in the logs (``err_first_beat[3]`` on ``err_log_beat[3]``), and every other
new cell at the mean place of the cells it connects to. Legalization runs with every start cell locked. Each flop
then joins the nearest leaf net of the register file's gate, the scan enable leaf of its nearest core flop, and
scan chain 20, whose flop lay nearest their mean place, ahead of ``u_regs.err_log_valid``. Only the nets whose pins
changed lose their wires, and the router finishes them around the rest.

Runs
----

Run 18, the first that routed, added 191 cells and rerouted 280 nets with no router violation, but setup at the
slow corner fell from +16.9 to -19.0 ps by the flow's extraction (``make eco1-timing-modes``). The worst endpoint
was ``u_intake1.held_copy[0]/D``, a flop with a synchronous reset, which the ECO did not touch. The script had
taken the core reset from the tree net whose driver lay nearest the logs, and hung four new gates and their wire on
it, so the reset arrived later at every other load of that net. We did not keep that path's report, so this cause
is by reasoning from the one changed net that reaches the endpoint. The read data bits had also lost 45 to 70 ps
each, down to -7.1 ps on bit 31, because each address flop's output gained up to three loads and the ORs stood
between the read mux and the flop.

Run 19 took the core reset from the net that ``err_log_valid`` already reads, through a buffer of its own, so that
the tree gained one small load. Each address flop's output gained one load only, with the other polarity made from
the new inverter, and each read data OR became an SLVT AO21, AO22, AO211 or AO221 of drive 2, placed on its read
data flop. Setup came back to +15.1 ps and the read data bits to +22.6 ps at worst (bit 31). Hold at the fast
corner was +6.4 ps on ``u_regs.err_log_beat[13]/D``: the leaf nets of the register file's gate had gone from at most
10 flops to up to 19, so the logs were clocked later than the control registers that feed them.

Run 20 caps each leaf at an even share of the gate's flops, 14 of 105, which brought hold to +7.0 ps (on
``u_regs.inj_beat[11]/SI``). It is the release layout.

.. list-table:: Flow extraction, ``make eco1-timing-modes``, in ps
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 16)
     - Run 18
     - Run 19
     - Run 20
   * - Setup, func, SS
     - +16.9
     - -19.0
     - +15.1
     - +15.1
   * - Setup, shift, SS
     - 
     - 
     - +563.1
     - +563.3
   * - Hold, SS
     - +23.1
     - +14.7
     - +13.2
     - +24.0
   * - Hold, FF
     - +10.0
     - 
     - +6.4
     - +7.0
   * - Worst read data bit, setup, SS
     - +62.5 (bit 31)
     - -7.1 (bit 31)
     - +22.6 (bit 31)
     - +22.6 (bit 31)
   * - Cells added
     - 
     - 191
     - 194
     - 194
   * - Nets routed again
     - 
     - 280
     - 283
     - 285
   * - Router violations
     - 
     - 0
     - 0
     - 0

Run 20's other figures: no start cell moved or resized, none removed, chain 20 at 445 flops (limit 600), no hold
buffer needed on the new scan paths by the placed estimate (margin 5 ps), the new flops' leaves at 14 flops at
most, and no unconstrained endpoint before or after the ECO. That last guard was added after run 20 and rebuilt it
to the same DEF (``3d2ec83888c1c0d1db3eed46be09636b``); on release 1.1's database with one unclocked flop planted in
a scratch session it counted 3 unconstrained endpoints against 0, which stops the script. A rebuild of release 1.1
and the ECO in a second, empty work folder gave both DEFs byte for byte in 6 minutes on 4 threads.

What failed on the way
----------------------

- The first tries stopped in the script itself: the flop names carry escaped brackets in the database, and a chain
  ran through an inverter pair that repair had put between two flops, which the first trace did not follow.
- The first routed netlist gave its new cells and their output nets the same names, which Verilog does not allow;
  the simulator warned about 155 of them, and the ECO's tests failed on their last line. Nets are now named
  ``NAME_y``.

Sign-off
--------

S15 ran the ECO's configuration, ``signoff/seu_eco1.toml``, on run 20 with ``--record``, in three parts into folders
of their own, so that the constraint audits, which trace every port of each mode twice on one thread a mode, started
first:

- ``--only constrained,exceptions`` (-j 8): both passed in 117 minutes and wrote 4 figures of the record
  (``timed_endpoints`` 99,840 against release 1.1's 99,602, ``exceptions`` 17, ``excepted_endpoints`` 426,
  ``max_delays_ns`` 5.302).
- Every other check (-j 6), in 230 minutes: 29 passed, and antenna and levels have nothing to judge. The ``clocks``
  and ``sdc`` checks trace the ports of each mode as the audits do, and their shift mode started only after func and
  bist, so this part had not ended when the record was taken; its last checks (clocks, sdc, goals, faults) passed
  while the release run was going, and the 13 figures it wrote equalled the record's.
- ``--only bench,size,placement,routing,slack,power,corners,parasitics,goals`` (-j 8), 9 minutes, which wrote the
  other 13 figures of the record. Its goals check failed only because frozen was not in that part, so the goals on
  the frozen figures had no figure to read.

::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 34 changes
    figures: cells_added=194 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=334
    PASS  equiv        6 of 6 items passed
    PASS  slack        54 of 54 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed, 7011 s
    PASS  constrained  26 of 26 items passed, 7011 s

.. list-table:: Sign-off figures, release 1.2 (S15) against release 1.1 (S13)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, func and bist, SS
     - +27.5 ps
     - +25.5 ps
   * - Setup, shift, SS
     - +569.6 ps
     - +569.4 ps
   * - Hold, FF
     - +10.0 ps
     - +7.2 ps
   * - Workload power
     - 88.43 mW
     - 88.51 mW
   * - Clock network power
     - 11.28 mW
     - 11.31 mW
   * - Static drop, VDD and VSS
     - 1.79%, 1.84%
     - 1.79%, 1.84%
   * - Cells, synthesized and placed
     - 62,717, 85,910
     - 62,951, 86,104
   * - Coverage, lines and branches
     - 98.7%, 98.3%
     - 97.8%, 97.6%
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

S15's clocks check found the worst register clock slew at TT, 41.3 ps, and the worst port register arrival at SS,
25.7 ps from the mean, both at the new flop ``u_regs.mchk_first_tag[7]`` (release 1.1: 21.5 and 17.2 ps; bars 60 and
42.55 ps)::

    port_skew/func/SS/core_clk  0.025709 ns (at most 0.04255), u_regs.mchk_first_tag[7]$_SDFFE_PP0P_/CLK at 0.4117,
                                mean 0.386; 0 of 3573 port registers over
    slew/func/TT                41.329 ps (at most 60), u_regs.mchk_first_tag[7]$_SDFFE_PP0P_/CLK; 0 of 12828 pins over

The flop stands at (162.5, 123.1) um, and its leaf buffer, ``clkbuf_leaf_0__014401_``, at (107.3, 120.7) um with
six flops of the register file around it. The script gives each new flop the nearest leaf that still has room
under the share of 14, in the order the flops were made, and when ``mchk_first_tag[7]`` came the seven leaves near
it were full. A bound on the distance, or one flop over the share on a near leaf, would have kept it near. This was
seen after the release run had started, so run 20 stands with it, within both bars.

The sign-off router count of nets routed again (334) is above the script's 285, because the detailed router also
reroutes a few neighbours of the nets it finishes. The same three mutants as in release 1.1 survive, with none in
the new registers. Coverage falls by under one point, because the locked testbench never reads or clears the new
registers; the ECO's own tests do, but sign-off does not count them.

Release run S16
---------------

S16 ran ``make signoff`` with its default ``--release`` in a fresh clone of commit 7cf4e54, which holds S15's record,
with an empty environment, alone with the end of S15 on the machine. It rebuilt release 1.1 and checked it
(``6_final.def: OK``), made run 20 again to the same DEF (``3d2ec83888c1c0d1db3eed46be09636b``) and the same views,
and ran the whole sign-off of ``seu-eco1`` in 127 minutes::

    PASS  goals        9 of 9 items passed
    PASS  faults       6 of 6 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS seu-eco1: 32 passed; not applicable: antenna, levels

The equivalence check, the ECO's tests on the RTL, the scan shift, the four-state reset run, the fault-injection
run and the clock gating testbench on the patched copy passed after it. Then the clock tree table failed::

    FAIL clock power: could not run: the run of .../build/signoff/seu-eco1/report.json read another layout than
         .../build/flow/results/asap7/seu/eco1/6_final.def

The ECO's report lists two DEFs among its inputs, the frozen start's first, and the table took the first hash it
found. The clock tree check and the timing mode table read the report the same way, and had fallen back to the
flow's extraction and to no sign-off figures without failing. All three now take the hash listed under the final
DEF's own path. The steps of ``make signoff`` that had not run were run in the same clone on the mended commit and
passed, the clock tree check now on sign-off's extraction (worst register or macro clock pin slew 58.6 ps at SS, at
``u_regs.mchk_first_tag[7]``; port registers from -10.7 to +29.0 ps of their mean at SS), and the idle power run
gave 3.320 mW with 11,720 of 12,749 ``core_clk`` flops (91.9%) without a clock edge. ``make checks-cases`` passed
afterwards, every check still failing on its bad input.
