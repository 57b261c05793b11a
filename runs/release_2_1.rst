Release 2.1
===========

Release 2.1 adds the metal-only revision of the speed grade,
``dhulera_dpd_fast_eco`` (``runs/fast_eco.rst``), to the three levels of
release 2.0, which are unchanged. The figures come from the closing run:
``make signoff SIGNOFF_ARGS=--record`` from an empty build folder on a
clean checkout of commit b0c0bd0 (7,604 s). Before the run reached the
fourth level's timing with fill, commit 9a55e6c was pulled into that
checkout; it sets the folder of that target, which had expanded empty, and
changes no other build input.

Closing run
-----------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks passed
     - final DEF (content hash)
   * - ``dhulera_dpd`` (base)
     - SIGNOFF PASS
     - 28
     - 7ea64d06491a, as released
   * - ``dhulera_dpd_eco`` (second revision)
     - SIGNOFF PASS
     - 29
     - fe73e64509ee, as released
   * - ``dhulera_dpd_fast`` (speed grade)
     - SIGNOFF PASS
     - 29
     - 1f4c55825e1f, as released
   * - ``dhulera_dpd_fast_eco`` (metal-only revision)
     - SIGNOFF PASS
     - 29
     - cf2772ddd455, as in the working build

Not applicable on every level: lock (the clean checkout has no lock
folder), rebuilt, levels, faults and record (being written); frozen on
the base. Every own script passed on each layout (``signoff-scripts``,
``signoff-eco-scripts``, ``signoff-fast-scripts``,
``signoff-fast-eco-scripts``). The timing with fill passed on all four
tables, each repeating sign-off's 87 figures within 1 ps; the worst
figure with fill is 0.126 ns on the first three (second revision, shift
hold, fast corner) and 0.131 ns on the fourth. The fourth level's own
scripts in that run:

- metal-only check PASS (139,214 components unchanged, 277 pins
  rewired, 213 nets rerouted, every other net's wiring as released);
- equivalence of the routed netlist and the patched RTL proved; sign-off's equiv and rtl
  pass (rtl leaves 510 of 17,002 points on random cycles);
- scan shift through all eight chains, four-state run, clock wires
  (1,293 of 1,293 equal), frozen grid, recurrence (0.806 ns at the
  placement estimate), insertion within 0.070 ns of the released base's,
  bench 12 of 12;
- digest check of the rebuilt speed grade's filled GDS: 42 of 42 layers
  as committed; mask XOR: no frozen layer differs, 12 layers of Metal2 to
  Metal5 and Via1 to Via4 (drawn and fill) differ;
- the base's fill made twice from its stamp: equal shape for shape in
  all four files (33 s and 34 s).

``make handoff handoff-reports`` on the closing build wrote and checked
the four hand-off folders (check-handoff PASS on each, each summary with
verdict PASS, 43 s). The fourth folder's pins and pin order equal the
speed grade's; its LEF obstructions follow the new routes.

Figures of the fourth level
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - speed grade (release 2.0)
     - metal-only revision
   * - setup, func, slow, sign-off; with fill
     - 0.422 ns; 0.236 ns
     - 0.422 ns; 0.157 ns (band 0's count event)
   * - hold, fast, sign-off; with fill
     - 0.136 ns; 0.131 ns
     - 0.136 ns; 0.131 ns
   * - recurrence, slow; with fill
     - 0.722 ns; 0.685 ns
     - 0.722 ns; 0.684 ns
   * - clk reset recovery, slow; with fill
     - 1.486 ns; 1.294 ns
     - 1.461 ns; 1.278 ns
   * - changed paths, setup slow / hold fast, router's extraction
     - 
     - count event 0.819 / 0.952 ns (band 0), 1.314 / 0.962 ns (band 1);
       output bits 2.035 to 3.134 / 0.388 to 0.602 ns; read bit 0.709 /
       0.633 ns
   * - spares used; nets rerouted
     - 
     - 83 in 18 groups; 213
   * - masks changed
     - 
     - Metal2 to Metal5, Via1 to Via4
   * - power; static IR drop
     - 125.3 mW; 0.104%
     - 125.4 mW; 0.104% (1.25 mV)
   * - register skew clk, slow / typ / fast
     - 0.118 / 0.089 / 0.074 ns
     - 0.117 / 0.089 / 0.075 ns
   * - clk mean insertion, slow / typ / fast
     - 2.110 / 1.365 / 0.942 ns
     - 2.108 / 1.363 / 0.940 ns
   * - densities Metal1 to Metal5, TopMetal1
     - 43.96 / 38.29 / 38.71 / 43.26 / 47.64%, 36.79%
     - 43.96 / 38.14 / 38.59 / 43.28 / 47.65%, 36.79%
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0

Release runs
------------

``signoff run signoff/dhulera_dpd_fast_eco.toml --release`` passed on the
fourth level (SIGNOFF PASS, 31 checks with lock and record, about 11
minutes), run from the project checkout on the working build, whose final
DEF (cf2772ddd455) and filled GDS are those the closing run rebuilt (the
digest check and XOR pass on both). The release runs of the other three
levels were not repeated for release 2.1 for lack of time; their layouts
and recorded figures are those of release 2.0, whose release runs passed.

Fill repeat
-----------

The base's fill came out equal shape for shape in every repeat (57 runs
while looking for a cause, and ``make fill-repeat`` in the closing run),
and its densities equal release 2.0's. The release 1.1 record's figures
(up to 0.1 points lower, TopMetal1 34.52% against 34.62%) were not
reproduced and their cause was not found; that run's fill folder was not
kept. The fill's stamp now also holds the KLayout module's version, the
one input found outside it. No released level's fill changed.
