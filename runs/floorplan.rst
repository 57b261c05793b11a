Floorplan and placement runs
============================

The layout of ``dhulera_dpd`` now runs from the synthesized netlist through
detailed placement. The current netlist has 37,397 logic cells, 823 buffers,
737 tie cells, 4,649 flip-flops, 94 clock gates and the ten two-port SRAMs. We
record here how the outline was sized, how the grid pitch was chosen and which
placement runs changed the flow. The design was synthesized three times while
we worked. Runs on the first or second netlist say so, and the others are on
the current one, whose logic matches the second but whose tie cells replace
the buffers that synthesis had hung behind a shared tie.

Outline
-------

The floorplan script derives the outline from the netlist, before the scan
swap, at 52% starting utilization of cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cell area
     - 550,533 um2
   * - macro area (10 x 702.83 x 136.97 um)
     - 962,666 um2
   * - core, 319 rows by 5,024 sites
     - 2,411.52 x 1,205.82 um
   * - die, with 10.08 um (x) and 11.34 um (y) for the pins
     - 2,431.68 x 1,228.50 um
   * - starting utilization
     - 52.04%
   * - west strip
     - 252.00 um
   * - each channel, before halos
     - 326.97 um

The height is rounded to whole rows and the width to whole sites, so the core
is 2.000 times as wide as tall. The macros stand on the site grid, which
leaves the east row ends at most one site (0.48 um) inside the core edge. The
two spine rows stand 4 um apart because both macros have Metal2 shapes within
0.03 um of their top edge, and those would break spacing if the rows touched.
With halos of 20 um on the pin sides, each channel keeps about 287 um of rows.

The tied pins of the macros (2,548 in all) get 330 tie cells of their own, 310
of them at fanout 8 and the rest at the ends of a group. They are fixed in the
first free row beyond the pin-side halo, at the middle of their eight pins.

Grid
----

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - serves
   * - Metal1
     - 0.44 um rails on the rows
     - standard cells
   * - Metal5
     - 2.0 um straps at 24 um (VDD and VSS), over each macro only
     - the macros' Metal4 pins VDD!, VDDARRAY! and VSS!
   * - TopMetal1
     - 3.0 um straps at 90 um, block pins
     - rails through via stacks, and the Metal5 straps

We sized the grid for 110 mW, which is about 92 mA at 1.2 V, of which the
macros draw about 68 mA (6.8 mA each). The offset of the Metal5 straps is 8
um, so that every macro in either orientation has two VDD straps across VDD!
and several across VDDARRAY!. An offset of 5 um put a strap on the end of the
VDD! pins of the mirrored macros, and pdngen reported PDN-0110 (no via) there.

The drop inside the block is small at this pitch:

- A Metal1 rail (0.307 ohm/um) fed from both ends every 90 um, at the logic's
  mean draw of about 12 mA/mm2, drops about 0.01 mV, and 0.1 mV where the
  density is ten times the mean.
- A macro's current spreads over about 40 crossings of its five VDD straps
  on Metal5 with the TopMetal1 straps, about 0.17 mA each, and a Metal5
  segment between two crossings drops about 0.1 mV.
- The average current per TopMetal1 VDD strap is 3.4 mA, against 45 mA that
  its width carries under the technology's density limit.

So the pitch is set by routing, not by drop. Each TopMetal1 strap costs a via
stack at every rail, and at a 45 um spacing of VDD and VSS straps those
columns block under 7% of the Metal2 and Metal4 tracks. The Metal5 straps take
17% of Metal5 over the macros, where Metal5 is the only signal layer. The drop
at the chip's TopMetal2 feeds is left for the IR run.

Runs that changed the flow
--------------------------

**Technology LEF.** The first early sign-off run on a placed DEF made with the
kit's own technology LEF could not read it::

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

Sign-off reads the open flow platform's technology LEF, where the same rule is
called ``viagen56``. The flow now uses the platform's technology and cell LEF,
and the SRAM's LEF and all Liberty files from the kit.

**Tie cells.** On a trial netlist, ``repair_design`` replaced the groups of
eight by one tie cell per pin::

   [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 1912, moved 0, removed 0 buffers behind them.

Every tie cell and tie net that the flow makes is now ``dont_touch``, and
RSZ-9918 reports the 330 groups as left alone.

**Scan order.** On the first netlist, the first stitch ran each chain through
a slab of the whole height, so every column crossed the spine. The worst
recurrence path then started at a learner read data register whose output also
drove a scan hop of 336 um to band 1 (0.196 pF, 1.12 ns at the flip-flop). The
chains now split into a northern and a southern half, four each, and a hop
over 60 um gets a buffer beside its source flip-flop. The median hop is 15 um,
and 260 hop buffers stand in the current layout.

**Recurrence margin.** After the stitch change the recurrence on the first
netlist still had 2.118 ns. Its worst path started at a read data register
that drives both the forward select and the table readback, which placement
put about 350 um away. The margin of 2.5 ns is not in the functional
constraints, so the layout bounds the gain registers by ``set_max_delay`` at
the period less 2.5 ns during timing-driven placement and one
``repair_timing -setup`` after legalization, and lifts the bound before every
report.
``-skip_pin_swap`` keeps the logic as synthesis built it and came out slightly
better than a repair that rebuilds cones.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - recurrence slack (ns)
   * - chains across the spine
     - -0.326
     - 2.126
   * - chains in halves, hop buffers
     - 0.329
     - 2.118
   * - and recurrence bound with repair, ``-skip_pin_swap``
     - 0.613
     - 3.165
   * - and recurrence bound with repair, cones rebuilt
     - 0.573
     - 3.127

**Placement settings.** On a trial netlist a final overflow of 0.05 instead of
0.10 lost 0.07 ns of WNS and 0.07 ns of recurrence slack, so it stays at 0.10.
On the first netlist, without the west strip region below, the target density
and the seed move WNS by about 0.15 ns, which is noise at this stage. We keep
0.60, since 0.70 brings the routing estimate of the busiest 5% near capacity.
The top 5% figure is the larger of the horizontal and vertical ones.

.. list-table::
   :header-rows: 1

   * - density, seed
     - setup WNS (ns)
     - recurrence slack (ns)
     - routing estimate, top 1% / top 5% of target
   * - 0.50, 1
     - 0.631
     - 3.221
     - 0.939 / 0.790
   * - 0.60, 1
     - 0.613
     - 3.165
     - 1.026 / 0.866
   * - 0.70, 1
     - 0.694
     - 3.297
     - 1.071 / 0.945
   * - 0.60, 2
     - 0.725
     - 3.226
     - 1.064 / 0.883
   * - 0.60, 3
     - 0.563
     - 3.165
     - 0.995 / 0.853

**West strip and east end.** The specification places the envelope, the APB
bridge and the register file in the west strip, and the output stage, the LO
canceller, the error and the delay-line control east of the spine. Left free,
the placer puts the envelope in the west strip and the error and delay-line
control east of the spine, but the bridge, the register file, the output stage
and the LO canceller in the channels. A placement region keeps every other
cell out, so we tried regions on the second netlist:

.. list-table::
   :header-rows: 1

   * - region
     - setup WNS (ns)
     - recurrence slack (ns)
     - routing estimate, top 1% / top 5% of target
   * - none
     - 0.701
     - 3.283
     - 1.006 / 0.875
   * - bridge and register file, whole strip
     - 0.473
     - 3.105
     - 1.287 / 0.895
   * - bridge and register file, northern half of the strip
     - 0.387
     - 3.200
     - 1.324 / 0.941
   * - envelope, bridge and register file, whole strip
     - 0.532
     - 3.207
     - 1.755 / 0.961
   * - the whole strip as above, and the output stage, LO canceller, error
       and delay control in the whole east end (first netlist)
     - 0.321
     - 3.035
     - 3.935 / 1.889

The east end region crowds the channels (alone it gave 3.762 / 1.540 after
global placement), because the output stage takes both taps' products from the
middle of the channel, and legalization then moved cells by up to 746 um. We
keep the west strip region with the envelope, the bridge and the register
file, which is what the floorplan asks and still meets both bars, and leave
the east units free. Its routing estimate is the highest of the runs that we
kept, so global routing must confirm it. An empty ``PLACE_WEST_UNITS`` drops
the region.

**Spares.** The groups hold the 260 cells per accumulator that the trial
synthesis of the patched recurrence added ("Trial synthesis of the leakage
step", Added cells), with 78 tie cells each. On the second netlist, the first
placement of a group looked for a square with no full bin, found none near the
accumulators, and put the groups 143 to 284 um away. Bins are now closed only
under macros and halos, and each group is spread over a square of four times
its area around the accumulator's middle, as long as the square stays under
85% full. The groups then stood 4 to 32 um from the middles, and the
recurrence lost 0.05 ns to them.

Placement result
----------------

The stages took 1 s (floorplan), under 1 s (scan, grid), 1 s (pins), 12 s
(global placement), 2 s (stitch) and 7 s (detailed placement) on 4 threads.
Global placement ended at overflow 0.0963 with the target density at 0.60, and
timing-driven repair added 5.48% of cell area. Its routing estimate puts the
busiest 1% at 1.648 of the target and the busiest 5% at 0.939 and 0.949.
Legalization moved cells by 3.6 um on average and by up to 387 um, the largest
moves being cells that global placement left over the spine and at the edge of
the region. The final utilization is 56%.

The west strip holds its 2,749 cells at low density, the channels fill at
about the target density with the spare groups among the accumulators' cells
(3 to 31 um from their middles), and the east end beside the spine stays
partly empty (``doc/images/placement.png``).

Timing is at the slow corner in ``func``, with scan flip-flops, clock gates,
5% derates, 0.22 ns of setup uncertainty, ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bar
   * - setup WNS
     - 0.276 ns
     - -0.36 ns
   * - setup TNS
     - 0
     -
   * - hold WNS
     - -0.620 ns (into the delay SRAMs' A_DIN)
     - after the clock tree
   * - hold TNS
     - -46.5 ns
     -
   * - recurrence slack (128 gain register bits)
     - 3.230 ns
     - 2.5 ns

The worst setup paths, from ``report_failing_paths`` (times in ns):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack
     - gates
     - logic
     - buffers
     - wire
     - wire length (um)
   * - ``u_band1.u_tap0.bypass_s4``
     - ``u_band1.u_tap0.u_act_mul.product_ii``
     - 0.276
     - 24
     - 4.06
     - 1.48
     - 0.52
     - 627
   * - ``u_band1.g_pipe[4].stage_q``
     - ``u_band1.u_tap0.u_act_mul.product_qq``
     - 0.333
     - 24
     - 4.56
     - 0.71
     - 0.75
     - 879
   * - ``u_band1.u_tap1.u_act_table.u_ram`` (B_DOUT)
     - ``u_band1.u_tap1.act_readback_word``
     - 0.379
     - 0
     - 5.52 (macro)
     - 0.69
     - 0.10
     - 885
   * - ``u_band0.u_tap1.u_act_mul.product_qq``
     - ``u_band0.u_tap1.u_act_mul.out_i``
     - 0.389
     - 33
     - 5.41
     - 0
     - 0.56
     - 600

The first two are multiply stage 1. The bypass select chooses between the read
data and the written word, and the chosen gain bit feeds the partial products
of both of the tap's products. Under the fanout limit of 8 it passes a chain
of inverters and buffers of fanout 8 before the multiplier's own logic::

   0.379    0.379 ^ u_band1.u_tap0.bypass_s4$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
   ...
   0.329    1.047 ^ u_band1.u_tap0.u_act_mul._3972_/Y (sg13g2_inv_1)
   0.362    1.409 ^ rebuffer3237/X (sg13g2_buf_1)
   0.298    1.707 v u_band1.u_tap0.u_act_mul._3973_/Y (sg13g2_inv_1)
   0.315    2.022 v rebuffer3236/X (sg13g2_buf_1)

The third is the table readback of an actuator copy, whose register stands 885
um from the macro pins, pulled toward the bridge, while the macro's clock to
output (5.52 ns) takes most of the period. The fourth is multiply stage 2,
which is logic.

The worst recurrence path starts at the learner multiplier's output register
(the delta). Its output reaches the accumulator through one buffer, with 0.2
pF of wire and pins in the two stages (1.2 ns). The 16-bit add and the clamp
follow, 13 stages and 3.45 ns in all.

The scan shift bench (``make scan-shift``) shifts every chain of the netlist
written from the placed DEF, lockup latch included, and ends with SCAN PASS
(chains of 581 and 582 flip-flops). The recurrence check on the DEF in
openroad (``make recurrence-slack-placed``) reads 3.229 ns.

Open
----

- ``make early`` fails ``constrained``: "crossings/func: pclk to clk: no bound
  on the paths to u_regs.g_band[0].g_counter[1].count_q[5]$_DFFE_PP0P_/SCD",
  the first clk flip-flop of chain 0. The false path through the lockup latch
  in the functional constraints (section LOCKUP LATCH) removes the pclk to
  clk bound on that one hop. On a copy of the project without that section,
  the early run on the same DEF ends SIGNOFF PARTIAL.
- Hold into the SRAM data pins misses by 0.62 ns with ideal clocks. The
  setup repair also added 19 hold buffers there. Hold is left to the clock
  tree stage.
- The east units stand in the channels, not east of the spine.
- Routing and the IR drop with the chip's feeds were not run here.
