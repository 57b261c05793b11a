Release 2.1
===========

Release 2.1 adds the metal-only revision of the speed grade,
``dhulera_dpd_fast_eco`` (``runs/fast_eco.rst``), to the three levels of
release 2.0, which are unchanged. The figures come from the closing run:
``make signoff SIGNOFF_ARGS=--record`` from an empty build folder on a
clean checkout of commit 41a26ab (6,679 s). In that commit the changed
nets keep their released wires on Via3 to Metal5 and four masks change.
An earlier closing run, on commit b0c0bd0 with the changed nets routed
whole, changed eight; its figures are replaced by these.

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
     - 226857726a50, as in the working build

Not applicable on every level: lock (the clean checkout has no lock
folder), rebuilt, levels, faults and record (being written); frozen on
the base. Every own script passed on each layout (``signoff-scripts``,
``signoff-eco-scripts``, ``signoff-fast-scripts``,
``signoff-fast-eco-scripts``), and ``make`` ended with status 0. The
timing with fill passed on all four tables, each repeating sign-off's
figures within 1 ps; the worst figure with fill is 0.126 ns on the first
three (second revision, shift hold, fast corner) and 0.127 ns on the
fourth (setup, the read bit). The fourth level's own scripts in that run:

- metal-only check PASS (139,214 components unchanged, 277 pins
  rewired, 213 nets rerouted, every other net's wiring as released;
  Metal4 and Metal5 wire of the changed nets 2,480 and 3,072 um before
  and after, Via3 and Via4 93 and 42 before and after);
- equivalence of the routed netlist and the patched RTL proved; sign-off's
  equiv and rtl pass (rtl leaves 511 of 17,002 points on random cycles);
- scan shift through all eight chains, four-state run, clock wires
  (1,293 of 1,293 equal), frozen grid, recurrence (0.723 ns at the
  placement estimate), insertion within 0.072 ns of the released base's,
  changed paths, bench 12 of 12;
- digest check of the rebuilt speed grade's filled GDS: 42 of 42 layers
  as committed; mask XOR: no frozen layer differs, only Metal2, Metal3
  (drawn and fill), Via1 and Via2 differ;
- the base's fill made twice from its stamp: equal shape for shape in
  all four files.

``make handoff handoff-reports`` on the closing build wrote and checked
the four hand-off folders (check-handoff PASS on each, each summary with
verdict PASS, 48 s). The fourth folder's pins and pin order equal the
speed grade's, and its LEF differs from the speed grade's only in the
obstructions on Metal2 and Metal3.

Later commits change documents, the picture's script, the runs table and
the window fill's test cases. The last of these changes the text of the
fourth level's fill stamp (its layers now come as an argument); the fill
made again under it on the working build equals the closing run's shape
for shape (keep-out nets, metal fill and every fill shape).

Figures of the fourth level
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - speed grade (release 2.0)
     - metal-only revision
   * - setup, func, slow, sign-off; with fill
     - 0.422 ns; 0.236 ns
     - 0.422 ns; 0.127 ns (the read bit)
   * - hold, fast, sign-off; with fill
     - 0.136 ns; 0.131 ns
     - 0.136 ns; 0.131 ns
   * - recurrence, slow; with fill
     - 0.722 ns; 0.685 ns
     - 0.722 ns; 0.685 ns
   * - clk reset recovery, slow; with fill
     - 1.486 ns; 1.294 ns
     - 1.465 ns; 1.280 ns
   * - changed paths, setup slow / hold fast, router's extraction
     - count event 3.274 / 0.860 ns (band 0), 3.236 / 0.827 ns (band 1);
       output bits 3.836 to 4.648 / 0.235 to 0.282 ns; read bit 1.855 /
       0.336 ns
     - count event 1.044 / 0.922 ns (band 0), 1.392 / 0.952 ns (band 1);
       output bits 1.989 to 3.182 / 0.404 to 0.605 ns; read bit 0.658 /
       0.643 ns
   * - spares used; nets rerouted
     - 
     - 83 in 18 groups; 213, of which 77 keep released wires
   * - masks changed
     - 
     - Metal2, Metal3, Via1, Via2
   * - power; static IR drop
     - 125.3 mW; 0.104%
     - 125.4 mW; 0.104% (1.25 mV)
   * - register skew clk, slow / typ / fast
     - 0.118 / 0.089 / 0.074 ns
     - 0.117 / 0.089 / 0.075 ns
   * - clk mean insertion, slow / typ / fast
     - 2.110 / 1.365 / 0.942 ns
     - 2.110 / 1.366 / 0.942 ns
   * - densities Metal1 to Metal5, TopMetal1
     - 43.96 / 38.29 / 38.71 / 43.26 / 47.64%, 36.79%
     - 43.96 / 38.21 / 38.60 / 43.26 / 47.64%, 36.79%
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0

Release runs
------------

``signoff run signoff/NAME.toml --release`` on each level, one at a time,
from the project checkout on the closing run's build:

.. list-table::
   :header-rows: 1

   * - level
     - verdict line
     - time
   * - base
     - ``SIGNOFF PASS dhulera_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults``
     - 359 s
   * - second revision
     - ``SIGNOFF PASS dhulera_dpd_eco: 31 passed; not applicable: rebuilt, levels, faults``
     - 380 s
   * - speed grade
     - ``SIGNOFF PASS dhulera_dpd_fast: 31 passed; not applicable: rebuilt, levels, faults``
     - 386 s
   * - metal-only revision
     - ``SIGNOFF PASS dhulera_dpd_fast_eco: 31 passed; not applicable: rebuilt, levels, faults``
     - 349 s

Each run compared the lock (3 of 3) and the record (19 of 19), and drc
and lvs passed on the filled GDS. The three released levels' runs repeat
those of release 2.0 on the same final DEFs.

Fill repeat
-----------

The base's fill came out equal shape for shape in every repeat (57 runs
while looking for a cause, and ``make fill-repeat`` in the closing run),
and its densities equal release 2.0's. The release 1.1 record's figures
(up to 0.1 points lower, TopMetal1 34.52% against 34.62%) were not
reproduced and their cause was not found. It is not in the project's
files: commit b8b783b, the closing commit of release 1.1, rebuilt from an
empty build folder on 2026-12-24 gave the same final DEF (7ea64d06491a),
release 2.0's densities (Metal1 43.84%, TopMetal1 34.62%) and a base fill
equal shape for shape to this closing run's (``scripts/check_fill_repeat.py``
on keep-out nets, metal fill and fill shapes). The tool versions recorded
in release 1.1 equal today's; the KLayout module's version, not in the
fill's stamp then and in it now, is the one input left unrecorded, and
that run's fill folder was not kept. No released level's fill changed.
