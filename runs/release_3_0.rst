Release 3.0
===========

Release 3.0 mends the APB bridge's handling of the two resets in every
level, so all four levels are laid out again: the base and the speed grade
by new runs in the released outline, pins and grid, the second revision by
its functional ECO on the new base, and the metal-only revision on the new
speed grade's spares. The figures come from the closing run, ``make
signoff SIGNOFF_ARGS=--record`` from an empty build folder on a clean
checkout of commit a8adaca, continued on the same build after two commits
that change only the metal-only revision's route (see below).

Faults of the released bridge
-----------------------------

- After its reset the clk side took the first request that it saw after
  seeing the request low, before the APB side had seen the reset. A CTRL
  write captured at Pb was performed after the reset and ended with
  PSLVERR, and read back afterwards (design review B1, B6).
- The reset cleared an acknowledge raised up to about one pclk period
  before it, so such a transfer ended with PSLVERR although performed (B7).
- A clk-domain reset while ``presetn`` was low left the flag unseen and
  unreleased until ``presetn`` ended. The first write after ``presetn`` was
  then performed and refused (setup one or two cycles after ``presetn``)
  or refused (three to five cycles after), although the clk domain had
  left reset long before (B5).

The mend: the acknowledge is reset by ``presetn`` alone; a waiting
transfer takes a seen acknowledge ahead of the flag and on the flag alone
waits one edge in APB_FLAG; the flag is released once seen with the
request low, and at once while ``presetn`` holds the APB side; after its
reset the clk side waits for the request low and the released flag,
through a new synchronizer. The review of the mend found two more faults,
both fixed before the layouts (B8: a stale acknowledge after a short
``presetn`` pulse during a table read; B9: a second clk-domain reset's flag
released unseen on the first one's stale synchronized flag). The bridge
grows by four flip-flops (4,613 registers in the base, 4,609 before).

Cases and checks added
----------------------

.. list-table::
   :header-rows: 1

   * - check
     - released bridge
     - mended bridge
   * - bench ``reset_clk`` (power-up write 5 clk periods after ``rst_n``,
       three cycles after ``presetn``)
     - FAIL at pclk edge 9 (the write refused)
     - PASS
   * - bench ``reset_apb`` (power-up write one cycle after ``presetn``;
       120 writes with ``presetn`` low around clk-domain resets)
     - FAIL at pclk edge 22 (the write performed and refused)
     - PASS
   * - bench ``reset_phase`` (writes captured at Pb, table pairs at
       eight phases)
     - FAIL at pclk edge 1,362
     - PASS
   * - model tests, three new
     - 3 of 3 fail on the released model
     - 13 of 13 pass
   * - ``make refusal-window``, 56,160 trials at both periods
     - 
     - PASS, 0 outside the rule (192 performed and refused in the
       two-reset part on the model without the B9 fix)
   * - ``make bridge-stress``, 8 runs of 20,000 transfers
     - every run fails (466 to 569 performed and refused per run)
     - 8 of 8 PASS, 12 to 16 s
   * - ``make bridge-proof``, k-induction
     - 
     - PASS on all four levels' copies, 0.6 to 0.9 s

Faults of sign-off, each caught on every level (``faults`` check of the
closing run): the early flag release fails ``bench`` (reset_phase, first
line ``apb_pready expected 1, got 0``), and the flag taken ahead of the
acknowledge makes the level's proof print ``bridge-proof: a transfer is
refused outside APB_START and APB_FLAG``. The bridge stress check catches
the early release in 8 of 8 runs (``make bridge-stress-fault``), and the
mend without the B8 and B9 fixes in every run.

Layouts
-------

The mended base synthesized 0.3% smaller, so the floorplan derived 317
rows in place of 318 inside the same die and the committed pin order fell
outside its stretches. The base now takes the released core and die as
fixed, as the speed grade does; the outline, pins, pin order, macro places
and grid are as released.

The metal-only revision's first route on the new speed grade met one
antenna violation on ``u_band1.u_act.y_valid``, whose kept wires reach
Metal4. The router cured it with a diode, a new cell, and the window
fill's check stopped the closing run (``components moved, added or
removed``). With the cure restricted to metal bridges it dropped the kept
Metal4 wire instead (``touched nets with other wires on Metal4``). The
plan now leaves out ``spare_11_0`` from the start; it takes
``spare_11_3``, and the router cures the one antenna with a jumper on the
free layers (``Inserted 1 jumpers for 1 nets``), so the frozen layers stay
as released.

Closing run
-----------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks passed
     - final DEF (content hash)
   * - ``dhulera_dpd`` (base)
     - SIGNOFF PASS
     - 29
     - c6eb3fb1cf81
   * - ``dhulera_dpd_eco`` (second revision)
     - SIGNOFF PASS
     - 30
     - 1d7ba8498d40
   * - ``dhulera_dpd_fast`` (speed grade)
     - SIGNOFF PASS
     - 30
     - 05fd4d4ddd07
   * - ``dhulera_dpd_fast_eco`` (metal-only revision)
     - SIGNOFF PASS
     - 30
     - bfafab765405

Not applicable on every level: lock (the clean checkout has no lock
folder), rebuilt, levels and record (being written); frozen on the base.
``faults`` ran on every level and caught both bridge faults. The bench
took 4.5, 4.9, 4.0 and 5.2 s of simulation (``rtl_simulation_s``) on the
four levels, against 2.4, 2.4, 2.6 and 2.6 s in release 2.1, with the
new cases. The second revision's ECO added 134 cells and moved none. The
base's core, die, pins and grid equal the released ones.

The run took 2,686 s up to the metal-only revision's window fill, which
stopped it (the diode above), 95 s after the first fix (the dropped
Metal4 wire), and 9,435 s after the second, on the same build: the three
other levels and their fills were not made again.

Own scripts that failed
~~~~~~~~~~~~~~~~~~~~~~~

``make`` ended with status 2. These scripts failed, and each stands in
``signoff/pending``:

::

   eco   FAIL clk skew 0.158 ns exceeds the budget of 0.150 ns   (clock report, slow)
   fast  FAIL u_band1.u_delay.u_sram.u_ram/A_CLK lead 0.516 ns is outside 0.30 to 0.50 ns
   fast  fill-timing-check: worst slack with fill -0.0218 ns, fast func slow_1p08V_125C setup_wns
   fast_eco  the same lead, 0.516 and 0.517 ns
   fast_eco  FAIL receiving pin u_regs.g_band\[0\].g_counter\[0\].u_count_gate._02_/A was not rewired
   fast_eco  changed-paths: FAIL no pin u_regs.g_band[0].g_counter[0].u_count_gate._02_/A
   fast_eco  fill-timing-check: worst slack with fill -0.0326 ns, fast_eco func slow_1p08V_125C setup_wns

Every other own script passed, among them the bridge proofs, the
refusal window, the bridge stress check, the survivor runs, the floorplan,
supply and structure checks, the second revision's equivalence, clock
wires, frozen grid, recurrence and scan shift, the speed grade's other
scripts, the digest check (0 of 42 layers differ from the
committed digests) and the mask XOR. The timing with fill repeats
sign-off's figures within 1 ps on 87 figures of each level. The base and
the second revision keep a positive slack with fill.

The speed grade's worst class is again the multipliers of the taps
(``u_band1.u_tap1.u_act_mul.product_qi``, 0.152 ns in the router's
extraction); the layout moved with the bridge's cells and lost 0.23 ns of
setup at sign-off (0.195 ns against 0.422 ns), and the fill costs it
0.216 ns. No fix was tried in this run: the next run should give the
speed grade its multiplier margin back (synthesis margin or placement of
the tap-1 multipliers) and retune the clock of the band-1 delay memory.

Hand-off
--------

``make handoff handoff-reports`` on the closing build wrote and checked the
four folders (check-handoff PASS, each summary with verdict PASS, 84 s).

Release runs
------------

``signoff run signoff/NAME.toml --release`` from the project checkout on
the closing build, one level at a time:

.. list-table::
   :header-rows: 1

   * - level
     - verdict line
     - time
   * - base
     - ``SIGNOFF PASS dhulera_dpd: 31 passed; not applicable: frozen, rebuilt, levels``
     - 621 s
   * - second revision
     - ``SIGNOFF PASS dhulera_dpd_eco: 32 passed; not applicable: rebuilt, levels``
     - 727 s

The runs of the speed grade and the metal-only revision were still going
when this record was written and are not recorded.

What was not checked
--------------------

- The metal-only revision's own checks that fail on the count gate's pin
  name were not rerun with the new name.
- The bridge stress check is zero-delay RTL with a stub of the register
  file; a synchronizer that resolves late is held by the proof alone.
- The survivors of the mutant draws were rerun by ``make survivors`` in
  the closing run and still give the design's traces.
