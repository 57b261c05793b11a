Dhulera-DPD design review
=========================

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits and mode changes, errors and resets, and the
budgets. A second review of the plan and the requirements added S1 to S4.
Every finding below held for the plan and is fixed in the specification.
The last column names the test or run that covers it; its state is in the
table at the end.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Clock gates opened by enable and valid freeze updates in flight when
       observations stop or the learner is disabled. Gains land late or
       never, the learner never drains and every table access fails.
     - high
     - Each stage is gated by the valid of the item it captures. Stage
       valids, write enables, the tap-1 delay register and the bypass flags
       are not gated. Enables act once, at pipeline entry. Drained means
       every learner stage valid is low.
     - bench runs ``gaps`` (observation gaps of 1 to 8 cycles) and
       ``settings`` (learner and actuator toggled in mid-traffic), then
       table readback
   * - R2
     - With the input valid low and observations live, tap 1 and the LO
       offset learn from the error of an empty slot, and the offset runs to
       saturation in a long gap.
     - medium
     - A 256-entry flag store beside each delay line, cleared by the
       clk-domain reset. An update needs a valid observation and a set flag.
     - bench run ``gaps``, final tables and offsets compared
   * - R3
     - A read captured one edge before a write returns the old word, so the
       observation-to-gain latency is 7 and reads 10 at the ports; "in use"
       was undefined.
     - medium
     - The actuator bypass compares each write with the reads captured at
       its edge and the edge before (6 cycles). "In use" is the multiply
       stage 1 register. The bench takes off the three-cycle tail.
     - ``FIGURE update_latency_cycles`` in run ``workload``; run
       ``forward`` hits the bin read at both compared edges
   * - R4
     - After a reset of the clk domain alone the bridge replays a write,
       and ``presetn`` can tear the held transfer.
     - high
     - The clk side acts only on a request it has seen low since its reset.
       A reset flag on the APB side ends every overlapping transfer with
       PSLVERR. Hold registers have no reset. The interface specification
       says what may have landed.
     - bench runs ``reset_phase``, ``reset_clk`` (including a one-cycle
       ``rst_n`` pulse) and ``reset_apb``, each with an access in the first
       cycle after the reset
   * - R5
     - An asynchronous reset can move MEN or WEN inside the macro's setup
       and hold window, so a word or the two copies can differ.
     - medium
     - MEN and WEN registers clear on a clk edge and have no asynchronous
       reset. Address and data registers have no reset. The last write that
       lands is specified.
     - bench run ``reset_clk`` reads both copies back after a mid-learning
       ``rst_n``; structural netlist check that MEN and WEN flip-flops have
       no asynchronous reset; four-state simulation after reset
   * - R6
     - After a reset of the clk domain, or at power-up, the learner uses
       delay-line entries of another time or unknown ones.
     - medium
     - The flag store is cleared by the reset, so such entries make no
       update.
     - bench runs ``reset_clk`` and ``loop_delay`` (learner re-enabled at
       once with a loop delay of 255) on the RTL and both netlists; the
       four-state simulation of both netlists from an unknown start
   * - R7
     - With the actuator bypassed the learner and canceller run open loop
       and saturate.
     - low
     - They train only on samples sent through an enabled actuator (the
       flag of S2).
     - bench run ``bypass_learn``
   * - R8
     - The ECO needs about 400 cells for eight conditional one-LSB steps,
       over its budget of 300.
     - high
     - Spare-gate groups beside each accumulator, sized from a trial
       synthesis of the patched recurrence. Recurrence slack kept at 2.5 ns
       or more.
     - trial synthesis record in runs; spare groups in the placed design;
       recurrence slack in every run record
   * - R9
     - The power estimate omits the macros' twenty busy ports, about 82 mW,
       and feeding every TopMetal1 strap hides the IR drop.
     - low
     - Grid sized for about 110 mW; drop judged with feeds at the chip's
       TopMetal2 crossings.
     - power and ir checks of the first full sign-off run; feed points in
       the integration notes
   * - R10
     - Three macros with gaps take about 2,160 um, not 2,130, and each
       macro has about 254 tied pins.
     - low
     - West strip width taken from the core width; about 320 tie cells at
       fanout 8.
     - floorplan script and the CI placement check
   * - R11
     - The unconditional scan-input checks time the path from the pclk
       lockup latch into the clk domain in ``func``.
     - low
     - The path stays under the pclk-to-clk crossing bound (one clk
       period, hold false-pathed) in ``func``. A false path would remove
       that bound, which the sign-off requires of every crossing.
     - sign-off exceptions and constrained checks in both modes
   * - R12
     - The leakage step pulls the memory tap toward (1.0, 0), while its
       identity value is 0.
     - low
     - The requirement's reading is kept and stated in the specification
       and the integration notes.
     - the ECO's model and bench cases
   * - S1
     - The arithmetic shift of the LMS product rounds toward minus
       infinity, so noise around zero error only lowers a gain. With
       x = (1000, 0) and a shift of 15 the gain settles about 1.6% low.
     - medium
     - A dither uniform over one LSB of the result is added before each
       shift, from a seeded generator per tap and canceller, in the model
       and the RTL.
     - the model's dither-bias test (bias with the plain shift, none with
       the dither); every bench run checks the dither bit for bit
   * - S2
     - When the actuator and learner are enabled together, observations of
       samples that were sent in bypass arrive for about D cycles and train
       the tables and the offset with the wrong model.
     - high
     - The flag store holds "valid and actuator enabled" for each sample,
       and only such entries update.
     - bench runs ``bypass_learn`` and ``settings``
   * - S3
     - An asynchronous reset assertion reaches forward selects and WEN at
       different times, so a write can capture a gain that is still
       settling, and tables survive reset.
     - medium
     - The clk-domain reset is asserted as well as released on clk edges,
       so all clk-domain logic clears at one edge and the assertion is
       timed by recovery checks.
     - recovery and removal checks of the clk-domain reset in sign-off
       timing; structural check that its synchronizer flip-flops have no
       asynchronous clear; bench run ``reset_clk``
   * - S4
     - The reset flag is set asynchronously inside pclk logic, so two pclk
       flip-flops can see it differently and the bus can hang.
     - high
     - The flag is read only through a two-flop pclk synchronizer.
     - sign-off crossings check; bench run ``reset_phase``

Review of the functional ECO plan
---------------------------------

These findings concern the plan of the leakage step, its first RTL patch,
the trial synthesis and the spare groups of the routed base.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The recurrence slack kept for the ECO may not cover the step
       appended behind the add. The step needs a compare of up to 15 bits,
       a carry and an XOR, about 2.4 ns of drive-1 gates at the slow
       corner before wire, and the spares stood in type order in one
       square per accumulator, so a chain hopped up to 70 um.
     - high
     - The step was mapped onto the spares by the ECO's own method on the
       routed base and timed. In type order it missed the recurrence by
       1.37 ns; dealt out in bit order over the 120 um of each word's
       register it still missed by 1.73 ns. The spares now stand as one
       compact cluster per gain word at the middle of its flip-flops,
       types interleaved, and the slack kept for the ECO is set from the
       routed step (specification, "Functional ECO provision").
     - the ECO trial and the routed ECO, recurrence slack before and after
       (``runs/base_closure.rst``, ``runs/eco.rst``)
   * - E2
     - The first patch reached no register. ``leakage_enable`` was driven
       by nothing, CTRL[8] had no flip-flop and read 0, and the model
       masked the bit too, so the bench passed. An undriven input reads 0
       in an equivalence proof, so the proof would have shown the base
       function.
     - high
     - One CTRL[8] flip-flop in the CTRL group, reset to 0 and read back
       at bit 8, wired through the top, both bands and all four taps to
       the accumulators. The model and the cases follow it.
     - bench run ``leakage`` with the bit set, cleared and toggled in
       mid-traffic; ``make eco-bench-fault`` (flip-flop held at 0, taps
       given 0); equivalence proof of the ECO netlist against the patched
       RTL
   * - E3
     - Routing the ECO moves the frozen clock tree unseen. The router
       moves neighbours and clock trunks even where their wires are fixed
       or dont_touch, and the frozen clock tree is compared by its cells,
       places and sinks, not by its wires.
     - medium
     - The ECO's nets are routed in a scratch session in which every
       clock net is special wiring, and the routed nets are spliced into
       the patched layout.
     - own check that every clock net's shapes equal the base's, seen to
       fail on a moved clock wire; clock report of both revisions
   * - E4
     - The ECO's budgets stood in no sign-off bound, so an ECO that copied
       the resynthesized fan-in cones (over 2,000 cells) would still pass.
     - medium
     - The ECO's sign-off configuration holds goals on ``cells_added``
       (at most 300) and ``cells_moved`` (at most 1% of the base's
       instances, as a number) and the frozen table.
     - the sign-off run of the second revision
   * - E5
     - CTRL[8] acts at the recurrence, against the rule that enables act
       at pipeline entry. A model written from that rule steps the updates
       that enter after the write, while the RTL steps those whose edge 4
       follows it, so the two differ by one LSB in up to twelve table
       words (three updates in flight in each of four tables).
     - medium
     - One flip-flop, read at the recurrence. The exception is stated in
       the specification and the register table, and the model reads the
       bit at edge 4 as the RTL does.
     - bench run ``leakage``, which sets and clears the bit in
       mid-traffic with 0 to 21 cycles between the writes

On the patched RTL, E2 and E5 pass in the sign-off function checks of the
second revision (bench, coverage and mutants, see the verification plan).
The equivalence proof and the gate-level runs of the ECO netlist belong to
the layout ECO and are not part of those runs.

Review of the timing ECO plan
-----------------------------

These findings concern the plan of release 1.1 (fill, timing with fill and
the second revision's recurrence margin), and the release review of 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The margin target was first set in the flow's extraction. A second
       revision at 0.160 ns at sign-off would meet a 0.156 ns target and
       read about -0.015 ns with fill, since sign-off's extraction counts
       capacitance 12% higher.
     - high
     - The fill's cost is stated and measured in sign-off's scale, on each
       revision, and the target is sign-off's slack less that cost.
     - timing with fill on both revisions (``runs/release_1_1.rst``)
   * - F2
     - Fill carried only in the hand-off GDS would never meet sign-off's
       DRC and LVS, which read ``files.gds``.
     - high
     - Where the block carries fill, ``files.gds`` of each sign-off
       configuration names the filled GDS, which is the hand-off GDS.
     - sign-off's drc and lvs on both filled GDS files
   * - F3
     - The release had no path if the margin attempts missed.
     - medium
     - A missed margin stands in the pending list with its best figure and
       cause, and the README says plainly that the revision is not closed
       with fill.
     - the closing run of release 1.1
   * - E6
     - The spare clusters' types are dealt out round by round and the group
       is cut in half afterwards, so the Q word's cluster holds no nand3,
       xor2, and2 or a22oi, which the Q step needs. In release 1.0, 30 of
       the 78 gates of each Q step were new cells.
     - medium
     - In the released base the Q step is synthesized from the types that
       the Q half holds (``runs/eco.rst``). A later base deals the types out
       to each word separately, from the trial synthesis of that word's
       step.
     - the ECO of release 1.1, 147 cells added against 201
   * - E7
     - Registers that start the recurrence drive millimetre wires: the
       stage-3 read registers also feed the bridge's table read-back, and
       the learner's delta registers stand 1.1 mm from their accumulator.
       The register output alone then takes up to 1.2 ns of the recurrence.
     - medium
     - In the second revision, buffers at the drivers take the far loads
       (``runs/eco.rst``). The speed grade places the delta registers at
       their accumulator with the buffers and inverters that placement put
       on their nets, buffers the read-back branch, and after each timing
       repair hands every recurrence start's loads beyond 500 um to a
       buffer beside it. A later base does the same.
     - the ECO of release 1.1, the speed grade of release 3.2; the base
       keeps the fault
   * - E8
     - The placement stage keeps 2.5 ns of recurrence slack for a step that
       costs 2.66 ns routed, before fill.
     - medium
     - The specification states the figure that a later base must keep
       ("Functional ECO provision"). The released base is unchanged.
     - the ECO of release 1.1 (step alone, no buffers)

Review of the speed grade plan
------------------------------

These findings concern the plan of the 160 MHz speed grade, the second
revision's function built from the RTL at 6.25 ns in the released outline.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The cases are made at 7.2727 ns and each carries that period, and
       the testbench stops on a run at another period. Sign-off runs the
       bench, the gate-level runs, the mutants and the power workload at
       the level's clock, so at 6.25 ns every run fails. The APB traces
       also change with the clock ratio: at 7.2727 ns about a quarter of
       transfers end at the fifth pclk edge, at 6.25 ns all at the fourth.
     - high
     - The level has its own cases, made by the model at 6.25 ns, and its
       design description gives ``clk`` at 6.25 ns. The locked testbench
       is unchanged. The interface specification gives PREADY's timing at
       both periods.
     - the level's bench, gate-level, mutant and power checks at 6.25 ns
   * - G2
     - A new clock tree moves the insertion delay to which the chip
       balances ``clk`` (about 2.19 ns slow and 0.95 ns fast in the
       released views), and the port budgets count from it. A tree
       0.33 ns later at the slow corner, as the tree repair once added,
       leaves the upconverter 2.57 ns of its 2.9 ns. A tree 0.15 ns
       later at the fast corner takes the worst input hold (0.126 ns with
       fill) below zero.
     - medium
     - The level's tree keeps the released insertion delay within 0.1 ns
       at each corner by the clock report. Otherwise the integration notes
       give the new figure and what the chip must rebalance.
     - the clock report of the speed grade against the released base's
   * - G3
     - The floorplan script derives the core from the synthesized area at
       52%. The step in place adds about 10,000 um2, which gives a die of
       about 3.003 mm2 and misses the 3.0 mm2 goal, while a slightly
       smaller netlist passes with a die that is not the released one.
     - medium
     - The level takes the released die and core as fixed figures. The
       frozen table of its sign-off holds outline, pins and pin order
       against the released base's final layout, and the resulting
       utilization is recorded.
     - the frozen check of the level's sign-off
   * - G4
     - The gap at 6.25 ns was stated in the flow's extraction without
       fill (-0.47 ns). In sign-off's scale with fill the second
       revision's 0.449 ns becomes about -0.57 ns. Recovery of the
       clk-domain reset falls from 1.060 ns with fill to about 0.03 ns,
       and no RTL stage reaches that path.
     - low
     - The gap is stated as about 0.57 ns in sign-off's scale with fill.
       The reset tree has its own budget and method (specification,
       "160 MHz speed grade").
     - sign-off's slack and the timing with fill of the level, recovery
       included
   * - G5
     - The locked pending list's row ``*`` has no colon, a form that
       sign-off's notes give to the project's own scripts, so it looked as
       if the row opened nothing for the new level.
     - low
     - Not a fault. The row lets any item be listed, whether the new
       level's slack, the second revision or an own script.
     - the lock check

Review of the metal-only revision plan
--------------------------------------

These findings concern the plan of the speed grade's metal-only revision,
symmetric output saturation and ``CONFIG[4]`` on the speed grade's spare
gates with the base layers as released.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - ``y`` is gated by the sample valid and has no reset. A sample that
       rounds to exactly -8192 (``y_i`` = 0x2000, clip flag 0) followed by
       ten cycles without a valid leaves ``y`` at 0x2000, so an event read
       from ``y`` alone fires every cycle and OUT_CLIPS reads 11 instead
       of 1. After a clk-domain reset with no traffic it counts every
       cycle, and at power-up the event is unknown in the four-state run.
     - medium
     - Every term read from ``y`` is qualified by ``y_valid``: the event
       is the clip flag, or ``y_valid`` with either component at -8192.
     - the directed part of the level's saturation case (a gap and a
       reset with no traffic after -8192 samples), its fault copy without
       the ``y_valid`` term, and the four-state run of the level
   * - M2
     - The second revision's ECO rerouted 1,186 nets over the block. The
       recurrence's keep-out nets on Metal5 also block TopMetal1 fill, so
       one moved keep-out net moves TopMetal1 fill. The fill was not known
       to repeat: the base's densities moved by up to 0.1 points
       (TopMetal1 34.52% against 34.62%) between releases 1.1 and 2.0 on
       the same DEF. An XOR of two fills made in one run can pass while
       both differ from the released masks.
     - high
     - Only the changed nets are routed, and every other net keeps its
       wires. The released fill stays, and only the metal fill in the
       windows that the changed routes cross is made again. The fill's
       repeat for one DEF is checked, and the XOR runs against the rebuilt
       released GDS, held to committed per-layer digests.
     - the metal-only check, the mask XOR, the digest check and the
       repeated fill
   * - M3
     - Only spare and tie connections were allowed, yet at least seven
       pins of other cells take new nets: D of ``out_i[0]`` and
       ``out_q[0]`` in both bands, the clip flag's input at each OUT_CLIPS
       clock gate enable, and the read path of bit 4. Read literally the
       change cannot be built, and the frozen keys named would not flag
       any other edit.
     - low
     - The receiving pins are named as the only other allowed edits, and
       the frozen table also keeps the netlist, with its exceptions named.
     - the frozen check of the level and the metal-only check
   * - M4
     - The plan put the output stage east of the spine, while the
       placement put it in the channels, which changes which spare groups
       are near and how long the count path runs. The count was about 67
       gates with no margin in mux2 and nand3 of the eastern groups.
     - low
     - The output registers' places are read from the released DEF before
       the groups are chosen, and the spare report gives each gate with
       its spare, group and distance.
     - the level's spare report

Review of the bridge reset cases
--------------------------------

These findings concern the plan that added bench cases, a proof and faults
for the APB bridge's handling of a clk-domain reset without a change of
layout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - At 6.25 ns, ``rst_n`` low at clk edge 32 puts the clk domain in
       reset from 209.375 to 215.625 ns. A CTRL write of 0x11 captured at
       pclk edge 10 (210 ns) raises its request at edge 11, before the
       synchronized flag is set. The clk side leaves reset, sees the
       request fall and rise, and performs the write at clk edge 39, while
       the APB side ends the transfer with PSLVERR at edge 12. CTRL reads
       back 0x11. The same holds at 7.2727 ns and at every phase. The
       interface specification said that such a write has no lasting
       effect, and the bench passed because the model agrees with the RTL.
       Software that retries on PSLVERR writes twice, and a retried
       TABLE_DATA write lands in the next bin.
     - high
     - Every transfer of the new case is read back. The bridge is mended
       in every level (B5 to B7): the clk side takes no request after its
       reset until it has seen the request low and the released flag.
     - the short-reset part of the reset_phase case at both periods, and
       the refusal-window check of the model
   * - B2
     - At 6.25 ns, ``rst_n`` low at clk edge 42 (reset from 271.875 to
       278.125 ns, Pb at 290 ns): the design refuses the transfers captured
       at 310, 330 and 350 ns and its synchronized flag clears at 370 ns,
       4.6 pclk cycles after the reset ends. A flag released at the first
       pclk edge after the reset refuses only the transfer at 310 ns. Both
       meet the row "PSLVERR while the synchronized reset flag is still set
       (up to four pclk cycles after the clk domain leaves reset)", and the
       design exceeds the four cycles.
     - medium
     - The interface specification gives the refused and performed capture
       edges counted from Pb and drops the four-cycle figure.
     - the short-reset part of the reset_phase case, whose transfer at
       Pb + 3 tells the design from the early release at every phase, and
       the early-release fault of every level
   * - B3
     - The reset clears the acknowledge when it sets the flag. A new
       acknowledge rises five clk periods after the reset at the earliest,
       while the flag ends any waiting transfer at Pb + 2 with the
       synchronized acknowledge still low, and an acknowledge raised before
       the reset is seen one edge ahead of the flag. No port timing brings
       both to the wait state at one edge, so a fault that gives the
       acknowledge priority cannot fail the bench.
     - medium
     - A property proof of the bridge's APB side with both synchronizer
       outputs free checks the row, and its fault entry runs the proof.
       Since the mend the acknowledge outlives the reset and wins (B7).
     - the bridge proof of every level and its fault entry
   * - B4
     - The second revision, the speed grade and the metal-only revision
       run their benches on source copies that make builds through their
       patches. A fault entry with a patch alone changes ``rtl/`` in
       sign-off's copy, so those benches would run the unpatched bridge.
     - medium
     - Their fault entries set ``build`` to ``make eco-src``, ``make
       fast-src`` and ``make fast-eco-src``.
     - the faults check of each level

Review of the bridge mend
-------------------------

The bench cases of B1 and two further cases showed that the bridge could
perform a transfer and end it with PSLVERR. The first table gives those
faults and the mend. The mend was then reviewed once by reading and by
simulation, by one reviewer with no part in it, against the requirements,
the RTL, the model and the interface specification. The reviewer worked
each case on a zero-delay copy of the bridge alone, driven with about 1.9
million tagged transfers and random reset pulses of 0.1 ns to 1 us at both
clk periods. The second table gives the reviewer's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - B5
     - Power-up with ``rst_n`` released 5 to 300 clk periods before
       ``presetn``, or ``presetn`` low around a clk-domain reset. The flag
       set by the reset is neither seen nor released while its
       synchronizer is held by ``presetn``. A CTRL write of 0x44 set up one
       or two cycles after ``presetn`` is performed and ends with PSLVERR,
       and one set up three to five cycles after is refused, although the
       clk domain left reset long before.
     - high
     - The flag is released while ``presetn`` holds the APB side in
       reset.
     - the power-up writes of reset_apb and reset_clk, the presetn part of
       reset_apb, the presetn part of the refusal window
   * - B6
     - The cause of B1: after its reset the clk side takes the first
       request that it sees after seeing the request low, before the APB
       side has seen the reset. A TABLE_DATA read whose request waited for
       the previous acknowledge and rose at Pb + 1 advances BIN and ends
       with PSLVERR.
     - high
     - After its reset the clk side waits for the request low and for the
       released flag, which it reads through a synchronizer of its own.
       The flag is released one edge after the request is low.
     - the writes captured at Pb and the table pairs of reset_phase, at
       eight phases and both periods
   * - B7
     - A transfer performed up to about one pclk period before a
       clk-domain reset: the reset clears the acknowledge before the APB
       side samples it, and the flag ends the transfer with PSLVERR.
     - high
     - The acknowledge is reset by ``presetn`` alone. A waiting transfer
       takes a seen acknowledge ahead of the flag, and on the flag alone
       waits one edge (APB_FLAG) for an acknowledge that resolves late.
     - the model test of a write just before a one-edge reset, the
       same-edge acknowledge and flag in reset_phase, the bridge proof

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - B8
     - At 7.2727 ns a table read is accepted, a ``presetn`` pulse of 4.3 ns
       withdraws its request, and the read finishes after the APB side
       has left reset. The acknowledge, no longer cleared by the
       clk-domain reset, stays high, and the next transfer (a CTRL read)
       ends OKAY with the table word, never performed.
     - high
     - The acknowledge of a table read needs the request still high.
     - the bridge stress check (``make bridge-stress``)
   * - B9
     - At 6.25 ns two ``rst_n`` pulses 45 to 80 ns apart. After the first
       flag's release the synchronizer still shows it for two edges, the
       second reset clears the flag again, and the APB side releases it
       unseen. A TABLE_DATA write set up then is performed and ends with
       PSLVERR.
     - high
     - After each try to release the flag the APB side waits two edges,
       until its synchronizer shows a flag sampled after the try.
     - the two-reset part of the refusal window, the bridge stress check
   * - B10
     - A TABLE_DATA read whose three clk edges are cut by ``rst_n`` has
       stepped BIN at its first edge and ends with PSLVERR.
     - medium
     - None in the RTL. The reset clears TABLE_ADDR with its BIN step and
       no data is returned, so nothing of the read remains at the ports.
       The interface specification lists it as refused.
     - the refusal window, whose table reads count as performed once
       their data is held
   * - B11
     - The clk domain leaves reset between the edge at which the APB side
       leaves its reset and the first capture edge A. The transfer
       captured at A is refused, while the interface specification said
       it was performed if the clk domain had left reset before A.
     - medium
     - The specification gives the bound as the edge A - 1, and the table
       with Pb taken as A otherwise.
     - the presetn part of the refusal window
   * - B12
     - The refusal window runs one reset per trial and moves ``presetn``
       only at pclk edges, and the bridge proof leaves both synchronizer
       outputs free, so neither reaches B8 or B9.
     - medium
     - A second reset in the refusal window for B9, and a randomized
       check of the bridge alone with sub-cycle reset pulses for both.
     - ``make refusal-window``, ``make bridge-stress``

State
-----

The state is that of the closing run of release 2.0 (commit 9f503fd, base
placement database 4d65952cc04d), recorded in ``runs/signoff.csv``; the
two released levels are those of release 1.1. The rows M1 to M4 are those
of the metal-only revision (``runs/fast_eco.rst``).

.. list-table::
   :header-rows: 1

   * - #
     - state
   * - R1 to R7, S1, S2
     - pass: every bench run named above passes on the RTL, the synthesized
       netlist and the routed netlist in the sign-off bench check; for R5
       and R6 the four-state simulation of both netlists shows no unknown
       control output after reset. No gate-level run from random two-state
       start values was made
   * - S3
     - pass: recovery and removal of the clk-domain reset are met at every
       corner in sign-off timing, the reset-structure check passes and
       ``reset_clk`` passes
   * - S4
     - pass: the crossings check and ``reset_phase``
   * - R8
     - closed: a group of 260 spare cells stands beside each of the four
       accumulators, as one cluster per gain word; the ECO built the step
       from them (see E1)
   * - R9
     - closed: 109.3 mW at the workload, and the ir check passes with the
       sources at the assumed TopMetal2 crossings, 0.093% on VDD
       (integration notes)
   * - R10
     - closed: the floorplan script takes the strip width from the core
       width, and the placement check in CI passes
   * - R11
     - closed: the crossing bound holds in ``func`` and sign-off timing
       passes in both modes
   * - R12
     - pass on the patched RTL: the bench run ``leakage`` pulls tap 1
       toward (1.0, 0) and matches the model
   * - E1
     - pass: the second revision's recurrence keeps 0.569 ns at sign-off
       and 0.528 ns with the block's fill in sign-off's scale (release 3.1)
   * - E2, E5
     - pass: the second revision's bench, coverage and mutants in its
       sign-off run, and the equivalence proof of the ECO netlist
   * - E3
     - pass: every clock net but the CTRL leaf keeps its base wiring, and
       the clock report gives the skew of both revisions within 0.01 ns
       (release 3.1: 0.149 ns at the slow corner on both; the ECO route
       keeps changed wires off the tracks beside held clock wires, which in
       release 3.0 had made the second revision 0.158 ns)
   * - E4
     - pass: the second revision's sign-off holds its goals, 134 cells
       added (at most 300) and 0 moved (at most 467)
   * - F1
     - pass: the timing with fill repeats sign-off's figures within 1 ps
       on both revisions, and every figure with fill is at least 0.102 ns
       (release 3.0)
   * - F2
     - pass: sign-off's drc and lvs passed on both filled GDS files
   * - F3
     - closed: no margin was missed, so no pending row was needed
   * - E6
     - fixed in the second revision by the Q step's types; the base keeps
       the fault, and the fix for a later base is stated above
   * - E7
     - fixed in the second revision by 24 buffers on the recurrence's long
       wires, and in the speed grade and its metal-only revision, whose
       registers that start the recurrence reach at most 454 um against
       the level's 1,000 um rule (``make fast-recurrence-wires``, release
       3.2); the base keeps the fault
   * - E8
     - stated in the specification: 2.9 ns routed, 3.2 ns at placement
   * - G1
     - closed: the speed grade's twelve bench runs, its gate-level runs,
       mutants and power workload pass at 6.25 ns
   * - G2
     - closed: the clock report keeps every mean insertion delay within
       0.1 ns of the base's (``make fast-insertion``). Release 3.0 missed it
       by 0.073 ns; since release 3.1 the tree has a buf_16 root, and
       release 3.2 lies within 0.019 ns (clk) and 0.024 ns (pclk)
   * - G3
     - closed: the frozen check holds outline, pins and pin order; the
       fixed core starts at 52.21%
   * - G4
     - closed again since release 3.1; release 3.2: 0.205 ns of setup at
       sign-off and 0.048 ns with fill (release 3.0: 0.195 and -0.022 ns);
       recovery of the clk-domain reset 0.806 ns and 0.588 ns with fill;
       the metal-only revision keeps 0.041 ns with fill
   * - G5
     - closed: the lock check passes with the row ``*`` alone
   * - M1
     - closed: the directed part of the level's saturation case counts a
       -8192 sample before a ten-cycle gap once and leaves OUT_CLIPS at 0
       after a reset with no traffic; the copy without the ``y_valid``
       term fails it, and the level's four-state run passes
   * - M2
     - closed for the level: 211 changed nets (release 3.2) routed alone,
       every other net's wiring equal to the release's, and the changed
       nets keep their released wires on Via3 to Metal5; fill refilled in 10 um
       windows on Metal1 to Metal3 only; the XOR against the rebuilt
       release shows only Metal2, Metal3, Via1 and Via2 changed, and the
       rebuilt release matches its committed digests. The base's 0.1-point
       density move of release 1.1 is not reproduced, and not by its own
       commit either: b8b783b rebuilt today gives release 2.0's fill
       shape for shape, so the cause lies outside the project's files;
       that run's inputs were not kept
   * - M3
     - closed: the frozen check keeps the netlist with the spares and the
       seven receiving cells as its only exceptions, and the metal-only
       check allows no other rewired pin
   * - M4
     - closed: the plan reads the output registers' places from the
       released DEF; 81 spares used in 17 groups (release 3.2; the plan's
       67 had no buffers between groups), the report gives each with its
       group and distance
   * - B1
     - closed: the bridge is mended in every level; a write captured at Pb
       is refused and reads back unchanged at eight phases and both
       periods, and none of the 48 transfers of the one-edge sweep is both
       performed and refused
   * - B2
     - closed: the start edges replace the four-cycle figure and hold for
       the model's refusal window; the early-release fault fails
       reset_phase on every level's sign-off
   * - B3
     - closed: the bridge proof passes by k-induction on every level's
       copy and fails on the flag-priority fault, which every level's
       faults check catches; the acknowledge and the flag at one edge now
       occur in reset_phase
   * - B4
     - closed: the later levels' fault entries remake their copies, and
       each level's faults check catches both faults
   * - B5, B6, B7
     - closed: fixed in the RTL of every level; the released bridge fails
       reset_clk, reset_apb and reset_phase, and the mended one passes
   * - B8, B9
     - closed: fixed in the RTL; the two-reset part of the refusal window
       and the bridge stress check fail on the bridge without the fixes
       and pass with them
   * - B10
     - open by choice: no trace remains at the ports, and the interface
       specification states the outcome
   * - B11
     - closed: the specification states the bound at A - 1
   * - B12
     - closed: see B8 and B9
