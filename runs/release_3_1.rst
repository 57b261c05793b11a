Release 3.1
===========

Release 3.1 closes the own-script items that release 3.0 left open. The
base keeps its release 3.0 layout (the same final DEF). The second
revision is routed again by its ECO, the speed grade is laid out again
with a new clock root and memory clock lead, and the metal-only revision
is made again on the new speed grade's spares. The bench gains one part.
The figures come from the closing run described below, which started
as ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder on a
clean checkout of commit 473131f and was continued on the same build.

Causes and fixes
----------------

Second revision, register skew. The ECO's new wires around band 0's tap-1
accumulator ran on both tracks beside the held wire of the write
registers' clock gate output (``u_band0.u_tap1.u_acc.u_gate_s4``). Its
load rose from 13.7 to 15.4 fF, the gated branch came out 0.019 ns later
than in the base, and the clk skew at the slow corner was 0.158 ns against
the 0.15 ns budget. The ECO route now blocks every changed span on Metal3
to Metal5 that runs beside a held clock wire for more than 2 um, where it
lay, and routes its net again (three rounds, on 106, 30 and 9 nets; two
short spans remain). The skew is then the base's.

Speed grade, clock insertion and memory lead. The tree builder's own root
cell for ``clk`` was a buf_4 placed 190 um from the pin, so the port wire
arrived with a slow edge and the whole tree came out 0.17 ns later than
the base's. The root is now a buf_16 (``CLOCK_ROOT_CELL``), and the root
targets follow the base's insertion. The memories' clocks led the
registers by up to 0.516 ns with a built lead of 0.4 ns; the level now
builds 0.35 ns.

With that tree the clock ECO's late-leaf move put band 0's output
registers on the falling edge: it moved a leaf across an inverter of the
tree, and the stage ended at -2.9 ns. Gate lifts and leaf moves now keep
an even number of inverters (the base's layout is unchanged by the fix).

Speed grade, timing with fill. The same tree also gave back setup margin:
0.233 ns at sign-off in place of 0.195 ns. The fill costs 0.123 ns of
it in place of 0.216 ns, because band 0's learning multiplier, whose last
gate drives a long wire, no longer has the worst path. Reset recovery
rises from 0.715 to 1.236 ns at sign-off (1.029 ns with fill).

Metal-only revision. The new speed grade's routes gave three new faults
of the metal-only route, which the window fill's check and the changed
paths showed on trial layouts:

- The router's own antenna cure routed band 1's ``y_valid`` again on
  other layers and took its kept wires off Metal4 and Metal5. The route now
  skips the router's cure and cures antennas with bridges on the free
  layers that leave every wire from the DEF as it is; a net that needs more
  fails the route.
- The retry then left out ``spare_11_0`` and ``spare_11_3``, whose inputs
  on ``y_valid`` made the antenna, and the count event's nand2 moved to an
  o21ai of the next group. The event then reached band 1's OUT_CLIPS clock
  gate 0.81 ns late at the slow corner. The plan now takes another copy of
  ``y_valid`` first, and the nand2 stays in the event group.
- The router straightened the kept wire of band 1's clip flag
  (``net1039``) on Metal3 and dropped the short Metal4 bridge that the
  released route had put in it. Every kept path on a frozen layer that the
  router takes out is now written back (``flow/spare_restore.py``; three
  paths of ``net1039``), and the router's repair rounds, which chased the
  markers between held wires and blockages and moved kept nets, are left
  out: the changed nets are routed in its first pass.

The bench part that kills the control mutant (the flag's release wait
taken out) adds a second one-edge reset just after the first one's flag
release to ``reset_phase``. The mutant fails it at pclk edge 8,527
(7.2727 ns) and 6,807 (6.25 ns).

Closing run
-----------

The run went in four steps on one build folder:

1. ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
   473131f built the base, the second revision and the speed grade with
   their fills (2,191 s). It was stopped by hand at the metal-only
   revision, whose route had failed on trial layouts in the meantime.
2. The same command, continued at commit 2bc8c5e (the antenna cure and
   the written-back paths), laid out the metal-only revision and signed off
   the base and the second revision. While the base's sign-off ran, the
   metal-only revision was laid out and filled again at commit 06ad726
   (the plan's ``y_valid`` copy), before its sign-off. The speed grade's
   sign-off then failed its ``faults`` check (below), and the run was
   stopped (5,321 s).
3. At commit 57abede (the fault's ``needs``), the metal-only revision was
   signed off with ``--record`` (1,459 s), and every own script and the
   timing with fill ran on the closing build.
4. The release runs of all four levels, from the project checkout on the
   closing build.

None of the later commits touches an input of the base, the second
revision or the speed grade, so those layouts are the first step's.

.. list-table::
   :header-rows: 1

   * - level
     - closing sign-off
     - checks passed
     - final DEF (content hash)
   * - ``dhulera_dpd`` (base)
     - SIGNOFF PASS
     - 29
     - c6eb3fb1cf81 (as in release 3.0)
   * - ``dhulera_dpd_eco`` (second revision)
     - SIGNOFF PASS
     - 30
     - afbe765c7284
   * - ``dhulera_dpd_fast`` (speed grade)
     - SIGNOFF FAIL (``faults``)
     - 29
     - df12399afdd5
   * - ``dhulera_dpd_fast_eco`` (metal-only revision)
     - SIGNOFF PASS
     - 30
     - 1585f0b8f4a3

The speed grade's ``faults`` check failed on the early-release fault:

::

   fail bridge_early_release: no item of bench went from pass to fail
   note: the project is over 3 GB, so its copies lack 182 built files of over 1 MB

With the new part, the speed grade's ``reset_phase`` stimulus is 1.08 MB.
The fault's copy failed ``reset_phase`` (``apb_pready expected 1, got 0``
at pclk edge 3,719), but the check did not count that item. At 6.25 ns
no other case shows this fault. The level's fault now names the file
under ``needs``; ``signoff run --only faults`` then passed (2 of 2), and
the speed grade's release run below is its whole sign-off with the fix.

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
     - 0.233 / 0.130
     - 0.233 / 0.130
   * - setup with fill, slow (ns)
     - 0.452
     - 0.248
     - 0.111
     - 0.023
   * - recovery with fill, slow (ns)
     - 0.643
     - 0.644
     - 1.029
     - 1.028
   * - clk skew slow / typ / fast (ns)
     - 0.149 / 0.102 / 0.093
     - 0.149 / 0.102 / 0.094
     - 0.139 / 0.099 / 0.071
     - 0.140 / 0.099 / 0.071
   * - mean clk insertion slow / typ / fast (ns)
     - 1.945 / 1.261 / 0.866
     - 1.946 / 1.261 / 0.866
     - 1.955 / 1.263 / 0.858
     - 1.955 / 1.264 / 0.858
   * - mean pclk insertion slow / typ / fast (ns)
     - 1.956 / 1.242 / 0.844
     - 1.957 / 1.242 / 0.845
     - 1.889 / 1.206 / 0.828
     - 1.889 / 1.206 / 0.828
   * - memory clock lead, slow (ns)
     - 0.344 to 0.461
     - 0.343 to 0.461
     - 0.340 to 0.465
     - 0.340 to 0.466
   * - power (mW)
     - 106.8
     - 107.0
     - 124.4
     - 124.5
   * - static IR drop, VDD
     - 0.087%
     - 0.087%
     - 0.105% (1.27 mV)
     - 0.105% (1.27 mV)

Release 3.0 had 0.158 ns of clk skew on the second revision, and on the
speed grade a mean clk insertion of 2.118 ns, a memory lead of 0.516 ns,
-0.022 ns of setup with fill and 127.4 mW. The speed grade's clock power
falls from 15.1 to 12.3 mW with the buffers that the old root had needed.

The second revision's ECO added 134 cells and moved none; 1,299 nets were
routed again (release 3.0: 1,222). The metal-only revision used 82 spares
and routed 214 nets; its plan left out ``spare_20_6``, ``spare_21_9``,
``spare_12_9`` and ``spare_24_6`` (no access point) and took another copy
of ``y_valid``. Its changed paths keep at least 0.741 ns of setup (band
0's count event) and 0.540 ns of hold in the router's extraction.

Own scripts
~~~~~~~~~~~

One own script failed, and it stands in ``signoff/pending``:

::

   FAIL u_band0.u_tap0.u_lrn_mul.out_i[0]$_DFF_P_ drives u_band0.u_tap0._0041_ to a load 1089 um away
   check-recurrence-wires: FAIL

The delta register stands where release 3.0 had it, 1.09 mm from its
accumulator, but the new tree's timing repair no longer put a buffer
beside it, so the register drives the far gates itself (release 3.0: the
longest reach was 488 um). The recurrence keeps 0.673 ns with fill.
The fix, a split of the delta registers' far loads at placement as for the
stage-3 read registers, changes the speed grade's layout and with it the
metal-only revision, and was not made in this release.

Every other own script passed on each layout: the floorplan, supply and
structure checks, the clock reports of all four levels and the insertion
checks of the speed grade and the metal-only revision, the second
revision's equivalence, clock wires, frozen grid, recurrence and scan
shift, the speed grade's and the metal-only revision's equivalence, scan
shift, four-state runs and benches (12 of 12 each), the metal-only check,
the digest check (0 of 41 layers differ), the mask XOR (only Metal2,
Metal3, Via1 and Via2 change), the fill repeat, the bridge proofs, the
refusal window (56,160 transfers), the bridge stress check (8 of 8) and
the survivor runs (8 of 8). The timing with fill passed on all four
levels, and each table repeats sign-off's figures within 1 ps. Its worst
figure is 0.023 ns of setup on the metal-only revision, on band 0's new
count event into its OUT_CLIPS clock gate, whose spare gates drive long
wires that the fill slows by 0.21 ns; the speed grade keeps 0.111 ns (band
1's tap-1 actuator multiplier) and 0.097 ns of shift hold.

Macro read paths, by ``make fast-path-classes`` on the four final layouts
(router's extraction, slow): 0.706, 0.705, 0.334 and 0.334 ns. The worst
path of the speed grade is now in band 1's tap-1 actuator multiplier
(``bypass_s4`` to ``product_qi[25]``, 0.146 ns).

Release runs
------------

``signoff run signoff/NAME.toml --release`` from the project checkout at
commit 57abede on the closing build, one level at a time:

.. list-table::
   :header-rows: 1

   * - level
     - verdict line
     - time
   * - base
     - ``SIGNOFF PASS dhulera_dpd: 31 passed; not applicable: frozen, rebuilt, levels``
     - 503 s
   * - second revision
     - ``SIGNOFF PASS dhulera_dpd_eco: 32 passed; not applicable: rebuilt, levels``
     - 545 s
   * - speed grade
     - ``SIGNOFF PASS dhulera_dpd_fast: 32 passed; not applicable: rebuilt, levels``
     - 533 s
   * - metal-only revision
     - ``SIGNOFF PASS dhulera_dpd_fast_eco: 32 passed; not applicable: rebuilt, levels``
     - 622 s

Each compared its lock with the locked limits and its figures with the
record. ``make handoff handoff-reports`` on the closing build wrote and
checked the four hand-off folders, each summary taken from the level's
release run (verdict PASS on all four).

What was not checked
--------------------

- The metal-only check compares the untouched nets' wires only; the
  changed nets' wires on the frozen layers are held by the window fill's
  check and the mask XOR, which caught both route faults above.
- The two clock-neighbour spans left after the second revision's third
  round were not looked at; the skew report includes their effect.
- The base's skew of 0.149 ns at the slow corner leaves 1 ps to the
  budget, and the second revision inherits it with its frozen tree.
- The bridge stress check is zero-delay RTL with a stub of the register
  file; a synchronizer that resolves late is held by the proof alone.
