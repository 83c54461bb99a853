BIST memory map
===============

``seu`` holds 48 SRAM macros: the 32 translate tables of the lanes (fakeram7_256x32, 256 words of 32 bits) and the
16 staging macros of the operand rings (fakeregfile_32x46, 32 words of 46 bits). ``seu16`` holds 24, 16 translate
tables and 8 staging macros. Both blocks are tested the same way, and only the macro count and the map at the end of
this document differ. Every macro sits behind a BIST
collar. Two March C- controllers, one for the lane group and one for the staging group, send one command a cycle to
the collars of their group, and both groups are tested at once. Each collar compares what its macro reads back and
keeps a fail record, which is read over the AHB-Lite port. The test ports and registers are specified in *Interface
of the SEU*, sections "Test ports" and "Registers".

Running a test from the pins
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Use
   * - ``bist_mode``
     - in
     - BIST mode for every collar. It may change only while ``core_rst_n`` is low.
   * - ``bist_start``
     - in
     - A rising edge starts a run. The pin is registered.
   * - ``bist_done``
     - out
     - High from the end of a run until the next start or core reset.
   * - ``bist_fail``
     - out
     - High with ``bist_done`` when a macro failed, 0 otherwise.

A test from the pins goes as follows:

1. Hold ``core_rst_n`` low for at least 4 cycles, set ``bist_mode`` to 1 and release the reset.
2. Raise ``bist_start``. The run starts two ``core_clk`` edges after the edge that first samples the pin high. A
   rising edge during a run is ignored, and the pin may stay high until the run has ended.
3. Wait for ``bist_done``. ``bist_fail`` then tells whether any macro failed. Both hold until the next start or core
   reset.
4. Read the fail map and records over the AHB-Lite port if needed (below), and then leave BIST mode: hold
   ``core_rst_n`` low, set ``bist_mode`` to 0 and release the reset.

The core reset of step 4 clears ``BIST_STATUS`` and every fail record, so they must be read before it. While
``bist_mode`` is 1 the functional ports stay closed (``iss_ready``, ``ls_op1_ready`` and ``ls_op2_ready`` are low).
A run leaves every word of every macro at 0, which is bad parity in a translate table, so each context that is used
must be loaded again before functional work (*Interface of the SEU*, section "Table load").

Running a test through the registers
------------------------------------

BIST mode itself can only be set at the pin, but the run can be started, and its result read, through the
registers:

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Access
     - Fields
   * - 0x004
     - ``BIST_CTRL``
     - RW
     - Bit 0 ``START`` (write 1 to start a run in BIST mode, reads 0), bits [13:8] ``INJ_MACRO``, bit 15
       ``INJ_EN``.
   * - 0x008
     - ``BIST_STATUS``
     - RO
     - Bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``FAIL``, bits [31:16] ``CYCLES`` of the last run.
   * - 0x00C
     - ``FAIL_LANE``
     - RO
     - Bit k: lane macro k (index k) failed in the last run.
   * - 0x010
     - ``FAIL_STAGE``
     - RO
     - Bit m: staging macro m (index 32 + m) failed in the last run.
   * - 0x100 + 4 x index
     - ``FAIL_REC[index]``
     - RO
     - Fail record of one macro (see `Fail records`_).

The register sequence of a run:

1. Put the block into BIST mode at the pins, as in step 1 above.
2. To inject a failure, write ``BIST_CTRL`` with ``INJ_EN`` set and the macro's index in ``INJ_MACRO``.
3. Write ``BIST_CTRL`` with ``START`` set. Every write loads ``INJ_EN`` and ``INJ_MACRO`` from its data, so the start
   write must repeat the injection fields, or the injection is switched off (0x00000001 starts a run without one).
4. Read ``BIST_STATUS`` until ``DONE`` is 1. ``BUSY`` is 1 while the run goes on.
5. Take ``FAIL`` and ``CYCLES`` from the same value. If ``FAIL`` is 1, read ``FAIL_LANE`` and ``FAIL_STAGE``, and the
   record of each macro that they flag.
6. Write 0 to ``BIST_CTRL`` to switch an injection off.

A write of ``START`` and a rising edge of ``bist_start`` in the same cycle start one run.

March C-
--------

A run is six March elements over every word of every macro:

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations on each word
   * - M0
     - up
     - w0
   * - M1
     - up
     - r0, w1
   * - M2
     - up
     - r1, w0
   * - M3
     - down
     - r0, w1
   * - M4
     - down
     - r1, w0
   * - M5
     - up
     - r0

Up runs from word 0 to the last word (255 in a lane table, 31 in a staging macro) and down the other way. Both
operations of an element are done on a word before the next word, one operation a cycle, so a run is 10 operations a
word. The data background is solid. w0 writes 0 into every bit of the word and w1 writes 1 (0xFFFFFFFF in a lane
table, all 46 bits in a staging macro). A read is compared against the whole solid word in the cycle after the macro
samples it. Because the background is solid, coupling between bits of the same word is not targeted.

Run length
----------

The lane group takes 256 x 10 = 2,560 cycles and the staging group 32 x 10 = 320, and the run ends when both have
finished. From the ``core_clk`` edge that first samples ``bist_start`` high to the first edge that sees ``bist_done``
high, a run takes 2,567 ``core_clk`` cycles in the testbench's bist run (``FIGURE bist_cycles 2567``, also in the
records of sign-off runs S3 and S5), which is 2.18 us at 851 ps. The 7 cycles beyond the 2,560 operations are taken by the
registered start, the command and compare registers between the controller and the macro, and the ``bist_done``
register. The specification's limit is 5,000 cycles.

``BIST_STATUS.CYCLES`` counts only the run itself, from the edge after the start to the end, and reads 2,564 (0x0A04)
in the worked example below.

Fail records
------------

Each macro's record ``FAIL_REC[index]`` is read at 0x100 + 4 x index:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 31
     - ``FAIL``
     - The macro failed at least one read in the last run.
   * - [30:24]
     -
     - 0
   * - [23:16]
     - ``COUNT``
     - Failing reads in the last run, saturating at 255.
   * - [15:8]
     -
     - 0
   * - [7:0]
     - first failing word
     - Word address of the first failing read. A staging macro's five-bit address is zero-extended.

A start clears every record, ``FAIL_LANE`` and ``FAIL_STAGE``, and so does a core reset. After a run without a
failure every record reads 0.

The word address is the logical address that the collar drives on the macro's address pins. In a lane table, word e
holds entry e of the translate table, with contexts 0, 1 and 2 in bits [8:0], [17:9] and [26:18]. In a staging macro,
it is a slot of the operand ring. The kit's macro views and the simulation models describe the macros at their pins
only, with no row, column or bit order inside the array, so a failing word cannot be placed on a physical row or
column. The compare is made on the whole word, and the record does not tell which bit failed.

Worked example
--------------

Here a failure is injected on macro 37 of ``seu`` (staging macro 5, operand 1 bytes 20 to 23) and the run is started
through the register. The testbench's bist run does exactly this, with the block already in BIST mode, and compares
every value below in full (task ``check_bist_example``, called after the run with the injection on macro 37). In
``seu16`` the same run injects on macro 21, which is staging macro 5 there (operand 2 bytes 4 to 7). It writes
0x00009500 and 0x00009501, and reads ``FAIL_REC[21]`` = 0x80050000 at 0x154 and 0 in the other 23 records. Every other
value is as below.

1. Write ``BIST_CTRL`` = 0x0000A500 (``INJ_EN``, ``INJ_MACRO`` = 37).
2. Write ``BIST_CTRL`` = 0x0000A501, the same with ``START``.
3. During the run, bits [2:0] of ``BIST_STATUS`` read 001 (``BUSY``). The testbench also raises ``bist_start``
   during the run, which is ignored, and waits for ``bist_done`` at the pin instead of polling ``DONE``.
4. At the end, ``bist_done`` and ``bist_fail`` are both high.
5. Write ``BIST_CTRL`` = 0.
6. Read the registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Offset
     - Value read
     - Meaning
   * - ``BIST_CTRL``
     - 0x004
     - 0x00000000
     - injection off
   * - ``BIST_STATUS``
     - 0x008
     - 0x0A040006
     - ``CYCLES`` 2,564, ``FAIL``, ``DONE``
   * - ``FAIL_LANE``
     - 0x00C
     - 0x00000000
     - no lane macro failed
   * - ``FAIL_STAGE``
     - 0x010
     - 0x00000020
     - bit 5, staging macro 5 (index 37)
   * - ``FAIL_REC[37]``
     - 0x194
     - 0x80050000
     - ``FAIL``, ``COUNT`` 5, first failing word 0
   * - ``FAIL_REC`` of the other 47 macros
     - 0x100 to 0x1BC
     - 0x00000000
     - no failure

With the injection, the collar of macro 37 expects the inverse of the background at word 0. Each of the five
elements that read (M1 to M5) reads word 0 once, so the record counts 5 failing reads with word 0 as the first.

Macro map
---------

The index selects a macro in ``BIST_CTRL.INJ_MACRO`` and names its record ``FAIL_REC`` at 0x100 + 4 x index, and the
last column gives its bit in the fail map. Places are the lower left corner of the macro in the block, in um, with its
orientation in the final layout. An index at or above the block's macro count names no macro.

seu
~~~

.. generated table seu: begin
   Written by scripts/bist_map.py from the final DEF (make bist-map), up to the end marker. Do not edit.

.. list-table::
   :header-rows: 1

   * - Index
     - Instance
     - Contents
     - Words x bits
     - Place (x, y), orientation
     - Fail map
   * - 0
     - ``g_lane[0].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 0
     - 256 x 32
     - (32.724, 7.488), FN
     - FAIL_LANE bit 0
   * - 1
     - ``g_lane[1].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 1
     - 256 x 32
     - (51.300, 7.488), N
     - FAIL_LANE bit 1
   * - 2
     - ``g_lane[2].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 2
     - 256 x 32
     - (61.560, 7.488), FN
     - FAIL_LANE bit 2
   * - 3
     - ``g_lane[3].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 3
     - 256 x 32
     - (80.136, 7.488), N
     - FAIL_LANE bit 3
   * - 4
     - ``g_lane[4].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 4
     - 256 x 32
     - (90.504, 7.488), FN
     - FAIL_LANE bit 4
   * - 5
     - ``g_lane[5].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 5
     - 256 x 32
     - (108.972, 7.488), N
     - FAIL_LANE bit 5
   * - 6
     - ``g_lane[6].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 6
     - 256 x 32
     - (119.340, 7.488), FN
     - FAIL_LANE bit 6
   * - 7
     - ``g_lane[7].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 7
     - 256 x 32
     - (137.808, 7.488), N
     - FAIL_LANE bit 7
   * - 8
     - ``g_lane[8].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 8
     - 256 x 32
     - (32.724, 52.176), FN
     - FAIL_LANE bit 8
   * - 9
     - ``g_lane[9].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 9
     - 256 x 32
     - (51.300, 52.176), N
     - FAIL_LANE bit 9
   * - 10
     - ``g_lane[10].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 10
     - 256 x 32
     - (61.560, 52.176), FN
     - FAIL_LANE bit 10
   * - 11
     - ``g_lane[11].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 11
     - 256 x 32
     - (80.136, 52.176), N
     - FAIL_LANE bit 11
   * - 12
     - ``g_lane[12].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 12
     - 256 x 32
     - (90.504, 52.176), FN
     - FAIL_LANE bit 12
   * - 13
     - ``g_lane[13].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 13
     - 256 x 32
     - (108.972, 52.176), N
     - FAIL_LANE bit 13
   * - 14
     - ``g_lane[14].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 14
     - 256 x 32
     - (119.340, 52.176), FN
     - FAIL_LANE bit 14
   * - 15
     - ``g_lane[15].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 15
     - 256 x 32
     - (137.808, 52.176), N
     - FAIL_LANE bit 15
   * - 16
     - ``g_lane[16].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 16
     - 256 x 32
     - (32.724, 122.640), FN
     - FAIL_LANE bit 16
   * - 17
     - ``g_lane[17].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 17
     - 256 x 32
     - (51.300, 122.640), N
     - FAIL_LANE bit 17
   * - 18
     - ``g_lane[18].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 18
     - 256 x 32
     - (61.560, 122.640), FN
     - FAIL_LANE bit 18
   * - 19
     - ``g_lane[19].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 19
     - 256 x 32
     - (80.136, 122.640), N
     - FAIL_LANE bit 19
   * - 20
     - ``g_lane[20].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 20
     - 256 x 32
     - (90.504, 122.640), FN
     - FAIL_LANE bit 20
   * - 21
     - ``g_lane[21].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 21
     - 256 x 32
     - (108.972, 122.640), N
     - FAIL_LANE bit 21
   * - 22
     - ``g_lane[22].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 22
     - 256 x 32
     - (119.340, 122.640), FN
     - FAIL_LANE bit 22
   * - 23
     - ``g_lane[23].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 23
     - 256 x 32
     - (137.808, 122.640), N
     - FAIL_LANE bit 23
   * - 24
     - ``g_lane[24].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 24
     - 256 x 32
     - (32.724, 167.328), FN
     - FAIL_LANE bit 24
   * - 25
     - ``g_lane[25].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 25
     - 256 x 32
     - (51.300, 167.328), N
     - FAIL_LANE bit 25
   * - 26
     - ``g_lane[26].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 26
     - 256 x 32
     - (61.560, 167.328), FN
     - FAIL_LANE bit 26
   * - 27
     - ``g_lane[27].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 27
     - 256 x 32
     - (80.136, 167.328), N
     - FAIL_LANE bit 27
   * - 28
     - ``g_lane[28].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 28
     - 256 x 32
     - (90.504, 167.328), FN
     - FAIL_LANE bit 28
   * - 29
     - ``g_lane[29].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 29
     - 256 x 32
     - (108.972, 167.328), N
     - FAIL_LANE bit 29
   * - 30
     - ``g_lane[30].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 30
     - 256 x 32
     - (119.340, 167.328), FN
     - FAIL_LANE bit 30
   * - 31
     - ``g_lane[31].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 31
     - 256 x 32
     - (137.808, 167.328), N
     - FAIL_LANE bit 31
   * - 32
     - ``u_stage.g_macro[0].u_collar.u_sram.u_macro``
     - staging ring, operand 1 bytes 0 to 3
     - 32 x 46
     - (5.400, 9.600), FN
     - FAIL_STAGE bit 0
   * - 33
     - ``u_stage.g_macro[1].u_collar.u_sram.u_macro``
     - staging ring, operand 1 bytes 4 to 7
     - 32 x 46
     - (5.400, 30.576), FN
     - FAIL_STAGE bit 1
   * - 34
     - ``u_stage.g_macro[2].u_collar.u_sram.u_macro``
     - staging ring, operand 1 bytes 8 to 11
     - 32 x 46
     - (5.400, 54.288), FN
     - FAIL_STAGE bit 2
   * - 35
     - ``u_stage.g_macro[3].u_collar.u_sram.u_macro``
     - staging ring, operand 1 bytes 12 to 15
     - 32 x 46
     - (5.400, 75.264), FN
     - FAIL_STAGE bit 3
   * - 36
     - ``u_stage.g_macro[4].u_collar.u_sram.u_macro``
     - staging ring, operand 1 bytes 16 to 19
     - 32 x 46
     - (5.400, 124.752), FN
     - FAIL_STAGE bit 4
   * - 37
     - ``u_stage.g_macro[5].u_collar.u_sram.u_macro``
     - staging ring, operand 1 bytes 20 to 23
     - 32 x 46
     - (5.400, 145.728), FN
     - FAIL_STAGE bit 5
   * - 38
     - ``u_stage.g_macro[6].u_collar.u_sram.u_macro``
     - staging ring, operand 1 bytes 24 to 27
     - 32 x 46
     - (5.400, 169.392), FN
     - FAIL_STAGE bit 6
   * - 39
     - ``u_stage.g_macro[7].u_collar.u_sram.u_macro``
     - staging ring, operand 1 bytes 28 to 31
     - 32 x 46
     - (5.400, 190.416), FN
     - FAIL_STAGE bit 7
   * - 40
     - ``u_stage.g_macro[8].u_collar.u_sram.u_macro``
     - staging ring, operand 2 bytes 0 to 3
     - 32 x 46
     - (14.040, 9.600), FN
     - FAIL_STAGE bit 8
   * - 41
     - ``u_stage.g_macro[9].u_collar.u_sram.u_macro``
     - staging ring, operand 2 bytes 4 to 7
     - 32 x 46
     - (14.040, 30.576), FN
     - FAIL_STAGE bit 9
   * - 42
     - ``u_stage.g_macro[10].u_collar.u_sram.u_macro``
     - staging ring, operand 2 bytes 8 to 11
     - 32 x 46
     - (14.040, 54.288), FN
     - FAIL_STAGE bit 10
   * - 43
     - ``u_stage.g_macro[11].u_collar.u_sram.u_macro``
     - staging ring, operand 2 bytes 12 to 15
     - 32 x 46
     - (14.040, 75.264), FN
     - FAIL_STAGE bit 11
   * - 44
     - ``u_stage.g_macro[12].u_collar.u_sram.u_macro``
     - staging ring, operand 2 bytes 16 to 19
     - 32 x 46
     - (14.040, 124.752), FN
     - FAIL_STAGE bit 12
   * - 45
     - ``u_stage.g_macro[13].u_collar.u_sram.u_macro``
     - staging ring, operand 2 bytes 20 to 23
     - 32 x 46
     - (14.040, 145.728), FN
     - FAIL_STAGE bit 13
   * - 46
     - ``u_stage.g_macro[14].u_collar.u_sram.u_macro``
     - staging ring, operand 2 bytes 24 to 27
     - 32 x 46
     - (14.040, 169.392), FN
     - FAIL_STAGE bit 14
   * - 47
     - ``u_stage.g_macro[15].u_collar.u_sram.u_macro``
     - staging ring, operand 2 bytes 28 to 31
     - 32 x 46
     - (14.040, 190.416), FN
     - FAIL_STAGE bit 15

.. generated table seu: end

seu16
~~~~~

.. generated table seu16: begin
   Written by scripts/bist_map.py from the final DEF (make bist-map), up to the end marker. Do not edit.

.. list-table::
   :header-rows: 1

   * - Index
     - Instance
     - Contents
     - Words x bits
     - Place (x, y), orientation
     - Fail map
   * - 0
     - ``u_seu.g_lane[0].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 0
     - 256 x 32
     - (23.328, 11.136), FN
     - FAIL_LANE bit 0
   * - 1
     - ``u_seu.g_lane[1].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 1
     - 256 x 32
     - (38.664, 11.136), N
     - FAIL_LANE bit 1
   * - 2
     - ``u_seu.g_lane[2].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 2
     - 256 x 32
     - (49.032, 11.136), FN
     - FAIL_LANE bit 2
   * - 3
     - ``u_seu.g_lane[3].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 3
     - 256 x 32
     - (64.476, 11.136), N
     - FAIL_LANE bit 3
   * - 4
     - ``u_seu.g_lane[4].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 4
     - 256 x 32
     - (74.844, 11.136), FN
     - FAIL_LANE bit 4
   * - 5
     - ``u_seu.g_lane[5].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 5
     - 256 x 32
     - (90.180, 11.136), N
     - FAIL_LANE bit 5
   * - 6
     - ``u_seu.g_lane[6].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 6
     - 256 x 32
     - (100.548, 11.136), FN
     - FAIL_LANE bit 6
   * - 7
     - ``u_seu.g_lane[7].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 7
     - 256 x 32
     - (115.992, 11.136), N
     - FAIL_LANE bit 7
   * - 8
     - ``u_seu.g_lane[8].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 8
     - 256 x 32
     - (23.328, 109.968), FN
     - FAIL_LANE bit 8
   * - 9
     - ``u_seu.g_lane[9].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 9
     - 256 x 32
     - (38.664, 109.968), N
     - FAIL_LANE bit 9
   * - 10
     - ``u_seu.g_lane[10].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 10
     - 256 x 32
     - (49.032, 109.968), FN
     - FAIL_LANE bit 10
   * - 11
     - ``u_seu.g_lane[11].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 11
     - 256 x 32
     - (64.476, 109.968), N
     - FAIL_LANE bit 11
   * - 12
     - ``u_seu.g_lane[12].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 12
     - 256 x 32
     - (74.844, 109.968), FN
     - FAIL_LANE bit 12
   * - 13
     - ``u_seu.g_lane[13].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 13
     - 256 x 32
     - (90.180, 109.968), N
     - FAIL_LANE bit 13
   * - 14
     - ``u_seu.g_lane[14].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 14
     - 256 x 32
     - (100.548, 109.968), FN
     - FAIL_LANE bit 14
   * - 15
     - ``u_seu.g_lane[15].u_lane.u_collar.u_sram.u_macro``
     - translate table of lane 15
     - 256 x 32
     - (115.992, 109.968), N
     - FAIL_LANE bit 15
   * - 16
     - ``u_seu.u_stage.g_macro[0].u_collar.u_sram.u_macro``
     - staging ring, operand 1 bytes 0 to 3
     - 32 x 46
     - (3.672, 13.248), FN
     - FAIL_STAGE bit 0
   * - 17
     - ``u_seu.u_stage.g_macro[1].u_collar.u_sram.u_macro``
     - staging ring, operand 1 bytes 4 to 7
     - 32 x 46
     - (3.672, 34.224), FN
     - FAIL_STAGE bit 1
   * - 18
     - ``u_seu.u_stage.g_macro[2].u_collar.u_sram.u_macro``
     - staging ring, operand 1 bytes 8 to 11
     - 32 x 46
     - (3.672, 112.032), FN
     - FAIL_STAGE bit 2
   * - 19
     - ``u_seu.u_stage.g_macro[3].u_collar.u_sram.u_macro``
     - staging ring, operand 1 bytes 12 to 15
     - 32 x 46
     - (3.672, 133.056), FN
     - FAIL_STAGE bit 3
   * - 20
     - ``u_seu.u_stage.g_macro[4].u_collar.u_sram.u_macro``
     - staging ring, operand 2 bytes 0 to 3
     - 32 x 46
     - (11.016, 13.248), FN
     - FAIL_STAGE bit 4
   * - 21
     - ``u_seu.u_stage.g_macro[5].u_collar.u_sram.u_macro``
     - staging ring, operand 2 bytes 4 to 7
     - 32 x 46
     - (11.016, 34.224), FN
     - FAIL_STAGE bit 5
   * - 22
     - ``u_seu.u_stage.g_macro[6].u_collar.u_sram.u_macro``
     - staging ring, operand 2 bytes 8 to 11
     - 32 x 46
     - (11.016, 112.032), FN
     - FAIL_STAGE bit 6
   * - 23
     - ``u_seu.u_stage.g_macro[7].u_collar.u_sram.u_macro``
     - staging ring, operand 2 bytes 12 to 15
     - 32 x 46
     - (11.016, 133.056), FN
     - FAIL_STAGE bit 7

.. generated table seu16: end

