Release 3.2
===========

Release 3.2 meets the speed grade's own rule for the registers that start
the recurrence, which release 3.1 missed, and lays out the speed grade and
its metal-only revision again. The base and the second revision keep their
release 3.1 layouts (the same final DEFs). The figures come from the
closing run described below, which started as ``make signoff
SIGNOFF_ARGS=--record`` from an empty build folder on a clean checkout of
commit 3a34967 and was continued on the same build.

Causes and fixes
----------------

Speed grade, registers that start the recurrence. The level's wire check
(``make fast-recurrence-wires``) failed on the release 3.1 layout:

::

   FAIL u_band0.u_tap0.u_lrn_mul.out_i[0]$_DFF_P_ drives u_band0.u_tap0._0041_ to a load 1089 um away
   701 registers, longest reach 1089 um (u_band0.u_tap0.u_lrn_mul.out_i[0]$_DFF_P_), limit 1000 um

The stages of that layout show where the wire came from. After global
placement the register stood at (1617.8, 928.9) um, beside its multiplier,
because timing-driven placement had put an inverter pair on its net
(``rebuffer5440``, an inv_2) and the move of the delta registers to their
loads counted through buffers only, so the middle of its loads was the
inverter beside it. The other 135 delta registers moved, but left the
placer's buffers where they were: after global placement 26 registers that
start the recurrence drove a cell more than 800 um away, up to 1,087 um.
The placement stage's repair gave ``out_i[0]`` a buf_4 101 um away
(longest reach 443 um), and the setup repair of the clock tree stage took
that buffer out, so the register drove both accumulator gates itself.

Two fixes, for every register that starts the recurrence:

- The move to the loads counts through buffers and inverters and moves
  the cells it counts through with the register (``flow/global_place.tcl``;
  136 registers with 47 such cells). After global placement the longest
  reach is 430 um, and 17 registers reach past 300 um (54 before).
- After the timing repair of the placement, clock tree and global route
  stages, every register named by ``RECURRENCE_STARTS`` (the check's list)
  hands its loads beyond 500 um to a buffer beside it, set dont_touch
  (``split_far_loads`` in ``flow/common.tcl``). On the new layout no
  register needed it at any stage; applied to the release 3.1 clock tree
  database it takes ``out_i[0]``'s two far gates onto a new buffer.

The new layout's longest reach is 454 um
(``u_band1.u_tap1.u_acc.read_data_s3[17]``). The check's fault target
still fails its copy with a register moved 1.5 mm.

Speed grade, clock skew. On the new placement the clock ECO's first pass
moved ``clkbuf_leaf_84_clk`` (0.060 ns late) up a tree level; the second
pass found it 0.183 ns early and gave it one buffer, which left band 0's
``act_data_s4[21..26]`` 0.094 ns early: clk skew 0.163 ns at the slow
corner against the 0.15 ns budget (clock report on a trial layout). A leaf
now gets as many buffers after it as come nearest its earliness, at
0.088 ns each (``CLOCK_ECO_AFTER_STEP``, the median that the level's first
layouts measured); the leaf got two. The base sets no step and is
unchanged.

Metal-only revision, kept wires. On the new speed grade, band 1's clip
flag (``net1039``) runs through a Metal4 bridge 1 um from its count gate,
so two lower pieces lay within reach of the moved pin and the net was
routed again without its Metal4 wires, and a spare's tie net
(``spare_10_tie_2_net``) that lost an input had a Metal4 wire too. The
window fill's check found 22 Metal4 shapes gone. The keep step now takes
only the piece that reaches down to Metal1 beside the pin as the net's end,
and a touched net whose frozen wires it cannot keep fails the step and
names the spare that joins or leaves it, which the plan then leaves out.

Metal-only revision, band 1's count event. The router finds no access
point on the buffers of groups 13 and 12 (``spare_13_9``,
``spare_12_9``), which carry band 1's i compare to its event group. Slack
check alone (``signoff run --only slack``) on trial layouts:

.. list-table::
   :header-rows: 1

   * - plan of the two buffers
     - setup slack, sign-off
     - with fill
   * - taken from the nearest other groups (276 to 570 um detours)
     - -0.725 ns (band 1's count event)
     - 
   * - the same, keeping the event group's buffer for the event
     - -0.656 ns (the same path)
     - 
   * - left out, the nand3 and nand2 before them drive on
     - 0.201 ns (band 0's tap-1 actuator multiplier; the event 0.251)
     - -0.159 ns (the event)
   * - left out, and the window fill keeps the keep-out's distances from
       the touched nets
     - 0.201 ns
     - 0.048 ns (band 1's tap-1 actuator multiplier; the event 0.071)

Two trials that added a second buffer to every spare group, and then one
tie cell for each spare input, were dropped: the first lost six cells of
one group to a tie net with a Metal4 wire (band 0's event -1.543 ns), the
second gave band 0's clip flag an antenna that only a frozen layer could
cure, and its pclk insertion came out 0.109 ns from the base's. Both
change the speed grade's layout; neither is in the release.

The plan now leaves such a buffer out (``flow/spare_plan.py``), and the
window fill keeps 2 um on the touched nets' own layer and 0.5 um above and
below (``flow/fill_windows.py``, ``--touched-keepout``): 8,330 fresh fill
shapes stay out, and Metal2 fill falls from 20.94% to 19.68% of the die;
the density check passes.

Closing run
-----------

The run went in four steps on one build folder:

1. ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
   3a34967 (10:27 to 11:00 UTC), stopped at the speed grade's fill, when a
   trial layout had shown the skew above.
2. The same command at commit 0817ca7 (the clock ECO's step), from 11:00
   UTC. It rebuilt the speed grade and the metal-only revision; the
   base's clock ECO stage ran again on the changed script and gave the
   same database, so nothing after it was rebuilt. Commit e6ab53f, the
   digests of the new speed grade's filled GDS, was pulled into the
   checkout once its fill had finished. The base, the second revision and
   the speed grade were signed off with ``--record``. The make was stopped
   at 12:46 UTC, during the speed grade's sign-off, which went on to its
   end, because the metal-only revision's plan had changed.
3. At commit caf7d07 (12:46 UTC): the metal-only revision laid out,
   synthesized and filled again, its sign-off with ``--record`` (SIGNOFF
   PASS, 30 checks), then the ``make signoff`` recipe's own scripts of all
   four levels and the timing with fill, by ``make -k signoff-scripts
   signoff-eco-scripts signoff-fast-scripts signoff-fast-eco-scripts``,
   ``make fill-timing-check`` and ``make fill-timing-fast-eco-check``. All
   passed; the metal-only revision's timing with fill was 0.048 ns.
4. At commit 32b6412 (13:55 UTC), which keeps Metal1's fill as released
   (the mask XOR of step 3 had shown Metal1's fill as a fifth changed
   mask, which the checks allow and a chip would pay for): the metal-only
   revision's window fill, its sign-off with ``--record`` (14:05 to 14:31
   UTC), ``make -k signoff-fast-eco-scripts`` and ``make
   fill-timing-fast-eco-check``. The scripts' dependency ran the metal-only
   route again, since its stamp holds the changed fill script, and it gave
   the same final DEF and GDS (the fill's stamp still matched).

None of the later commits touches an input of the base, the second
revision or the speed grade, so their figures are those of step 2, and
their own scripts and timing with fill those of step 3. The metal-only
revision's figures are those of step 4.

.. list-table::
   :header-rows: 1

   * - level
     - closing sign-off
     - checks passed
     - final DEF (content hash)
   * - ``dhulera_dpd`` (base)
     - SIGNOFF PASS
     - 29
     - c6eb3fb1cf81 (as in release 3.1)
   * - ``dhulera_dpd_eco`` (second revision)
     - SIGNOFF PASS
     - 30
     - afbe765c7284 (as in release 3.1)
   * - ``dhulera_dpd_fast`` (speed grade)
     - SIGNOFF PASS
     - 30
     - 241a66ae0627
   * - ``dhulera_dpd_fast_eco`` (metal-only revision)
     - SIGNOFF PASS
     - 30
     - 95cedc14a268

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - second revision
     - speed grade
     - metal-only revision
   * - setup / hold slack, sign-off (ns)
     - 0.572 / 0.130
     - 0.552 / 0.130
     - 0.205 / 0.146
     - 0.201 / 0.146
   * - setup with fill, slow (ns)
     - 0.452
     - 0.248
     - 0.048
     - 0.041
   * - hold with fill, fast (ns)
     - 0.102
     - 0.102
     - 0.124
     - 0.125
   * - recurrence, sign-off / with fill (ns)
     - 2.966 / 2.933
     - 0.569 / 0.528
     - 0.823 / 0.816
     - 0.817 / 0.810
   * - recovery with fill, slow (ns)
     - 0.643
     - 0.644
     - 0.588
     - 0.585
   * - clk skew slow / typ / fast (ns)
     - 0.149 / 0.102 / 0.093
     - 0.149 / 0.102 / 0.094
     - 0.122 / 0.099 / 0.088
     - 0.134 / 0.100 / 0.088
   * - mean clk insertion slow / typ / fast (ns)
     - 1.945 / 1.261 / 0.866
     - 1.946 / 1.261 / 0.866
     - 1.964 / 1.274 / 0.871
     - 1.965 / 1.274 / 0.872
   * - mean pclk insertion slow / typ / fast (ns)
     - 1.956 / 1.242 / 0.844
     - 1.957 / 1.242 / 0.845
     - 1.932 / 1.232 / 0.841
     - 1.932 / 1.232 / 0.841
   * - memory clock lead, slow (ns)
     - 0.344 to 0.461
     - 0.343 to 0.461
     - 0.346 to 0.455
     - 0.347 to 0.455
   * - power (mW)
     - 106.8
     - 107.0
     - 127.0
     - 127.1
   * - static IR drop, VDD
     - 0.087%
     - 0.087%
     - 0.098% (1.18 mV)
     - 0.098% (1.18 mV)

The speed grade's power rises from 124.4 to 127.0 mW and its clock power
from 12.3 to 14.8 mW; its cell area from 707,248 to 717,436 um2. The
second revision's figures are those of release 3.1, as are its layout's.

The metal-only revision used 81 spares and routed 211 nets; its plan left
out ``spare_13_9``, ``spare_12_9``, ``spare_9_9`` and ``spare_24_6`` (no
access point) and ``spare_10_9`` (its tie net has a Metal4 wire), left out
band 1's two i-compare buffers, and took the ``CONFIG[4]`` mux from group
16 (124 um). Its changed paths keep at least 0.544 ns of setup (band 1's
count event) and 0.468 ns of hold in the router's extraction. Net1039's
antenna on its new spare input was cured with two jumpers on the free
layers; three of its frozen paths that the router took out were written
back.

Own scripts
~~~~~~~~~~~

Every own script passed on each layout: the floorplan, supply and
structure checks, the clock reports of all four levels and the insertion
checks of the speed grade and the metal-only revision, the second
revision's equivalence, clock wires, frozen grid, recurrence and scan
shift, the speed grade's and the metal-only revision's equivalence, scan
shift, four-state runs and benches (12 of 12 each), the recurrence wires
(454 um), the metal-only check, the changed paths, the digest check (0 of
41 layers differ), the mask XOR (only Metal2, Metal3, Via1 and Via2
change), the fill repeat, the bridge proofs, the refusal window (56,160
transfers), the bridge stress check (8 of 8) and the survivor runs (8 of
8). The timing with fill passed on all four levels, and each table repeats
sign-off's figures within 1 ps. Macro read paths, by ``make
fast-path-classes`` on the final layouts (router's extraction, slow):
0.359 ns on the speed grade and on the metal-only revision.

Release runs
------------

``signoff run signoff/NAME.toml --release`` from a clean clone of the
project at commit 436863b beside the project checkout, on the closing
build, one level at a time:

.. list-table::
   :header-rows: 1

   * - level
     - verdict line
     - time
   * - base
     - ``SIGNOFF PASS dhulera_dpd: 31 passed; not applicable: frozen, rebuilt, levels``
     - 574 s
   * - second revision
     - ``SIGNOFF PASS dhulera_dpd_eco: 32 passed; not applicable: rebuilt, levels``
     - 560 s
   * - speed grade
     - ``SIGNOFF PASS dhulera_dpd_fast: 32 passed; not applicable: rebuilt, levels``
     - 564 s
   * - metal-only revision
     - ``SIGNOFF PASS dhulera_dpd_fast_eco: 32 passed; not applicable: rebuilt, levels``
     - 645 s

Each compared its lock with the locked limits and its figures with the
record. ``make handoff handoff-reports`` on the closing build wrote and
checked the four hand-off folders, each summary taken from the level's
release run (verdict PASS on all four, 74 s).

What was not checked
--------------------

- The split of far loads after each timing repair had nothing to do on
  the new layout; it was applied only to the release 3.1 clock tree
  database, where it moved the one far register's loads.
- The metal-only check compares the untouched nets' wires only; the
  changed nets' wires on the frozen layers are held by the window fill's
  check and the mask XOR.
- The two trial provisions of spares (a second buffer in every group, and
  a tie cell for each spare input) were judged on slack and insertion
  only, and dropped.
- The base's skew of 0.149 ns at the slow corner leaves 1 ps to the
  budget, and the second revision inherits it with its frozen tree.
