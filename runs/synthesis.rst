First synthesis
===============

This is the first synthesis of the complete RTL (``dhulera_dpd`` with all
seventeen files of ``design.json``) at the slow corner, with
``ERROR_WIDTH`` = 8. We ran::

    make synth equivalence
    make size-sweep
    signoff run signoff/dhulera_dpd.toml --early build/flow/synth/dhulera_dpd.v --out build/flow/early_synth

Logic cells below are every standard cell except buffers and tie cells, so
flip-flops and clock gates are included and the macros are not. Layout will
rebuild the buffers, which is why they are counted apart.

Netlist
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - logic cells
     - 37,397
   * - of which flip-flops
     - 4,649
   * - of which clock gates
     - 94
   * - buffers
     - 823
   * - tie cells
     - 737
   * - macros
     - 10
   * - standard-cell area
     - 550,385 um2
   * - run time (4 threads)
     - about 2 min

The synthesis estimate of the layout (wires, clock tree and port buffers)
meets the 7.27 ns clock with 0.02 ns to spare, for 38,630 cells and 4,649
registers.

Its plain timing report, with ideal clocks and wires from fan-out alone,
shows -1.33 ns on the envelope's power register and on the multipliers'
product registers. Those paths still have unbuffered nets of fan-out 8 on
``inv_1``, which layout repairs, so we take the estimate as the verdict
until the first placement.

We have 15% more cells than the floorplan plans (4,200 flip-flops and 28,400
other cells, 32,600 in all) and 6% more area than its 520,000 um2. The
floorplan derives its outline from the synthesized area, so it follows.

Counts by unit
--------------

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells
     - flip-flops
     - buffers
     - area (um2)
   * - u_band0.u_tap0
     - 6,670
     - 627
     - 135
     - 89,985
   * - u_band0.u_tap1
     - 6,916
     - 686
     - 82
     - 94,181
   * - u_band1.u_tap0
     - 6,492
     - 627
     - 103
     - 88,862
   * - u_band1.u_tap1
     - 6,760
     - 686
     - 74
     - 92,843
   * - u_band0.u_delay
     - 1,795
     - 380
     - 109
     - 31,143
   * - u_band1.u_delay
     - 1,790
     - 380
     - 125
     - 31,205
   * - u_envelope
     - 1,449
     - 184
     - 0
     - 20,889
   * - u_band0.u_act
     - 643
     - 59
     - 13
     - 8,775
   * - u_band1.u_act
     - 661
     - 59
     - 11
     - 8,899
   * - u_band0.u_lo
     - 630
     - 71
     - 8
     - 8,838
   * - u_band1.u_lo
     - 630
     - 71
     - 15
     - 8,887
   * - u_bridge
     - 626
     - 125
     - 61
     - 11,800
   * - u_regs
     - 591
     - 202
     - 22
     - 13,882
   * - u_band0.u_err
     - 284
     - 108
     - 3
     - 7,076
   * - u_band1.u_err
     - 284
     - 108
     - 3
     - 7,068
   * - u_band0, u_band1 (own logic)
     - 1,076
     - 272
     - 13
     - 19,336
   * - u_clk_reset, u_pclk_reset
     - 4
     - 4
     - 0
     - 196
   * - top level, with all tie cells
     - 96
     - 0
     - 46
     - 6,521

The four taps hold 72% of the logic cells. Inside a tap the complex
multipliers dominate:

.. list-table::
   :header-rows: 1

   * - part of u_band0.u_tap0
     - logic cells
   * - u_act_mul (gain times sample, 16 x 12 bits)
     - 3,416
   * - u_lrn_mul (error times sample, ERROR_WIDTH x 12 bits)
     - 2,249
   * - u_acc (recurrence and forward window)
     - 562
   * - the rest (pipeline, bypass, table readback)
     - 443

ERROR_WIDTH
-----------

We copied ``rtl/dpd_pkg.sv`` with each width into ``build/flow/size/`` and
synthesized the whole design with the same script. Width 8 gives exactly the
netlist above, so the sweep repeats.

.. list-table::
   :header-rows: 1

   * - ERROR_WIDTH
     - logic cells
     - flip-flops
     - tie cells
     - area (um2)
   * - 6
     - 35,751
     - 4,609
     - 732
     - 535,903
   * - 7
     - 37,166
     - 4,629
     - 734
     - 545,948
   * - 8
     - 37,397
     - 4,649
     - 737
     - 550,385
   * - 9
     - 38,614
     - 4,669
     - 739
     - 564,084
   * - 10
     - 39,456
     - 4,689
     - 742
     - 572,980

Each bit of error width costs about 900 cells, nearly all in the four taps.
No width comes near 32,000 logic cells. Width 6 is the nearest and still
3,750 over, so the error width alone cannot close the gap, and the actuator
multipliers (13,600 cells for the four taps) are the largest single part.
Counted without flip-flops, width 7 gives 32,537 and width 8 gives 32,748.

We set ``ERROR_WIDTH`` to 6, the width nearest the planned 32,000 logic
cells with flip-flops counted as the plan counts them. The design stays 12%
over the estimate. We did not cut function to close the gap. The
breakdown by unit above shows where the cells are. The specification allows
6 to 10 bits, and a narrower error clips more often while the loop is far
from converged (the error-clip counters show it), while the steady-state
accuracy is set by the step sizes.

Tie cells
---------

Synthesis drives all tied pins from one tie cell per value, and where a
constant enters a kept module it passes through buffers (390 of them in this
netlist). The script removes those buffers and gives every group of up to
eight tied pins its own tie cell. Of the 737 tie cells, 626 drive eight pins
and 8 drive only the ``scan_out`` bits.

.. list-table::
   :header-rows: 1

   * - tied pins
     - count
   * - macro pins (about 255 per macro)
     - 2,548
   * - ``RESET_B`` of registers without reset
     - 3,125
   * - other
     - 1

The macros alone need the 320 tie cells that the floorplan plans. The other
400 or so come from the registers without reset, because the kit has no
flip-flop without a reset pin.

Recurrence margin
-----------------

The ECO needs 2.5 ns of setup slack on each accumulator's gain register. The
first run asked synthesis for exactly 2.5 ns and got less by the plain
report. We raised the request to 3.0 ns, which left 0.5 ns for layout and
cost 56 cells in all.

.. list-table::
   :header-rows: 1

   * - requested margin
     - recurrence slack (worst of four)
     - logic cells
   * - 2.5 ns
     - 2.27 ns
     - 37,341
   * - 3.0 ns
     - 2.76 ns
     - 37,397

Equivalence and early sign-off
------------------------------

The equivalence check proved the netlist equal to the RTL in 17 s, with the ten SRAMs
compared at their pins::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), ...; control_rule: off ...;
    boxes, compared at their pins alone: 10

To see the check fail, we changed one ``nand2_1`` of ``u_band0.u_tap0.u_acc``
into a ``nor2_1`` in a copy of the netlist. The equivalence check answered NOT-EQUIVALENT
(exit 1) after 69 s and ``make equivalence`` stopped with an error.

The early sign-off read both modes' constraints at three corners and passed
everything it runs::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    SIGNOFF PARTIAL dhulera_dpd (not signed off): 4 passed; not applicable: placement; ...

Not yet checked
---------------

- Timing with real wires and clock trees, including the recurrence margin.
- The false path on the lockup latch, which only applies once the chains are
  stitched. Its cell filter was tried on a small netlist in OpenSTA.
- The cell count against 32,000, which needs a decision on the multipliers
  or on the target.
