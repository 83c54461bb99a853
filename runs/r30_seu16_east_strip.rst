Run 30: seu16 with the east strip in the spine
==============================================

Run 29 showed that at 16 lanes seu's shares of the core leave 4.96 um channels, which held 7.8% of their lanes'
named cells. Run 30 took the plan's fallback. The four shares became the setting ``FLOOR_SHARES`` in
``flow/config.mk``, seu's values unchanged, and seu16 gives each channel 0.17 of the width beside the macros in
place of 0.12. The channels grow to 7.0 um, and the east strip shrinks from 12.5 um to 4.1 um at the east end of
the rows, so the control, the register file and the BIST controllers go into the spine. The east pins stay where
they were. Everything else is as in run 29.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28 (seu)
     - Run 29
     - Run 30
   * - Channel width
     - 10.2 um
     - 4.96 um
     - 7.0 um
   * - Lane cells in their own channel
     - 9.6%
     - 7.8%
     - 8.8%
   * - Channel fill
     - 48%
     - 32%
     - 43%
   * - Setup at placement
     - +34.0 ps
     - +33.4 ps
     - +38.8 ps
   * - Setup at the trial global route
     - -7.0 ps
     - +13.5 ps
     - -10.2 ps
   * - Edges over capacity at the trial global route
     - 126
     - 2
     - 10

The progress unit moved from the east strip into the east end of the spine (centre at 111, 84 um, nine in ten of
its registers within y 38 to 133 um), and the control and register file spread over the spine. The channels took
more cells but still not their lanes' own. The aligned-byte registers stay by the rotators at the west end of the
spine, and the comparator copies in the spine beside the run-length scan, because that is where their data come
from and go to. Holding them in the channels by fences was not tried, since the aligned-byte registers end the
staging read path, the longest in the block, and would then sit up to 90 um further from the rotators.

The worst path at the trial global route is that staging read path, with ideal clocks and so without the useful
skew that the tree gives its capture registers::

    u_stage.g_macro[3]...u_macro/rdata_out[4]      239.8   clock to output
    remap7790 remap8620 remap8669 remap8766          593.2   four AO22x1, 142 to 98 ps of slew
    _46406_ _46408_ _46409_ (AO32, AO221, AO32)      793.1
    g_lane[3].u_lane.op1_byte[4]/D                  -10.2   slack

The ten congested edges lie where the rotators meet the first pair of the upper row (x 22 to 39 um, y 108 to
121 um). Run 28 stood at -7.0 ps with 126 such edges at the same stage, and routed clean.

The tree and routing
--------------------

After the tree, on placement parasitics, the staging read paths kept +102.8 to +130.9 ps, but each read clock
shares only the root buffer (91.1 ps of about 330 ps) with its capture register, because the tree builder feeds
the two intake gates and the sixteen lane gates from five different buffers below the root. Run 31 takes that
up.

Run 30 routed with no router violation, and its ECO's own view of both corners gave +16.3 ps of setup and +8.7 ps
of hold, with 269 cells changed and 566 nets routed again. Its results were then overwritten by run 31's before
the single-corner reports and the project's checks had read them, so run 30 has no macro path margins, chain or
clock figures of its own.
