Trial synthesis of the leakage step
===================================

The functional ECO adds a leakage step to the gain recurrence. With the new
control bit set, each update moves the stored gain one LSB toward nominal
after the saturating add (I toward 0x4000, Q toward 0). We wrote the change as
``eco/leakage_step.patch`` against ``rtl/dpd_bin_accumulator.sv``. It adds the
input ``leakage_enable`` (to be driven from ``CTRL[8]``), a compare with the
nominal value per component, and an add of +1, 0 or -1 ahead of the gain
register.

We synthesized the accumulator alone with ``make synth-trial``, once from the
current RTL (before), once patched (after), and once with the step on I
only (after, I). The I-only copy is the patched file with ``leaked_q`` set
back to ``gain_q``, which gives the cost of one component. All three use the
same script as the top, including the 3.0 ns margin on the gain register, and
``constraints/dpd_bin_accumulator.sdc``, which lets every input arrive
0.6 ns after the clock from a register of the tap, and the read data 5.6 ns
after it from the learner copy.

Results
-------

Delays are the latest arrival at the gain register (``write_data``) from a
register inside the accumulator, at the slow corner, as synthesis reports them
with ideal clocks. Slack is against the clock alone, without the margin.

.. list-table::
   :header-rows: 1

   * - build
     - logic cells
     - cell area (um2)
     - recurrence delay (ns)
     - recurrence slack (ns)
   * - before
     - 534
     - 11,698
     - 4.01
     - 2.82
   * - after
     - 792
     - 14,198
     - 3.96
     - 2.86
   * - after, I only
     - 659
     - 13,012
     - 3.96
     - 2.86

The step costs 258 logic cells for the whole accumulator and 125 for one
component. The before path is the 4:1 forward select, the 16-bit add and the
clamp::

    Startpoint select_distance2$_DFF_PN0_/CLK, rising edge of clk
    ...
               4.0097   arrival at write_data[29]$_DFF_P_/D (sg13g2_dfrbpq_1)

Note that the after builds are full resyntheses. Synthesis rebuilt the select
and the add faster to keep its margin, so the delay did not grow. An ECO in
place keeps the existing add and appends the step behind it, so its delay is
the 4.01 ns above plus the step's own. The specification estimates the step at
about 2.3 ns as a ripple, which fits in the 2.82 ns of slack. We did not time
the step alone.

Added cells
-----------

The table gives the cell types whose count grew from before to after, with
drive strengths merged (``nand2`` stands for ``sg13g2_nand2_1`` and
``sg13g2_nand2_2``). Where the add was rebuilt a few types shrank, so the
columns sum to slightly more than the net growth (260 against 259 for the
whole accumulator, one buffer included, and 137 against 125 for I).

.. list-table::
   :header-rows: 1

   * - cell
     - whole accumulator
     - I only
   * - nand2
     - 43
     - 20
   * - nor2
     - 35
     - 17
   * - a21oi
     - 35
     - 12
   * - xnor2
     - 27
     - 16
   * - nand2b
     - 23
     - 8
   * - inv
     - 18
     - 9
   * - nor3
     - 12
     - 7
   * - o21ai
     - 11
     - 3
   * - a22oi
     - 9
     - 8
   * - nand3
     - 8
     - 3
   * - a21o
     - 6
     - 8
   * - xor2
     - 5
     - 3
   * - nor2b
     - 5
     - 5
   * - and2
     - 5
     - 6
   * - nor4
     - 3
     - 3
   * - nand3b
     - 3
     - 1
   * - and4
     - 3
     - 1
   * - and3
     - 3
     - 1
   * - a221oi
     - 2
     - 2
   * - nand4
     - 1
     - 2
   * - or4
     - 1
     - 1
   * - or3
     - 1
     - 0
   * - or2
     - 0
     - 1
   * - buf
     - 1
     - 0
   * - total
     - 260
     - 137

Open points
-----------

- The step was not timed as an in-place change. That needs the placed
  netlist and the spare cells chosen.
- The figures come from the synthesis ideal-clock report. Wires and skew of the
  layout are not in them, which is why the top keeps 0.5 ns more margin than
  the ECO needs.
- The patch leaves ``gain_sat`` on the clamp, before the step, and does not
  touch the tap or the register file, which must still connect ``CTRL[8]``.

Later
-----

The first patch was replaced by the full RTL patch of the second revision
(``runs/eco.rst``), and the trial's make target and its constraints
(``constraints/dpd_bin_accumulator.sdc``) were removed with it, so this
trial can no longer be rebuilt from the current checkout. Its figures are
those of commit f393cc4.
