Speed grade: the second revision at 160 MHz
===========================================

The speed grade ``dhulera_dpd_fast`` is the second revision's function
built from its RTL at ``clk`` 6.25 ns, placed and routed anew in the
released outline (specification, "160 MHz speed grade"). This record gives
the runs that decided its flow, in the order they were made, with the
worst paths by class before and after. Slacks are in ns at the slow corner
in ``func``, on the router's extraction unless sign-off is named. The class
tables come from ``make fast-path-classes`` (``scripts/path_classes.tcl``),
which reports the worst setup path of each class; a path counts in every
class it belongs to.

First layout
------------

The first layout took the released flow and settings unchanged but for the
level's own: the released die and core as fixed figures, generic spares,
no recurrence bound at placement and no recurrence margin in synthesis. It
can be built again with ``make fast-final FAST_DIR=build/fast_a`` and the
level's settings switched off on the command line (``FAST_PATCHES=
FAST_RECURRENCE_MARGIN=0 FAST_SETUP_MARGIN=0 RESET_ROOT= CLOCK_ROOT_TARGET=
CLOCK_ECO_EARLY=0.06 CLOCK_ECO_AFTER_CELL= CLOCK_ECO_BESIDE=0
CLOCK_ECO_REFERENCE=0 CLOCK_ECO_PASSES=1 CLOCK_ECO_LATE=0 SCAN_END_AVOID=
FAST_REPAIR_TOOL_ARGS=``), and it repeated to the picosecond.

Synthesis met 6.25 ns by its own estimate with 0.01 ns to spare (37,045
logic cells, 552,493 um2). At placement every failing path was a macro read,
since the macro clocks are not early before the tree. After routing the
block met timing in the router's view (0.210 ns) and at sign-off (0.138 ns,
``signoff run ... --only timing``), but four targets were missed:

- The clock tree came out 0.19 ns earlier than the released base's at the
  slow corner (mean 1.845 against 2.038 ns) and 0.11 ns at the typical one.
- Register skew was 0.163 ns at the slow corner against the 0.15 ns budget.
- The recurrence was the worst path (0.210 ns), and with the fill's cost of
  about 0.17 ns in sign-off's scale it would have kept almost nothing.
- The stage-3 read registers drove the read-back 1.3 mm away and the delta
  registers their accumulators 1.1 mm away.

Changes
-------

Each change was read from the paths or the clock report and put into the
next run. Figures before and after are from runs that differed only in the
change, unless noted.

.. list-table::
   :header-rows: 1

   * - change
     - cause
     - before
     - after
   * - recurrence step with its carries side by side (``fast/recurrence_step.patch``)
     - the released step chains sum, comparison and increment, 25 gates from ``select_memory``
     - recurrence 0.436 at global route
     - 0.495 at global route; 0.56 to 0.73 routed with the synthesis margin
   * - synthesis margins: 0.5 ns on the gain registers, 0.3 ns on every register
     - synthesis stopped at the clock (0.01 ns by its estimate), and fill and sign-off take about 0.2 ns
     - 0.285 at global route, 0.103 routed
     - 0.394 at global route, 0.375 routed, cell area 548,322 to 545,928 um2
   * - clock port delay to the released insertion (``CLOCK_ROOT_TARGET``)
     - the new tree is shorter
     - clk mean 1.845 / 1.201 / 0.829 ns (slow / typ / fast)
     - 2.063 / 1.337 / 0.923 ns with clk alone; pclk then ended 0.103 ns early and was given its own target
   * - setup repair without its clock-tree moves (``-skip_last_gasp``)
     - the repair shifted the tree a little where it missed by a few percent
     - recurrence 0.560, setup 0.100 routed
     - 0.727 and 0.103, skew unchanged (0.168)
   * - clock ECO: delay buffer beside the leaf, second pass, reference 0.02 ns above the mean
     - a buffer at the far end of a leaf's input wire added up to 0.18 ns, and leaves drifted up to 0.02 ns between the ECO's view and the clock report
     - skew 0.168
     - 0.143
   * - clock ECO: delay buffer after the leaf (``CLOCK_ECO_AFTER_CELL``)
     - a buffer in front of a leaf behind a clock gate lightened the gate's load and moved its other leaves up to 0.035 ns earlier; in front of the largest leaves it added up to 0.18 ns
     - skew 0.151
     - 0.119; a buffer after a leaf adds 0.076 to 0.121 ns (median 0.088)
   * - clock ECO: late leaves move up one level, judged on the slow corner alone
     - on a new placement, four leaves behind one gate came out 0.11 ns late while the gate's other leaves stood at the mean; with the fast corner loaded the ECO read some gated arrivals up to 0.07 ns off the clock report
     - skew 0.153
     - 0.130
   * - scan chains end on no output sample register (``SCAN_END_AVOID``)
     - chain 3 ended on ``u_band0.u_act.out_i[1]``, which has a reset but takes its data from registers without one
     - four-state check of the placed netlist failed (scan_out unknown after reset)
     - passes
   * - reset synchronizer at the middle of its loads (``RESET_ROOT``)
     - the clk-domain reset tree started at the west edge
     - recovery 1.331 routed (first layout)
     - 1.699 routed (closing layout)
   * - far loads of the stage-3 read registers and of ``CTRL[8]`` on a buffer beside them, delta registers moved to their accumulator, wires bounded to 800 um at placement
     - E7: registers that start the recurrence drove 1.0 to 1.3 mm wires
     - longest reach 1,295 um (``scripts/check_recurrence_wires.py``)
     - 434 um

The recurrence's worst slack through these runs, routed in the router's
extraction: 0.210 on the first layout, 0.436 to 0.495 at global route with
the step rewritten, 0.560 routed with the synthesis margins, 0.727 with the
repair left off the tree, and 0.551 on the closing layout, whose placement
also carries the far-load buffers and the moved delta registers (0.722 at
sign-off, 0.685 with fill). The locked testbench passes on the patched RTL
at 6.25 ns (``make fast-bench``), and the routed netlist is proved equal
both to the level's RTL (``make fast-equivalence``) and to the second
revision's RTL without the patch (``make fast-patch-equivalence``), so the
rewrite is cycle-exact.

Two tries were taken back: moving clock gates up with their late leaves
left 0.5 ns of skew (a gate then drove its leaves and the remaining subtree
alone), and leaves moved onto a gate's output made that gate's last leaf
0.6 ns late. Late leaves now move only onto nets that a tree buffer drives,
and clock gates stay where they are. A bound of 800 um on every wire in the
tree stage's repair as well left 0.280 ns of register skew and was taken
back; the bound stays at placement. A cone check
for the chain ends (data only from registers with a reset) rejected every
register fed from the APB bridge and was replaced by the name list.

Worst paths by class
--------------------

.. list-table:: Routed, router's extraction, slow corner
   :header-rows: 1

   * - class
     - first layout
     - closing layout
   * - macro read
     - 0.252
     - 0.408
   * - macro write
     - 2.259
     - 1.855
   * - recurrence
     - 0.210
     - 0.551
   * - multipliers and tap sum
     - 0.281
     - 0.239
   * - LO canceller to output
     - 0.483
     - 0.800
   * - input ports
     - 1.017
     - 0.874
   * - output ports
     - 1.837
     - 1.900
   * - clock gates
     - 1.106
     - 0.986
   * - clk reset (recovery)
     - 1.331
     - 1.699
   * - ``CTRL[8]`` into the recurrence
     - 
     - 1.688
   * - all
     - 0.210
     - 0.239

The closing layout's worst path runs from ``u_band1.u_tap0.bypass_s4``
through the actuator multiplier to ``product_qi[26]``, about 4.8 ns of
logic. Its worst recurrence path starts at ``select_distance3``. At
placement, with ideal clocks, the macro reads stand at 0.128 ns and the
recurrence at 0.806 ns.

Clock tree
----------

.. list-table:: Project's clock report, closing layout against the released base
   :header-rows: 1

   * - figure
     - released base
     - speed grade
   * - clk mean insertion, slow / typ / fast (ns)
     - 2.038 / 1.315 / 0.891
     - 2.110 / 1.365 / 0.942
   * - pclk mean insertion, slow / typ / fast (ns)
     - 2.065 / 1.312 / 0.897
     - 2.058 / 1.304 / 0.887
   * - clk register skew, slow / typ / fast (ns)
     - 0.132 / 0.086 / 0.052
     - 0.118 / 0.089 / 0.074

``make fast-insertion`` holds every mean within 0.1 ns of the released
base's; the largest difference is +0.072 ns (clk, slow).

What was not run or not reached
-------------------------------

- No RTL change other than the recurrence step was tried. The multiplier
  and tap-sum paths, now the worst class, were left as synthesis built them.
- The bound on wire length holds at placement only. Later repair may take
  out buffers on long nets that meet timing, so the closing layout has nets
  over 800 um on paths outside the recurrence.
- The 0.03 ns of reset recovery foreseen for 6.25 ns was a projection of
  the released tree. The level's own tree, repaired at 6.25 ns, never came
  near it (1.331 ns on the first layout).

Release 3.2
-----------

The level was laid out again so that no register that starts the
recurrence drives a load farther than the level's 1,000 um rule; the
release 3.1 layout had one delta register 1,089 um from its accumulator.
The causes, the fixes and the figures are in ``runs/release_3_2.rst``;
the longest reach is now 454 um.
