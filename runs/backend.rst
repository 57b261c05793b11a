Back end runs
=============

These are the runs from the placed design to GDS that decided how the back
end works. The final run starts from the placement whose database has the
SHA-256 prefix ``4a69117390b2``. It runs with four threads. On the placement
before it (``437e180d3f7c``) a second run gave the same DEF, byte for byte.

Final run
---------

The final run starts from the same placement (``4a69117390b2``) with the
clock tree of the section "Clock tree balance" below, the clock ECO after
detailed routing and shift hold repair to 0.1 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - slow setup WNS (ns)
     - slow hold WNS (ns)
     - fast setup WNS (ns)
     - fast hold WNS (ns)
   * - port buffers, clock tree and repair
     - 41
     - 0.378
     - 0.245
     - 2.654
     - 0.054
   * - shift hold repair (shift mode)
     - 2
     - 17.959
     - 0.256
     - 19.061
     - 0.100
   * - first global route
     - 8
     - 0.385
     - 0.152
     - 2.934
     - -0.035
   * - global route after repair
     - (same stage)
     - 0.623
     - 0.301
     - 2.795
     - 0.090
   * - detailed route (extracted)
     - 6
     - 0.445
     - 0.256
     - 2.758
     - 0.060
   * - clock ECO (extracted)
     - 7
     - 0.445
     - 0.256
     - 2.758
     - 0.060
   * - final, functional (extracted)
     - 3
     - 0.445
     - 0.314
     - 2.759
     - 0.101
   * - final, shift (extracted)
     - (same stage)
     - 18.242
     - 0.259
     - 19.193
     - 0.101

TNS is zero at every stage except the first global route, where fast hold
misses by up to 0.035 ns before its repair. Shift hold repair added 226
hold cells before routing, and the ECO on extracted wires, which found 38
endpoints under 0.1 ns, added 1,078 more. The clock ECO put one buffer in
front of four clock gates (section "Clock tree balance"). The recurrence keeps 2.816 ns of
slack at the slow corner after routing.

- Global route: no overflow. Thirteen gcell edges exceed the adjusted
  capacity by 15 tracks in all, each with free tracks left, all at the
  west strip's edge beside the register file. OpenROAD's own route of the
  clock tree stage's layout, drawn in the congestion picture, has no
  overflow either (27.6% of the adjusted capacity used).
- Detailed route: 0 DRC markers and 0 antenna violations; sign-off counts
  2.95 m of wire. The ECO routes its hold cells with 0 markers.
- Slew, capacitance and fanout limits: no violation at any stage.

Clocks after routing, from the clock report:

.. list-table::
   :header-rows: 1

   * - corner
     - clk insertion min / mean / max (ns)
     - clk skew (ns)
     - pclk mean (ns)
     - pclk skew (ns)
     - macro lead (ns)
   * - slow
     - 2.050 / 2.130 / 2.238
     - 0.187
     - 2.154
     - 0.110
     - 0.380 to 0.467
   * - typical
     - 1.332 / 1.384 / 1.452
     - 0.120
     - 1.362
     - 0.069
     - 0.237 to 0.305
   * - fast
     - 0.905 / 0.949 / 0.998
     - 0.093
     - 0.915
     - 0.046
     - 0.151 to 0.210

With the first clock tree the same table read 0.455, 0.291 and 0.190 ns of
clk skew.

Sign-off passes this layout (``runs/signoff.rst``): setup 0.539 ns, hold
0.063 ns (shift, fast), and in its clocks check a port skew of 0.145 ns
against its bar of 0.5 ns (0.399 ns with the first tree), a clock skew
figure of 0.218 ns (0.493 ns) and a clock slew of 56 ps.

An antenna probe outside sign-off, the kit's antenna deck changed so that a
net counts as protected only where its own diode area exceeds the deck's
threshold, found no violation on the GDS of the first tree, on that of the rebalanced
tree or on the final one.
The probe is not part of the flow, and it was not shown failing on a bad
input, so its empty reports weigh less than a check's.

The kit's density rules alone (its DRC runner with only the density table,
6 minutes) fail on the final GDS, which carries no fill: Activ 33.35%
against a minimum of 35%, Metal1 to Metal5 11.92% to 26.45% against 35%,
TopMetal1 6.44% against 25%, and no TopMetal2. The integration notes give
the figures and leave fill to the chip.

Macro lead
----------

The tree builder ignores a latency set on a pin unless it is asked to build
it. With ``-latency_as_skew`` and -0.4 ns set on the twenty macro clock pins,
the macros arrive 0.36 to 0.44 ns ahead of the register mean before routing
on a trial placement. Routing moves the lead by a few tens of picoseconds.
On one placement the two pins of ``u_band0.u_tap0.u_act_table`` fell to
0.243 ns, and on the final one every macro stays between 0.308 and
0.445 ns.

Skew against estimated wires
----------------------------

The tree is planned on estimated wires, and routing moves groups of
registers by 0.1 to 0.25 ns against each other. The west strip comes out early, and the
registers behind clock gates come out late, because the tree builder hangs
every gate at the leaf level and builds a subtree below it. We tried:

.. list-table::
   :header-rows: 1

   * - change
     - skew before routing (ns)
     - skew after routing (ns)
     - outcome
   * - tree with ``-max_skew`` 0.05 (first real placement)
     - 
     - 0.226
     - kept
   * - estimates from the extraction rules
     - 0.332
     - 0.315
     - dropped, the tree builder balances worse
   * - ``repair_clock_tree`` on the routed tree
     - 
     - 0.25 to 0.20
     - dropped, it cost up to 0.3 ns of setup (once to -0.09 ns) and added
       0.58 ns of insertion delay
   * - late gates moved one level up the tree
     - 0.315 to 0.153
     - 0.25
     - kept
   * - late gates moved up to three levels
     - 0.48 to 2.23
     - 
     - dropped as it stood: on a later placement the new load slowed nets
       that also feed macros, and the tree fell apart
   * - the same, each move timed again and taken back unless it helps
     - 0.48 to 0.44
     - 0.45
     - kept

With that tree the slow-corner skew was 0.455 ns, over the 0.15 ns of the
stage budget, and so were the typical (0.291 ns) and fast (0.190 ns)
corners. The section "Clock tree balance" takes it further.

Shift mode
----------

The first sign-off run on a routed layout failed hold in shift by 1.47 ns
(slow) and 0.62 ns (fast), on 106 to 137 endpoints of the bridge:

::

   fail hold/shift/slow_1p08V_125C: -1.4658 ns (at least 0),
     u_bridge.hold_wdata[22]$_DFF_P_/Q to u_regs.tbl_wdata[22]$_DFF_P_/D

In shift both clocks come from one tester edge, so every crossing is timed,
and the pclk tree was 1.47 ns shorter than the clk tree. We now delay pclk
at its root to the clk mean (8 buffers), repair hold under the shift
constraints after the tree, and repeat that repair as an ECO on extracted
wires after the detailed route. Sign-off then passed.

Port buffers
------------

The same run failed ``port_buffers`` on ``rst_n`` and ``presetn``. Repairs
had taken out or bypassed the buffers that placement put at these ports.
Every input now has a buffer set dont_touch before the clock tree, and the
check passes.

Correlation
-----------

Sign-off reads the slow corner with maximum RC and 20 Ω vias. On one layout
the flow gave 0.676 ns on the crossing path from ``u_bridge.hold_addr[1]``
to ``u_regs.tbl_wen[3]`` (a ``set_max_delay`` path with weak gates on long
wires), and sign-off 0.166 ns. Repair now aims 0.2 ns past zero setup.

Open
----

- Register skew of clk is over the 0.15 ns budget at the slow corner
  (0.187 ns); the typical (0.120 ns) and fast (0.093 ns) corners meet it.
  The ends are ungated leaves in the north-east (early) and the south-west
  branch with the clk reset synchronizer (late).
- The SRAMs are black boxes in DRC and LVS, and DRC did not check density.
- The congestion picture shows OpenROAD's global route, since OpenROAD
  cannot load the router's routes.

Skew by branch
--------------

The slow-corner arrivals of the clock report on the layout with the first
clock tree were read against each register's chain of tree cells up to the
clock port:

- 95% of the 4,522 clk registers lay within -0.077 and +0.132 ns of the
  mean, 99% within +0.251 ns. The ungated registers alone spread over
  0.228 ns (-0.099 to +0.129 ns), the west column of the core about 0.1 ns
  later than the east.
- The 234 registers later than +0.13 ns all sat behind clock gates, most of
  them in small gated groups of the register file, the envelope's port
  registers and the bridge's held transfer (8 to 41 registers each). Their
  gate hung at a leaf buffer and drove a subtree of two or three more
  levels, so they came 0.2 to 0.36 ns late.
- The arrival at each tree buffer after extraction was 0.07 ns (west end)
  to 0.18 ns (east end) earlier than the placement estimate that the tree
  was balanced on. Nine tenths of the trunk wire lay on Metal4 and Metal5,
  and the estimate priced the long trunks to the east as slower wires, so
  the tree delayed the short western branches to match them.

Clock tree balance
------------------

Each idea was judged on the slow-corner register skew at global route
(estimated from the global routes) and the better ones after routing and
extraction. Skews are in ns; setup and hold are the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - change
     - at global route
     - after routing (slow / typ / fast)
     - outcome
   * - first tree (final layout of the RTL freeze)
     - 0.522
     - 0.455 / 0.291 / 0.190; setup 0.460, fast hold 0.047
     - replaced
   * - tree builder's skew bound 0.01 in place of 0.05
     - same tree
     -
     - no effect: the builder's messages count the macros' lead and the
       gates in the skew they report
   * - clock wire values set to the routed leaf layers
     - 0.522
     -
     - no effect: the estimate prices clock nets by their layers
   * - trunks held to Metal4 and Metal5 (placement redone with it)
     - 0.352
     -
     - kept, in the back end only
   * - and the late gated branches built in as lead
     - 0.309
     - 0.295 / 0.183 / 0.122; setup 0.395
     - kept
   * - the same lead without the trunk layers
     - 0.381
     -
     - dropped
   * - every register's lateness at a trial global route as lead, tree
       built again
     - 0.665
     -
     - dropped: the new tree is another tree, and the lateness of the old
       one does not carry over
   * - each gated branch's lateness at a trial global route as lead, tree
       built again
     - 0.407
     -
     - dropped, for the same reason
   * - the router's tree repair on the routed layout
     -
     - 0.232 (slow); insertion +0.33 ns
     - dropped: it delays the whole tree and unbalances the shift clocks
   * - gate lifts judged with offsets from a trial global route, skew growth
       0.015 / 0.03 ns
     - 0.249 / 0.244
     - 0.310 / - and 0.259 / 0.145 / 0.104
     - 0.03 kept
   * - lifts judged by the registers outside a 0.06 ns window
     - 0.322
     -
     - dropped: the late groups stayed
   * - the kept changes on the committed placement, trunk layers in the
       back end only
     -
     - 0.282 / 0.178 / 0.125; setup 0.340
     - kept
   * - and no lift that leaves its branch early by more than the limit
     -
     - 0.242 / 0.152 / 0.110; setup 0.544, fast hold 0.068
     - kept
   * - lifts only where the branch stays within 0.03 ns of the mean on the
       early side
     -
     - 0.257 (slow); setup 0.299
     - dropped
   * - after detailed routing, one buffer in front of each gate whose
       branch is early by more than 0.07 ns (four gates)
     -
     - 0.187 / 0.120 / 0.093
     - kept, as the clock ECO
   * - and the tree buffers above the late leaves made stronger
     -
     - 0.219 (slow)
     - dropped: the stronger cells load their parents' nets and delay the
       neighbours
   * - and, in a second round, one buffer in front of every leaf early by
       more than 0.06 ns and the slowest stage above every late leaf one
       size stronger
     -
     - 0.199 (slow); setup 0.322
     - dropped: one buffer is more than most leaves need, and the delayed
       leaves became the late end

Before the clock ECO the tree kept 99.5% of the registers within -0.084
and +0.084 ns of the mean at the slow corner; the early end was the
register file's gated groups that had been moved up the tree, and the
clock ECO delays them. On the final layout the early end is ungated leaves
of the north-east (-0.080 ns) and the late end is the branch of the south
west that holds the clk reset synchronizer (+0.108 ns): its buffer stands
500 um north of its leaves, a place that the tree builder chose and that a
stronger cell does not cure. Skew stays over the 0.15 ns budget at the slow
corner (0.187 ns) and meets it at the typical (0.120 ns) and fast
(0.093 ns) corners. The shift hold repair to 0.1 ns, which came after the
tree, moved these figures by less than 0.01 ns.

