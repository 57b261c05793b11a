Dhulera-DPD interface specification
===================================

This is what is seen at the ports and registers of ``dhulera_dpd``. The
behaviour behind them is in the Dhulera-DPD specification.

The block comes in two revisions with the same ports. The second adds the
leakage step and its control bit ``LEAKAGE_EN`` (``CTRL[8]``). While that
bit is clear, the second revision is seen exactly as the first, apart from
the bit itself, which reads back as written.

Ports
-----

B is 0 or 1. All sample ports are registered at the block's edge and
qualified by their valid, with no backpressure.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - description
   * - ``inB_valid``
     - 1
     - in
     - clk
     - band B input sample present
   * - ``inB_i``, ``inB_q``
     - 12 each
     - in
     - clk
     - band B input sample, two's complement
   * - ``outB_valid``
     - 1
     - out
     - clk
     - predistorted sample present, 8 cycles after its input
   * - ``outB_i``, ``outB_q``
     - 14 each
     - out
     - clk
     - predistorted sample, input's LSB; zero while ``outB_valid`` is
       low. -8192 to 8191, and -8191 to 8191 in the metal-only revision
       of the speed grade (``CONFIG[4]`` set)
   * - ``obsB_valid``
     - 1
     - in
     - clk
     - observation sample present
   * - ``obsB_i``, ``obsB_q``
     - 12 each
     - in
     - clk
     - gain-normalized observation, two's complement
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - pclk
     - APB3 control
   * - ``apb_paddr``
     - 12
     - in
     - pclk
     - byte address
   * - ``apb_pwdata``
     - 32
     - in
     - pclk
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - pclk
     - read data, valid with PREADY of a read; holds the last read data
       otherwise (0 after ``presetn``). A read refused by the clk side
       returns 0; a transfer ended by the reset flag leaves it unchanged
   * - ``apb_pready``
     - 1
     - out
     - pclk
     - high for exactly the last cycle of each transfer
   * - ``apb_pslverr``
     - 1
     - out
     - pclk
     - high with PREADY when the transfer failed
   * - ``clk``
     - 1
     - in
     -
     - sample clock, 137.5 MHz
   * - ``pclk``
     - 1
     - in
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - 1
     - in
     - async
     - clk-domain reset, active low
   * - ``presetn``
     - 1
     - in
     - async
     - APB-side reset, active low
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 in scan modes: raw reset pins, no synchronizers
   * - ``scan_en``
     - 1
     - in
     - static in each mode
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - 8
     - in
     - clk, pclk
     - chain inputs
   * - ``scan_out``
     - 8
     - out
     - clk, pclk
     - chain outputs, low until the chains are stitched

Registers
---------

.. include:: registers.rst

APB transfers
-------------

The APB side follows APB3 with wait states. Every transfer is passed to the
clk domain and performed there once. Cycle counts below are edges of the
clock named, counted from the first edge at which the APB side is out of
reset and idle and sees ``apb_psel`` high while ``apb_pready`` is low (edge
p0, at which the transfer is captured).

- p1: the request is raised, if the acknowledge of the previous transfer has
  been seen low; otherwise it waits for that.
- The clk side sees the request at its second clk edge after p1 and performs
  the access at the third (edge e). A register write takes effect at e; a
  register read returns the value held before e.
- The acknowledge is raised at e, or at e + 3 for an accepted TABLE_DATA
  read. The APB side sees it at its second pclk edge after that, and at the
  third it drops the request and raises PREADY (with PSLVERR and, for reads,
  PRDATA) for one cycle.
- The clk side drops the acknowledge at the third clk edge after the request
  falls.

With ``pclk`` at 20 ns, PREADY rises at p0 + 4 if the clk side raises the
acknowledge before p2, and at p0 + 5 otherwise. The acknowledge rises at
the third clk edge after p1, and three clk edges later for a
``TABLE_DATA`` read. Which edge a transfer takes therefore follows from the
two-flop synchronizers in each direction and from the ratio of the clocks:

.. list-table::
   :header-rows: 1

   * - ``clk``
     - register transfers
     - ``TABLE_DATA`` reads
   * - 6.25 ns (speed grade)
     - every one at p0 + 4
     - every one at p0 + 5
   * - 7.2727 ns
     - p0 + 4 where the first clk edge after p1 comes within 5.45 ns of
       it, else p0 + 5
     - p0 + 5 or p0 + 6 in equal shares of phase

Eleven clk periods at 7.2727 ns equal four pclk periods, so the phase does
not average out, and back-to-back transfers at this period settle at
p0 + 6. In the cases of the released levels 23% of register transfers end
at p0 + 4 and 77% at p0 + 5. A transfer set up in the first cycle after
``presetn`` is captured two edges later. Software must wait for PREADY and
must not count on a fixed number of wait states.

Table access timing
~~~~~~~~~~~~~~~~~~~

A TABLE_DATA write performed at edge e is captured by both copies at edge
e + 1, and TABLE_ADDR.BIN has advanced at e. A TABLE_DATA read performed at
edge e is captured by the selected copy at e + 1, registered beside the macro
at e + 2 and returned at e + 3; BIN has advanced at e. A refused access
changes neither the tables nor BIN.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Updates of the same bin in flight (distance 1 to 3 cycles, one tap)
     - Each update sees every earlier one: the tables equal sample-by-sample
       LMS exactly. With ``LEAKAGE_EN`` set, the word forwarded to the next
       update is the stepped one.
   * - Tap 0 and tap 1 of one band update the same bin in one cycle
     - Independent: each tap has its own tables.
   * - An actuator read and a gain write of one bin, read captured at the
       write's edge or one edge before
     - The read uses the written gain.
   * - An actuator read captured two or more edges before a write
     - The read uses the old gain.
   * - A TABLE_DATA access while the band's LRN_EN is set, or while BUSY
       is set
     - PSLVERR; tables and BIN unchanged.
   * - A TABLE_DATA write while the band's actuator runs
     - Allowed. The actuator sees the new word under the same rule as a
       learner write.
   * - A TABLE_DATA read of the actuator copy while the actuator runs
     - Allowed; port B reads while port A serves the actuator.
   * - An access to an unlisted address
     - PSLVERR, no effect.
   * - An APB transfer that meets a clk-domain reset
     - Ends as its start edge gives in "Transfers around a clk-domain
       reset" below. It never hangs, and it is performed at most once.
   * - A transfer whose acknowledge and reset flag are seen at the same
       pclk edge
     - The acknowledge wins: the transfer ends as performed (see below).
   * - ``presetn`` during a transfer
     - The APB side forgets the transfer and the acknowledge is cleared.
       If the clk side's first synchronizer flop had sampled the request,
       the access is performed there once; otherwise not at all. A
       TABLE_DATA read that completes after ``presetn`` has withdrawn its
       request raises no acknowledge.
   * - An APB transfer in the first cycle after ``presetn`` ends
     - Captured at the first edge at which the APB side is out of reset
       (A, the second pclk edge after ``presetn`` is seen high), setup
       phase or access phase alike. Performed normally if the clk domain
       left reset before the edge A - 1. A ``rst_n`` pulse that ends
       before then while ``presetn`` is low changes nothing here.
   * - ``presetn`` released while the clk domain is in reset, or the clk
       domain leaving reset at A - 1 or later
     - Transfers end as in "Transfers around a clk-domain reset", with Pb
       taken as A.
   * - A sample or observation in the first cycle after ``rst_n`` ends
     - Processed normally from the first edge at which the clk domain
       works (edge u + 2, see the design specification). Samples offered
       during reset are dropped and give no output.
   * - ``rst_n`` in mid-learning
     - Updates whose recurrence edge is at or before s + 1 are written to
       both copies; later ones are dropped. The copies stay equal.
   * - A CTRL write at edge e
     - ACT_EN applies to samples captured at e + 1 and later; LRN_EN and
       LO_EN to updates whose edge 1 is e + 1 or later. Work in flight
       completes with the enables it entered with.
   * - A CTRL write of ``LEAKAGE_EN`` at edge e (second revision)
     - Applies to every update whose edge 4 is e + 1 or later, including
       updates that entered before the write. Updates whose edge 4 is e or
       earlier keep the old value.
   * - A gain update at or beyond a saturation bound with ``LEAKAGE_EN``
       set
     - The word is written as 0x7FFE for 0x7FFF and 0x8001 for 0x8000, in I
       and Q. GAIN_SATS counts the saturated sum as before.
   * - A TABLE_DATA access while ``LEAKAGE_EN`` is set
     - As with the bit clear: a write stores its word unchanged in both
       copies, a read returns the stored word, and the refusal rule holds.
   * - ``rst_n`` while ``LEAKAGE_EN`` is set
     - ``LEAKAGE_EN`` reads 0 after the reset. Updates that still land
       (recurrence edge at or before s + 1) are stepped.
   * - ``presetn`` while ``LEAKAGE_EN`` is set
     - ``LEAKAGE_EN`` stays set, and the learner keeps stepping.
   * - A STEP write at edge e
     - TAP0_STEP and TAP1_STEP apply to updates whose edge 3 is e + 1 or
       later, LO_STEP to canceller updates whose edge 2 is e + 1 or later.
   * - A DELAY write at edge e
     - Applies to observations captured at e + 3 and later. The first
       observation under the new delay takes as predecessor the entry
       aligned with the edge before it under the old delay.
   * - A COUNT_CLEAR write at the edge of a counter event
     - The counter reads zero after that edge.
   * - An observation whose aligned entry is invalid, was written before
       a reset, or was sent with the actuator disabled
     - No update of any tap or of the offset.
   * - Input valid low while observations continue
     - Observations aligned with the gap make no update; tap 1 trains with
       a zero regressor on the sample after a gap.

Transfers around a clk-domain reset
-----------------------------------

While the clk domain is in reset, the bridge's reset flag is set
asynchronously on the APB side and holds itself across pclk edges. We count
pclk edges from Pb, the first pclk edge after the clk domain enters reset,
and Pe, the first pclk edge after it leaves reset. The flag's synchronizer
takes the flag at Pb, and the APB state machine sees it from Pb + 2. At
each edge at which it sees the flag with the request low, the APB side
tries to release the flag, unless it tried at one of the two edges before,
whose flag it would still be seeing. A try takes effect only once the clk
domain has left reset. The flag is released at E, the edge of the first
try that takes effect, and the state machine sees it up to E + 2. E is
therefore the later of Pb + 2 and Pe or up to two edges after it, and
later while a request is still high. The acknowledge is not cleared by the
clk-domain reset.

Each transfer is keyed by s, the pclk edge at which it leaves the start
state: m + 1 for a transfer captured at m, or later when its request waits
for the previous acknowledge to fall. A transfer ends as follows, for a
reset of any length at either clk period:

.. list-table::
   :header-rows: 1

   * - start edge
     - outcome
   * - s <= Pb - 3
     - Performed, OKAY.
   * - Pb - 2
     - Performed, OKAY. A TABLE_DATA read whose data is not yet held when
       the reset comes is refused instead, with PSLVERR at Pb + 3. The
       reset clears TABLE_ADDR, BIN step included.
   * - Pb - 1
     - Performed and OKAY if the clk side took it before its reset,
       otherwise refused with PSLVERR at Pb + 3.
   * - Pb or Pb + 1
     - Refused. PSLVERR at Pb + 3, nothing is performed.
   * - Pb + 2 to E + 2
     - Refused. PSLVERR at s, nothing is performed.
   * - s >= E + 3
     - Performed normally, exactly once.

No transfer both is performed and ends with PSLVERR. A performed transfer
may still have its effect undone by the reset itself (a register write, or
the BIN step of a TABLE_DATA access), as for any access before a reset.

A reset of one clk edge on ``rst_n``, the shortest that the clk domain
takes, keeps the clk domain in reset for one clk period, so Pe is at most
Pb + 1. With the bus idle E is Pb + 2, transfers captured at Pb + 1 to
Pb + 3 are refused, and the first normal one is captured at Pb + 4. A
transfer refused from its wait state moves E to Pb + 4, since its request
falls at Pb + 3.

While the APB side is in reset, the flag is released at every pclk edge
at which the clk domain is out of reset, as long as ``pclk`` runs. Let A be
the first pclk edge at which the APB side runs, the second after
``presetn`` is seen high. If the clk domain has left reset before the edge
A - 1, every transfer after ``presetn`` is performed normally. Otherwise the
same table holds with Pb taken as A.

A second clk-domain reset that starts while the flag of the first is still
seen, or just after its release, is handled as a reset of its own, with
its own Pb and E. A transfer around it is refused or performed, never
both.

An acknowledge raised just before the reset and the flag can be seen at the
same pclk edge. The acknowledge then wins and the transfer ends as
performed. A waiting transfer that sees the flag alone waits one more edge,
because the acknowledge's synchronizer can resolve one edge after the
flag's, and a property proof of the bridge's APB side, with both
synchronizer outputs free, holds this order.

