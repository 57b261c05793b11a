Metal-only revision of the speed grade
======================================

The level ``dhulera_dpd_fast_eco`` makes the speed grade's outputs saturate
symmetrically and sets ``CONFIG[4]``, on the speed grade's spare gates and in
metal alone (specification, "Metal-only revision of the speed grade"). It
starts from the speed grade's routed layout as the released scripts rebuild
it (final DEF content hash 1f4c55825e1f). The figures below come from the
working build of commit 41a26ab (final DEF content hash 226857726a50)
unless another run is named; the closing run of release 2.1 is recorded in
``runs/release_2_1.rst``.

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

The layouts read before this one, each a fix for a cause read from the
paths (slow corner, router's extraction) or from the masks:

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
     - the changed nets lost their released wires, so Metal4, Metal5,
       Via3 and Via4 changed by the removed wires alone: eight masks
   * - the same, the changed nets keeping their released wires
     - 1.044 / 1.392 ns
     - this layout: four masks; band 0's clip flag keeps its 1.26 mm run
       on Metal5

Routes and masks
----------------

Only the 213 nets whose pins changed were routed, with every other net
held as special wiring; 0 DRC markers on the changed nets and 0 antenna
violations in the route session, no diode added. The changed nets start
from the released wires that they can keep (``flow/spare_keep.py``,
``build/fast_eco/edit/keep.rpt``):

- the 72 nets that only gain pins (the ``y`` bits, ``y_valid``'s copy and
  the other compare inputs) keep their released wires whole;
- five two-pin nets that a spare splits keep their wires on Via3 to
  Metal5 for whichever of the two new nets leaves less to route: band 0's
  clip flag stays on its 1.26 mm Metal5 run from ``rebuffer1043`` to the
  spare beside the clock gate, and the output bits' D nets keep their
  Metal5 runs, less the short piece below Metal4 at the far end;
- the 51 tie nets and the two clip or read nets without wires above Metal3
  are routed again from their pins.

The router draws new wires on Metal2 and Metal3 alone. While it runs,
1,527 blockages cover Via3 to Metal5 everywhere outside the kept wires,
grown by each layer's widest spacing; they are removed before the DEF is
written. The route session counts apart the 208,866 markers that name only
held nets, which are fixed wires against those temporary blockages. The
metal-only check (``make fast-eco-metal-only``) finds all 139,214
components in their released master and place, 277 pins rewired, all on
spares, their tie cells and the seven receiving pins, and every other
net's wiring equal to the released DEF's.

.. list-table:: Wire and vias of the changed nets
   :header-rows: 1

   * - layer
     - released
     - changed
   * - Metal2
     - 1,742 um
     - 13,027 um
   * - Metal3
     - 4,754 um
     - 25,922 um
   * - Metal4, Metal5
     - 2,480 um, 3,072 um
     - 2,480 um, 3,072 um, the same shapes
   * - Via1, Via2
     - 665, 534
     - 747, 1,240
   * - Via3, Via4
     - 93, 42
     - 93, 42, the same

The fill (``make fill-fast-eco``) keeps the released fill and refills 10 um
windows that a changed net's wires cross, on Metal1 to Metal3 only: 249 /
1,114 / 2,128 windows. Metal4, Metal5 and TopMetal1 keep their released
fill whole, and the front-end fill equals the released one shape for
shape.

.. list-table:: Mask XOR against the released speed grade, filled GDS
   :header-rows: 1

   * - layer
     - drawn, XOR area
     - fill, XOR area
   * - Metal2
     - 2,438 um2
     - 10,174 um2
   * - Metal3
     - 4,546 um2
     - 14,066 um2
   * - Via1, Via2
     - 5.8, 39.8 um2
     - 
   * - every other layer (36 of 42), Metal1, Via3 to Metal5, TopVia1 and
       TopMetal1 included
     - 0
     - 0

Four masks change: Metal2, Metal3, Via1 and Via2. The XOR now allows only
Metal1 to Metal3, Via1 and Via2 to differ, and its fault copy moves a
Metal4 wire besides an Activ square and a TopMetal1 strap. The released
GDS was rebuilt in the same build and matched the committed per-layer
digests on 42 of 42 layers; release 2.0's closing build was no longer at
hand, so the digests come from a rebuild of the released scripts (final
DEF 1f4c55825e1f).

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
     - 4.550 / 3.182, 4.648 / 2.747 ns
     - 0.235 / 0.552, 0.244 / 0.605 ns
   * - ``out_q[0]`` D, band 0 / band 1
     - 4.434 / 3.157, 3.836 / 1.989 ns
     - 0.268 / 0.404, 0.282 / 0.595 ns
   * - count event into the OUT_CLIPS clock gate, band 0 / band 1
     - 3.274 / 1.044, 3.236 / 1.392 ns
     - 0.860 / 0.922, 0.827 / 0.952 ns
   * - read hold bit 4 D
     - 1.855 / 0.658 ns
     - 0.336 / 0.643 ns

The count event is timed at the clock gate, whose clock arrives about
0.7 ns ahead of the leaves. Band 0's event runs 1.85 mm west through three
repeaters and then on the clip flag's kept Metal5 run. The read bit's worst
path is the released read path through the new mux: the released nand3
``u_bridge._0740_`` drives about 390 um of new Metal2 and Metal3 to the
mux in group 24 at a slew of 1.1 ns. The block's worst setup (0.239 ns, multipliers) and the
recurrence (0.551 ns) equal the released speed grade's.

Checks
------

On the working build of commit 41a26ab: ``signoff run`` on the level
ended SIGNOFF PASS with 31 checks, lock and record included (frozen 7 of
7, 90 changes all under the named exceptions; 16 minutes); the level's own
scripts (``make signoff-fast-eco-scripts``: metal-only, equivalence
EQUIVALENT, scan shift through all eight chains, four-state, clock wires
1,293 of 1,293 equal, frozen grid, recurrence 0.723 ns at placement
estimate, insertion within 0.072 ns of the released base's, bench 12 of
12, digest check 42 of 42, mask XOR, fill repeat) passed. The timing with
fill in sign-off's scale: setup 0.127 ns (the read bit, 0.623 ns without
the fill in the same session: its 390 um new net from a released nand3
switches at a slew of 1.1 ns and feels the fill beside it), hold 0.131 ns,
recurrence 0.685 ns, recovery 1.280 ns; every figure of the table is at
least 0.

The register skew is 0.117 / 0.089 / 0.075 ns (slow / typ / fast) and the
mean clk insertion 2.110 / 1.366 / 0.942 ns, the speed grade's within
1 ps: the clock trunks' neighbours on Metal4 and Metal5 are as released.

The count event's Q half takes its sign mux from group 29, 566 um from
its compare, because group 31's mux went to the output bit once
``spare_30_6`` was excluded; placing the output mux after the compare
would keep it home, and was not tried.

The closing run of release 2.1, on a clean checkout of 41a26ab, rebuilt
the same final DEF (226857726a50) and ended SIGNOFF PASS on the level with
the same figures (``runs/release_2_1.rst``).

Not looked at: floating fill; crosstalk on the new Metal2 and Metal3
routes.

Release 3.2
-----------

The level was made again on the release 3.2 speed grade. Its plan leaves
out a buffer whose group has none that the router can reach, its keep
step names the spare of a net whose frozen wires it cannot keep, and its
window fill keeps 2 um from the changed nets on Metal2 and Metal3; the
trials and figures are in ``runs/release_3_2.rst``.
