Interface of the SEU
====================

The SEU is verified from its pins. This document gives everything that is seen at the ports and in the registers: the
transfers, the four operations and their results, the error and retry behaviour, the test modes and the register map.
Cycle numbers count rising edges of ``core_clk``. Edge 0 is the edge that transfers a beat, and a registered output
that is loaded at edge N is seen by the receiver at edge N+1.

Release 1.1 stops the clock of idle groups of registers (*SEU specification*, section "Clock gating"). Nothing of
that is seen at the ports: every transfer, latency, result and register behaves as in release 1.0, and the
testbench, unchanged since release 1.0, checks them so. The only port that reaches the gates is ``scan_en``, which
opens them all (see `Test ports`_).

Release 1.2 adds two registers that keep the first failure and the first machine check, and moves the revision in
``ID`` (see `First-failure registers`_). Every other port and register behaves as in release 1.1.

Release 1.3 keeps release 1.2's registers, fields and rules exactly, ``ID`` 0x5E550002 included. It builds them
from the RTL instead of an ECO and lays the block out again, so only the timing views change (*Integration notes*).

Release 1.4 builds the unit at two lane counts from the same sources: ``seu`` with 32 byte lanes, which is release
1.3's block unchanged, and ``seu16`` with 16. Everything below holds for both. ``LANES`` stands for the lane count, which
sets the width of the operand and store ports, the memory line (``LANES`` bytes) and the number of macros
(1.5 ``LANES``). The
table gives every port and field whose size or range follows ``LANES``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``seu`` (``LANES`` = 32)
     - ``seu16`` (``LANES`` = 16)
   * - ``ls_op1_data``, ``ls_op2_data``, ``ls_st_data``
     - 256 bits each
     - 128 bits each
   * - ``ls_op1_par``, ``ls_op2_par``, ``ls_st_par``, ``ls_st_be``
     - 32 bits each
     - 16 bits each
   * - Memory line, lane offset of an address
     - 32 bytes, address bits [4:0]
     - 16 bytes, address bits [3:0]
   * - Lane macros, staging macros, macros in all
     - 32, 16, 48
     - 16, 8, 24
   * - Macro number m in ``INJ_MACRO`` and ``FAIL_REC``
     - 0 to 31 lanes, 32 to 47 staging
     - 0 to 15 lanes, 16 to 23 staging
   * - ``FAIL_LANE`` bits
     - 0 to 31
     - 0 to 15, bits 16 to 31 read 0
   * - ``FAIL_STAGE`` bits
     - 0 to 7 operand 1, 8 to 15 operand 2
     - 0 to 3 operand 1, 4 to 7 operand 2, bits 8 to 31 read 0
   * - ``ID``
     - 0x5E550002
     - 0x5E551002
   * - Bytes a cycle on a long operand
     - 32
     - 16

Field widths never change with ``LANES``. A macro number at or above 1.5 ``LANES`` names no macro, so an injection into it has no
effect, and ``FAIL_REC`` at such an offset reads 0. ``ID[15:8]`` holds 32 - ``LANES``, so software can tell the lane count
from the register.

Conventions
-----------

Every byte carries odd parity: a parity bit is the inverse of the XOR of its byte, so the nine bits hold an odd number
of ones. Bit i of a ``_par`` bus covers byte i of its data bus. Multi-byte fields are little-endian: byte 0 is bits
[7:0].

A transfer on a valid/ready port takes place at a rising edge at which both are high. While valid is high and ready is
low, the sender holds its data, except for ``ls_opN_last`` (see `Stream stop`_). Outputs whose valid is low are 0,
and their parity bits are 0 too, from the fourth edge of the first core reset after power-up on.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 851 ps. Every port but AHB-Lite is timed on it.
   * - ``core_rst_n``
     - in
     - Reset of the core domain, active low, sampled at ``core_clk``. It must be held for at least 4 cycles.
   * - ``ahb_hclk``
     - in
     - Fabric clock, 2.5 ns, asynchronous to ``core_clk``.
   * - ``ahb_hresetn``
     - in
     - Reset of the AHB-Lite slave, active low, sampled at ``ahb_hclk``, held for at least 4 cycles.

Both resets are synchronous. Neither clears the SRAM contents.

While ``core_rst_n`` is low, every ready output of the core domain (``iss_ready``, ``ls_op1_ready``,
``ls_op2_ready``) and every valid output (``res_valid``, ``ls_st_valid``, ``ls_op_stop``, ``bist_done``) is 0, and the
operation in progress, its streams, its queued store lines, the register file and any BIST run are abandoned. An AHB
transfer during a core reset gets an ERROR response. The core reset reaches the AHB side through a synchronizer, so a
transfer up to 4 ``ahb_hclk`` cycles after ``core_rst_n`` rises may still get ERROR; later ones get OKAY. The first cycle after ``core_rst_n`` rises may already carry a
transfer: ``iss_ready`` is loaded high at the first edge that samples ``core_rst_n`` high, unless ``bist_mode`` is 1.

While ``ahb_hresetn`` is low, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0. An AHB reset leaves the core domain, its
registers and its operations alone. A register access that was open when the AHB reset came is finished or dropped on
the core side. Until that has happened, the slave answers every new transfer with ERROR, and with OKAY afterwards; the
delay is at most 12 ``ahb_hclk`` cycles after ``ahb_hresetn`` rises. When no access was open, new transfers after the
release get OKAY.

Neither reset affects the pass-through bus.

Issue port
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Description
   * - ``iss_valid``, ``iss_ready``
     - 1, 1
     - Handshake. ``iss_ready`` is a register.
   * - ``iss_op``
     - 2
     - 0 CUSE, 1 TR, 2 TRT, 3 SRST.
   * - ``iss_ctx``
     - 2
     - Table context of TR and TRT, 0 to 2. The value 3 is taken as 2.
   * - ``iss_tload``
     - 1
     - TR and TRT only: load the table of context ``iss_ctx`` from operand 2 first. Ignored for CUSE and SRST.
   * - ``iss_tag``
     - 8
     - Returned with the result and with ``ls_op_stop``.
   * - ``iss_op1_addr``, ``iss_op1_len``
     - 64, 64
     - Operand 1 address and length in bytes.
   * - ``iss_op2_addr``, ``iss_op2_len``
     - 64, 64
     - Operand 2 address and length. With ``iss_tload`` the table's address, and the length must be 256.
   * - ``iss_char``
     - 8
     - SRST terminator byte, or CUSE substring length. Unused by TR and TRT.
   * - ``iss_par``
     - 33
     - Bits 0-7 cover ``iss_op1_addr``, 8-15 ``iss_op1_len``, 16-23 ``iss_op2_addr``, 24-31 ``iss_op2_len``, bit 32
       ``iss_char``. A bad parity bit of an address or length fails check 6 (check 7 for an operation decided at its
       issue) on every try, also for a field that the operation only returns, and the operation ends on a machine
       check with the fields as issued. A bad bit 32 does the same for CUSE and SRST. TR and TRT ignore it.

One operation runs at a time, in issue order. ``iss_ready`` is low from the edge that takes an operation until that
operation has finished: for CUSE, TRT and SRST, until its result has left; for TR, until its final store beat has been
taken and any store machine check has left. ``iss_ready`` is loaded high at the edge after the last of these: the
edge that loads the result, the edge that takes the ``ls_st_last`` beat, and the edge that loads a store
machine-check result. It stays low longer while three stopped streams wait on one port (`Stream stop`_).

Operand streams
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Description
   * - ``ls_op1_valid``, ``ls_op1_ready``
     - 1, 1
     - Handshake of operand 1. ``ls_op1_ready`` is a register.
   * - ``ls_op1_last``
     - 1
     - The beat is the last of the operation's operand 1 stream.
   * - ``ls_op1_data``, ``ls_op1_par``
     - 8 ``LANES``, ``LANES``
     - One memory line of ``LANES`` bytes and its parity.
   * - ``ls_op2_*``
     -
     - Operand 2, alike.
   * - ``ls_op_stop``, ``ls_op_stop_tag``
     - 1, 8
     - Stream stop, one cycle, with the operation's tag.

An operand of address A and length L > 0 is sent as the ceil(((A mod LANES) + L) / LANES) aligned memory lines that hold it,
in address order. Lane k of beat i holds the byte at address (A - (A mod LANES)) + LANES i + k. For example, in ``seu16`` an
operand of 20 bytes at address 0x10C is sent as two lines, 0x100 and 0x110, with its bytes in lanes 12 to 15 and
0 to 15. Bytes of the first and last
beat that lie outside the operand are not used and their parity is not checked. An operand of length 0 sends no beat.
Every other stream ends with exactly one beat that has ``last`` set.

The streams that an operation reads are: operand 1 for CUSE, TR and TRT; operand 2 for CUSE and SRST, and for TR and
TRT with ``iss_tload`` (the 256-byte table). A stream's beats follow the beats of the previous operation's stream on
the same port. The load/store unit may start an operation's beats before the issue transfer; the unit holds them off
until the operation is issued. The load/store unit must not start beats of lines that an unfinished TR stores
before that TR's ``ls_st_last`` beat has been taken.

``ls_opN_ready`` keeps at most two beats taken and not yet used, so a stream that is never empty and never stalled
moves one beat a cycle. With ``iss_tload``, ``ls_op1_ready`` stays low until the last table entry has been written.

Stream stop
-----------

When an operation is decided before the unit has taken the ``last`` beat of each of its streams, the unit raises
``ls_op_stop`` for one cycle with ``ls_op_stop_tag`` equal to the operation's ``iss_tag``. ``ls_op_stop`` is loaded at
the edge that loads the operation's result, or, for an operation decided at its issue, at the edge after the issue
transfer. For each stream of that
operation that has not yet transferred its ``last`` beat, the load/store unit marks the next beat of that operation
that it transfers as ``last``; a beat that is already waiting may have ``last`` raised. It ignores the stop on streams
of the operation that have ended or that have no beats. The unit drops every beat of the operation up to and including
that ``last`` beat.

Cases that meet on one resource:

- A stop in the same cycle as the transfer of a stream's own ``last`` beat: the stream has ended, and the stop is
  ignored on it.
- An operation whose operand has length 0 sends no beat on that stream and gets no stop on it.
- An operation decided with no operand beat (see `Operations`_) raises the stop when one of its streams has beats.
- Back-to-back operations: the next operation's beats follow the dropped ``last`` beat and are taken for it.
- Several stops on one port: up to three stopped streams of a port may wait for their ``last`` beat. While three wait
  on either port, ``iss_ready`` stays low, and it rises again once the oldest of them has sent its ``last`` beat.
  The load/store unit must send those ``last`` beats without waiting for ``iss_ready``.

Operations
----------

Positions are byte offsets into an operand, from 0. Each result gives the condition code, the result fields and,
where stated, ``res_fbyte``. Fields not named are returned as issued.

.. list-table::
   :header-rows: 1

   * - Operation
     - Reads
     - Result
   * - SRST
     - operand 2
     - Searches operand 2 for the byte ``iss_char``. Found at position p: cc 1, ``res_op2_addr`` = A2 + p,
       ``res_op2_len`` = L2 - p, ``res_fbyte`` = ``iss_char``. Not found (also L2 = 0): cc 2, A2 + L2, 0,
       ``res_fbyte`` = 0.
   * - TRT
     - operand 1, table
     - Looks each byte b of operand 1 up in the table: the function byte is entry b of context ``iss_ctx``. First
       nonzero function byte f at position p: cc 1 if p < L1 - 1, cc 2 if p = L1 - 1; ``res_op1_addr`` = A1 + p,
       ``res_op1_len`` = L1 - p, ``res_fbyte`` = f. All zero (also L1 = 0): cc 0, A1 + L1, 0, ``res_fbyte`` = 0.
   * - TR
     - operand 1, table
     - Replaces each byte b of operand 1 in memory by entry b of the table and sends the new lines on the store port
       (`Store port`_). cc 0, ``res_op1_addr`` = A1 + L1, ``res_op1_len`` = 0, ``res_fbyte`` = 0.
   * - CUSE
     - operands 1 and 2
     - Compares the operands position by position over L = min(L1, L2) and looks for S = ``iss_char`` equal positions
       in a row. First run of S equal positions starting at p: cc 0, both addresses + p, both lengths - p. None, but
       the last r > 0 compared positions are equal: cc 1, p = L - r. None, and position L - 1 differs or L = 0: cc 2,
       p = L. S = 0 gives cc 0 with p = 0, whatever L is. ``res_fbyte`` = 0.

Addresses and lengths wrap modulo 2^64. Every result carries ``res_par`` with odd parity over its fields, predicted
through the pointer and length updates.

An operation whose result needs no operand byte (SRST with L2 = 0, TRT or TR with L1 = 0, CUSE with L = 0 or S = 0) is
decided at its issue. TR with L1 = 0 still sends one store beat with ``ls_st_last`` and no byte enables. With
``iss_tload`` the table is loaded first in every case, and a TR or TRT with L1 = 0 is decided when the last entry has
been written, its latency counting from there.

Table load
~~~~~~~~~~

With ``iss_tload``, operand 2 carries the 256 table bytes in address order, entry e being byte e of the operand. Each
entry, with its parity, is written into context ``iss_ctx`` of word e of every lane's table by read-modify-write. The
other two contexts of the word are written back as read, parity included. A load takes at least 512 cycles. Only the
parity of the new entry is checked during a load. The operation then reads operand 1 as usual, and the result is
decided and timed as without a load. Tables are not cleared by reset or by anything but a load; a lookup of an entry
with bad stored parity (never loaded since power-up, or cleared by a BIST run) fails its check (`Errors and retry`_).

Result port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Description
   * - ``res_valid``
     - 1
     - One cycle for each result. The issue unit always takes it.
   * - ``res_tag``
     - 8
     - The operation's tag.
   * - ``res_cc``
     - 2
     - Condition code.
   * - ``res_mchk``
     - 1
     - Machine check: the operation ended on an error that could not be retried.
   * - ``res_op1_addr``, ``res_op1_len``, ``res_op2_addr``, ``res_op2_len``
     - 64 each
     - Updated fields.
   * - ``res_fbyte``
     - 8
     - Function byte (TRT) or terminator (SRST).
   * - ``res_par``
     - 33
     - As ``iss_par``, bit 32 covering ``res_fbyte``.

Latency. The deciding beat of a result is the operand beat that holds the last byte that the result depends on: the
byte at position p of a match (for CUSE, position p + S - 1 of both operands), or the operand's last byte when nothing
is found. For CUSE it is the later of the two operands' beats. For TR it is the operand 1 beat that holds the last
byte. The latency is N where the deciding beat is transferred at edge 0 and the result is loaded into ``res_*`` at edge
N (the issue unit samples ``res_valid`` at edge N+1). Every error-free result has a latency of at most 10; the plan's
pipeline gives 6, or 7 when the match lies in the upper lanes of a beat whose next beat has not yet arrived. A result
decided at its issue counts from the issue transfer.

Store port
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Description
   * - ``ls_st_valid``, ``ls_st_ready``
     - 1, 1
     - Handshake.
   * - ``ls_st_last``
     - 1
     - The operation's final store beat.
   * - ``ls_st_data``, ``ls_st_par``
     - 8 ``LANES``, ``LANES``
     - One memory line of translated bytes and its parity.
   * - ``ls_st_be``
     - ``LANES``
     - Byte enables.

TR sends one beat for each memory line of operand 1, in address order, lane k holding the byte of the line at offset k
and ``ls_st_be`` marking the operand's bytes. The load/store unit places beat i at the line that holds operand 1 beat
i. The last beat of the operation has ``ls_st_last``; for L1 = 0 it is the only beat, with no byte enables. The unit
sends the TR result once its last beat has been committed, without waiting for the store port, and keeps
``iss_ready`` low until the ``ls_st_last`` beat has been taken, so a later operation's loads never pass the TR's
stores. ``ls_st_ready`` may stay low for any number of cycles.

Errors and retry
----------------

The unit checks, in each lane that lies inside an operand: the parity of each operand byte, the stored parity of each
looked-up table byte, and each duplicated comparator against its copy. It checks every pointer and length update
against its predicted parity and the carries that the update used against a second carry network, every result field
before the result leaves, and every store line at the head of the store queue. A carry mismatch fails the update
check (check 6) for a step of ``LANES`` bytes and the result field check (check 7) for a deciding update. During a table load
it checks each broadcast entry. Operand bytes after the deciding byte are either ignored or checked like any other,
so a bad one there gives the decided result or a machine check. A beat dropped after the decision is neither checked
nor logged. CUSE checks only positions below L.

A failed check on an operand beat drops that beat and every younger beat, restores the state after the last committed
beat, and replays from the staging ring. A replay's result has a latency of at most 10 counted from the replay's first
ring read, which is at most 3 cycles after the failing check, so a result after k replays has a latency of at most 10 + 8k from its deciding beat. The eighth failure of the same beat ends the operation:
its result has ``res_mchk`` = 1 and cc 0, the address and length fields as after the last committed beat, and
``res_fbyte`` = 0. A machine-check result is loaded at most 10 + 8 x 7 = 66 cycles after the operand beat that
completes the failing aligned beat, and a store machine-check result at the edge after the one that takes the closing
beat. A machine check during a table load is loaded at most 8 ``LANES`` + 46 cycles (302 at 32 lanes, 174 at 16)
after the operand 2 beat that holds the failing entry, because that beat can be taken while the entries of the beats
before it are still being written. A failed table entry is written again, with the same limit of seven retries for each entry. A
failure of a result field check counts as a failure of the deciding beat. A beat that fails several checks counts as
one failure, logged with the lowest check number.

A store line that fails its check at the queue head cannot be replayed. The line and every later line of the same
operation are discarded, the next store beat is the operation's closing beat with ``ls_st_last`` and no byte enables,
and once that beat has been taken a second result with the operation's tag, ``res_mchk`` = 1, cc 0 and all fields 0
leaves. The closing beat always follows the operation's last committed line, so when the failing line is found
while a TR is still running, the TR's own result leaves first and the machine-check result after the closing beat.
Every failure is recorded in ``ERR_LOG``, and every machine check in ``MCHK_LOG``.

When the operation ends on a machine check, the unit stops its streams as for a decided operation, and a TR sends its
closing store beat with ``ls_st_last`` and no byte enables after its committed lines. Bytes of committed beats in
a line that the failing beat would have completed are not stored. A machine check during a table load returns every
field as issued, and the entries before the failing one stay loaded.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Description
   * - ``bist_mode``
     - 1
     - Memory BIST mode. It may change only while ``core_rst_n`` is low.
   * - ``bist_start``
     - 1
     - The pin is registered. A run starts two edges after the edge that first samples it high after it was
       low, when ``bist_mode`` is 1 and no run is going. A start written to ``BIST_CTRL`` also takes two edges.
       A rising edge sampled while ``core_rst_n`` is low is lost, so after a reset the pin must be seen low before it
       is raised.
   * - ``bist_done``
     - 1
     - High from the end of a run until the next start or core reset.
   * - ``bist_fail``
     - 1
     - With ``bist_done``: a macro failed. 0 otherwise.
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - Scan shift enable, which also opens every internal clock gate, and the core's test mode, which the block
       does not read. Both 0 in functional use.
   * - ``scan_in``, ``scan_out``
     - 32, 32
     - Scan chains. Chain 31 holds the ``ahb_hclk`` flops. ``scan_out`` is 0 in the RTL, before scan insertion.

With ``bist_mode`` = 1, ``iss_ready``, ``ls_op1_ready`` and ``ls_op2_ready`` stay low and no result or store beat
leaves. A run is March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) over all 1.5 ``LANES`` macros (48 or 24), with every
lane macro and every staging macro tested at once, and leaves every word at 0. ``bist_start`` and a write of
``BIST_CTRL.START`` in the same cycle start one run; a start during a run is ignored.

Pass-through
------------

``l2r_out`` equals ``l2r_in`` delayed by exactly two ``core_clk`` cycles while ``scan_en`` is low, in every mode and
through both resets. While ``scan_en`` is high, ``l2r_out`` carries chain data (the RTL, before scan insertion, still
passes ``l2r_in``).

AHB-Lite port
-------------

``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``,
``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``, on ``ahb_hclk``. Every transfer (NONSEQ or SEQ) is carried to the
register file on ``core_clk`` and back, with wait states, so each takes several ``ahb_hclk`` cycles. Accesses are 32
bits wide on word addresses; any other ``ahb_hsize`` or a misaligned address gets the two-cycle ERROR response and has no effect, as
does every transfer during a core reset. Addresses with no register read 0 and ignore writes.

Registers
~~~~~~~~~

Every register field is 0 after a core reset, except ``ID``. Bits that no field names read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - ``seu`` 0x5E550002 from release 1.2, 0x5E550001 in releases 1.0 and 1.1. ``seu16`` 0x5E551002.
   * - 0x004
     - ``BIST_CTRL``
     - RW
     - Bit 0 ``START`` (write 1 to start a run in BIST mode, reads 0). Bits [13:8] ``INJ_MACRO``, bit 15 ``INJ_EN``:
       the collar of macro ``INJ_MACRO`` (lane macros first, then staging) compares read data at word 0 against the
       inverse of bit 0 of the expected data, so that a run fails there.
   * - 0x008
     - ``BIST_STATUS``
     - RO
     - Bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``FAIL``, bits [31:16] ``CYCLES`` of the last run.
   * - 0x00C
     - ``FAIL_LANE``
     - RO
     - Bit k: lane macro k failed in the last run.
   * - 0x010
     - ``FAIL_STAGE``
     - RO
     - Bit m: staging macro m failed (operand 1's ``LANES``/4 macros, then operand 2's).
   * - 0x014
     - ``ERR_INJ``
     - RW
     - Bit 0 ``ARM``, bit 1 ``STICKY``, bits [7:4] ``CHECK``, bits [23:8] ``BEAT``. When armed, the chosen check fails
       on beat ``BEAT`` of the next operations. Without ``STICKY``, only once, and ``ARM`` then clears.
   * - 0x018
     - ``ERR_LOG``
     - RO, write clears
     - Bit 31 ``VALID``, bits [27:24] ``CHECK`` and [23:8] ``BEAT`` of the latest failure, bits [7:0] ``COUNT`` of
       failures since the last clear, saturating at 255.
   * - 0x01C
     - ``MCHK_LOG``
     - RO, write clears
     - Bit 31 ``VALID``, bits [27:24] ``CHECK``, bits [7:0] ``TAG`` of the latest machine check.
   * - 0x028
     - ``ERR_FIRST``
     - RO, write clears
     - From release 1.2. Bit 31 ``VALID``, bits [27:24] ``CHECK`` and [23:8] ``BEAT`` of the first failure since the
       last clear or core reset.
   * - 0x02C
     - ``MCHK_FIRST``
     - RO, write clears
     - From release 1.2. Bit 31 ``VALID``, bits [27:24] ``CHECK``, bits [7:0] ``TAG`` of the first machine check
       since the last clear or core reset.
   * - 0x100 + 4m
     - ``FAIL_REC[m]``
     - RO
     - Fail record of macro m (lane macros first, then staging): bit 31 ``FAIL``, bits [23:16] ``COUNT`` of failing
       reads saturating at 255, bits [7:0] first failing word.

Check numbers for ``CHECK``, and what ``BEAT`` counts. ``BEAT`` is the beat number modulo 65,536, in ``ERR_INJ`` and in
the logs:

.. list-table::
   :header-rows: 1

   * - CHECK
     - Check
     - BEAT counts
   * - 0
     - Operand 1 byte parity
     - aligned beats of the operation, from 0
   * - 1
     - Operand 2 byte parity
     - aligned beats
   * - 2
     - Stored parity of a looked-up byte
     - aligned beats
   * - 3
     - Equality comparator cross-check
     - aligned beats
   * - 4
     - Terminator comparator cross-check
     - aligned beats
   * - 5
     - Function-byte test cross-check
     - aligned beats
   * - 6
     - Pointer and length update parity and carries
     - aligned beats
   * - 7
     - Result field parity, and the carries of the deciding update
     - 0 only
   * - 8
     - Store line at the queue head
     - store lines of the operation, from 0
   * - 9
     - Table entry parity during a load
     - table entries, from 0

An injected failure acts only where the check itself looks: in a lane inside the operand, on an operation that uses
that check. An injection of check 6 acts on every beat that updates the fields, the deciding beat included. The register is sampled when an operation is issued, so a write during an operation acts from the next
one. A write that clears ``ERR_LOG`` or ``MCHK_LOG`` in the same cycle as a new failure leaves the new failure logged.
A read of a log or fail record in the cycle of an update returns either value; the order is free.

First-failure registers
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds ``ERR_FIRST`` and ``MCHK_FIRST``, so that firmware reading the logs after a machine check still finds
its cause. When one operation fails more than once, ``ERR_LOG`` holds the latest failure and ``ERR_FIRST`` the first.
For example, an operand 1 parity failure on beat 3 followed by a store line failure at the queue head leaves ``CHECK``
0 and ``BEAT`` 3 in ``ERR_FIRST`` and ``CHECK`` 8 in ``ERR_LOG``. The rules:

- While ``VALID`` is 0, a failure loads ``ERR_FIRST`` in the same cycle as ``ERR_LOG``, with exactly the ``CHECK``
  and ``BEAT`` that ``ERR_LOG`` takes, and sets ``VALID``. A machine check loads ``MCHK_FIRST`` in the same way, with
  the ``CHECK`` and ``TAG`` that ``MCHK_LOG`` takes.
- While ``VALID`` is 1, the register holds, whatever later failures or machine checks do to the logs.
- Any write to the register clears it to 0. A write in the same cycle as a failure (or machine check) leaves that new
  failure in the register with ``VALID`` set, as for the logs.
- A core reset clears both registers. An AHB reset alone leaves them, as it leaves every core register.
- ``ERR_LOG``, ``MCHK_LOG`` and every other register behave as in release 1.1. Offsets 0x020 and 0x024 stay unmapped
  and read 0.

Both registers are clocked behind the register file's clock gate, which passes an edge for every failure, machine
check and register access, the idle unit included.
