Fill trial
==========

This is the record of the trial behind release 1.0. Since release 1.1 the
block carries its own fill (``make fill-base``, ``make fill-eco``), and
``make fill-trial`` and its fault target were retired in commit 8b9d32e;
the scripts named below are those of the commits before it. The fill of release
1.1 and its timing are recorded in ``runs/release_1_1.rst``.

The block is handed off without metal fill, and its timing was extracted
without it. The chip's fill adds capacitance to every net, so we filled a
copy of the final layout to the kit's minimum densities and timed it with
and without the fill. The change in slack is the margin that the
integration notes give the chip.

Method
------

``make fill-trial`` runs the trial from the committed scripts into
``build/fill_trial/``. It is run by hand and belongs to neither ``make ci``
nor ``make signoff``. A stamp of hashes (layout, scripts, constraints,
libraries, rules and settings) decides whether it runs again.

- The final DEF and GDS are copied first. OpenROAD's ``density_fill`` fills
  Metal1 to Metal5 and TopMetal1 of the DEF. Its rules are the platform's
  ``fill.json``, read at run time, with the kit's spacings on Metal1 to
  Metal5 (0.6 um between fill shapes, 0.42 um to drawn metal) and two more
  shapes after the platform's 2 x 5 um bar: a 2 x 2 um square and a bar 1 um
  wide. The platform's rules alone (1.2 um and 1.0 um, the bar only) placed
  fill over 8.7%, 7.5%, 11.5% and 16.8% of the die on Metal2 to Metal5,
  which would leave all four under 35%.
- OpenRCX, with the flow's rules (``EXTRACTION_RULES``), skips fill
  objects. Left as fill, the shapes changed no figure of the SPEF (428.153 pF
  in total before and after). The trial therefore copies every fill shape
  onto a special net of ground type, which the extractor sees. Grounded
  fill is taken as the worse case against the floating fill of a chip.
- Timing runs in OpenROAD from the DEF and each SPEF, one mode and one corner
  in each session, with the flow's Liberty and the two SDC files as they
  stand (5% derate, 0.22 ns setup and 0.05 ns hold uncertainty). The
  recurrence slack is the worst setup slack into the 128 registers
  ``*u_acc*write_data*``, functional mode, slow corner.
- The kit's density rules (its DRC runner, density only) run on the copied
  GDS and on a copy with the fill shapes added on the filler datatype (22).
  ``scripts/check_fill_density.py`` fails if a filled layer is outside its
  range or has a marker of the 800 um window rules.

``make fill-trial-fault`` shows both checks failing. Without the ground net
the extraction check reports "the extraction does not see the fill", and
the density check fails on the GDS without fill (Metal1 at 26.45%, six
window markers).

Layouts
-------

The final layout in ``build/flow/final`` was rebuilt twice from the
working tree during the trial, with a changed pin order. The figures below
are therefore taken on the layout of the recorded sign-off run, passed as
``FILL_FINAL``. Its DEF is the one the sign-off run read, taken from
``build/signoff/dhulera_dpd/layout/final.def`` (sha256 615fbfa3...), and its
GDS was written again from that DEF by ``flow/gds.py``. The unfilled densities of that GDS are those of the
earlier density probe. The default target was also run once on the rebuilt
layout of the working tree (DEF sha256 eb12aaa4...), which is not signed
off. ::

    make fill-trial FILL_FINAL=build/fill_trial/base/dhulera_dpd FILL_OUT=build/fill_trial/base_run

Results
-------

The fill adds 62.5 pF to the 428.2 pF of the block's nets (14.6%). Almost
all of it is capacitance to ground (309.5 to 372.3 pF). Coupling between
signal nets falls a little, from 118.7 to 118.4 pF.

.. list-table:: Densities, kit's density rules
   :header-rows: 1

   * - layer
     - without fill
     - with fill
     - kit's range
   * - Metal1
     - 26.45%
     - 44.80%
     - 35% to 60%
   * - Metal2
     - 16.89%
     - 37.55%
     - 35% to 60%
   * - Metal3
     - 21.22%
     - 39.13%
     - 35% to 60%
   * - Metal4
     - 18.57%
     - 43.99%
     - 35% to 60%
   * - Metal5
     - 11.92%
     - 46.73%
     - 35% to 60%
   * - TopMetal1
     - 6.44%
     - 39.75%
     - 25% to 70%

No window marker remains on a filled layer. Activ (33.35%) and TopMetal2
(0%) are not filled and still fail.

.. list-table:: Slack in ns, recorded sign-off layout
   :header-rows: 1

   * - mode, corner
     - figure
     - without fill
     - with fill
     - change
     - change, rebuilt layout
   * - func, slow
     - setup WNS
     - 0.477
     - 0.259
     - -0.218
     - -0.266
   * - func, slow
     - recurrence
     - 2.850
     - 2.618
     - -0.232
     - -0.124
   * - func, fast
     - hold WNS
     - 0.090
     - 0.077
     - -0.013
     - -0.022
   * - shift, slow
     - setup WNS
     - 18.304
     - 18.258
     - -0.046
     - +0.017
   * - shift, fast
     - hold WNS
     - 0.013
     - -0.044
     - -0.057
     - -0.045

Setup TNS stays 0 in both modes. With fill, shift hold at the fast corner
fails on 8 endpoints (TNS -0.124 ns), all on the crossing from the APB
bridge's held write data into the register file's table write data::

    Startpoint: u_bridge.hold_wdata[11]$_DFF_P_
    Endpoint: u_regs.tbl_wdata[11]$_DFF_P_
       0.918    0.918   clock network delay (propagated)
       1.260    1.260   clock network delay (propagated)
              -0.044   slack (VIOLATED)

The fill slows the longer clk tree by 0.124 ns and the pclk tree by only
0.042 ns on this path, and in shift both clocks share one edge. The worst
setup path stays the same (``u_band1.u_tap0.bypass_s4`` to
``u_act_mul.product_qq[26]``).

The trial's figures without fill are not sign-off's. On the same layout,
the same sessions read:

.. list-table:: Without fill, recorded sign-off layout
   :header-rows: 1

   * - Liberty
     - parasitics
     - func setup, slow
     - shift hold, fast
   * - flow's (kit's ``libs.ref``)
     - flow's extraction
     - 0.477
     - 0.013
   * - platform's copy
     - flow's extraction
     - 0.733
     - 0.040
   * - flow's
     - sign-off's SPEF
     - 0.282
     - 0.036
   * - platform's copy
     - sign-off's SPEF
     - 0.539
     - 0.063

The last row is sign-off's result, so the sessions time as sign-off does.
The kit's slow Liberty gives about 0.26 ns less setup slack than the
platform's copy that sign-off reads. Sign-off's SPEF states its
capacitance in units of 1.12 pF, so it counts every capacitance 12% higher
than the flow's extraction. The fill's share would grow by about the same
factor.

Margin
------

Against sign-off's 0.539 ns, the fill leaves about 0.3 ns of setup slack.
The recurrence keeps about 2.6 ns (2.82 ns in the layout check), above the
2.5 ns that the functional ECO needs.
Against sign-off's 0.063 ns of shift hold at the fast corner, it leaves
about nothing, and the trial's own figure turns negative. The integration
notes state both.

Not checked
-----------

- Floating fill was not modeled. Grounded fill is taken as the worse case
  and was not compared with it.
- The fill shapes were checked against the density rules only, not against
  the kit's spacing and width rules, and are not part of the hand-off GDS.
- Activ, GatPoly and TopMetal2 fill, and TopMetal2 routing of the chip
  over the block, are not in the extraction.
- Sign-off's own extraction was not run on the filled layout, and the
  typical corner was not timed.
- Coupling is grounded in timing, so crosstalk delay was not looked at.
- The shift hold miss with fill was not repaired. The base revision is
  unchanged.

Final base
----------

``make fill-trial`` on the final base of the closure (commit 2392d62,
placement database 4d65952cc04d, DEF sha256 7ea64d06...), by the flow's
extraction. The fill adds 60.0 pF to 410.3 pF (14.6%). The densities reached
are 44.14%, 37.04%, 38.85%, 43.44%, 47.06% and 39.43% on Metal1 to Metal5
and TopMetal1, with no window marker.

.. list-table:: Slack in ns, final base
   :header-rows: 1

   * - mode, corner
     - figure
     - without fill
     - with fill
     - change
   * - func, slow
     - setup WNS
     - 0.572
     - 0.420
     - -0.152
   * - func, slow
     - recurrence
     - 2.778
     - 2.622
     - -0.156
   * - func, fast
     - hold WNS
     - 0.114
     - 0.094
     - -0.020
   * - shift, slow
     - setup WNS
     - 18.428
     - 18.383
     - -0.045
   * - shift, fast
     - hold WNS
     - 0.114
     - 0.074
     - -0.040

Shift hold keeps 0.074 ns with fill on this base, since its shift hold
repair ends further from zero than on the RTL freeze layout. The second
revision was not filled. Its recurrence keeps 0.084 ns by the same
extraction, less than the 0.156 ns that the fill takes from the base's,
so the second revision is expected to miss the recurrence under the chip's
fill over its accumulators.
