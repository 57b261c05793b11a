Dhulera-DPD specification
=========================

Dhulera-DPD predistorts two concurrent transmit bands and learns its own
predistortion tables from the observation receiver. Each band runs a two-tap
memory polynomial in table form. Both taps of both bands are indexed by one
8-bit bin made from the envelopes of the two bands, and each band adds an
adaptive LO-leakage offset. A direct-learning engine compares every input
sample with its observation and updates every tap's addressed bin by LMS with
a power-of-two step, one sample per band per clock cycle. The result equals
sample-by-sample LMS exactly.

The block is one flat level, ``dhulera_dpd``, in IHP SG13G2, with ten
RM_IHPSG13_2P_256x32_c2_bm_bist two-port SRAMs. The sample clock is
137.5 MHz. Ports and registers are tabled in the Dhulera-DPD interface
specification, which also gives the outcome wherever two requests meet on one
resource.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - input sample, observation (I, Q)
     - 12-bit two's complement integer
   * - output sample (I, Q)
     - 14-bit two's complement, same LSB as the input
   * - gain (I, Q)
     - 16-bit two's complement Q2.14, so 1.0 is 0x4000; a table word is
       {Q[15:0], I[15:0]}
   * - LO offset (I, Q)
     - 20-bit two's complement with 8 fraction bits (sample LSB is 0x100)
   * - learner error (I, Q)
     - ``ERROR_WIDTH`` bits, two's complement (default 8, allowed 6 to 10)
   * - gain step (delta)
     - 17-bit two's complement, Q2.14 units
   * - delay-line word
     - {bin[7:0], x_q[11:0], x_i[11:0]}

Below, ``sat_N(v)`` clamps ``v`` to the N-bit two's complement range and
``>>>`` is an arithmetic shift right, which rounds toward minus infinity.
Complex products use ``a*b = (a_i b_i - a_q b_q, a_i b_q + a_q b_i)`` and
``conj(u) = (u_i, -u_q)``.

A cycle whose input valid is low carries a zero sample for that band. The
zero sample enters the envelope, the tables and the memory tap like any other,
and its output valid is low.

Envelope and bin
----------------

For each band the power is ``p = x_i^2 + x_q^2`` (24 bits, unsigned). The
band's level is the number of thresholds ``T_k = 16384 k^2``, k = 1 to 15,
with ``p >= T_k``, so a level is 0 to 15. The bin of a cycle is
``{level0, level1}``: band 0's level in bits 7 to 4, band 1's in bits 3 to 0.
Both bands and both taps use the same bin.

Actuator
--------

For band B and sample n, with ``x[n]`` the sample, ``b[n]`` the bin,
``G0`` and ``G1`` the tap tables and ``o`` the band's LO offset:

::

   s[n] = G0[b[n]] * x[n] + G1[b[n-1]] * x[n-1] + o * 2^6 + 2^13
   y[n] = sat_14(s[n] >>> 14)

per component, at full precision. The sum is rounded once, half up, and then
saturated. ``x[n-1]`` is zero when the previous cycle's sample was invalid,
and also for the first cycle after a reset of the clk domain. A saturated
valid sample counts in the band's output-clip counter.

With the band's actuator disabled, ``y[n] = x[n]`` sign-extended, at the same
latency, and neither the tables nor the offset are used. The actuator enable
is sampled with the input sample at edge 0 and travels with it. A change of
the enable register at edge c applies to samples captured at edge c+1 and
later, and every stage in flight stays consistent.

The output port is zero in both components whenever its valid is low.

Edges are counted from the one that captures the input sample into the input
port register (edge 0).

.. list-table::
   :header-rows: 1

   * - edge
     - what is registered
     - place
   * - 0
     - input port register (valid, I, Q) and the actuator enable
     - west strip
   * - 1
     - sample with zero forced when invalid; power ``p``
     - west strip
   * - 2
     - level compares and bin, which drives the read address of the four
       actuator copies
     - west strip
   * - 3
     - the macros capture the read address
     - tap
   * - 4
     - read data register, fed straight from the macro pins
     - tap
   * - 5
     - write-bypass select and multiply stage 1
     - tap
   * - 6
     - multiply stage 2 (complete tap products); the tap-1 product is held
       one more cycle in the tap-1 delay register
     - tap
   * - 7
     - tap sum, LO offset, rounding, saturation, bypass select
     - band, east
   * - 8
     - output port register
     - east strip

Port to port the latency is 8 cycles for every sample, against the limit of
11, and does not depend on any setting. The three spare cycles are kept for
what placement shows.

The LO offset used for sample n is the offset register's value before edge 7
of that sample.

Learner
-------

Delay line
~~~~~~~~~~

Each band has a delay line of 256 entries: the delay macro holds the word
{bin, x_q, x_i} and a 256-entry one-bit flag store beside it holds
``valid and actuator enabled`` for the sample. Entry and flag are written at
edge 8 of every sample, the edge that launches the sample's output, at the
write pointer, which advances by one every cycle. The entry of an invalid
sample holds x = 0, the bin of its cycle and a clear flag. The flag store is
cleared by a reset of the clk domain, so an entry written before the reset
reads as invalid. The macro contents survive a reset.

The loop delay D (register ``LOOP_DELAY``) is the number of cycles from the
edge that launches a sample's output to the edge that captures its
observation into the observation port register. The observation captured at
edge T is aligned with the entry of the sample whose output was launched at
edge T - D. Its predecessor is the entry that was aligned with edge T - 1,
which for a constant D is the sample launched at edge T - D - 1.

The line is read by a free-running read pointer one edge ahead: the macro
captures the read address at edge T - 1, and the aligned word, its flag, and
the predecessor's word and flag stand in registers at edge T. A read must
follow the write of the same entry by at least one edge, so the smallest
loop delay is 2. An entry is overwritten 256 edges after it is written, so
the largest is 255. Register values 0 and 1 act as 2. The read address for
edge T is formed at edge T - 2 from the delay held before that edge, so a
DELAY write performed at edge c applies to observations captured at edge
c + 3 and later.

Update
~~~~~~

Edges below count from the one that captures the observation (edge 0 of the
update).

.. list-table::
   :header-rows: 1

   * - edge
     - what is registered
   * - 0
     - observation port register (valid, I, Q); aligned entry and predecessor
   * - 1
     - error ``e = sat_W(x - z)`` with W = ``ERROR_WIDTH``; update valid;
       learner read address (the learner copy read is issued here)
   * - 2
     - the learner copies capture the read address; error multiply stage 1;
       LO offset update
   * - 3
     - read data register; error multiply stage 2, dither, shift, 17-bit
       saturation (delta)
   * - 4
     - the recurrence: ``G = sat_16(forward(bin) + delta)`` per component;
       write address, data and enables of both copies
   * - 5
     - both copies capture the write
   * - 6
     - the actuator's multiply stage 1 holds the new gain for any read
       captured at edge 4 or later

An update needs a valid observation and a set flag on the aligned entry.
The update valid of the taps is that condition and the band's learner
enable, and the canceller's is that condition and the LO enable, both sampled
at edge 1. This is the only place where the enables act, and a disabled
learner drains in at most five cycles. The leakage bit of the second
revision is the one exception (see Leakage step).

Tap 0 trains on the aligned sample ``u = x[n]`` at bin ``b[n]``; tap 1 on
the predecessor ``u = x[n-1]`` at its bin ``b[n-1]``, with ``u = 0`` where
the predecessor's flag is clear. Both taps update on every valid update,
tap 1 with a zero step where ``u = 0``. For each tap and component:

::

   p     = e * conj(u)                 (ERROR_WIDTH + 13 bits)
   delta = sat_17((p + d) >>> STEP)
   G     = sat_16(G_old + delta)

``STEP`` is the tap's step register (0 to 15) at edge 3 of the update, and
``d`` is the dither below. ``G_old`` is the gain that sample-by-sample LMS
would hold, including every earlier update of the same bin. A saturated
``G`` in either component of either tap counts once in that cycle's
gain-saturation count of the band. An error clipped in either component on a
valid update (taps or canceller) counts in the band's error-clip counter.

The sign convention makes the loop converge: with the PA compressing, the
observation falls short of x, e points along x and the gain grows.

Dither
~~~~~~

An arithmetic shift alone biases every gain down by half a step, since
``>>>`` rounds toward minus infinity. Each tap, and each LO canceller, adds a
dither ``d`` that is uniform over one LSB of the result, so that the mean
step is exact. It comes from its own 31-bit linear feedback shift register

::

   r_next = {r[29:0], r[30] ^ r[27]}

which steps once on each valid update of its tap or canceller, and is set to
its seed by a reset of the clk domain. The update uses the state before the
step: ``d_i = r[14:0] mod 2^STEP`` and ``d_q = r[29:15] mod 2^STEP``.

.. list-table::
   :header-rows: 1

   * - generator
     - seed
   * - band 0 tap 0
     - 0x1A2B3C4D
   * - band 0 tap 1
     - 0x2B3C4D5E
   * - band 1 tap 0
     - 0x3C4D5E6F
   * - band 1 tap 1
     - 0x4D5E6F70
   * - band 0 LO canceller
     - 0x5E6F7081
   * - band 1 LO canceller
     - 0x6F708192

Forward window
~~~~~~~~~~~~~~

The recurrence is the only one-cycle loop. The learner copy is read at edge 2
of update k and written at edge 5, so when update k reads, updates k-1 and
k-2 have not reached the macro, and update k-3 writes at that same edge,
which makes its read data undefined. The forward select takes, by priority,
the newest of k-1, k-2 and k-3 that is valid and has the same bin, else the
read data. Its selects come from bin compares registered at edge 3, so the
loop itself is a registered 4:1 select and a 16-bit saturating add, which
must keep the slack of the functional ECO's step at the slow corner (see
Functional ECO provision).

Write bypass into the actuator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read and a write of one address at the same edge return undefined data,
and a read one edge before a write returns the old word. Each actuator copy
therefore compares every write (learner or table load) with the reads
captured at that edge and at the edge before, and its multiply stage 1 takes
the written word where they match. A gain written at edge w is thus in use
for every read captured at edge w - 1 or later. "In use" means held in the
multiply stage 1 register, and an observation reaches it 6 cycles after its
capture, against the limit of 8. At the ports this shows as 9 cycles from
the observation to the first output that carries the new gain, since the
multiply stage 1 register is three edges before the output port.

LO canceller
~~~~~~~~~~~~

On each valid canceller update, per component,

::

   o = sat_20(o + ((e * 2^8 + d) >>> LO_STEP))

with ``e`` the clipped error, ``LO_STEP`` 0 to 15 and the dither of the
canceller's generator. The offset is registered at edge 2 of the update and
reset to zero by a reset of the clk domain.

Leakage step
------------

The block is delivered in two revisions. The second adds a leakage step to
the learner, and everything else is the same in both. While ``LEAKAGE_EN``
(``CTRL[8]``) is set, every gain update also moves the stored gain one LSB
toward its nominal value N, which is 0x4000 (1.0) for I and 0 for Q. In the
first revision ``CTRL[8]`` reads 0 and ignores writes.

Normal operation
~~~~~~~~~~~~~~~~

The step acts on the saturated sum of the recurrence, per component:

::

   G = sat_16(G_old + delta)
   G_new = G - 1    if G > N
           G + 1    if G < N
           G        if G = N

``G_new`` is the word written to both copies, so the tables equal
sample-by-sample LMS with leakage exactly. Since the step always points
inward, it never wraps: at the saturation bounds 0x7FFF becomes 0x7FFE and
0x8000 becomes 0x8001, in I and in Q alike, and a gain that sits at N stays
there. The gain-saturation count is taken from ``G`` before the step.

The step is applied to every valid tap update, tap 1 included when its
regressor is zero and its delta therefore 0. The requirement gives one
nominal for every stored gain, so the memory tap is also pulled toward
(1.0, 0), although its identity value is 0. The LO offset has no step.
Without a valid update nothing moves, so the bit has no effect while the
band's learner is disabled and drained.

The stepped word is what the recurrence registers at edge 4. Updates of the
same bin that follow at distance 1, 2 and 3 take it from the forward select,
and every later one from the learner copy, so each update sees all earlier
steps.

When the bit acts
~~~~~~~~~~~~~~~~~

``LEAKAGE_EN`` is not sampled with the update at edge 1 like the other
enables. It is read by the recurrence, so it acts on every update whose
write data is registered (edge 4 of the update) at an edge after the one at
which the CTRL write lands in its register. A CTRL write performed at edge e
thus applies to updates whose edge 4 is e + 1 or later, including the up to
three updates per tap that had already passed edge 1. A model written from
the pipeline-entry rule would differ by one LSB in those words, up to
twelve over the four tables.

Table access, readback and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A ``TABLE_DATA`` write stores its word unchanged in both copies, with the
  bit set or not, and a read returns the stored word. The refusal rule is
  unchanged, so a loaded word changes only with the next update of its bin.
- ``CTRL`` reads back ``LEAKAGE_EN`` at bit 8.
- A reset of the clk domain clears ``LEAKAGE_EN`` with the other settings.
  An update whose recurrence edge is s + 1 or earlier still lands (see
  Clocks and resets) and is stepped if the bit was set before edge s + 1.
  After the reset the bit reads 0 and must be written again.
- A reset of the APB side alone leaves ``LEAKAGE_EN`` as it is, and the
  learner keeps stepping.

Implementation
~~~~~~~~~~~~~~

The step is the module ``dpd_leakage_step``, instantiated twice in each
accumulator (``u_leakage_i`` with N = 0x4000 and ``u_leakage_q`` with
N = 0), eight times in all, between the saturation and the write data
register. ``LEAKAGE_EN`` is one flip-flop in the CTRL group of the register
file, on the CTRL gated clock with asynchronous reset to 0, wired through
the top, both bands and all four taps. The layout ECO maps the step module
onto the spare groups beside the accumulators.

Registers
---------

.. include:: registers.rst

Clocks and resets
-----------------

``clk`` (137.5 MHz) clocks the sample path, the learner and the register
file. ``pclk`` (50 MHz) clocks the APB side of the bridge only. The two are
asynchronous. Every crossing is a two-flop synchronizer or held data
qualified by one.

The clk-domain reset is asserted and released on clk edges. A two-flop
synchronizer samples ``rst_n``; if s is the first clk edge that samples it
low, every clk-domain register takes its reset value from edge s+1, and if u
is the first edge that samples it high again, edge u+2 is the first that
works normally. The table write enables are registers without reset that
clear at the first edge at which the reset is active, so that a write that
was loaded at edge s+1 still lands, in both copies, at edge s+2, and no
write control ever changes inside a macro's setup and hold window. The clock
must run during reset, and ``rst_n`` must be low at a clk edge to be seen.

After a reset of the clk domain alone:

- the settings return to their defaults (actuators bypassed, learners and
  cancellers off), counters, offsets and dither generators to their reset
  values, and every pipeline stage is empty;
- the flag store is clear, so the learner ignores entries written before;
- the tables keep their contents;
- the APB side keeps working, and a transfer that meets the reset ends as
  the interface specification's table of transfers around a clk-domain
  reset gives (section "Transfers around a clk-domain reset").

``presetn`` resets the APB side of the bridge and the bridge's acknowledge.
It is asserted asynchronously and released through a two-flop synchronizer
on pclk. After a reset of the
APB side alone the sample path keeps running with its settings.

``test_mode`` selects the raw reset pins in place of both synchronizers, so
that scan shift cannot reset flip-flops.

APB bridge
----------

The APB side captures each transfer into hold registers (address, write data,
direction), which have no reset, and raises a request. The clk side
synchronizes the request in two flops, performs the access at the first edge
e at which it sees it, returns read data and the error in hold registers
without reset, and raises an acknowledge, which the APB side synchronizes in
two flops. The APB side then drops the request, completes the transfer with
PREADY for one cycle, and the clk side drops the acknowledge when it sees the
request low.

A sticky flag on the APB side is set asynchronously while the clk domain is
in reset, and is read through a two-flop synchronizer on each clock. We
handle a clk-domain reset as follows:

- The acknowledge is reset by ``presetn`` alone, so a transfer that the clk
  side performed just before its reset still ends with its data and error.
  A table read that finishes after ``presetn`` has withdrawn its request
  raises no acknowledge.
- A waiting transfer that sees the synchronized flag and no acknowledge
  waits one more pclk edge, because an acknowledge raised just before the
  reset can resolve one edge after the flag. Without it the transfer ends
  with PSLVERR, and nothing has been performed. A transfer that has not
  raised its request yet ends with PSLVERR at once.
- The APB side releases the flag once it has seen it and its request is
  low, and at once while ``presetn`` holds it in reset. After a try it
  waits two edges, since its synchronizer still shows the old flag then and
  a second clk-domain reset must not be released unseen.
- After its own reset the clk side takes no request until it has seen the
  request low and the released flag, so a request raised before the APB
  side saw the reset is never performed, and no transfer is performed
  twice.

The clk side sees the released flag within three clk edges, while the APB
side raises no new request until two pclk edges after the release, so
``clk`` must be faster than ``pclk``. The interface specification gives the
landing rules and the cycle counts.

Table access
------------

The tables are loaded and read through ``TABLE_ADDR`` and ``TABLE_DATA``. A
write of ``TABLE_DATA`` writes both copies of the addressed tap at the
addressed bin; a read returns the copy that ``TABLE_ADDR.COPY`` selects. Both
advance ``TABLE_ADDR.BIN`` by one (modulo 256). A table access is refused
with PSLVERR, and changes nothing, while the addressed band's learner is
enabled or busy. Table contents are unknown at power-up and survive resets.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - contents
     - port A
     - port B
   * - ``u_bandB.u_tapT.u_act_table``
     - actuator copy of band B tap T
     - actuator read (every cycle)
     - learner or table write, table readback
   * - ``u_bandB.u_tapT.u_lrn_table``
     - learner copy of band B tap T
     - learner read, table readback
     - learner or table write
   * - ``u_bandB.u_delay.u_sram``
     - delay line of band B
     - write (every cycle)
     - read (every cycle)

Every macro sits behind ``dpd_sram_256x32``, which ties the bit masks on,
the BIST inputs off and ``A_DLY`` and ``B_DLY`` to 1. The registers that
drive MEN and WEN clear on a clk edge and have no asynchronous reset, and
address and data registers have no reset.

Clock gating and test
---------------------

Clock gates (``dpd_clock_gate``, an integrated gate whose test enable is
``scan_en``) gate the wide pipeline registers by the valid of the item that
the stage captures, so a gap never freezes work in flight. Stage valids,
write enables, the tap-1 delay register, the bypass compare registers and
the flag store's read side are not gated. The register file is gated by its
write strobe, and the counters by their increments.

Full scan uses eight chains balanced by length and stitched by placement.
The pclk-domain flip-flops head one chain, followed by a lockup latch. No
chain ends on a synchronizer's first stage. In ``shift`` mode both clocks run
at 40 ns from one tester edge, with ``scan_en`` and ``test_mode`` at 1; in
``func`` both are 0. ``scan_in`` and ``scan_out`` are in the RTL from the
start, and ``scan_out`` is driven low until the chains are stitched.

Clock tree
~~~~~~~~~~

Each clock has one tree from its port, at most eight loads on a net, with
the macro clock pins about 0.4 ns ahead of the register leaves. Trunks, the
tree nets that reach no register or macro pin, run on Metal4 and Metal5.
Gated branches are balanced against the free ones: those that come out
late are built again with their lateness as lead, and a gate still late
after a first global route is moved up the tree. In ``shift`` the pclk tree
is delayed at its root to the mean arrival of the clk tree. The skew
budget among the registers of one clock is 0.15 ns at every corner,
measured by the project's clock report on the extracted layout.

After detailed routing, a clock ECO compares each gated branch, and each
leaf buffer that drives only registers, with a reference taken from the
mean register arrival of its clock, at the slow corner on extracted wires.
A branch or leaf that is early by more than the level's threshold gets one
buffer, and only the new buffers and the nets they split are routed again.
The second revision keeps the base's clock tree, and the metal-only
revision keeps the speed grade's as released.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - speed grade
   * - reference
     - mean register arrival
     - mean register arrival plus 0.02 ns
   * - early threshold
     - 0.06 ns
     - 0.05 ns
   * - early gated branch
     - one ``sg13g2_buf_1`` in front of the gate
     - one ``sg13g2_buf_1`` in front of the gate, placed beside it
   * - early leaf
     - one ``sg13g2_buf_1`` in front of the leaf buffer
     - one ``sg13g2_buf_8`` after the leaf buffer, placed beside it
   * - late leaf
     - left as it is
     - late by more than 0.06 ns past the reference, moved in the first
       pass onto the input net of the tree buffer above it where that net
       has room
   * - passes
     - one
     - two, the second on the wires that the first routed
   * - corners in the session
     - slow and fast
     - slow

Floorplan
---------

The macros stand in four rows. The north row (R0, pins facing south) holds
band 0's two actuator copies and its delay line, and the south row (MX, pins
facing north) the same for band 1. A spine of two back-to-back rows in the
middle holds the learner copies, band 0's above (MX, pins facing north) and
band 1's below (R0, pins facing south). Each band thus has its own channel
with five macros' pins on its two sides, and each tap's actuator copy faces
its learner copy across the channel with the tap's multipliers and
accumulator between them.

::

   west strip | act0_t0 | act0_t1 | dly0 |  north row, R0
   in0, APB,  |      band 0 channel      |  out0, obs0
   envelope,  | lrn0_t0 | lrn0_t1 | east |  spine upper, MX
   registers  | lrn1_t0 | lrn1_t1 | end  |  spine lower, R0
   in1, clk   |      band 1 channel      |  out1, obs1
              | act1_t0 | act1_t1 | dly1 |  south row, MX

The outer rows are flush with the north, south and east core edges. The
west strip holds the input registers, the envelope, the APB bridge and the
register file. The area east of the spine holds each band's tap sum, output
stage, error, delay-line control and LO canceller. Pins: ``in*`` on the west
edge at their band's channel, ``out*`` and ``obs*`` on the east edge at
theirs, ``apb_*`` on the north edge above the west strip, and clocks,
resets and test ports on the south edge.

Signals route on Metal1 to Metal5. Metal1 to Metal4 are blocked over the
macros, and Metal5 runs horizontally, so only east-west wires cross a macro.
The grid is Metal1 rails with Metal5 and TopMetal1 straps; the Metal5 straps
cross every macro's Metal4 supply pins, and TopMetal1 carries the block's
supply pins. TopMetal2 is left to the chip.

Sizes and margins
~~~~~~~~~~~~~~~~~

- Macro: 702.83 x 136.97 um, 96,267 um2; ten take 962,666 um2.
- Plan: about 4,200 flip-flops at about 50 um2 and 28,400 other cells at
  about 11 um2, so about 520,000 um2 of cells. At 52% starting utilization
  of cells and macros over the core, the core is about 2.85 mm2, about
  2,390 x 1,195 um. The floorplan script derives the outline from the
  synthesized cell area.
- Cell count: the requirements estimate about 32,000 cells. Synthesis
  settings alone move the count by about half, so the specification's
  ceiling for synthesis is twice the estimate, 64,000 cells (the limit
  ``cells``), and sign-off bounds the synthesized count at 1.5 times that.
  At ERROR_WIDTH 6 the first synthesis gave 35,751 logic cells, 37,407 in
  all.
- Three macros with their gaps take about 2,160 um of the core width, so the
  west strip is what remains, never less than 150 um.
- Four macro rows take 548 um of the core height, which leaves two channels
  of about 320 um less halos.
- Each macro has about 254 tied pins, so about 320 tie cells at fanout 8
  stand along the macro pin edges.
- Stage budget at the slow corner: 7.2727 ns less 0.22 ns uncertainty, 5%
  derate, 0.15 ns skew and about 0.6 ns of scan flip-flop overhead leaves
  about 5.9 ns of logic and wire.
- Macro read: clock to output is 5.32 ns at the slow corner, 5.6 ns with
  derate, so the read data register stands at the pins with nothing between.
  The macro clocks are taken about 0.4 ns ahead of the register leaves.
- Recurrence: the slack kept for the ECO's compare and one-LSB step is set
  from the routed step (see Functional ECO provision).
- Power: all twenty macro ports run every cycle, about 82 mW at typical for
  the macros alone, about 110 mW in all. The grid is sized for that and the
  static drop is judged with feeds at the chip's TopMetal2 crossings.

Functional ECO provision
~~~~~~~~~~~~~~~~~~~~~~~~

The leakage step of the second revision (see Leakage step) is added by a
functional ECO on the routed base. A group of 260 spare gates, sized from a
trial synthesis of the patched recurrence, stands beside each accumulator,
as one compact cluster for each gain word at the middle of that word's
flip-flops.

In release 1.0 the routed step, mapped onto these spares, took 2.69 ns of
the recurrence at the slow corner (2.778 ns on the base, 0.084 ns on the
second revision by the flow's extraction). Release 1.1 builds the Q step
from the types that the Q word's cluster holds, and the step alone then
takes 2.66 ns. The second revision also buffers the recurrence's
millimetre wires (the stage-3 read registers' branch to the bridge and the
learner's delta wires), which gives back about 0.6 ns (``runs/eco.rst``).

A later base must keep at least 2.9 ns of routed recurrence slack at the
slow corner for the step: the 2.66 ns of the step alone, up to 0.02 ns that
the fill takes from the recurrence at sign-off with its keep-out, and
about 0.2 ns for the difference between the flow's extraction and
sign-off's. With the loss of about 0.3 ns from placement to routing seen
on this base, its placement stage must hold 3.2 ns. The released base
keeps 2.5 ns at placement (``RECURRENCE_SLACK_MIN``) and 2.778 ns routed,
which is enough only with the long-wire buffers.

Fill
~~~~

The block carries its own fill, since it keeps its own spares for later
ECOs and the fill must stay clear of the nets that an ECO touches. Fill is
inserted by a scripted stage after routing on each revision, after the ECO
on the second, and goes into the hand-off GDS alone, in the block's top
cell on the kit's filler datatype (22). The databases stay without fill,
so that an ECO starts from the routed base as released.

.. list-table::
   :header-rows: 1

   * - layer
     - fill
     - rule kept
   * - Metal1 to Metal5
     - 1.0 to 5 um shapes, 0.6 um apart, 0.42 um from any drawn metal
     - kit's minimum density 35% and the 800 um window rules
   * - TopMetal1
     - 10 x 5 um bars, 3 um apart, 4.9 um from drawn metal
     - 25% minimum
   * - Activ, GatPoly
     - 3 um and 2 um squares on a 3.45 um grid, outside the rows and cells,
       1 um from drawn Activ, GatPoly and NWell; never overlapping
     - Activ 35% globally, GatPoly 15%
   * - TopMetal2
     - none: the chip's layer
     -

No metal fill lies within 2.0 um of a recurrence net on its own layer, nor
within 0.5 um of it on the layers above and below. The recurrence nets are
every net from the gain registers' D pins back to the registers that feed
them, and on the second revision they include the leakage step. The SRAM
outlines take no fill on Metal1 to Metal4.

Sign-off extracts the DEF without fill, so the fill's cost is measured by
the project's own timing in sign-off's extraction convention, with the
metal fill grounded (the worse case against floating fill). Every slack
less that cost must stay at or above 0 in both modes at every corner.

RTL freeze
~~~~~~~~~~

The RTL is frozen at ERROR_WIDTH 6. Later RTL changes need a reason from a
report, a review finding or a failing test. The 52% starting utilization of
the first synthesis at that width (535,903 um2 of standard cells and the ten
macros) gave a core of 2403.84 x 1202.04 um. The die is exactly twice as wide
as tall: 2446.08 x 1223.04 um, 2.992 mm2, with east and west margins of
21.12 um and north and south margins of about 11 to 13 um, in the placement
run with database 4d65952cc04d. The RTL freeze layout had equal margins and
a die of 2424.00 x 1224.72 um, 1.979:1.

160 MHz speed grade
-------------------

The speed grade ``dhulera_dpd_fast`` is the second revision's function with
``clk`` at 6.25 ns (160 MHz), built from the RTL and placed and routed anew
as a level of its own. Its RTL is the base RTL with the leakage step patched
in, which behaves exactly as the base while ``CTRL[8]`` is clear. The block
drops into the released slot, so the chip changes only its clock. The two
released levels stay as they are.

What stays as released:

- the die (2446.08 x 1223.04 um) and core (2403.84 x 1202.04 um) as fixed
  figures, pins and pin order, macro places and the grid, held at sign-off
  against the released base's final layout;
- the port budgets in ns (inputs 2.9, observation 3.6, outputs 2.9, APB 9),
  ``pclk`` at 50 MHz and scan shift at 25 MHz;
- uncertainty of 0.22 ns (setup) and 0.05 ns (hold), 5% OCV, the 0.15 ns
  skew budget, eight scan chains, clock gating and the block's own fill;
- the clock insertion delay that the chip balances to, within 0.1 ns at
  every corner.

The level's synthesized netlist takes 546,065 um2 of cells, so the fixed
core starts at 52.21% utilization with the macros, against 51.87% for the
released base's netlist in the same core.

.. list-table::
   :header-rows: 1

   * - item
     - released base
     - speed grade
   * - ``clk`` period
     - 7.2727 ns
     - 6.25 ns
   * - function
     - base, with the step added by ECO in the second revision
     - second revision, step synthesized in place
   * - setup margin in synthesis
     - 3.0 ns on the gain registers
     - 0.5 ns on the gain registers, 0.3 ns on every other register
   * - recurrence bound at placement
     - 2.5 ns
     - none
   * - spares
     - 260 cells beside each accumulator, from the trial synthesis of the step
     - 32 generic groups of 12 cells
   * - cases
     - made by the model at 7.2727 ns
     - made by the model at 6.25 ns, same testbench

Every case carries the period it was made at, and the APB traces depend on
the ratio of the two clocks (interface specification, "APB transfers"). The
level's design description gives ``clk`` at 6.25 ns, so the bench, the
gate-level runs, the mutants and the power workload run at that period.

Budgets at 6.25 ns
~~~~~~~~~~~~~~~~~~

- Stage: 6.25 ns less 0.22 ns uncertainty, 5% derate, 0.15 ns skew and
  about 0.6 ns of scan flip-flop overhead leaves about 5.0 ns of logic and
  wire at the slow corner, against 5.9 ns at 137.5 MHz.
- Macro read: clock to output is 5.32 ns at the slow corner, 5.6 ns with
  derate. With the macro clocks kept about 0.4 ns ahead of the register
  leaves, about 0.7 ns is left for the wire to the read data register and
  its setup, against 1.7 ns at 137.5 MHz. The read paths are judged after
  the clock tree, since at placement the macro clocks are not yet early.
- Macro write: the early macro clocks take 0.4 ns from the paths into the
  macros and help their hold.
- Synthesis asks 0.3 ns past the clock on every register, because sign-off
  times the layout up to 0.07 ns below the router and the fill takes about
  0.17 ns more in sign-off's scale (release 1.1 record). The gain registers
  keep 0.5 ns, the share that layout took from the recurrence in release
  1.0.

RTL changes for the speed grade are patches on the level's own copy of the
sources, like the ECO's, so the released RTL is unchanged. Every change is
cycle-exact and moves logic between stages that exist, adding none,
because port traces and final tables must match the model cycle for cycle.
The run records give each change with the path that called for it and the
recurrence slack before and after.

Recurrence
~~~~~~~~~~

The released base's recurrence takes about 4.5 ns (2.778 ns of routed
slack at 7.2727 ns). At 6.25 ns that leaves about 1.5 ns for the leakage
step synthesized in place, against 2.66 ns for the step mapped onto spares.
No ECO reserve is kept in the recurrence.

The level's one RTL change is in the recurrence. The released step adds one
LSB to the saturated sum after a comparison with the nominal value, so the
sum, the comparison and the step form three carry chains in a row. The
level's step forms the sum, the sum plus one, the sum less one and both
comparisons with the nominal value at once from the forwarded gain and the
delta, and then selects. A saturated sum selects the bound stepped inward
(0x7FFE or 0x8001 while ``CTRL[8]`` is set), so the results are those of
the released step in every case. No register is added or moved.

No register that starts the recurrence may drive a wire of a millimetre or
more, because the register's output alone then takes up to 1.2 ns of the
cycle. Such a register stands at its accumulator, or a buffer beside it
takes the far loads. In the level's layout the delta registers are moved
to their accumulator after global placement, and the stage-3 read
registers and ``CTRL[8]`` hand their loads beyond 300 um to a buffer
beside them. ``CTRL[8]`` sits in the register file, up to 1.7 mm from the
accumulators, and enters only the final select of the step, so its path
keeps about 1.7 ns of slack at 6.25 ns.

Reset and clock trees
~~~~~~~~~~~~~~~~~~~~~

Recovery of the clk-domain reset kept 1.060 ns with fill at 7.2727 ns, so
about 0.03 ns at 6.25 ns if the tree stayed as built for the released
clock. No RTL stage reaches that path, since every clk-domain register
takes its reset at the same edge. The reset tree therefore has its own
budget in the layout: recovery of every clk-domain register must keep at
least 0.5 ns at sign-off with fill. The synchronizer and its bypass mux are
placed at the middle of the registers the reset reaches, and the buffer
tree is built from there by repair at 6.25 ns.

The chip balances ``clk`` and ``pclk`` to the insertion delay of the
block's views, and the port budgets count from the block's clock arrival.
By the project's clock report the base has mean register arrivals of
1.945 / 1.261 / 0.866 ns for ``clk`` and 1.956 / 1.242 / 0.844 ns for
``pclk`` at the slow, typical and fast corners. The level's tree must keep
each within 0.1 ns. With the tree builder's own root cell, a small buffer
placed far from the ``clk`` pin, the level's tree came out 0.17 ns late,
so its root is a buf_16. Buffers at the clock ports then set the mean
arrival before the timing repair, and the clock ECO after routing holds
the register skew. The memories' clocks are built with a lead of 0.35 ns,
where the base builds 0.4 ns, because the level's routed tree put them up
to 0.12 ns further ahead than built.

Spares, power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~

The spares are a generic provision for a later metal-only change, sized
for no named change. They stand in 32 groups, 8 columns by 4 rows over the
core, of 12 cells each (384 cells, about 1% of the cells), of the types
that the netlist uses most: nand2, nor2, a21oi, o21ai, xnor2, inv, mux2,
a22oi, nand3 and buf. Their inputs are tied. The groups hold no flip-flop,
because a spare flip-flop fixed in place stops the clock tree builder.

Power scales with the clock, from 109.3 mW at the released workload to
about 130 mW planned, and the static IR drop rises with it from the
released 0.093% on VDD, against a limit of 3% per rail. Sign-off of
release 2.0 measured 125.3 mW and 0.104% (1.25 mV) at 160 MHz.

Metal-only revision of the speed grade
--------------------------------------

The level ``dhulera_dpd_fast_eco`` is the speed grade with symmetric output
saturation, built as a chip team builds a change once the base masks are
made: on the speed grade's routed layout, in the spare gates and in metal
alone. Every layer below Metal1 stays as released, and so do Via3 to
Metal5, TopVia1, TopMetal1 and their fill. The other three levels are
unchanged.

Each output component saturates to -8191 to 8191, so no output sample takes
-8192, which has no positive counterpart and overflows a later negation
such as a conjugate. A rounded value of -8192 or below gives -8191.
OUT_CLIPS counts a valid sample whose rounded value lies outside -8191 to
8191 in either component, and it changes at edge 8 as before. ``CONFIG[4]``
(SYMMETRIC_CLIP) reads 1 in this level and 0 in the others. With the
actuator disabled the output is the input sample, which never reaches
-8192, so nothing changes. Latency, throughput and every other register
are as in the speed grade.

.. list-table::
   :header-rows: 1

   * - item
     - speed grade
     - metal-only revision
   * - output range
     - -8192 to 8191
     - -8191 to 8191
   * - OUT_CLIPS event
     - rounded sum outside -8192 to 8191
     - rounded sum outside -8191 to 8191
   * - ``CONFIG[4]``
     - 0
     - 1
   * - layers that may differ
     - 
     - Metal1 to Metal3, Via1 and Via2, with the metal fill where the
       changed routes run

No register is added, because the spare groups hold no flip-flop. The
change is combinational between registers that exist:

- Bit 0 of each output register takes ``y[0]`` ORed with ``y == -8192``,
  gated by ``y_valid`` as before. Only bit 0 differs between -8192 and
  -8191.
- The count event is the registered clip flag, or ``y_valid`` with either
  component of ``y`` at -8192. ``y`` is gated by the sample valid and has
  no reset, so it keeps the last sample through gaps and resets, and every
  term read from it is qualified by ``y_valid``. Without that, a sample at
  exactly -8192 followed by a ten-cycle gap would count eleven times, and
  the count would run after a reset with no traffic.
- ``CONFIG[4]`` is ORed into bit 4 of the bridge's read hold register when
  the held address is CONFIG. A table transfer holds the TABLE_DATA
  address, so the term is 0 there.

The RTL patch changes the next state of exactly these registers and gates:
bit 0 of ``out_i`` and ``out_q`` of each band, each band's OUT_CLIPS clock
gate enable, and bit 4 of the read hold register. Equivalence then holds
register by register between the patched RTL and the changed layout.

Spares and routes
~~~~~~~~~~~~~~~~~

The compare of one component with -8192 is a 14-input AND. Six nor2 pairs
of bits 12 to 1 feed two nand3 and one nor2. A nand2 of that with bit 13
selects the output mux, whose other input is bit 13's own D (``y_valid``
and bit 13, which equals ``y_valid`` wherever the mux selects it). A mux
used as an AND of bit 13 and not bit 0 (its A1 on the group's tie cell)
and a nand2 give the compare for the count event. ``y_valid`` already
drives the eight loads that the fanout bound allows, so the event takes a
buffered copy of it that the layout already holds. Each half of a compare
sits in one spare group, and a buffer carries each net between groups, so
no spare gate drives a long wire. The event is formed in a fifth group
within a buffer's reach of both compares and toward the OUT_CLIPS clock
gate, up to 2 mm west. Buffers about 600 um apart carry it there, and an
inverter and a nand2 beside the gate OR it with the clip flag. The CONFIG
decode takes two groups beside the read hold register. The output
registers stand in the channels and beside the east spine (band 0 near
x 2060 um, band 1 near x 1540 um), so each band's compares take the four
groups nearest its ``y`` registers.

The count event reaches the clock gate's enable, which is timed at the
gate's clock, about 0.7 ns ahead of the leaf clocks, so it is the change's
tightest path. The output bits and the read bit keep several nanoseconds.

Only the nets whose pins change are routed. Every other net keeps its
wires, the clock nets and the recurrence's keep-out nets above all. A
changed net keeps its released wires where it can: a net that only gains
pins keeps them whole, and a two-pin net that a spare gate splits (the
output bits' D nets and the clip flag's run to its clock gate) keeps its
wires on Via3 to Metal5 for whichever of its two new nets runs the same
way, less the short piece below Metal4 at the other end. The router adds
the new branches on Metal2 and Metal3 alone, with blockages over Via3 to
Metal5 outside the kept wires while it runs. On Metal4 and Metal5 new
routes lay beside the clock trunks and moved the clock's insertion delay
and the macro clock leads, and each layer left alone is a mask the chip
keeps, so Via3, Metal4, Via4 and Metal5 stay as released. No antenna diode
can be added, so the route must leave no antenna violation by itself.

The released fill stays. The metal fill is made again only in the fill
windows that the changed routes cross, on Metal1 to Metal3, and the
front-end fill must come out as released. A layer-by-layer XOR against the
released speed grade's filled GDS, itself held to committed per-layer
digests, must show no difference outside Metal1 to Metal3, Via1 and Via2.
