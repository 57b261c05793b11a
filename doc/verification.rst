Dhulera-DPD verification plan
=============================

The reference model (``model/``) is written from the design specification
and defines the expected behaviour bit for bit. It runs the closed loop with
a behavioural PA, so that the learner converges, and writes each test case
into ``tests/cases/`` together with the expected port traces. The top-level
testbench (``tb/``) is written from the specification as well. It replays a
case at the ports, compares every output cycle by cycle, checks the APB
protocol and the latency figures on its own, and reads the final tables and
offsets back over APB as part of the case.

Clocks in simulation
--------------------

Times are integer picoseconds. ``clk`` has a half period of
``round(500 * period_ns)`` ps, where ``period_ns`` is the bench's
``+period_ns`` argument (7.2727 gives 3636 ps). It is low at time 0 and
rises first at one half period, so rising edge k (k = 0, 1, ...) is at
``H + 2Hk``. ``pclk`` has a half period of 10000 ps and rising edge m at
``10000 + 20000m``. With these phases no edges of the two clocks coincide.

Clk-domain inputs, including ``rst_n``, change at the falling edge before
the rising edge that samples them (time ``2Hk`` for edge k). APB inputs,
including ``presetn``, change at the pclk falling edge before (time
``20000m``). An asserting ``presetn`` acts at once, since its reset is
asynchronous. Outputs are compared at the next falling edge of their clock.
``test_mode`` and ``scan_en`` stay 0 and ``scan_in`` stays 0.

Case format
-----------

A case is a folder ``tests/cases/NAME/`` of plain hex files, one word a
line, read with ``$readmemh``. Every file starts at cycle 0.

``clk_in.hex``: one 104-bit word per clk rising edge k.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - ``rst_n``
   * - 1, 13:2, 25:14
     - ``in0_valid``, ``in0_i``, ``in0_q``
   * - 26, 38:27, 50:39
     - ``in1_valid``, ``in1_i``, ``in1_q``
   * - 51, 63:52, 75:64
     - ``obs0_valid``, ``obs0_i``, ``obs0_q``
   * - 76, 88:77, 100:89
     - ``obs1_valid``, ``obs1_i``, ``obs1_q``

``clk_out.hex``: one 60-bit word per clk rising edge k, the outputs as they
stand after that edge.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0, 14:1, 28:15
     - ``out0_valid``, ``out0_i``, ``out0_q``
   * - 29, 43:30, 57:44
     - ``out1_valid``, ``out1_i``, ``out1_q``

``pclk_in.hex``: one 48-bit word per pclk rising edge m.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - ``presetn``
   * - 1, 2, 3
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
   * - 15:4
     - ``apb_paddr``
   * - 47:16
     - ``apb_pwdata``

``pclk_out.hex``: one 36-bit word per pclk rising edge m, the outputs after
that edge: bit 0 ``apb_pready``, bit 1 ``apb_pslverr``, bits 33:2
``apb_prdata``.

``case.txt``: ``key value`` lines: ``clk_cycles N``, ``pclk_cycles M``,
``period_ns 7.2727``, and for the workload ``window_start K`` and
``window_end K`` (clk edges of the sustained window, both included) and one
``marker K`` line for each marker observation (K is the clk edge that
captures it). The model places APB
transfers in the pclk trace with the wait states that it predicts, so the
bench replays both traces without reacting to PREADY; a PREADY that comes
early or late shows as a mismatch.

Table contents are unknown at power-up, so every case loads each bin that it
reads before the actuator or the learner is enabled, and reads back only
bins that it loaded.

Runs
----

At most twelve runs of the bench, under 40 s together in Verilator.

.. list-table::
   :header-rows: 1

   * - run
     - content
     - covers
   * - ``+case=workload``
     - closed loop with both bands at full rate, learners and cancellers on,
       marker observations for the update latency; prints the FIGURE lines
       and gives the power activity
     - throughput, latency, R3
   * - ``+case=forward``
     - streams of repeated bins at every distance 1 to 4, both taps,
       small and large steps
     - forward window, R3
   * - ``+case=tables``
     - load and readback of both copies of every tap, auto-increment,
       refused accesses while the learner runs or drains, unlisted
       addresses
     - table access
   * - ``+case=reset_clk``
     - ``rst_n`` alone in mid-traffic and mid-learning, a one-cycle pulse,
       APB accesses in the cycles after; copies compared after
     - R4, R5, R6
   * - ``+case=reset_apb``
     - ``presetn`` alone at every phase of a register write and a table
       write, an access in the first cycle after
     - R4
   * - ``+case=reset_phase``
     - ``rst_n`` alone at every phase of a register write and a table write;
       then a one-edge ``rst_n`` pulse with the bus idle and one transfer
       set up at each of the first six pclk edges after it, each read back,
       at eight phases of the pulse against pclk; a second pulse just after
       the first one's flag release
     - R4, B1, B2
   * - ``+case=settings``
     - enables, steps and loop delay changed in mid-traffic; learner and
       actuator toggled
     - R1, R7
   * - ``+case=saturation``
     - outputs, gains, errors and offsets driven into saturation; counters
       and their clear
     - saturation, clipping
   * - ``+case=gaps``
     - input gaps under a live observation stream, observation gaps of every
       length up to the pipeline depth
     - R1, R2
   * - ``+case=loop_delay``
     - loop delays 2 and 255, and a change between them
     - alignment limits, R6
   * - ``+case=bypass_learn``
     - learner and canceller enabled with the actuator bypassed, then
       enabled after bypassed samples are in flight
     - R7, bypassed samples

Figures
-------

The workload run prints, from port activity alone:

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
   * - ``FIGURE samples_per_cycle``
     - fewest valid outputs per cycle of either band over the window
   * - ``FIGURE updates_per_cycle``
     - fewest gain updates per cycle of any table over the window, counted
       as valid observations with a valid aligned input, which the
       specification makes one update of every tap
   * - ``FIGURE latency_cycles``
     - largest input-to-output distance in cycles, matched in order
   * - ``FIGURE update_latency_cycles``
     - largest distance from a marker observation to the first output that
       it changes, less the three-cycle tail from the multiply stage to the
       output port

Bridge reset cases
------------------

The bridge cases follow the interface specification's rules for transfers
around either reset. Every transfer in them is followed by a read-back of
its target, so a refused transfer that was performed, or a performed one
that was lost, shows at the ports.

- Power-up with ``presetn`` released after ``rst_n``: both resets are low
  for eight clk edges, ``presetn`` rises 40 clk periods after ``rst_n`` in
  ``reset_apb`` and 5 in ``reset_clk``, and a CTRL write of 0x44 is set up
  one and three pclk cycles after it. Both are performed normally.
- ``presetn`` low around a clk-domain reset, in ``reset_apb``: resets of
  1, 6 and 40 clk edges, ``presetn`` rising 20 and 1 clk periods before
  ``rst_n`` returns high and 1, 5, 60 and 200 after (where the reset is
  long enough), and a CTRL write set up at each of the first eight pclk
  cycles after ``presetn`` rises, 120 transfers in all.
- A one-edge reset with the bus idle, in ``reset_phase``: one transfer set
  up at one of the first six pclk edges after the pulse. The targets rotate
  over CTRL, a band's STEP and TABLE_DATA, the last read back through
  TABLE_ADDR and the word of bin 0. The pulse is placed at eight phases,
  2.5 ns apart, of Pb (the first pclk edge after the clk domain enters
  reset) against the reset, so that Pb falls inside the reset in three of
  them and after it in five.
- At the same eight phases, a CTRL write captured at Pb, and a TABLE_DATA
  write followed at once by a TABLE_DATA read, the pair set up four to
  eight edges before Pb, so that the read's request waits for the write's
  acknowledge and rises from Pb - 1 to Pb + 1.
- At the same eight phases, a one-edge reset with the bus idle whose flag
  is released at E = Pb + 2, followed by a second one-edge reset that
  enters the clk domain at one of seven clk edges around E. A CTRL write is
  set up at E + 1 and followed by a STEP or TABLE_DATA write, and all three
  are read back. Without the release wait (the flag released again before
  the APB side has seen the second reset) the case fails at both periods.

At both clk periods the 48 transfers of the one-edge sweep split the same
way:

.. list-table::
   :header-rows: 1

   * - captured at
     - transfers
     - outcome
   * - Pb - 1 and Pb
     - 9
     - refused, nothing performed
   * - Pb + 1 to Pb + 3
     - 24
     - refused
   * - Pb + 4 and Pb + 5
     - 15
     - performed, OKAY

Every write captured at Pb is refused and CTRL reads back unchanged. The
transfer at Pb + 3 is refused by the design and performed by a flag
released at the first pclk edge after the reset, at every phase. The cases
are made by the model at 7.2727 ns for the base and the second revision and
at 6.25 ns in the copies of the speed grade and the metal-only revision.

``make refusal-window`` checks the start-edge rule of the interface
specification against the model in 56,160 trials. It runs 33,120 single
transfers around a clk-domain reset (register and table reads and writes,
and a table read behind a write, resets of 1 to 30 clk edges, 24 phases,
both clk periods) and 7,488 register transfers after ``presetn`` released
from 20 clk periods before the end of a clk-domain reset to 8 after it. It
fails on any outcome outside the rule, on a transfer performed twice,
performed and ended with PSLVERR, or ended OKAY without being performed,
and on a model error. A third part, 15,552 register and table writes around
a second one-edge reset 2 to 19 clk edges after a first of 1 or 3 edges, is
held to the last three conditions alone. ``make refusal-window-fault``
checks a window that ends one edge late and must fail. The model's own
tests (``make model-test``) add a write performed just before a one-edge
reset, which must end OKAY, the first write after ``presetn`` at three lags
and six setup cycles, and a write captured at Pb at eight phases and both
periods, which must be refused.

An acknowledge and the reset flag seen at one pclk edge, where the
acknowledge must win, occur in ``reset_phase`` five times at 7.2727 ns and
twice at 6.25 ns. A late acknowledge during the extra edge of a waiting
transfer that has seen the flag (APB_FLAG) comes only from synchronizers
that resolve in opposite ways, so no bench case reaches it. ``make
bridge-proof`` (and ``eco-``, ``fast-`` and ``fast-eco-bridge-proof`` on
the levels' copies) proves with SymbiYosys, with both synchronizer outputs
and the registers behind the clock gates left free, that:

- a seen acknowledge ends a waiting transfer with the held error and drops
  the request, whatever the flag;
- the flag alone moves a waiting transfer to APB_FLAG with its request
  still high, and APB_FLAG ends the transfer at the next edge, with PSLVERR
  only if no acknowledge has come;
- the flag refuses a transfer in APB_START at once, and PSLVERR comes from
  nowhere else;
- the request is high exactly in APB_WAIT and APB_FLAG;
- the flag is released only with the request low or the APB side in reset.

The proof is by k-induction and only a PASS of both the base case and the
induction passes; an error or an undecided result fails the target. ``make
bridge-proof-fault`` runs it on a copy whose wait state ends the transfer
with PSLVERR as soon as the flag is seen, which must fail.

``make bridge-stress`` runs the bridge alone, with its synchronizers and
reset synchronizers, against a stub of the register file. Each of eight
runs (seeds 1 to 4 at both clk periods) takes 20,000 tagged transfers
under random pulses of either reset from 0.1 ns to 1 us, with ``presetn``
placed around table reads and pairs of ``rst_n`` pulses 40 to 90 ns apart.
Every transfer must be performed at most once, never both performed and
refused, never end OKAY unless performed, return its own data and error,
and end within 64 pclk cycles, and the first transfer after ``presetn``
must be performed once the clk domain has been out of reset before the
edge A - 1. A run ends with PASS or with the first failing transfer.
``make bridge-stress-fault`` runs the early-release fault, which must fail.
The stub does not step BIN or refuse as the register file does, and the
runs are zero-delay at a fixed phase, so a synchronizer that resolves late
is left to the proof.

Both bridge faults are ``[[fault]]`` entries of every level's sign-off, as
patches in ``tests/faults/``. The early flag release (at the first pclk
edge after the reset, without waiting for the flag to be seen and the
request to be low) must fail ``bench``, and the flag priority must make the
level's proof print its failure line. The second revision, the speed grade
and the metal-only revision remake their source copy from the patched
``rtl/`` first.

Reset survivors
~~~~~~~~~~~~~~~

Four mutants of sign-off's draws survive because a register loses its
reset: ``stage_valid`` of ``u_band1.g_pipe[3]`` (every level, known since
the first release) and, from a second draw with seed 1 on the metal-only
revision, ``err_clip`` of ``u_band1.u_err``, ``stage_valid`` of
``u_band0.g_pipe[6]`` and ``lo_valid`` of ``u_band0.u_err``. Each reloads
at every clk edge from registers that are reset. ``make survivors`` runs
each as a patch from ``tests/mutants/`` in the four-state simulator on the
case ``reset_start``, which holds ``rst_n`` low at clk edge 0 only, so that
the mutated register starts unknown. The bench prints every judged port
value with ``+trace``, and the mutant's trace must equal the design's from
the first judged edge on (clk edge 2, pclk edge 1). The runs are made on
the base at 7.2727 ns and on the metal-only revision's copy at 6.25 ns.
``make survivors-fault`` does the same with a mutant whose lost reset shows
at the ports (band 0's ERR_CLIPS counter), and its trace must differ.

The bench compares ports in four states (``!==``), so an unknown output
bit fails a four-state run. In Verilator this changes nothing.

Second revision
---------------

The leakage step changes no base file. Its RTL, model and bench changes are
patches in ``eco/``, which ``make eco-src`` applies to a copy of ``rtl/``,
``tb/``, ``model/`` and ``tests/`` in ``build/eco/src/``.

.. list-table::
   :header-rows: 1

   * - patch
     - content
   * - ``eco/leakage_step.patch``
     - the new module ``dpd_leakage_step``, the CTRL[8] flip-flop and its
       wiring to the four accumulators
   * - ``eco/model.patch``
     - the step in the model's recurrence, CTRL[8] in the register map, and
       a model test of LMS with leakage against a plain sequential
       computation
   * - ``eco/tests.patch``
     - the case ``leakage`` in the generator, and the bench reading its
       cases from the copy

``make eco-src`` runs the patched model's tests, regenerates all twelve
cases with the patched generator and compares the eleven base cases with
``tests/cases/``. They must be equal byte for byte, with one exception.
The ``tables`` case writes all ones to CTRL and reads it back, so that
read returns 0x177 in place of 0x77, and the comparison accepts a
difference in that bit of the read data and in nothing else. The base
cases therefore run with CTRL[8] clear everywhere else. The copy's
``design.json`` names the copy's files relative to the project root, since
the sign-off reads them from there, and adds the run ``+case=leakage``.
The copy is rebuilt only when the content of its inputs changes.

The run ``+case=leakage`` contains:

- CTRL readback with the bit set, and table loads and readback of both
  copies with the bit set, the actuator running and a refused load while
  a learner is enabled;
- closed-loop traffic with the bit set;
- the bit set and cleared in mid-traffic with 0 to 21 cycles between the
  writes, and together with LRN_EN and ACT_EN changes;
- streams of repeated bins at distance 1, 2 and 3 with the bit set, with
  random errors and with zero errors;
- probe bins held by constant samples and zero errors, so that every update
  is a pure step, loaded at nominal, one and two LSBs away and at both
  saturation bounds in I and Q;
- sums driven into saturation in both directions, with the bit cleared and
  set again, and the bound words read back;
- ``rst_n`` alone with the bit set (pulses of 1, 2 and 4 cycles), CTRL read
  back after each, and ``presetn`` alone with the bit set (1 and 3 pclk
  cycles).

The bench checks every output of this run at the 8-cycle latency as in
every other run. The FIGURE lines come from the ``workload`` run, which
has the bit clear, since with the bit set every update moves a gain and the
marker observations would no longer be the only output change.

Two make targets show the checks failing on a bad input:

- ``make eco-cases-fault`` regenerates ``settings`` and ``bypass_learn``
  with CTRL[8] forced into every CTRL write, and the comparison rejects
  them.
- ``make eco-bench-fault`` builds two broken copies, one with the CTRL[8]
  flip-flop loaded with 0 and one with both bands' taps given 0 in place
  of the bit, and the ``leakage`` run fails on both.

The sign-off function checks run on the copy with
``signoff run signoff/dhulera_dpd_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out build/eco_function/run``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 of 12 runs pass; samples and updates per cycle 1.0, latency 8,
       update latency 6
   * - coverage
     - lines 98.0% (449 of 458), branches 97.0% (197 of 203); the lines
       and branches that the patch adds are all covered, and the 9 lines
       and 6 branches left are the base's
   * - mutants
     - 30 of 30 caught (2 proved equivalent), control 19 of 20 (1 proved
       equivalent)

The one surviving control mutant is the base's own: a sample-pipeline valid
in ``dpd_band.sv`` that loses its reset (see the README). The gate-level
runs on the ECO netlist and its equivalence proof are not part of these
checks.
