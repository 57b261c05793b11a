Whole sign-off runs
===================

First whole run
---------------

The first ``make signoff`` on the final layout (placement database
4a69117390b2, ERROR_WIDTH 6) took 43 minutes on 8 cores, 26 of them in DRC.
It passed 27 checks and failed three:

::

   FAIL  structure    4 of 6 items passed
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
           fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input":
             apb_paddr[0], apb_paddr[1], apb_penable
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 2000 crossings with no [[crossing]] entry
   ERROR record       runs/signoff.csv has no row for dhulera_dpd

The latch is the lockup latch of the scan chain and the three inputs are
unread by design (word addresses, and a bridge that captures at the setup
phase), so they are listed with their reasons. Every crossing now has an
entry: the request and acknowledge as synchronizers, both resets, the held
transfer and the held read data as qualified data, and the reset flag as
``other``, since the sign-off cannot follow an asynchronous set and the
project's reset-structure check holds it instead. With those entries
``--only structure,crossings`` passes (7 of 7 and 8 of 8 items).

Among the checks that passed:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (every mode and corner)
     - 0.657 ns
   * - hold slack (every mode and corner)
     - 0.092 ns
   * - power at the workload
     - 106.05 mW
   * - die area
     - 2.969 mm2 (2424.00 x 1224.72 um)
   * - core area
     - 2.890 mm2
   * - standard-cell area
     - 687,270 um2
   * - wire length
     - 2.93 m
   * - cells in the synthesized netlist
     - 37,407 (all cells)

The drop check passed with the sources at the assumed TopMetal2 crossings
(156 VDD and 162 VSS points). LVS and DRC passed with the SRAMs as black
boxes, and DRC did not check density. The RTL check proved 16,377 of 16,999
compare points; the other 622, inside the actuator multipliers, rest on
20,000 random cycles.

The own scripts run by ``make signoff`` passed except the clock report,
whose register skew (0.455 ns slow, 0.291 typical, 0.190 fast) is over the
0.15 ns of the stage budget. It stays open in the pending list.

Second whole run
----------------

``make signoff SIGNOFF_ARGS=--record`` on the same layout, after the listing
above, took 44 minutes on 8 cores, 2,633 s of them in DRC. It ended
**SIGNOFF PASS** with 29 checks passed and none failed, and wrote
``runs/signoff.csv``. Its figures equal those of the first run in the table
above (setup 0.657 ns, hold 0.092 ns, 106.05 mW, die 2.9687 mm2, core
2.8895 mm2, standard cells 687,268 um2, 2.93 m of wire, 37,407 cells). The
own scripts gave the same results as before: all pass but the clock report.

Third whole run
---------------

``make signoff SIGNOFF_ARGS=--record`` from an empty build folder rebuilt
the layout from synthesis (about 5 minutes to GDS on 4 threads; the
placement database again had the prefix 4a69117390b2) and ran the whole
sign-off in 28 minutes, 1,275 s of them in DRC:

::

   PASS  slack        42 of 42 items passed, 103 s
   PASS  clocks       16 of 16 items passed, 165 s
   PASS  gatesim      22 of 22 items passed, 319 s
   PASS  ir           2 of 2 items passed, 412 s
   PASS  lvs          10 of 10 items passed, 417 s
   PASS  rtl          7 of 7 items passed, 472 s
   PASS  drc          3 of 3 items passed, 1275 s
   SIGNOFF PASS dhulera_dpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote the same 17 figures to ``runs/signoff.csv``. The own scripts gave
the same results: every one passes but the clock report (0.455, 0.291 and
0.190 ns of register skew against 0.15 ns).

Runs on the rebalanced clock tree
---------------------------------

The clock tree of ``runs/backend.rst`` ("Clock tree balance") changed the
layout after routing; the placement (``4a69117390b2``) and the netlist did
not change.

The first whole run on it, with shift hold repaired to 0.03 ns as before,
ended **SIGNOFF PASS** (29 passed), but with 0.006 ns of hold in ``shift``
at the fast corner:

::

   Startpoint: u_bridge.hold_wdata[21]$_DFF_P_ (clocked by pclk)
   Endpoint: u_regs.tbl_wdata[21]$_DFF_P_ (clocked by clk)
     ... u_regs.u_table_gate.u_cell/GCLK (sg13g2_slgcp_1) ...
                                        0.0065   slack (MET)

The router's extraction had read 0.059 ns on the same layout. Shift hold
repair now aims 0.1 ns past zero. ``--only slack,electrical`` then read
0.064 ns, and the whole run with ``--record`` on that layout took 24
minutes, 1,319 s of them in DRC:

::

   PASS  slack        42 of 42 items passed, 82 s
   PASS  clocks       16 of 16 items passed, 152 s
   PASS  gatesim      22 of 22 items passed, 329 s
   PASS  lvs          10 of 10 items passed, 347 s
   PASS  rtl          7 of 7 items passed, 402 s
   PASS  ir           2 of 2 items passed, 440 s
   PASS  drc          3 of 3 items passed, 1319 s
   SIGNOFF PASS dhulera_dpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first clock tree
     - rebalanced tree
   * - setup slack (every mode and corner)
     - 0.657 ns
     - 0.539 ns
   * - hold slack (every mode and corner)
     - 0.092 ns
     - 0.064 ns (shift, fast)
   * - port skew (sign-off's clocks check, bar 0.5 ns)
     - 0.399 ns
     - 0.149 ns
   * - clock skew figure of the clocks check
     - 0.493 ns
     - 0.268 ns
   * - power at the workload
     - 106.05 mW
     - 108.64 mW (clock 10.86 mW, macros 69.68 mW)
   * - standard-cell area
     - 687,268 um2
     - 696,418 um2
   * - wire length
     - 2.93 m
     - 2.95 m

Die, core and the synthesized netlist (37,407 cells) are unchanged. Setup
slack was 0.716 ns on the rebalanced tree with the old shift hold margin,
and 0.539 ns once the 1,066 hold cells of the 0.1 ns repair were routed in. The own scripts pass but the clock report, which
reads 0.250 ns (slow), 0.160 ns (typical) and 0.119 ns (fast) of register
skew against the 0.15 ns budget.

Run with the clock ECO
----------------------

The clock ECO after detailed routing (``runs/backend.rst``) delays four
gated branches by one buffer each. The whole run with ``--record`` on the
layout of commit f393cc4 took 23 minutes, 1,278 s of them in DRC:

::

   PASS  slack        42 of 42 items passed, 76 s
   PASS  clocks       16 of 16 items passed, 126 s
   PASS  gatesim      22 of 22 items passed, 352 s
   PASS  lvs          10 of 10 items passed, 358 s
   PASS  ir           2 of 2 items passed, 412 s
   PASS  rtl          7 of 7 items passed, 420 s
   PASS  drc          3 of 3 items passed, 1278 s
   SIGNOFF PASS dhulera_dpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack 0.539 ns, hold slack 0.063 ns (shift, fast; 0.106 ns in
``func``), port skew 0.145 ns, clock skew figure 0.218 ns, clock slew
56 ps, 108.66 mW (clock 10.87 mW, macros 69.68 mW), 696,534 um2 of
standard cells and 2.95 m of wire. These are the figures in
``runs/signoff.csv`` and the README. The own scripts pass but the clock
report at the slow corner, which reads 0.187 ns of register skew against
0.15 ns; the typical (0.120 ns) and fast (0.093 ns) corners pass.


Closing run of both revisions
-----------------------------

``make signoff SIGNOFF_ARGS=--record`` from an empty build folder on a
clean checkout of commit 112c804 rebuilt the base (placement database
4d65952cc04d) and its functional ECO and took 48 minutes on 8 cores, 21 of
them in the base's DRC. Both levels ended in a pass, and every own script
passed on both layouts (floorplan, supplies, short checks, scan shift,
recurrence, clock report; for the ECO its equivalence proof, clock wires,
frozen grid and macros, recurrence, scan shift and clock report)::

   SIGNOFF PASS dhulera_dpd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dhulera_dpd_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The clean checkout has no lock folder beside it, so ``lock`` had nothing to
compare there; the release runs below compare it.

Worst paths of each mode at its corner, base revision::

   setup/func/slow_1p08V_125C   0.659 ns  u_band1.u_lo.lo_q[10] -> u_band1.u_act.y_q[5]
   hold/func/fast_1p32V_m40C    0.131 ns  obs1_i[11] -> u_band1.u_err.port_i[11]
   setup/shift/slow_1p08V_125C 18.481 ns  scan_lockup_0 -> u_bridge.busy_count[1]/SCD
   hold/shift/fast_1p32V_m40C   0.131 ns  obs1_i[11] -> u_band1.u_err.port_i[11]

   Startpoint: u_band1.u_lo.lo_q[10]$_DFF_PP0_
   Endpoint: u_band1.u_act.y_q[5]$_DFF_P_
                             -0.3504    8.8175   library setup time
                                        8.1581   data arrival time
                                        0.6594   slack (MET)

Second revision: the same hold and shift paths (0.131 ns), and the
recurrence as the worst setup path::

   setup/func/slow_1p08V_125C   0.021 ns  u_band1.u_tap1.u_acc.read_data_s3[24] -> u_band1.u_tap1.u_acc.write_data[22]

Static IR drop, with the feeds at the assumed TopMetal2 crossings (both
revisions)::

   drop/VDD  0.093 % (at most 3), 1.12 mV at clkbuf_8_1__f_clk (249.36, 604.292)
   drop/VSS  0.074 % (at most 3), 0.882 mV at u_band1.u_delay.u_sram.u_ram (2073.18, 79.825)

.. list-table:: Before and after the closure of the base, and the ECO
   :header-rows: 1

   * - figure
     - RTL freeze (f393cc4)
     - closing base (112c804)
     - second revision
   * - die
     - 2424.00 x 1224.72 um, 1.979:1
     - 2446.08 x 1223.04 um, 2.000:1
     - same
   * - clk skew, slow / typ / fast (clock report)
     - 0.187 / 0.120 / 0.093 ns
     - 0.132 / 0.086 / 0.052 ns
     - same
   * - setup slack
     - 0.539 ns
     - 0.659 ns
     - 0.021 ns
   * - hold slack
     - 0.063 ns (shift, fast)
     - 0.131 ns (fast)
     - 0.131 ns (fast)
   * - IR drop VDD / VSS
     - passed (figure not kept)
     - 0.093% / 0.074%
     - 0.093% / 0.074%
   * - power
     - 108.66 mW
     - 109.33 mW
     - 109.47 mW
   * - by group: macros, sequential, clock, combinational
     - 
     - 69.7, 18.9, 11.6, 9.1 mW
     - 69.7, 19.0, 11.6, 9.3 mW
   * - cell area
     - 696,534 um2
     - 697,499 um2
     - 699,455 um2
   * - wire
     - 2.95 m
     - 2.84 m
     - 2.88 m
   * - cells added / moved by the ECO
     - 
     - 
     - 201 / 0 (at most 300 / 467), 1,186 nets rerouted

Leakage power is 0.011 mW of the total in both. The sign-off's own clock
skew figure, which counts every clock pin, reads 0.156 ns on both
revisions; its port skew is 0.084 ns (base) and 0.082 ns (ECO) against
0.5 ns.

Release runs
------------

After the closing run was recorded, ``signoff run --release`` ran once on
each level from the project's own checkout, where the lock folder is
present, on the layouts of commit 112c804::

   SIGNOFF PASS dhulera_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dhulera_dpd_eco: 31 passed; not applicable: rebuilt, levels, faults

Both compared the locked limits (``lock``) and the recorded figures
(``record``) and passed them. No project fault is listed, so ``faults`` had
nothing to plant.

Release 1.1
-----------

The closing run and the release runs of release 1.1 (commit b8b783b) are
recorded in ``runs/release_1_1.rst``. Both levels passed, sign-off's drc
and lvs now reading the filled GDS: 29 and 30 checks in the closing run,
30 and 31 in the release runs.

Release 2.0
-----------

The closing run, release runs and hand-off of release 2.0 (commit 9f503fd)
are recorded in ``runs/release_2_0.rst``. The three levels passed: 28, 29
and 29 checks in the closing run, 30, 31 and 31 in the
release runs. The base and the second revision kept the final DEFs and
the recorded figures of release 1.1.

Release 2.1
-----------

The closing run, release runs and hand-off of release 2.1 (commit 41a26ab)
are recorded in ``runs/release_2_1.rst``. The four levels passed: 28, 29,
29 and 29 checks in the closing run, 30, 31, 31 and 31 in the release
runs. The first three kept the final DEFs and the recorded figures of
release 2.0; the metal-only revision's final DEF is 226857726a50.

Release 3.0
-----------

The closing run of release 3.0 (commit a8adaca, continued on 1a44450) is
recorded in ``runs/release_3_0.rst``. All four levels were laid out again
with the mended bridge and passed sign-off: 29, 30, 30 and 30 checks.
Five own-script items stay pending (the second revision's skew, the
speed grade's clock lead of one memory, timing with fill on the speed
grade and the metal-only revision, and a pin name in the metal-only
revision's checks).

Release 3.1
-----------

The closing run of release 3.1 is recorded in ``runs/release_3_1.rst``.
The base kept its layout; the second revision, the speed grade and the
metal-only revision were laid out again. The closing sign-offs passed on
the base (29 checks), the second revision (30) and the metal-only revision
(30); the speed grade's failed only ``faults``, on a stimulus file that
the fault's copy lacked. The release runs of all four levels
(SIGNOFF PASS, 31, 32, 32 and 32 checks) are the levels' sign-offs with the fault's file named.
One own-script item stays pending: a delta register of the speed grade
that reaches 1,089 um.

Release 3.2
-----------

The closing run of release 3.2 is recorded in ``runs/release_3_2.rst``.
The base and the second revision kept their layouts; the speed grade and
the metal-only revision were laid out again. The closing sign-offs passed
on all four levels (29, 30, 30 and 30 checks), and so did the release runs
(31, 32, 32 and 32 checks). No own-script item is pending: the speed grade's
registers that start the recurrence reach at most 454 um.
