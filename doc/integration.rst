Dhulera-DPD integration notes
=============================

Dhulera-DPD is one hard block of the transmitter chip, a flat layout in IHP
SG13G2 with ten SRAM macros inside. These notes give what the chip needs to
place, connect, power and time it. Ports and registers are specified in the
Dhulera-DPD interface specification.

Placement and pins
------------------

The outline is a rectangle twice as wide as tall. The block sits between the
resampler, which abuts it on the west, and the upconverter on the east, with
the observation decimator also on the east. Pins are on their sides as
follows.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``in0_*`` at band 0's channel (upper half), ``in1_*`` at band 1's
       channel (lower half)
   * - east
     - ``out0_*`` and ``obs0_*`` at band 0's channel, ``out1_*`` and
       ``obs1_*`` at band 1's
   * - north
     - ``apb_*``, above the west strip
   * - south
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``test_mode``,
       ``scan_en``, and ``scan_in``, ``scan_out`` spread along the south edge

The exact pin positions are in the pin order and the LEF abstract of the
hand-off views (below).

Routing and power
-----------------

- The block's signals use Metal1 to Metal5. TopMetal1 carries the block's
  supply pins (VDD, VSS) as straps. TopMetal2 is free for the chip.
- The chip must feed the block's TopMetal1 straps from its TopMetal2 grid
  at their crossings. The block's TopMetal1 straps run north to south, 3 um
  wide, one VDD and one VSS in every 90 um. The block's static IR drop is
  judged with its sources at assumed crossings only, not on the whole of
  every TopMetal1 strap, which would hide the drop: VDD at y = 100 um and
  every 200 um above, VSS at y = 200 um and every 200 um above, on every
  strap of the net. The chip's TopMetal2 grid must cross the block at least
  that densely. The block keeps within 3% per rail of its own at about 110 mW (the
  twenty macro ports busy every cycle take about 82 mW of that at typical);
  the chip's share of the drop comes on top.
- Over the macros Metal1 to Metal4 are blocked inside the block; nothing of
  the chip may cross the block below TopMetal2.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``clk``
     - 137.5 MHz, the sample clock of both bands; the input and output
       sample ports are timed to it with 2.9 ns outside on each side, and
       the observation ports with 3.6 ns
   * - ``pclk``
     - 50 MHz, asynchronous to ``clk``; APB ports with 9 ns outside. It
       may stop while no transfer is in progress. The sample path and the
       learner keep running, and a clk-domain reset in the meantime is
       seen by the APB side once ``pclk`` runs again
   * - ``rst_n``
     - asynchronous, active low; must be low at a rising edge of ``clk``
       with the clock running (the block synchronizes both its assertion and
       its release)
   * - ``presetn``
     - asynchronous assertion, active low; released inside the block
       through a two-flop synchronizer
   * - ``test_mode``, ``scan_en``
     - 0 in functional mode; 1 during scan shift, when both clocks run at
       25 MHz from one tester edge

Port budgets are measured from the mean clock arrival at the block's
registers, so the chip's clock tree must deliver ``clk`` to the block pin
with the insertion delay that the block's timing views state.

Sample timing
-------------

- Port to port latency is 8 ``clk`` cycles for every sample, independent of
  every setting, so the band alignment into the DAC can be fixed.
- The observation is aligned by the register ``LOOP_DELAY`` (2 to 255
  cycles), which software sets to the measured loop delay from the output
  port to the observation port.
- An observation reaches the gain in use 6 cycles after it is captured.

Revisions
---------

The block comes in two revisions with the same ports, pins and pin order,
outline, macros, grid and clock tree. The second adds the leakage step by
a functional ECO on the routed base:

.. list-table::
   :header-rows: 1

   * - item
     - base revision
     - second revision
   * - ``CTRL[8]``
     - reads 0, writes ignored
     - ``LEAKAGE_EN``, reset to 0 by the clk-domain reset
   * - gain update
     - saturated sum
     - saturated sum moved one LSB toward (1.0, 0) while ``LEAKAGE_EN``
       is set
   * - cells
     - spare gates tied off beside each accumulator
     - spares take the step; 134 cells added (90 step gates that no spare
       served, 10 read-back gates, the ``CTRL[8]`` flip-flop, 29 buffers on
       its enable, and 4 buffers on the recurrence's long wires)
   * - clock tree
     - 
     - the ``CTRL[8]`` flip-flop joins the leaf of the CTRL clock gate;
       every other clock wire is the base's
   * - scan
     - eight chains of 576 and 577 flip-flops
     - the ``CTRL[8]`` flip-flop sits in chain 5 after
       ``u_band1.u_tap0.u_acc.read_data_s3[20]``

Software enables the step by setting ``CTRL[8]`` with a CTRL write that
keeps the other enables as they are. The bit acts on every update whose
write data is registered after the write lands, including up to three
updates per tap already in flight. Table load and readback work as in the
base revision. Note that the requirement gives one nominal for every stored
gain, so the memory tap (tap 1) is pulled toward (1.0, 0) as well, although
its identity value is 0 (review finding R12). Software that uses the step
on a band whose memory tap should stay near 0 must allow for this pull of
one LSB per update of a bin.

The second revision's recurrence keeps 0.569 ns at sign-off and 0.528 ns
with the block's fill. Its own sign-off run, with the same limits and its
frozen table against the base, is recorded beside the base's.

Speed grade
-----------

The speed grade ``dhulera_dpd_fast`` runs ``clk`` at 160 MHz (6.25 ns)
with the second revision's function. It drops into the same slot: outline,
pins and pin order, macro places, supply grid, port budgets in ns, scan and
``pclk`` are those of the released revisions, and sign-off's frozen check
holds the outline, pins and pin order to the released base's final layout.
Apart from the insertion delay below, the chip changes its ``clk`` source
and nothing else.

.. list-table::
   :header-rows: 1

   * - figure
     - released revisions
     - speed grade
   * - ``clk``
     - 137.5 MHz (7.2727 ns)
     - 160 MHz (6.25 ns)
   * - mean clk insertion delay, slow / typ / fast
     - 1.945 / 1.261 / 0.866 ns (base; the second revision within
       0.001 ns)
     - 1.964 / 1.274 / 0.871 ns
   * - mean pclk insertion delay, slow / typ / fast
     - 1.956 / 1.242 / 0.844 ns (base; the second revision within
       0.001 ns)
     - 1.932 / 1.232 / 0.841 ns
   * - power at the workload
     - 106.8 mW (base), 107.0 mW (second revision)
     - 127.0 mW
   * - static IR drop, VDD
     - 0.087% (both revisions)
     - 0.098%

The insertion delays are the project's clock report on the final layouts.
The speed grade's lie within 0.019 ns of the base's for ``clk`` and within
0.024 ns for ``pclk`` at every corner, inside the 0.1 ns that a chip clock
tree balanced to the base's views allows, so the chip keeps its tree. The
functional constraints of the speed grade, ``dhulera_dpd_func.sdc`` in its
hand-off folder, differ from the released ones only in the ``clk`` period,
the scan ports' budget of a quarter period, and the bounds of one ``clk``
period on the crossings and resets.

APB transfers end at a fixed pclk edge at 160 MHz, where they could end at
either of two at 137.5 MHz (interface specification, "APB transfers").
Software that waits for PREADY, as it must, sees no difference.

Metal-only revision of the speed grade
--------------------------------------

The level ``dhulera_dpd_fast_eco`` is the speed grade with symmetric output
saturation, made in metal alone on the speed grade's spare gates. It drops
into the speed grade's slot with nothing else changed for the chip: pins,
pin order, LEF abstract, clocks, port budgets and scan are the speed
grade's, and sign-off's frozen check holds every cell and its place, the
pins, the outline and the clock tree to the speed grade's final layout.

.. list-table::
   :header-rows: 1

   * - item
     - speed grade
     - metal-only revision
   * - ``outB_i``, ``outB_q`` range
     - -8192 to 8191
     - -8191 to 8191
   * - OUT_CLIPS counts
     - rounded sums outside -8192 to 8191
     - rounded sums outside -8191 to 8191, at the same edge
   * - ``CONFIG[4]`` (SYMMETRIC_CLIP)
     - 0
     - 1
   * - mean clk insertion delay, slow / typ / fast
     - 1.964 / 1.274 / 0.871 ns
     - 1.965 / 1.274 / 0.872 ns
   * - masks that differ
     - 
     - Metal2, Metal3, Via1, Via2

Software that negates or conjugates output samples needs no guard against
-8192 when ``CONFIG[4]`` reads 1. Every layer below Metal1, Metal1 itself,
Via3 to Metal5, TopVia1 and TopMetal1 are exactly the speed grade's, the
fill included; the four masks above are new. The revision's hand-off folder
(``build/handoff/fast_eco``) carries its own GDS, netlists, SPEFs and
timing views. Its pins and pin order equal the speed grade's; its LEF
differs only in the obstructions on Metal2 and Metal3, which follow the
new routes. The block
carries its own fill, so the chip keeps fill out of the block's outline on
every layer below TopMetal2, as for the other levels. In the windows
around the new routes the fill keeps 2 um from the changed nets on Metal2
and Metal3. With that fill the revision's setup slack at the slow corner
is 0.041 ns (band 1's new count event into its OUT_CLIPS clock gate) and its hold slack 0.125 ns in
sign-off's scale, against 0.048 ns and 0.124 ns for the speed grade
(``runs/release_3_2.rst``).

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``. The pclk-domain
flip-flops head one chain, followed by a lockup latch into the clk domain.
The clock gates are transparent while ``scan_en`` is high.

Fill and density
----------------

The block carries its own fill on every level, in the hand-off GDS
(specification, "Fill"). Metal1 to Metal5 and TopMetal1 are filled to the
kit's densities, and Activ and GatPoly outside the rows and cells, on the
kit's filler datatype (22) in the block's top cell. The chip must not add
fill inside the block's outline on any layer below TopMetal2, and it fills
TopMetal2 over the block itself. No metal fill lies within 2 um of the
recurrence's nets on their layer, so that the spares' ECOs keep their
margin; the fill stage must run again after any later ECO.

.. list-table:: Density by the kit's rules, base revision
   :header-rows: 1

   * - layer
     - density
     - kit's range
   * - Activ
     - 35.59%
     - 35% to 55%
   * - GatPoly
     - 22.00%
     - at least 15%
   * - Metal1 to Metal5
     - 43.88%, 37.65%, 38.53%, 43.04%, 48.29%
     - 35% to 60%
   * - TopMetal1
     - 35.66%
     - 25% to 70%
   * - TopMetal2
     - 0% (the chip's)
     - 25% to 70%

These are the figures of the closing runs of releases 3.0 to 3.2 (one
layout). The second revision is within 0.2 points of them, and the speed
grade and its metal-only revision within 1.2 (Metal5 47.15%); the figures
of every level are in the status table of the README. No window marker remains on a
filled layer.

The block's timing views and SPEFs include the fill, extracted as grounded
metal, which is the worse case against floating fill. With it, both
revisions keep every setup and hold slack above 0.1 ns, in both modes at
every corner (``runs/release_3_2.rst``):

.. list-table:: Worst slack with the block's fill, sign-off's scale
   :header-rows: 1

   * - check
     - base
     - second revision
   * - setup, func, slow
     - 0.452 ns
     - 0.248 ns
   * - gain recurrence, func, slow
     - 2.933 ns
     - 0.528 ns
   * - hold, fast (both modes)
     - 0.102 ns
     - 0.102 ns
   * - recovery, func, slow
     - 0.643 ns
     - 0.644 ns

Hand-off views
--------------

``make handoff`` writes the views of each level into a folder of its own,
``build/handoff/base``, ``build/handoff/eco`` and ``build/handoff/fast``,
and checks each folder as a whole against its own final DEF and the pin
order:

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``dhulera_dpd.gds``
     - the layout, standard cells and SRAMs merged in, with the block's
       fill
   * - ``dhulera_dpd.lef``
     - the abstract: outline 2446.08 x 1223.04 um, every signal pin, the
       VDD and VSS straps on TopMetal1, obstructions on the layers in use
   * - ``dhulera_dpd_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the block as one Liberty cell at each corner, each written with only
       that corner's libraries loaded and that corner's SPEF
   * - ``dhulera_dpd.v``, ``dhulera_dpd_pg.v``
     - the routed netlist, without and with the supply connections
   * - ``dhulera_dpd_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the parasitics of the final layout with the fill grounded, in
       sign-off's convention (the kit's rules, capacitance 1.12, 1 and 0.88
       times the raw extraction)
   * - ``dhulera_dpd.def``
     - the final DEF
   * - ``dhulera_dpd_func.sdc``, ``dhulera_dpd_shift.sdc``
     - the constraints of both modes, with the port budgets worked out from
       the mean clock arrival of the built tree
   * - ``dhulera_dpd_pin_order.tsv``
     - the pin order: each pin's edge, its place along the edge from the
       south or west end, and its layer; every level keeps it
   * - ``signoff_report.json``, ``signoff_summary.txt``
     - the level's sign-off report and a summary of its verdict, checks
       and figures (``make handoff-reports`` after ``make signoff``)

The Liberty models are written from the functional constraints without the
driving cell on the inputs, so that no input arc holds a driver's delay;
the chip's own drivers take its place. The check compares the LEF's size,
pins and pin places, the ports of every model and netlist, and the clocks
of both constraint files with the final DEF, and fails on any view that is
missing or empty.

Not checked for the chip: the Liberty models against a flat timing run of
the chip, the SRAMs' inside in DRC and LVS (they are black boxes there),
floating fill, crosstalk, and the chip's TopMetal2 over the block.
