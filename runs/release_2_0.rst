Release 2.0: the 160 MHz speed grade
====================================

Release 2.0 adds a third level, the speed grade ``dhulera_dpd_fast``: the
second revision's function at ``clk`` 6.25 ns, built from its RTL and laid
out anew in the released outline. The base and the second revision stay as
released in 1.1, rebuilt and signed off unchanged. Every figure below comes
from the closing run, ``make signoff SIGNOFF_ARGS=--record`` from an empty
build folder on a clean checkout of commit 9f503fd (243 minutes, 14,564 s;
a CI run took the same machine for its first 42 minutes), unless another run
is named. A first closing run on commit 22ef3a9 (107 minutes) had ended
SIGNOFF PASS on the three levels with the same final DEFs and the same
recorded figures, but its build folder was lost before its release runs
and hand-off had ended, so the whole closing was repeated. The commits
between the two add the picture target, the path-class script's handling
of a level without ``CTRL[8]``, the speed grade's patch proof and the
first run's record; none of them feeds the build. The speed grade's runs and the
reasons for its flow are in ``runs/speed_grade.rst``.

Closing run
-----------

The run rebuilt the three levels to their filled GDS and ended
**SIGNOFF PASS** on each:

.. list-table::
   :header-rows: 1

   * - level
     - checks passed
     - not applicable
     - final DEF (content hash)
   * - ``dhulera_dpd`` (base)
     - 28
     - lock, frozen, rebuilt, levels, faults, record
     - 7ea64d06491a, as in release 1.1
   * - ``dhulera_dpd_eco`` (second revision)
     - 29
     - lock, rebuilt, levels, faults, record
     - fe73e64509ee, as in release 1.1
   * - ``dhulera_dpd_fast`` (speed grade)
     - 29
     - lock, rebuilt, levels, faults, record
     - 1f4c55825e1f

Every own script passed on each layout (``make signoff-scripts``,
``signoff-eco-scripts``, ``signoff-fast-scripts``), and the timing with fill
passed on each (``make fill-timing-check``). The pending list is empty.
The speed grade's DEF equals the one its runs were judged on in
``runs/speed_grade.rst``. The fill-timing check's worst figure with fill
over the three tables is 0.126 ns (the second revision's hold in shift
mode at the fast corner).

On the same build, ``make fast-patch-equivalence``, which is not part of
``make signoff``, proved the speed grade's routed netlist equal to the
second revision's RTL without the speed grade's patch: EQUIVALENT, in
16 s.

Sign-off's rtl check passed on each level but is not a full proof: it left
622 of 16,999 compare points of the base, 622 of 17,002 of the second
revision and 645 of 17,002 of the speed grade undecided, and found no
difference on them in 64 random runs of 20,000 cycles. They are register
next states: the products of the actuator and learning multipliers (384
and 218 on the released levels, 384 and 217 on the speed grade), 20 bits
of the envelope's power, and on the speed grade also 23 bits of the
actuator sums and one clip flag.

Fill and density
----------------

.. list-table:: Density by the kit's rules, filled GDS, closing run
   :header-rows: 1

   * - layer
     - base
     - second revision
     - speed grade
     - kit's range
   * - Metal1
     - 43.84%
     - 43.81%
     - 43.96%
     - 35% to 60%
   * - Metal2
     - 37.62%
     - 37.57%
     - 38.29%
     - 35% to 60%
   * - Metal3
     - 38.36%
     - 38.42%
     - 38.71%
     - 35% to 60%
   * - Metal4
     - 42.68%
     - 42.75%
     - 43.26%
     - 35% to 60%
   * - Metal5
     - 47.86%
     - 47.93%
     - 47.64%
     - 35% to 60%
   * - TopMetal1
     - 34.62%
     - 34.89%
     - 36.79%
     - 25% to 70%
   * - Activ
     - 35.67%
     - 35.68%
     - 35.72%
     - 35% to 55%
   * - GatPoly
     - 22.04%
     - 22.03%
     - 22.02%
     - at least 15%

No window marker remains on a filled layer. The keep-out covers 2,209,
2,986 and 2,878 nets. The second revision's densities equal those recorded
in release 1.1. The base's metal densities differ from the figures recorded
in ``runs/release_1_1.rst`` by up to 0.1 points (Metal1 43.84% against
43.82%, TopMetal1 34.62% against 34.52%) on the same final DEF, while its
timing with fill equals the figures recorded there (setup 0.468,
recurrence 2.729, hold 0.126 ns). The cause was not looked into; the figures here
are those of this run.

Before and after
----------------

.. list-table:: Second revision against the speed grade, closing run
   :header-rows: 1

   * - figure
     - second revision (137.5 MHz)
     - speed grade (160 MHz)
   * - setup slack, func, slow corner
     - 0.620 ns; 0.449 ns with fill
     - 0.422 ns; 0.236 ns with fill
   * - hold slack, fast corner
     - 0.131 ns; 0.126 ns with fill
     - 0.136 ns; 0.131 ns with fill
   * - recurrence slack, slow corner
     - 0.649 ns; 0.628 ns with fill
     - 0.722 ns; 0.685 ns with fill
   * - clk-domain reset recovery, slow corner
     - 1.490 ns; 1.051 ns with fill
     - 1.486 ns; 1.294 ns with fill
   * - macro read, router's extraction
     - 0.733 ns
     - 0.408 ns
   * - register skew, clk, slow / typ / fast
     - 0.133 / 0.087 / 0.053 ns
     - 0.118 / 0.089 / 0.074 ns
   * - mean clk insertion, slow / typ / fast
     - 2.038 / 1.315 / 0.891 ns (the base's tree)
     - 2.110 / 1.365 / 0.942 ns
   * - power at the workload
     - 109.5 mW
     - 125.3 mW
   * - static IR drop
     - VDD 0.094%
     - 0.104% (1.25 mV)
   * - cells in the synthesized netlist
     - 38,594 (resynthesis of the patched RTL)
     - 38,598 (37,270 logic cells)
   * - cell area, wire
     - 698,798 um2, 2.87 m
     - 703,641 um2, 2.87 m
   * - starting utilization of the core
     - 52.03% (the base's)
     - 52.21%

The speed grade's margins against 6.25 ns are smaller than the second
revision's against 7.27 ns only in setup (0.236 ns with fill against
0.449 ns); its recurrence has more slack than the second revision's, since
the step is synthesized in place instead of mapped onto spares.

Timing with fill of the speed grade
-----------------------------------

``make fill-timing-fast`` repeats sign-off's 87 figures without fill to
1 ps and gives the fill's cost in sign-off's scale:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - with fill
     - cost
   * - setup, func, slow
     - 0.4224
     - 0.2363
     - 0.1861
   * - recurrence, slow
     - 0.7218
     - 0.6845
     - 0.0372
   * - recovery, func, slow
     - 1.4862
     - 1.2942
     - 0.1919
   * - hold, func, fast
     - 0.1356
     - 0.1307
     - 0.0048

The reset's own budget of 0.5 ns with fill holds with 0.79 ns to spare.

Release runs
------------

After the closing run, ``signoff run signoff/LEVEL.toml --release -j 8``
ran once on each level, one at a time, from the project's own checkout,
where the lock folder is present, on the closing run's build. That
checkout differed from commit 9f503fd only in documents. A first try from
the clean checkout found no lock folder there (``lock`` not applicable)
and was stopped. The results::

   SIGNOFF PASS dhulera_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dhulera_dpd_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dhulera_dpd_fast: 31 passed; not applicable: rebuilt, levels, faults

They took 1,020, 1,237 and 1,025 s. Each compared the locked limits
(``lock``) and the recorded figures (``record``) and passed them. No
project fault is listed, so ``faults`` had nothing to plant.

Hand-off
--------

``make handoff handoff-reports`` ran on the closing run's build from the
clean checkout of commit 9f503fd (110 s). It wrote the views of the three
levels in ``build/handoff/base``, ``eco`` and ``fast``, and
``check-handoff`` passed on each folder: outline 2446.08 x 1223.04 um and
263 pins in the LEF, 261 signal pins at the places of the pin order, the
ports of the three Liberty models and both netlists, the clocks of both
SDC files, the filled GDS, the three SPEFs and the DEF equal to the final
one. Each folder got its sign-off report and summary (verdict PASS). Each
corner's model was written in a session of its own with only that corner's
libraries loaded; the models' delays fall from the slow to the fast corner
as they should (clock to ``apb_pready``, first table entry: 3.137, 1.926 and
1.265 ns). The speed grade's
folder holds its own ``dhulera_dpd_func.sdc`` with ``clk`` at 6.25 ns.

What was not run or is open
---------------------------

- The items of the README's open list, which hold for every level.
- No RTL change was tried on the speed grade's multipliers and tap sum,
  its worst class.
