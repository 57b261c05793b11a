Metal-only revision of the speed grade
======================================

The level ``dhulera_dpd_fast_eco`` makes the speed grade's outputs saturate
symmetrically and sets ``CONFIG[4]``, on the speed grade's spare gates and in
metal alone (specification, "Metal-only revision of the speed grade"). It
starts from the speed grade's routed layout as the released scripts rebuild
it (final DEF content hash 1f4c55825e1f). The figures below come from the
working build of commit b0c0bd0 unless another run is named; the closing
run of release 2.1 is recorded in ``runs/release_2_1.rst``.

Function
--------

The RTL patch (``fast_eco/symmetric_clip.patch``) adds no register. It ORs
``y == -8192`` into bit 0 of each output register, widens the count event
to the clip flag or ``y_valid`` with either component at -8192, and ORs the
CONFIG decode into bit 4 of the read hold register. The model patch and the
test patch give the saturation case a directed part at its end, since
sign-off takes at most twelve bench runs and the speed grade uses all
twelve. The directed part drives rounded sums of exactly -8192, -8193, 8191
and 8192 (and -8192 plus each single bit) in I and Q of both bands, with
the actuator on, off and in bypass, then six -8192 samples and a ten-cycle
gap, then a clk-domain reset with no traffic, and reads OUT_CLIPS of both
bands after each step and CONFIG twice.

- Model tests 12 of 12; bench 12 of 12 at 6.25 ns (latency 8, update
  latency 6, one sample and one update per cycle).
- Against the speed grade's cases: nine equal, ``tables`` differs in
  ``CONFIG[4]`` only, ``saturation`` and ``leakage`` from their first
  -8192 output on.
- Sign-off function checks: coverage 98.07% of lines and 96.65% of
  branches; mutants 30 of 30 and control 19 of 20. The survivor is the
  known lost reset of one sample-pipeline valid (mutant 94 of the speed
  grade). A first draw left mutant 26 alive (bit 3 of ``y_i`` stuck at 0
  in the compare); the sweep of -8192 plus each single bit was added and
  catches it.
- Fault copies: without the ``y_valid`` term the run fails at the first
  OUT_CLIPS read of the directed part (the gap reads 0xF instead of 5, and
  the reads after the reset 0x1A and 0x31 instead of 0); without the OR
  into bit 0 it fails at clk edge 976.

Spares
------

The plan reads the output registers' places from the released DEF: band 0
near x 2060 um, y 840 to 940 um, band 1 near x 1540 um, y 230 to 350 um,
both in the channels rather than east of the spine. Each band's compares
take the four spare groups nearest its ``y`` registers (band 0 groups 22,
23, 30, 31; band 1 groups 4, 5, 12, 13), its count event a fifth group
toward the OUT_CLIPS clock gate (21 and 11), and the CONFIG decode groups
24 and 17 beside the read hold register.

.. list-table:: Spares used, by type
   :header-rows: 1

   * - type
     - used
     - left
   * - nor2 / a21oi / a22oi (nor2 function)
     - 19 / 8 / 6
     - 45 / 24 / 26
   * - nand2
     - 14
     - 50
   * - nand3
     - 10
     - 22
   * - mux2
     - 9
     - 22
   * - inv
     - 3
     - 29
   * - buf_2
     - 14
     - 18
   * - o21ai, xnor2
     - 0
     - 32, 32

83 spares in 18 groups, against about 67 in the plan: the plan counted
no buffers between groups and no mux for the count's compare. The report
``build/fast_eco/plan/spares.rpt`` gives each gate with its spare, group
and distance from where its inputs and load put it (at most 612 um, the
event's repeaters). One spare, ``spare_30_6`` (mux2), has its output pin
under a held wire; the router names it and the stage plans again without
it.

Three layouts were read before this one, each fix for a cause read from
the paths (slow corner, router's extraction):

.. list-table::
   :header-rows: 1

   * - layout
     - count event slack, band 0 / band 1
     - cause read from the path
   * - nearest spare of each type
     - band 1 -1.49 ns, the block's worst
     - gates of one compare spread over four groups; x1 gates drove
       300 um hops at slews of 0.8 to 1.1 ns
   * - halves of a compare in one group, buffers between groups
     - -0.81 / -1.32 ns
     - the event's last compare gates, its OR and its first repeater
       still one hop apart each, driven by x1 gates
   * - event group toward the clock gate, compare split into lowest and
       not lowest
     - 0.989 / 1.359 ns, routed on Metal2 to Metal5
     - the new routes on Metal4 and Metal5 coupled to the clock trunks:
       clk mean insertion 2.110 to 2.130 ns, four macro clock leads
       0.503 to 0.507 ns against the clock report's 0.50 ns bound, and
       the recurrence 0.551 to 0.527 ns
   * - the same on Metal2 and Metal3
     - 1.175 / 1.415 ns
     - ``y_valid`` at the fanout bound of 8: sign-off's electrical check
       failed with eleven loads
   * - output mux from bit 13's D, event from bit 13's D through an
       inverter
     - 0.906 / 0.482 ns
     - the inverter drove bit 13's D 600 um to the event group unbuffered
   * - event from a buffered copy of ``y_valid`` that the layout holds
     - 0.819 / 1.314 ns
     - this layout

Routes and masks
----------------

Only the 213 nets whose pins changed were routed, on Metal2 and Metal3,
with every other net held as special wiring; 0 DRC markers and 0 antenna
violations in the route session, no diode added. The metal-only check
(``make fast-eco-metal-only``) finds all 139,214 components in their
released master and place, 277 pins rewired, all on spares, their tie
cells and the seven receiving pins, and every other net's wiring equal to
the released DEF's.

.. list-table:: Wire and vias of the changed nets
   :header-rows: 1

   * - layer
     - released
     - changed
   * - Metal2
     - 1,742 um
     - 15,723 um
   * - Metal3
     - 4,754 um
     - 28,762 um
   * - Metal4, Metal5
     - 2,480 um, 3,072 um
     - 0, 0
   * - Via1, Via2
     - 665, 534
     - 747, 1,384
   * - Via3, Via4
     - 93, 42
     - 0, 0

The changed nets lose their released wires on whatever layer they lay,
so Metal4, Metal5, Via3 and Via4 change as well, by the removed wires
alone (38 nets, most of it the clip flag net of band 0, 1.26 mm on
Metal5). Keeping those wires and routing only new branches was not tried.

The fill (``make fill-fast-eco``) keeps the released fill and refills 10 um
windows that a changed net's wires cross, on that layer: 252 / 1,487 /
2,319 / 216 / 317 windows on Metal1 to Metal5 and none on TopMetal1. The
front-end fill equals the released one shape for shape.

.. list-table:: Mask XOR against the released speed grade, filled GDS
   :header-rows: 1

   * - layer
     - drawn, XOR area
     - fill, XOR area
   * - Metal2
     - 3,105 um2
     - 17,306 um2
   * - Metal3
     - 6,213 um2
     - 21,403 um2
   * - Metal4
     - 500 um2
     - 2,247 um2
   * - Metal5
     - 616 um2
     - 3,141 um2
   * - Via1, Via2, Via3, Via4
     - 7.9, 57.5, 3.4, 1.5 um2
     - 
   * - every other layer (30 of 42), TopVia1 and TopMetal1 included
     - 0
     - 0

Eight masks change: Metal2 to Metal5 and Via1 to Via4. The released GDS
was rebuilt in the same build and matched the committed per-layer digests
on 42 of 42 layers; release 2.0's closing build was no longer at hand, so
the digests come from this rebuild of the released scripts (final DEF
1f4c55825e1f).

Timing of the changed paths
---------------------------

Worst slack at each receiving pin, router's extraction (``make
fast-eco-paths``), released speed grade and this level:

.. list-table::
   :header-rows: 1

   * - pin
     - setup, slow, released / changed
     - hold, fast, released / changed
   * - ``out_i[0]`` D, band 0 / band 1
     - 4.550 / 3.134, 4.648 / 2.721 ns
     - 0.235 / 0.554, 0.244 / 0.602 ns
   * - ``out_q[0]`` D, band 0 / band 1
     - 4.434 / 3.065, 3.836 / 2.035 ns
     - 0.268 / 0.388, 0.282 / 0.587 ns
   * - count event into the OUT_CLIPS clock gate, band 0 / band 1
     - 3.274 / 0.819, 3.236 / 1.314 ns
     - 0.860 / 0.952, 0.827 / 0.962 ns
   * - read hold bit 4 D
     - 1.855 / 0.709 ns
     - 0.336 / 0.633 ns

The count event is timed at the clock gate, whose clock arrives about
0.7 ns ahead of the leaves. Band 0's event runs 1.85 mm west through three
repeaters. The read bit's worst path is the released read path through the
new mux. The block's worst setup (0.239 ns, multipliers) and the
recurrence (0.551 ns) equal the released speed grade's.

Checks
------

On the working build: sign-off's equiv, frozen (7 of 7, 90 changes all
under the named exceptions), electrical, slack and gatesim passed; the
level's own scripts (metal-only, equivalence EQUIVALENT, scan shift through
all eight chains, four-state, clock wires 1,293 of 1,293 equal, frozen
grid, recurrence 0.723 ns at placement estimate, insertion within 0.070 ns
of the released base's, bench 12 of 12) passed, and each fault target
failed as it must.

The closing run of release 2.1 rebuilt the same final DEF (content hash
cf2772ddd455) and ended SIGNOFF PASS on the level. Its timing with fill in
sign-off's scale: setup 0.157 ns (band 0's count event; the fill costs
0.265 ns on that path), the read bit 0.201 ns, hold 0.131 ns, recurrence
0.684 ns, recovery 1.278 ns. The count event's Q half takes its sign mux
from group 29, 566 um from its compare, because group 31's mux went to the
output bit once ``spare_30_6`` was excluded; placing the output mux after
the compare would keep it home, and was not tried.

Not looked at: keeping the changed nets' released wires and routing only
new branches, which would leave Metal4, Metal5, Via3 and Via4 unchanged;
floating fill; crosstalk on the new Metal2 and Metal3 routes.
