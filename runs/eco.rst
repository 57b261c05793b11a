Functional ECO: leakage step
============================

The second revision adds the leakage step to the routed base as a scripted
ECO (``make leakage-layout``). The patched RTL is ``eco/leakage_step.patch``
applied to a copy (``make eco-src``); the base's RTL, scripts and database
stay as they are.

Method
------

- The step of each gain word (``dpd_leakage_step``, I toward 0x4000 and Q
  toward 0) and the CTRL[8] read-back (``eco/leakage_readback.sv``) are
  synthesized alone from the spare types, the step at 1.5 ns. 1.2 and
  1.8 ns gave slower routed steps.
- Each new gate is mapped onto a free spare of its type in the group
  beside its accumulator. A swap pass then trades spares between gates of
  one type to shorten the weighted wire length. A spare more than 60 um
  from where its gate is needed is passed over, and the gate is added as a
  new cell there. Reaches of 30, 45, 80 and 100 um were worse.
- The new CTRL[8] flip-flop is the base's scan flop type on the leaf of the
  CTRL clock gate (``clknet_0_u_regs__0012_``, six loads, seven with it),
  placed at the middle of that leaf's flip-flops and stitched into chain 4
  after ``u_regs.table_addr[10]``. The chains stay at 576 and 577
  flip-flops.
- The enable runs to the four accumulators through 19 buffers.
- Only new cells are legalized. The touched nets are routed in a scratch
  session read from the DEF, in which all 1,099 untouched clock nets are
  special wiring, so the router cannot move them (review finding E3). The
  routed nets are then spliced into the patched layout.

Trials
------

Recurrence slack in ns at the slow corner, 5% derate and 0.22 ns
uncertainty. The trial column keeps the base's extraction for untouched nets
and estimates the touched ones. The routed column is the flow's extraction
after the ECO's routing, and the last column is the sign-off's slack check.

.. list-table::
   :header-rows: 1

   * - base and spare layout
     - mapping
     - trial
     - routed
     - sign-off
   * - type-ordered square per accumulator (base 2.691)
     - nearest spare
     - -0.752
     - -1.367
     -
   * - the same
     - gates placed freely where needed
     - +0.304
     -
     -
   * - spares dealt out in bit order (base 2.870)
     - nearest spare
     - -1.327
     - -1.730
     - -1.977
   * - the same
     - swap pass
     - -0.968
     - -1.454
     -
   * - the same
     - swap pass, 60 um reach
     - +0.569
     - +0.380
     - +0.331 (150 cells added)
   * - one cluster per gain word (base 2.778)
     - swap pass, 60 um reach
     - +0.285
     - +0.084
     - +0.021 (201 cells added)

The first rows confirm review finding E1. The step's gates lay 60 to 250 um
apart and cost 0.35 to 1.2 ns each, because one accumulator's 32 gain
flip-flops spread over about 310 um. Wider gates standing in for narrower
ones (nor3 for nor2) cost 0.2 to 0.4 ns, and the mapper no longer uses them.

The final base uses one cluster per gain word. The bit-order layout served
the step better (+0.33 against +0.02 ns at sign-off), but its clock tree
came out 0.147 ns at the slow corner, at the edge of the 0.15 ns budget,
and the clusters gave 0.132 ns. A trial with the cluster types set from the
step's own netlist (1.5 times each type of the larger word) routed at
+0.541 ns (flow extraction) with about 60 cells added, but its tree gave
0.195 ns of skew, so it was not taken. The clusters also hold a flaw that was found too late for
this base: the types are dealt out round by round and the group is cut in
half afterwards, so the Q word's cluster holds only nand2, nor2, a21oi,
xnor2, nand2b, inv, three nor3 and two o21ai, and no nand3, xor2, and2 or
a22oi, which the Q step needs. This is why the Q step takes only 48 of its
78 gates from spares.

Result
------

On the base of the closing run (``runs/base_closure.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 201 (10 read-back, 1 flip-flop, 19 enable buffers, 171 step gates),
       against at most 300
   * - step gates on spares
     - 397
   * - cells moved, removed, resized
     - 0, 0, 0 (at most 467 moved)
   * - nets rerouted
     - 1,186
   * - DRC markers, antenna nets
     - 0, 0
   * - recurrence, flow extraction
     - 2.778 ns on the base, 0.084 ns on the ECO
   * - recurrence, project script (placement estimate, ideal clocks)
     - 2.680 ns on the base, 0.328 ns on the ECO
   * - hold, flow extraction
     - 0.382 ns slow, 0.137 ns fast; shift 0.135 ns fast
   * - clk skew, clock report
     - 0.132 / 0.086 / 0.052 ns on both revisions

The recurrence stays a single cycle. Its worst path runs from
``u_band1.u_tap1.u_acc.read_data_s3[7]`` through the add and the clamp and
then six step gates to ``write_data[11]``.

Checks
------

- The ECO netlist is proved equal to the patched RTL (scan held off, scan
  outputs removed). ``make leakage-equivalence-fault`` shows the proof
  failing on a netlist with two D inputs swapped.
- The scan shift simulation passes through all eight chains of the ECO
  netlist; its fault target breaks a chain.
- Every clock net but the CTRL leaf keeps its base wiring
  (``make leakage-clock-wires``); the fault target moves one clock wire by
  one site.
- The grid's special wiring and the macro places equal the base's
  (``make leakage-frozen-grid``); the fault target moves one TopMetal1 strap
  by 1 um.

Not done: moving the new cells to the middle of their neighbours read
+0.102 ns in the flow but -0.016 ns in sign-off and was dropped. The
recurrence margin of the second revision is small (tens of ps at
sign-off). The read-back logic finds the bridge's registers by name and
assumes its state encoding; the equivalence proof covers it.

Timing ECO for release 1.1
--------------------------

Release 1.0 left the second revision 0.021 ns of recurrence slack at
sign-off, less than the fill takes. We read the worst recurrence paths of
that layout before changing anything. The step's six gates cost about
2.1 ns, but the paths also started with slow register outputs:

::

   0.381  2.614 ^ u_band1.u_tap1.u_acc.read_data_s3[24]$_DFF_P_/Q     (before: 1.119, 182 fF)
   1.007  3.554 ^ rebuffer4944/X (sg13g2_buf_1)                       (delta wire, 1.1 mm)
   1.210  3.404 ^ u_band0.u_tap0.u_lrn_mul.out_i[0]$_DFF_P_/Q         (delta register, 1.1 mm)

The stage-3 read registers, which start the recurrence, also feed the
bridge's table read-back about 1.2 mm away, and the learner's delta
registers stand about 1.1 mm from their accumulator. The step's gates in
the Q word were slow for a second reason: the Q half of each spare group
holds no nand3, xor2, and2 or a22oi, so 30 of the Q step's 78 gates were
new cells, mapped from types the cluster lacks.

We made three attempts, each on the routed base of release 1.0 and each
kept in the scripts behind a setting:

- **Long-wire buffers.** A buffer at the driver takes the loads outside the
  recurrence when one of them lies beyond 150 um, and a ``buf_4`` takes the
  recurrence loads when all of them lie beyond it. The nets are those of
  the recurrence's fan-in with a trial slack under 1.0 ns, at most 95
  buffers (``split_far_loads`` in ``flow/eco_edit.tcl``).
- **Prefix step.** The step written as the constant compare and two prefix
  chains (bit i flips below a run of ones on +1 and below a run of zeros on
  -1), in place of ``gain + step``.
- **Q step from the Q cluster's types.** The Q step is synthesized from the
  types that the Q half of each group holds at least five of (nand2, nor2,
  a21oi, xnor2, nand2b, inv), so that its gates land on the spares beside
  the Q word.

.. list-table:: Recurrence slack in ns, slow corner
   :header-rows: 1

   * - layout
     - cells added
     - trial
     - routed (flow)
     - sign-off
   * - release 1.0
     - 201
     - +0.285
     - +0.084
     - +0.021
   * - long-wire buffers
     - 270
     - +0.516
     - +0.325
     - +0.342
   * - the same, prefix step
     - 278
     - +0.675
     - +0.406
     - +0.409
   * - the same, Q step from the Q cluster's types
     - 173
     - +1.023
     - +0.687
     - +0.668
   * - Q step from the Q cluster's types, no buffers
     - 153
     - +0.645
     - +0.335
     -
   * - Q step from the Q cluster's types, released step RTL, no buffers
     - 123
     -
     - +0.121
     -
   * - Q step from the Q cluster's types, released step RTL, buffers
     - 147
     - +0.984
     - +0.742
     - +0.649
   * - the same, buffers down to a trial slack of 1.4 ns
     - 248
     - +1.030
     - +0.757
     -

The sign-off column is the worst slack into the 128 gain registers, read
with sign-off's parasitics and Liberty from a ``--only slack`` run on each
layout. The trial column keeps the base's extraction for untouched nets
and estimates the rest, so it reads 0.2 to 0.35 ns high.

The prefix step gained 0.08 ns with the released clusters and nothing
once the Q step had its own types, and it needs 26 more new cells. The
second revision of release 1.1 therefore keeps the released step RTL
(``eco/leakage_step.patch`` is unchanged), builds the Q step from the Q
cluster's types and adds the long-wire buffers: 147 cells added, against
201 in release 1.0. Its worst sign-off setup path is now a base path
(``u_band1.u_lo.lo_q[10]`` to ``u_band1.u_act.y_q[5]``, 0.620 ns), and the
recurrence keeps 0.649 ns. A first run of the same settings with other
names for the new buffers routed 0.049 ns worse (0.693), since names set
the order of legalization and routing.

The step alone, with the Q cluster's types and no buffers, takes
2.778 - 0.121 = 2.66 ns of the base's recurrence when routed.
