Sign-off S5: whole run on run 10
================================

S5 is the whole run of the sign-off command on run 10, the layout built from the commit that added the carry compare
(*Run 10: the carry compare, found by fault injection*), with the outline goal of the locked limits and the
committed hand-off views in place. It ran on commit 3d8dcd2 with ``-j 8 --record`` and took 101 minutes, 75 of them
in the constraint audits of the three modes. The verdict::

    SIGNOFF PASS seu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The kit has no antenna rules, no macro is a hardened block, nothing is frozen and no fault is listed. The record
check wrote the 17 main figures to ``runs/signoff.csv`` (written by the command, not by hand), because the new RTL
moved them. The ``rebuilt`` check, new since S3, held the seven committed views equal to those that ``make views``
had built from run 10, and ``goals`` held the die to the locked outline. The lines that carry the targets::

    pass setup/func/SS : 0.033693 ns (at least 0), ls_op1_valid to u_intake1.input_beat[237]$_DFFE_PP_/D
    pass setup/bist/SS : 0.033693 ns (at least 0), the same path
    pass setup/shift/SS : 0.5687 ns (at least 0), u_ahb.held_wdata[10]$_DFFE_PP_/QN to u_ahb.reg_wdata[10]$_DFFE_PP_/D
    pass hold/func/FF : 0.009334 ns (at least 0), u_store.ls_st_data[219]$_SDFFE_PP0P_/QN to
         u_align1.held[262]$_DFFE_PP_/SI
    pass port_skew/func/SS/core_clk : 0.013762 ns (at most 0.04255), 0 of 3541 port registers over
    pass slew/func/TT : 55.567 ps (at most 60), g_lane[22].u_lane.op2_byte[7]$_DFFE_PP_/CLK; 0 of 12792 pins over
    pass drop/VDD : 1.4544 % (at most 3), 10.2 mV at clkbuf_leaf_116_core_clk (100.602, 93.69)
    pass drop/VSS : 1.9299 % (at most 3), 13.5 mV at u_stage.g_macro[0].u_collar.u_sram.u_macro (8.44, 17.376)
    pass total : 94.96 mW on the run test=workload, mode func, corner TT
    pass die_area_um2 : 37605 (at most 37606)
    pass opens : 0 of 83543 nets open              (LVS)
    pass deck : ran 258 rules                       (DRC)
    pass all : 96.667 % (at least 85), 29 of 30 caught
    pass control : 90 % (at least 70), 18 of 20 caught

.. list-table::
   :header-rows: 1

   * - Figure
     - S3 (run 8)
     - S5 (run 10)
   * - Setup, func and bist, SS
     - +14.1 ps
     - +33.7 ps
   * - Setup, shift, SS
     - +551.0 ps
     - +568.7 ps
   * - Hold, FF / SS
     - +9.8 / +24.7 ps
     - +9.3 / +24.7 ps
   * - Port registers from the mean arrival
     - 14.0 ps
     - 13.8 ps
   * - Clock slew
     - 47.0 ps
     - 55.6 ps
   * - Static drop, VDD / VSS
     - 2.11 / 1.89%
     - 1.45 / 1.93%
   * - Power (workload run, TT)
     - 94.8 mW
     - 95.0 mW
   * - Synthesized cells / placed cells
     - 61,944 / 77,152
     - 63,087 / 79,904
   * - Coverage, lines / branches
     - 98.6 / 98.4%
     - 98.6 / 98.4%
   * - Mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

The worst setup path of the functional and BIST modes is now an input port into the intake's input register, no
longer the progress unit's parity prediction. Paths that touch an SRAM are
estimates, because the macros have typical timing views only (sign-off derates them by 10%). The SRAM power in the
drop analysis is the specification's estimate (1.2 and 0.9 mW a macro), 52.8 of the macros' 59.1 mW.

The project's own checks all passed on run 10 after S5 (``make checks``): floorplan, outline (63.50% start
utilization), chains (longest 411 of 12,792 flops), copies (17 second carry networks), SLVT (16.2%), macro paths
(into +56.8 ps, out of +55.4 ps on the flow's extraction), clock trees on S5's extraction, scan shift through all 32
chains and the four-state reset run. The equivalence check proved the routed netlist of run 10 equal to the RTL, and
the fault-injection run passed 5 of 5 cases on the RTL and 3 of 3 on the routed netlist.

Release run S6
--------------

S6 is the release run: ``make signoff`` in a fresh clone of commit 07ce339, with an empty
environment. It rebuilt the block from synthesis to GDS with the ECO, wrote the views, ran the whole sign-off run with
``--release`` and then the project's own checks and the fault-injection run, all in 125 minutes on 8 threads (a CI
run shared the machine for 23 of them). The layout, netlist and SPEF came out byte for byte those of run
10, and the seven views those committed. The verdict::

    SIGNOFF PASS seu: 30 passed; not applicable: frozen, antenna, levels, faults

The record check held the main figures to S5's, and every figure came out the same::

    PASS  record       19 of 19 items passed
    pass setup/func/SS : 0.033693 ns (at least 0), ls_op1_valid to u_intake1.input_beat[237]$_DFFE_PP_/D
    pass hold/func/FF : 0.009334 ns (at least 0)
    pass port_skew/func/SS/core_clk : 0.013762 ns (at most 0.04255)
    pass slew/func/TT : 55.567 ps (at most 60)
    pass drop/VDD : 1.4544 % (at most 3)
    pass drop/VSS : 1.9299 % (at most 3)
    pass total : 94.96 mW on the run test=workload, mode func, corner TT
    pass die_area_um2 : 37605 (at most 37606)
    PASS  rebuilt      7 of 7 items passed

Every project check passed after it, with the clock trees on S6's own extraction, and so did the fault-injection
run (5 of 5 cases on the RTL, 3 of 3 on the routed netlist). ``make views`` then ran once more and put the read-back
slack of each mode's SDC beside S6's figures::

      mode   corner    setup  sign-off     hold  sign-off
      func   SS        +29.0     +33.7    +25.4     +24.7
      func   FF       +211.9    +213.5     +9.7      +9.3
      shift  SS       +560.6    +568.7    +25.4     +24.7
      shift  FF       +719.1    +722.4     +9.7      +9.3

The bist mode read the same as func. CI (``.ci/run``) in a fresh clone of the same commit exited 0 in 23 minutes.
