Sign-off S3: whole run on run 8
================================

S3 is the second whole run of the sign-off command, on run 8 (the layout built from the commit that added the useful
skew and the macro path margin). It ran with ``-j 10 --record`` and took 77 minutes, most of them in the constraint
audits of the three modes. The verdict::

    SIGNOFF PASS seu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not applicable, in the command's words: no [frozen] table and no [[rebuilt]] view or [[fault]] is listed, the kit
has no antenna rules, no macro is a hardened block, and the record had no earlier row to compare with, so the run
wrote its 17 main figures to ``runs/signoff.csv`` (written by the command, not by hand). The lines that carry the
targets::

    pass setup/func/SS : 0.014063 ns (at least 0), u_progress.work[4][7]$_DFFE_PP_/QN to
         u_progress.work_parity[4][7]$_DFFE_PP_/D
    pass setup/bist/SS : 0.014063 ns (at least 0), the same path
    pass setup/shift/SS : 0.55101 ns (at least 0), u_ahb.held_wdata[23]$_DFFE_PP_/QN to u_ahb.reg_wdata[23]$_DFFE_PP_/D
    pass hold/func/FF : 0.009768 ns (at least 0), u_ctrl.table_context[0]$_SDFFE_PP0P_/QN to
         u_store.queue_data[5][151]$_DFFE_PP_/SI
    pass port_skew/func/SS/core_clk : 0.013971 ns (at most 0.04255), 0 of 3540 port registers over
    pass slew/func/TT : 46.958 ps (at most 60), g_lane[9].u_lane.op2_byte[1]$_DFFE_PP_/CLK
    pass drop/VDD : 2.1064 % (at most 3), 14.7 mV at clkbuf_macro_37 (21.546, 161.19)
    pass drop/VSS : 1.8869 % (at most 3), 13.2 mV at u_stage.g_macro[0].u_collar.u_sram.u_macro (8.44, 17.376)
    pass total : 94.84 mW on the run test=workload, mode func, corner TT
    pass opens : 0 of 80669 nets open            (LVS)
    pass deck : ran 258 rules                     (DRC)
    pass all : 96.667 % (at least 85), 29 of 30 caught
    pass control : 90 % (at least 70), 18 of 20 caught

The worst setup path of the functional and BIST modes is the progress unit's parity prediction, not a macro path.
Paths that touch an SRAM are estimates, because the macros have typical timing views only (sign-off derates them
by 10%).

The project's own checks on run 8 all passed (``make checks``). The macro path check read the flow's extraction
(into +54.4 ps, out of +47.5 ps). Run once more on the sign-off command's own slow-corner extraction and netlist of
S3, it read into +64.9 ps and out of +49.8 ps, against 43 ps.

The SRAM power in the IR analysis is the specification's estimate (1.2 and 0.9 mW a macro), added by the command to
views whose placeholder internal power was taken out. The macros account for 59.1 mW of the 94.8 mW, so the drop
rests on that estimate.

Sign-off S4: ``make signoff`` from a clean checkout
---------------------------------------------------

S4 ran ``make signoff`` in a fresh clone of the commit that recorded S3, with an empty environment: the flow was
rebuilt from synthesis to GDS with the ECO, then the whole sign-off run and the project's own checks followed. The
layout came out the same as run 8 (the same macro path, SLVT and chain figures), and the record check now had S3's
row to compare with::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS seu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check passed after it, as on run 8.
