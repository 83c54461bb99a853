Runs
====

Each row is a run at full size, of seu unless it is marked seu16, the 16-lane top. WNS, TNS and hold are at the
slow corner (hold also at the fast corner where routed), in ps; area is the placed cell and macro area in um2.
Records of the runs that decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - placement
     - -271.8
     - -173,902
     - 
     - 0
     - 
     - 
     - r01_placement_repair
   * - 2
     - route, GDS
     - +19.1
     - 0
     - +18.0 (SS), +6.4 (FF)
     - 0
     - 0
     - 23,243
     - r01_placement_repair
   * - 3
     - route, ECO, GDS; whole sign-off S1
     - -393.3 (bist); +14.7 (func)
     - 
     - +9.2 (FF)
     - 0
     - 0 router, DRC pass
     - 10,612 cells + 12,870 macros
     - r03_first_signoff
   * - 4
     - route, ECO, GDS; partial sign-off S2
     - +4.7 (flow extraction)
     - 0
     - +2.7 (flow extraction)
     - 0
     - 0 router
     - 10,582 cells + 12,870 macros
     - r04_macro_margin
   * - 5
     - ECO with a macro path margin (dropped)
     - +4.4 out of a macro
     - 
     - 
     - 0
     - 0 router
     - 
     - r04_macro_margin
   * - 6
     - route, ECO, GDS (fixes of S1: registered BIST start, port buffers)
     - +22.2 (flow extraction)
     - 0
     - +9.6 (flow extraction)
     - 0
     - 0 router
     - 10,704 cells + 12,870 macros
     - r06_macro_paths
   * - 7
     - route, ECO, GDS; useful skew alone (dropped)
     - +10.1 (flow extraction)
     - 0
     - +9.3 (flow extraction)
     - 0
     - 0 router
     - 
     - r06_macro_paths
   * - 8
     - route, ECO, GDS; useful skew and macro path margin in repair; whole sign-off S3, PASS
     - +14.1 (func, bist); +10.4 (flow extraction)
     - 0
     - +9.8 (FF); +10.2 (flow extraction)
     - 0
     - 0 router
     - 10,719 cells + 12,870 macros
     - r06_macro_paths, r08_signoff
   * - 9
     - ``make signoff`` from a clean checkout: run 8 rebuilt, whole sign-off S4, PASS with the record check
     - +14.1 (func, bist)
     - 0
     - +9.8 (FF)
     - 0
     - 0 router, DRC pass
     - 10,719 cells + 12,870 macros
     - r08_signoff
   * - 10
     - route, ECO, GDS (carry compare in every field update); whole sign-off S5, PASS
     - +33.7 (func, bist); +27.1 (flow extraction)
     - 0
     - +9.3 (FF); +9.7 (flow extraction)
     - 0
     - 0 router, DRC pass
     - 11,044 cells + 12,870 macros
     - r10_carry_check, r10_signoff, r10_views, r10_clock_tree
   * - 11
     - release run S6: ``make signoff`` from a clean checkout of commit 07ce339, run 10 rebuilt, whole sign-off with ``--release``, PASS
     - +33.7 (func, bist)
     - 0
     - +9.3 (FF)
     - 0
     - 0 router, DRC pass
     - 11,044 cells + 12,870 macros
     - r10_signoff
   * - 12
     - route, ECO, GDS: the first gated layout (50 clock gates); sign-off in parts: power, slack, electrical
     - +14.1 (flow extraction)
     - 0
     - +9.6 (flow extraction)
     - 0
     - 0 router
     - 
     - r12_gated_layout
   * - 13
     - route, ECO, GDS: useful-skew buffers within a slew bound
     - +10.4 (flow extraction)
     - 0
     - +9.5 (flow extraction)
     - 0
     - 0 router
     - 
     - r12_gated_layout
   * - 14
     - route, ECO, GDS: the tree builder's slew limit at every sink
     - +15.7 (flow extraction)
     - 0
     - +9.4 (flow extraction)
     - 0
     - 0 router
     - 
     - r12_gated_layout
   * - 15
     - route, ECO, GDS: the skew buffers' bound at the same 30 ps; sign-off in parts, then whole sign-off S7, stopped
       after gatesim failed
     - +39.3 (func, bist); +36.6 (flow extraction)
     - 0
     - +9.6 (FF); +9.8 (flow extraction)
     - 0
     - 0 router
     - 11,753 cells + 12,870 macros
     - r12_gated_layout, r13_signoff
   * - 16
     - route, ECO, GDS: ``bist_done`` and ``bist_fail`` on the free clock; sign-off S8 in parts; ``make signoff`` with ``--record`` from a clean checkout (S9, out of memory); whole sign-off S12, audits
       unfinished; whole sign-off S13 with ``--record``, SIGNOFF PASS; release run S14 from a clean checkout, SIGNOFF PASS
     - +27.5 (func, bist); +17.0 (flow extraction)
     - 0
     - +10.0 (FF); +10.0 (flow extraction)
     - 0
     - 0 router
     - 11,587 cells + 12,870 macros
     - r12_gated_layout, r13_signoff
   * - 18
     - functional ECO 1 on run 16 (first routed): 34 flops and 157 cells added, 280 nets routed again
     - -19.0 (flow extraction; reset tree net loaded)
     - 
     - +14.7 (SS, flow extraction)
     - 0
     - 0 router
     - 
     - r18_eco1
   * - 19
     - ECO 1: reset through a buffer of its own, one load on each address flop, SLVT read data ORs at their flops
     - +15.1 (flow extraction)
     - 0
     - +6.4 (FF, flow extraction)
     - 0
     - 0 router
     - 
     - r18_eco1
   * - 20
     - ECO 1: each leaf of the register file's gate capped at 14 flops; sign-off S15 in parts with ``--record``;
       release run S16
     - +25.5 (func, bist); +15.1 (flow extraction)
     - 0
     - +7.2 (FF); +7.0 (flow extraction)
     - 0
     - 0 router, DRC pass
     - 11,612 cells + 12,870 macros
     - r18_eco1
   * - 21
     - route, ECO, GDS: ECO 1 in the RTL; leaf clusters of 40 um in place of the slew limit at every sink; sign-off
       checks of the layout in a part of their own
     - +39.3 (func, bist)
     - 0
     - -1.2 (FF, five input ports)
     - 0
     - 0 router
     - 11,381 cells + 12,870 macros
     - r21_clock_power
   * - 22
     - route, ECO, GDS: each staging macro's read clock leaf sized before repair (dropped)
     - +31.5 (flow extraction)
     - 
     - 
     - 0
     - 0 router
     - 
     - r21_clock_power
   * - 23
     - route, ECO, GDS: ECO hold margin 6 ps; sign-off checks of the layout
     - +39.2 (func, bist)
     - 0
     - -0.04 (FF, one input port)
     - 0
     - 0 router
     - 11,406 cells + 12,870 macros
     - r21_clock_power
   * - 24
     - ECO on run 23: macro margin 57 ps
     - +39.3 (func, bist)
     - 0
     - +1.3 (FF)
     - 0
     - 0 router
     - 11,407 cells + 12,870 macros
     - r21_clock_power
   * - 25
     - ECO on run 23: macro margin 57 ps, hold margin 8 ps
     - +39.3 (func, bist)
     - 0
     - +0.4 (FF)
     - 0
     - 0 router
     - 11,418 cells + 12,870 macros
     - r21_clock_power
   * - 26, 27
     - ECO on run 23: hold margin 2 ps, input ports held to 8 ps
     - +39.3 (func, bist)
     - 0
     - +0.7 (FF)
     - 0
     - 0 router
     - 11,383 cells + 12,870 macros
     - r21_clock_power
   * - 28
     - ECO on run 23: input ports held to 11 ps; rebuilt from a clean folder byte for byte; sign-off S17 with
       ``--record``; release run S18 from a fresh clone
     - +39.3 (func, bist); +32.6 (flow extraction)
     - 0
     - +4.7 (FF); +9.6 (flow extraction)
     - 0
     - 0 router
     - 11,385 cells + 12,870 macros
     - r21_clock_power
   * - 29 (seu16)
     - placement with seu's shares of the core
     - +33.4; +13.5 (trial global route)
     - 0
     -
     - 2 edges by 2 tracks (trial global route)
     -
     - 13,040
     - r29_seu16_floorplan
   * - 30 (seu16)
     - route, ECO, GDS: channels of 7.0 um, the east strip's logic in the spine
     - +38.8; -10.2 (trial global route); +16.3 (ECO's estimate)
     - 0
     - +8.7 (ECO's estimate)
     - 10 edges by 10 tracks (trial global route)
     - 0 router
     - 13,116
     - r30_seu16_east_strip
   * - 31 (seu16)
     - route, ECO, GDS: intake and lane gates moved onto one branch after the tree (dropped)
     - -0.6 (flow extraction)
     - -0.6
     - +10.1 (ECO's estimate)
     -
     - 0 router
     -
     - r31_seu16_read_clocks
   * - 32 (seu16)
     - route, ECO, GDS: intake and lane gates on one branch before the tree; sign-off in parts (placement, grid,
       macros, routing, electrical, slack, clocks), PASS
     - +18.0 (func, bist); +9.0 (flow extraction)
     - 0
     - +9.8 (FF); +10.2 (flow extraction)
     - 7 (global route), 2 edges by 2 tracks after repair
     - 0 router
     - 6,829 cells + 6,435 macros
     - r31_seu16_read_clocks
   * - 33 (seu)
     - release 1.3's layout rebuilt from the lane count parameter: netlist and final DEF byte for byte as run 28
     - as run 28
     - 0
     - as run 28
     - as run 28
     - 0 router
     - as run 28
     - r33_seu_rebuilt
   * - 34
     - route, ECO, GDS from the mended RTL; ECO rerun with the macro margin kept through hold repair; CI on
       e0efaf5; release run S22 with ``--record``, PASS
     - +26.3 (func, bist, S22); +19.6 (flow extraction)
     - 0
     - +8.6 (FF); +8.6 (flow extraction)
     - 49 edges at global route
     - 0 router
     - 11,546 cells + 12,870 macros
     - r34_function_mends
   * - 35 (seu16)
     - route, ECO, GDS from the mended RTL; CI on e0efaf5; release run S22 with ``--record``, PASS
     - +13.1 (func, bist, S22); +7.7 (flow extraction)
     - 0
     - +8.6 (FF); +9.1 (flow extraction)
     - 1 edge at global route
     - 0 router
     - 7,030 cells + 6,435 macros
     - r34_function_mends
