Short checks
============

Sign-off does not look at the reset structure, the scan chains in shift,
the margin that the functional ECO needs in the recurrence or the hand-off
views, so we keep short checks of our own. Each runs in under 20 s and fails on a missing
input, an unparsed line, a crash or a time-out as well as on a real fault.

.. list-table::
   :header-rows: 1

   * - target
     - design
     - passes when
   * - ``make xcheck``
     - RTL
     - no control output is unknown once both resets have acted
   * - ``make xcheck-netlist``
     - synthesized netlist, kit cell models without timing
     - as above
   * - ``make check-macro-enables``
     - synthesized netlist
     - every register behind a macro MEN or WEN pin has its asynchronous
       pins tied inactive
   * - ``make check-reset-sync``
     - synthesized netlist
     - the clk reset synchronizer has no asynchronous clear, every
       asynchronous clear comes from its own clock's reset but for the
       bridge's flag and acknowledge, and each of those two reaches logic
       only through its synchronizers
   * - ``make recurrence-slack``
     - synthesized netlist, ideal wires
     - worst setup slack into the accumulators' ``write_data`` is at least
       2.5 ns at the slow corner in func
   * - ``make recurrence-slack-placed``
     - placed design (DEF), placement parasitics
     - as above
   * - ``make scan-shift``
     - netlist written from the placed DEF
     - every chain returns the pattern at ``scan_out`` after exactly its
       length
   * - ``make check-handoff``
     - hand-off folder against the final DEF
     - every view is there and not empty, the LEF has the die's size and the
       DEF's pins, every Liberty model and netlist has the DEF's ports, and
       both constraint files create ``clk`` and ``pclk``

``make checks`` runs the first five, ``make checks-placed`` the last two and
``make checks-faults`` every demonstration of a failure below. The structure
checks also take another netlist, for example
``make check-reset-sync CHECKS_NETLIST=build/checks/scan/dhulera_dpd.v``.

Four-state reset check
----------------------

The testbench (``tests/xcheck``) starts with both resets low and every other
input unknown, as after power-up. It follows the clocking of the top-level
testbench (clk at 7.2727 ns, pclk at 20 ns, inputs changed at the falling
edge). The tables are never loaded, so they hold unknown words throughout.

- ``rst_n`` is seen high at clk edge 10 and ``presetn`` at pclk edge 4.
  Input and observation valids stay unknown up to clk edge 11, and
  ``apb_psel`` up to pclk edge 5, because the Dhulera-DPD specification
  (Clocks and resets) drops samples offered before the first working edge.
- From then on the valids are random and the data is unknown whenever its
  valid is low. APB address, write data and direction are unknown outside a
  transfer.
- Over APB we read ID, enable both actuators, learners and cancellers
  (``CTRL`` = 0x77) and make three refused accesses. With unknown tables the
  output data is unknown in most valid cycles, so the valids are judged
  beside unknown data in every stage of the sample path and the learner.
- ``rst_n`` alone goes low for six edges at clk edge 700 with transfers in
  flight, and ``presetn`` alone is pulsed in the access phase of a write.
- ``out0_valid``, ``out1_valid`` and ``scan_out`` are checked at every clk
  falling edge, ``apb_pready``, ``apb_pslverr`` and ``scan_out`` at every
  pclk falling edge, from clk edge 3 and pclk edge 2 to the end (1,400 clk
  edges).

A run also fails with fewer than 200 valid outputs per band, fewer than three
refused transfers, a transfer without PREADY within 60 pclk cycles or a wrong
ID.

Macro write controls and reset synchronizers
--------------------------------------------

``scripts/check_reset_structure.py`` reads the flat netlist and the slow
Liberty files, and takes pin directions, buffers, inverters, tie cells and
the asynchronous pins of each flip-flop from the Liberty.

- For R5 of the Dhulera-DPD design review it walks back from the A_MEN,
  A_WEN, B_MEN and B_WEN pins of every macro through combinational cells to
  the first registers. A register fails if any clear or preset pin is not
  tied to its inactive level, and the pin fails if it is reached from a
  port, a latch or a macro output.
- For S3 the two registers under ``u_clk_reset`` must take ``rst_n`` and
  then the first stage on D through buffers only, be clocked from ``clk``
  and have no asynchronous clear.
- For S4 the registers cleared by the other clock's reset are named with
  their reason: the flag ``u_bridge.reset_flag_n`` (pclk, cleared by the
  clk-domain reset) and the acknowledge ``u_bridge.ack`` (clk, cleared by
  the APB side's reset). Each must feed the first stage of its
  synchronizers (``u_flag_sync`` and ``u_open_sync`` for the flag,
  ``u_ack_sync`` for the acknowledge) through buffers or inverters, each
  first stage must feed its second, the stages must be clocked by their
  own clock and cleared by its reset, and every register reached from the
  named register through logic must be one of these stages or the
  register itself. Scan data inputs are left out, since they are selected
  only in shift mode. Every other register with a live asynchronous pin
  must be cleared from its own clock's reset alone.

Recurrence slack
----------------

``scripts/recurrence_slack.tcl`` runs in OpenROAD with the slow libraries
and the func SDC. It takes the D pins of the registers that match
``RECURRENCE_ENDPOINTS`` from the layout settings, requires exactly 128 of
them (four accumulators of 32 bits) and fails if any has no constrained path.
The limit is ``RECURRENCE_SLACK_MIN`` (2.5 ns). The synthesized netlist has
no placement and is timed with ideal wires, which is optimistic. The placed
design is read from DEF, and parasitics are estimated from the placement with
the platform's layer RC.

Scan shift
----------

The netlist is written from ``build/flow/place/dhulera_dpd.def``, and
``scripts/scan_chain_lengths.py`` takes the length of each chain from
``build/flow/scan_chains.tsv``. It rejects a file with missing chains, gaps
in the positions, pclk cells after clk cells or a lockup latch out of place.
The lockup latch adds no cycle, because it is transparent while pclk is low
and only holds the last pclk bit through the high phase.

The testbench (``tests/scan``) holds ``test_mode`` and ``scan_en`` at 1 and
both resets inactive, and raises clk and pclk together every 40 ns. It drives
a random bit into each ``scan_in`` at every falling edge and compares
``scan_out`` after the chain's length with what was sent, over at least 256
bits per chain.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - design
     - result
   * - xcheck
     - RTL
     - pass: 1,039 and 1,023 valid outputs, 33 transfers, 4 refused
   * - xcheck
     - synthesized netlist
     - pass, with the same counts
   * - macro enables
     - synthesized netlist
     - pass: 10 macros, 40 pins, 10 tied, 30 driven by 14 registers, all
       with ``RESET_B`` tied high
   * - reset synchronizers
     - synthesized netlist
     - pass
   * - reset synchronizers, macro enables
     - netlist written from the placed DEF
     - pass (the flag also reaches the scan input of ``u_bridge.req``)
   * - recurrence slack
     - synthesized netlist, ideal wires
     - pass: 3.811 ns
   * - recurrence slack
     - placed design
     - pass: 3.166 ns (2.148 ns on the first placement)
   * - scan shift
     - placed design
     - pass: chain 0 has 582 flip-flops and chains 1 to 7 have 581, which
       adds up to the 4,649 flip-flops of the synthesized netlist

The first placement missed the recurrence margin by 0.35 ns. Its worst path
ran from the forward select to the gain register of band 0, tap 0:

::

   Startpoint: u_band0.u_tap0.u_acc.select_distance3$_DFF_PP0_
   Endpoint: u_band0.u_tap0.u_acc.write_data[24]$_DFF_P_
        8    0.038    0.228    0.311    0.888 v u_band0.u_tap0.u_acc._0399_/Y (sg13g2_inv_1)
        4    0.031    0.207    0.289    3.987 ^ fanout6560/X (sg13g2_buf_1)
        8    0.041    0.266    0.354    4.340 ^ rebuffer5577/X (sg13g2_buf_1)
                              -0.379    6.674   library setup time
                                        2.148   slack (MET)

Against the synthesized netlist the path had gained the scan flip-flop's
setup (0.379 ns against 0.208 ns), placement wires and two buffers that
repair added near the end of the add, on a net with eight loads. Against the
plain clock the path still had 2.1 ns of slack, so repair had no reason to
shorten it.

Detailed placement now bounds the recurrence endpoints to the clock period
less 2.5 ns while it repairs setup, and lifts the bound before its reports.
On the current placement the worst recurrence path ends at
``u_band1.u_tap0.u_acc.write_data[21]`` with no repair buffers on it, and the
layout's own report gives 3.165 ns, within 0.001 ns of ours.

.. list-table::
   :header-rows: 1

   * - design
     - worst recurrence slack
     - endpoint
   * - synthesized netlist, ideal wires
     - 3.811 ns
     - ``u_band1.u_tap1.u_acc.write_data[2]``
   * - first placement
     - 2.148 ns
     - ``u_band0.u_tap0.u_acc.write_data[24]``
   * - placement with the recurrence bound
     - 3.166 ns
     - ``u_band1.u_tap0.u_acc.write_data[21]``

Demonstrated failures
---------------------

Each bad input is made by the make rule from the real design into
``build/checks`` and is never committed. Every rule first proves that its
copy differs from the original, and the fault targets pass only when the
check fails for the expected reason.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what the check printed
   * - xcheck (``make xcheck-fault``)
     - ``dpd_envelope.sv`` with the reset of ``port_valid`` removed
     - ``out0_valid is x after clk edge 19`` and again after edge 715, the
       ninth edge after each reset ends
   * - macro enables (``make check-structure-faults``)
     - ``RESET_B`` of ``u_band0.u_tap0.macro_enable`` on ``rst_n``
     - ``FAIL u_band0.u_tap0.macro_enable$_DFF_P_ drives ...A_MEN: RESET_B on rst_n``
   * - reset synchronizers
     - ``RESET_B`` of ``u_clk_reset.stage1`` on ``rst_n``
     - ``FAIL u_clk_reset.stage1$_DFF_P_: RESET_B on rst_n``
   * - reset synchronizers
     - D of ``u_bridge.u_flag_sync.q`` taken from the flag
     - ``FAIL ... reaches u_bridge.u_flag_sync.q$_DFF_PP1_.D without the synchronizer``
   * - reset synchronizers
     - D of ``u_bridge.u_open_sync.q`` taken from the flag
     - ``FAIL ... reaches u_bridge.u_open_sync.q$_DFF_PP0_.D without the synchronizer``
   * - reset synchronizers
     - the acknowledge cleared by the clk-domain reset
     - ``FAIL u_bridge.ack$_DFFE_PP0P_ is cleared by the clk reset, expected the pclk reset``
   * - recurrence slack (``make recurrence-slack-fault``)
     - func SDC with a 5 ns clk
     - ``worst setup slack 1.538 ns``, ``recurrence-slack: FAIL``
   * - scan shift (``make scan-shift-fault``)
     - scan input of chain 3, position 100 tied low
     - ``chain 3: 113 of 257 bits wrong, first after 582 shifts``
   * - hand-off (``make check-handoff-fault``)
     - the LEF without the pin ``scan_en``
     - ``FAIL dhulera_dpd.lef pins against the DEF: missing 1: scan_en``

Not checked
-----------

- On the stitched netlist ``scan_out`` is unknown in func mode, because the
  chains end on data registers without reset (for example
  ``u_band0.u_delay.write_word[31]`` on chain 3). The four-state check
  therefore runs on the RTL and the synthesized netlist, where ``scan_out``
  is tied low. On the stitched netlist every other control output stays
  known.
- The scan simulation has no delays, so it proves the connections and the
  lockup latch order but not shift timing, which sign-off times in the shift
  mode.
- The routed netlist has not been checked yet. The structure checks and the
  scan simulation read it unchanged once it is written.

Scan outputs after stitching
----------------------------

The four-state check on the first stitched netlist failed: ``scan_out`` was
unknown after reset in functional mode, because several chains ended on data
registers without reset (``u_band0.u_delay.write_word[31]`` among them). The
stitching now swaps into the last place of each chain the nearest flip-flop
that has a reset and is not a synchronizer stage, and stops with an error if
it finds none. ``make xcheck-placed`` runs the check on the netlist written
from the placed design and passes (band 0 1,039 and band 1 1,023 valid
outputs, 33 transfers, 4 refused, every control output known).
