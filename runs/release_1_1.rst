Release 1.1: fill and the timing ECO
====================================

Release 1.1 keeps the function of both revisions as released in 1.0. The
block now carries its own fill, both revisions are timed with it, and the
second revision's recurrence margin is raised by a new ECO on the routed
base of 1.0 (placement database 4d65952cc04d). Every figure below comes
from the closing run, ``make signoff SIGNOFF_ARGS=--record`` from an empty
build folder on a clean checkout of commit b8b783b (71 minutes), unless
another run is named.

Fill
----

``make fill-base`` and ``make fill-eco`` fill each revision after routing,
the second after its ECO (specification, "Fill"). The fill goes into the
GDS alone, and that GDS is ``files.gds`` of both sign-off configurations
and the hand-off GDS. The databases stay without fill.

.. list-table:: Density by the kit's rules, filled GDS
   :header-rows: 1

   * - layer
     - base
     - second revision
     - kit's range
   * - Metal1
     - 43.82%
     - 43.81%
     - 35% to 60%
   * - Metal2
     - 37.56%
     - 37.57%
     - 35% to 60%
   * - Metal3
     - 38.41%
     - 38.42%
     - 35% to 60%
   * - Metal4
     - 42.62%
     - 42.75%
     - 35% to 60%
   * - Metal5
     - 47.81%
     - 47.93%
     - 35% to 60%
   * - TopMetal1
     - 34.52%
     - 34.89%
     - 25% to 70%
   * - Activ
     - 35.67%
     - 35.68%
     - 35% to 55%
   * - GatPoly
     - 22.04%
     - 22.03%
     - at least 15%

No window marker remains on a filled layer. TopMetal2 stays empty for the
chip (TM2.c). The keep-out covers 2,209 nets on the base and 2,986 on the
second revision, whose extra nets are the leakage step's wires and the new
buffers, and it takes about 0.3 mm2 of metal fill in all, mostly on
TopMetal1, where ``density_fill`` keeps 4.9 um from every blockage.

.. image:: ../doc/images/fill_metal4.png
   :width: 600

Metal4 wires (blue) and fill (orange) over 320 x 240 um around the
accumulator of band 1, tap 1 of the second revision, in the closing run's
filled GDS (``make fill-picture``). The fill stands back from the
recurrence's nets in the middle band; the SRAM straps of the macro grid
run at the top.

Sign-off's drc and lvs passed on both filled GDS files in the closing run
(drc 1,308 s on the base). The fill's own checks passed on both, and
``make fill-fault`` shows each of them failing on a bad input: the GDS
without fill (Metal1 at 26.25%), a drawn wire moved or added, fill without
the keep-out (47,312 overlaps), and a fill shape missing from the ground
net.

Timing with fill
----------------

Sign-off extracts the DEF and does not see fill. ``make fill-timing``
therefore extracts each revision in sign-off's convention without and with
the metal fill as a ground net, times every mode and corner with sign-off's
Liberty, and requires its figures without fill to equal sign-off's within
1 ps. They did on all 87 figures of each revision, and the SPEFs without
fill equal sign-off's except for the date. The fill adds 53.7 pF to the
410.3 pF of the base (13.1%) and 53.7 pF to the 418.1 pF of the second
revision. The figure with fill is sign-off's slack less the cost.

.. list-table:: Slack in ns, sign-off without fill, cost of the fill, and with fill
   :header-rows: 1

   * - mode, corner
     - figure
     - base
     - second revision
   * - func, slow
     - setup
     - 0.659 - 0.191 = 0.468
     - 0.620 - 0.171 = 0.449
   * - func, slow
     - recurrence
     - 2.737 - 0.008 = 2.729
     - 0.649 - 0.021 = 0.628
   * - func, slow
     - recovery
     - 1.498 - 0.438 = 1.060
     - 1.490 - 0.439 = 1.051
   * - func, slow
     - hold
     - 0.432 - 0.042 = 0.390
     - 0.400 - 0.010 = 0.390
   * - func, typ
     - setup
     - 2.469 - 0.052 = 2.416
     - 2.466 - 0.052 = 2.414
   * - func, typ
     - hold
     - 0.246 - 0.022 = 0.224
     - 0.233 - 0.009 = 0.224
   * - func, fast
     - setup
     - 2.851 - 0.027 = 2.824
     - 2.849 - 0.027 = 2.822
   * - func, fast
     - hold
     - 0.131 - 0.004 = 0.126
     - 0.131 - 0.006 = 0.126
   * - shift, slow
     - setup
     - 18.481 - 0.107 = 18.374
     - 18.491 - 0.108 = 18.383
   * - shift, typ
     - hold
     - 0.246 - 0.022 = 0.224
     - 0.233 - 0.009 = 0.224
   * - shift, fast
     - hold
     - 0.131 - 0.004 = 0.126
     - 0.131 - 0.006 = 0.126

Output hold and removal gain up to 0.11 ns with fill, since the fill slows
the clock tree. Every TNS stays 0, and the worst figure with fill on either
revision is 0.126 ns (hold, fast corner). The full tables are
``build/fill_timing/REVISION/fill_timing.txt``.

The keep-out is what keeps the recurrence: on the layout of release 1.0, a
fill without it (the method of ``runs/fill.rst``) took 0.17 ns from the
second revision's recurrence, and this fill took 0.012 ns.

The scale between the flow's extraction and sign-off's was measured on both
revisions, as the cost of the same fill in each:

.. list-table:: Cost of the fill in ns, flow's scale against sign-off's
   :header-rows: 1

   * - figure
     - base
     - second revision
   * - func setup, slow
     - 0.149 / 0.191 (1.28)
     - 0.113 / 0.171 (1.52)
   * - recurrence, slow
     - 0.016 / 0.008 (0.48)
     - 0.026 / 0.021 (0.80)
   * - shift setup, slow
     - 0.100 / 0.107 (1.07)
     - 0.101 / 0.108 (1.08)
   * - func hold, fast
     - 0.017 / 0.004 (0.26)
     - 0.014 / 0.006 (0.40)

The ratio is not one factor. Sign-off's slow corner counts capacitance 1.12
times the raw extraction, but the two scales also differ in Liberty (the
kit's against the platform's copy), so the worst path can change. Sign-off's
worst fast hold, for instance, is the ``obs1_i[11]`` input path, which the
fill barely touches. This is why the target is set in sign-off's scale.

Second revision
---------------

The attempts are in ``runs/eco.rst``. The ECO of release 1.1 builds the Q
step from the Q cluster's own types and buffers the recurrence's long wires:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - recurrence, flow extraction
     - 0.084 ns
     - 0.742 ns
   * - recurrence, sign-off
     - 0.021 ns
     - 0.649 ns
   * - recurrence with fill, sign-off's scale
     - about 0.01 ns
     - 0.628 ns
   * - setup, sign-off (worst path)
     - 0.021 ns (recurrence)
     - 0.620 ns (``u_band1.u_lo.lo_q[10]`` to ``u_band1.u_act.y_q[5]``)
   * - hold, sign-off
     - 0.131 ns
     - 0.131 ns
   * - cells added, moved
     - 201, 0
     - 147, 0
   * - nets rerouted
     - 1,186
     - 1,332
   * - cell area, wire
     - 699,455 um2, 2.88 m
     - 698,798 um2, 2.87 m
   * - power
     - 109.47 mW
     - 109.49 mW

The ECO netlist is proved equal to the patched RTL, every clock wire but the
CTRL leaf equals the base's, the grid and macros are the base's, the scan
shift passes through all eight chains, and the clock report gives clk
0.133 / 0.087 / 0.053 ns and pclk 0.017 / 0.009 / 0.007 ns (slow, typical,
fast). Sign-off passed on both levels: 29 checks on the base and 30 on the
second revision.

Release runs
------------

After the closing run, ``signoff run --release`` ran once on each level
from the project's checkout, where the lock folder is present, on the
layouts of commit b8b783b::

   SIGNOFF PASS dhulera_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dhulera_dpd_eco: 31 passed; not applicable: rebuilt, levels, faults

``make handoff handoff-reports`` then wrote both hand-off folders, and their
checks passed. ``make fill-fault`` and ``make fill-timing-fault`` were run
on the same build and every planted fault failed its check.

Not checked
-----------

- Floating fill was not compared with the grounded fill.
- Coupling is grounded in the timing, so crosstalk delay was not looked at.
- Activ and GatPoly fill are not in the extraction; they lie outside the
  rows only.
- The chip's TopMetal2 over the block is not in the extraction.
