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
     - ``rst_n`` alone at every phase of a register write and a table write
     - R4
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
