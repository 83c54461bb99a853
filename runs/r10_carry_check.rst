Run 10: the carry compare, found by fault injection
===================================================

The fault-injection run (``make fault-inject``) forces a stuck-at value on one internal net at a time and expects a
one-cycle fault to replay the beat once with the fault-free result, and a held fault to end in a machine check after
seven retries. On the RTL of run 8 its first case was not detected: the carry out of the low ten bits of the deciding
update of the operand 2 length, held at 0, in an SRST of 200 bytes with the terminator at byte 69::

    FAIL a_adder_carry: pulse NOT detected: ERR_LOG 00000000, no failure report, result mchk 0; held NOT detected:
         ERR_LOG 00000000, no failure report, result mchk 0
    FAIL fault_inject: 4 of 5 cases detected on the RTL; failed: a_adder_carry (2 bench errors)

The deciding update picks the upper 54 bits of the field as they are, plus one or less one, by the adder's own carry
out of bit 9, while the predicted parity picks the matching carry parities by the second carry network's carry. The
two carries were never compared. A wrong pick flips bit 10 and every bit above it up to the lowest set one, and byte
parity only sees an odd number of flips in a byte. Under 1 KB (upper bits all zero) every byte flips an even number
of bits, and so does a length with bits 11 and 10 at 10b (0x807 became 0x407 at a length of 2,124). The result left
with a wrong length and good parity. At 1,224 bytes the same fault flips bit 10 alone and parity caught it, which is
why the first form of the case passed.

The fix compares, in every field update, the carries that the adder used, recovered as sum ^ a ^ b, with the second
network's carries, and the carry that picks the upper bits of a deciding update with the predicted one. A mismatch is
registered with the update at edge 5 and fails the update check (a step) or the result check (a deciding update) at
edge 6, so it replays like any other failure. The case now runs at 200 bytes, and passes on the new RTL::

    FAULT a_adder_carry held: machine check after 7 retries (8 failures of beat 2, check 7, in ERR_LOG and in the
          failure reports; fields as after beat 1, MCHK_LOG check 7)
    PASS fault_inject: 5 of 5 cases detected on the RTL
    PASS fault_inject: 3 of 3 cases detected on the routed netlist; 2 RTL only (name lost in the netlist):
         a_adder_carry b_carry_net

The adder and carry network cases run on the RTL only, because their nets have generated names in the routed
netlist. The comparator copy and operand bit cases run on both. Carries inside the synthesized adders cannot be
forced at all. By construction any wrong sum bit makes sum ^ a ^ b differ from the network's carries at that bit,
but no simulation shows it for those nets.

Run 10 rebuilt the block from synthesis with the fix, on the frozen outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 10
   * - Synthesized cells (registers)
     - 61,944 (12,790)
     - 63,135 (12,792)
   * - Start utilization on the frozen core (project's check)
     - 63.02%
     - 63.50%
   * - Placed cells
     - 77,152
     - 79,904
   * - Worst setup slack, flow extraction, SS, after the ECO
     - +10.4 ps
     - +27.1 ps
   * - Worst hold slack, flow extraction, after the ECO
     - +10.2 ps
     - +9.7 ps
   * - Macro paths into / out of a macro (project's check, flow extraction)
     - +54.4 / +47.5 ps
     - +56.8 / +55.4 ps
   * - SLVT share (project's check)
     - 9.9%
     - 16.2%
   * - Router violations after the ECO
     - 0
     - 0

The start utilization is 0.50 points over the 63% that sized the outline, at the edge of the floorplan check's
tolerance. Every project check passed on run 10 (floorplan, outline, chains, copies with 17 second carry networks,
SLVT, macro paths), and the testbench, coverage and mutant runs of the sign-off command passed on the new RTL with
the same three survivors as before.
