Closure of the base revision
============================

These runs took the base revision from the RTL freeze layout (commit
f393cc4, placement database ``4a69117390b2``) to the layout that the
functional ECO starts from. The RTL did not change. Every run is the whole
back end, synthesis to GDS, with four threads; the clock report gives the
skew, the flow's own extraction the slacks.

Outline
-------

The die of the RTL freeze was 2424.00 x 1224.72 um, 1.979:1, because equal
margins stood around a 2:1 core. The floorplan now derives the east and
west margins from the core so that the die is exactly twice as wide as
tall, with the north and south margins on the routing grid and the east and
west ones on the site grid:

.. list-table::
   :header-rows: 1

   * - layout
     - die (um)
     - ratio
     - margins W / S / E / N (um)
     - core rows (um)
   * - RTL freeze
     - 2424.00 x 1224.72
     - 1.979
     - 10.08 / 11.34 / 10.08 / 11.34
     - 2403.84 x 1202.04
   * - base closure
     - 2446.08 x 1223.04
     - 2.000
     - 21.12 / 11.34 / 21.12 / 13.44
     - 2403.84 x 1198.26

The floor plan asks for a core of 318 rows from 10.50 um; the rows stand on
multiples of their height, so 317 of them fit. The starting utilization is
52.03%. The die takes 2.992 mm2 against the outline goal of at most
3.0 mm2. The floorplan check now holds the die ratio and the margins, and
``make check-floorplan-fault`` shows it failing on the die of the RTL freeze::

   FAIL die outline: die 2424.00 x 1224.72 um, width 1.9792 times height,
     margins west/south/east/north 21.12 11.34 -0.96 15.12 um

Pin order
---------

``flow/pin_order.tsv`` holds each pin's edge, its place along the edge and
its layer. The pins stage writes it from the plan's stretches (``make
pin-order``) and otherwise reads it, and fails where a place leaves its
pin's stretch. The floorplan check holds the placed pins to it, and the
hand-off check holds the LEF to it; ``make check-handoff-fault`` shows the
second failing on a LEF with ``in0_i[0]`` and ``in0_i[1]`` swapped.

Register skew
-------------

On the first 2:1 layout the tree that had given 0.187 ns at the slow
corner gave 0.256 ns, so we looked again at the ends. The registers of the
west strip (register file, bridge, envelope) were driven by leaf buffers
that stood at the strip's east edge, up to 240 um away: the placement
region that holds these units to the strip was still in the database, and
it kept every later cell out of the strip, clock tree buffers included.
The same region put the clk reset synchronizer's branch 500 um from its
leaves in the RTL freeze layout.

.. list-table::
   :header-rows: 1

   * - change
     - clk skew slow / typ / fast (ns)
     - setup (ns)
     - fast hold (ns)
     - recurrence (ns)
     - outcome
   * - 2:1 die, tree as at the RTL freeze
     - 0.256 / 0.179 / 0.148
     - 0.429
     - 0.103
     - 2.691
     - replaced
   * - leaf clusters at most 60 um wide
     - 0.382 / 0.273 / 0.202
     - 0.376
     - 0.102
     - 2.902
     - dropped
   * - leaf clusters at most 150 um wide
     - 0.200 / 0.124 / 0.085
     - 0.634
     - 0.104
     - 2.772
     - dropped
   * - west-strip region removed after global placement
     - 0.158 / 0.114 / 0.086
     - 0.359
     - 0.116
     - 2.630
     - kept
   * - and the clock ECO also delays every leaf buffer early by more than
       0.06 ns; spares in bit order (below)
     - 0.147 / 0.095 / 0.081
     - 0.625
     - 0.134
     - 2.870
     - kept
   * - and spares in one cluster per gain word (final base)
     - 0.132 / 0.086 / 0.052
     - 0.554
     - 0.138
     - 2.778
     - kept
   * - and spare types taken from the step's netlist
     - 0.195 / 0.130 / 0.094
     - 0.570
     - 0.129
     - 2.953
     - dropped: skew
   * - the same, leaves delayed only when early by more than 0.10 ns
     - 0.165 / 0.108 / 0.077
     - 0.570
     - 0.134
     - 2.953
     - dropped: skew

With the region gone the slow-corner arrivals of 90% of the clk registers
lie within 0.08 ns. The ends were two leaves 0.069 and 0.067 ns early and
one leaf 0.089 ns late. The clock ECO after detailed routing put one
``sg13g2_buf_1`` in front of 59 leaf buffers and five clock gates. Insertion
delay rose from 2.13 to 2.19 ns (slow, mean), and the port budgets, which
count from the mean, follow it.

Spares
------

Review finding E1 asked whether the step, mapped onto the spare groups by
the ECO's own method, fits in the recurrence (``runs/eco.rst`` has every
trial). With each group in a square of its own in type order, the routed
ECO missed the recurrence by 1.367 ns at the slow corner: seven spare gates
of the Q step, 60 to 100 um apart, at 0.48 to 0.70 ns each. Dealt out in
bit order beside the 32 gain flip-flops, which spread over about 310 um,
the ECO first missed by 1.730 ns and, with the mapper's swap pass and 60 um
reach, routed at +0.380 ns. The final base holds each accumulator's 260
spares as one compact cluster of 130 cells per gain word at the middle of
that word's flip-flops, where the ECO routed at +0.084 ns (+0.021 ns at
sign-off).

The bit-order base and a base with spare types taken from the step's own
netlist gave the ECO more slack (+0.380 and +0.541 ns by the flow's
extraction), but their clock trees came out at 0.147 and 0.195 ns of
skew, so the clusters were kept. Each change of the spares moves the
placement and with it the whole tree; the clock ECO's one-buffer step
(about 0.18 ns at the slow corner) is too coarse to take every tree back
within the budget. Note that the clusters deal the types out before the
split between the words, so the Q word's cluster lacks nand3, xor2, and2
and a22oi; this was found after the closing run and is not fixed.

Closing run
-----------

The closing run (``runs/signoff.rst``, "Closing run of both revisions")
rebuilt this base from an empty build folder on a clean checkout of commit
112c804 and signed it off with the ECO: SIGNOFF PASS on both levels. Its
DEF equals the one the trials above ran on (sha256 7ea64d06...). The ECO
starts from this database.

.. list-table::
   :header-rows: 1

   * - figure
     - RTL freeze
     - closing base
   * - die
     - 2424.00 x 1224.72 um, 1.979:1
     - 2446.08 x 1223.04 um, 2.000:1
   * - clk skew slow / typ / fast
     - 0.187 / 0.120 / 0.093 ns
     - 0.132 / 0.086 / 0.052 ns
   * - setup, hold (sign-off)
     - 0.539, 0.063 ns
     - 0.659, 0.131 ns
   * - IR drop VDD / VSS
     - passed
     - 0.093% / 0.074%
   * - power
     - 108.66 mW
     - 109.33 mW
   * - cell area, wire
     - 696,534 um2, 2.95 m
     - 697,499 um2, 2.84 m
