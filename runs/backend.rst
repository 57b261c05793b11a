Back end runs
=============

These are the runs from the placed design to GDS that decided how the back
end works. The final run starts from the placement whose database has the
SHA-256 prefix ``4a69117390b2``. It runs with four threads. On the placement
before it (``437e180d3f7c``) a second run gave the same DEF, byte for byte.

Final run
---------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - slow setup WNS (ns)
     - slow hold WNS (ns)
     - fast setup WNS (ns)
     - fast hold WNS (ns)
   * - port buffers, clock tree and repair
     - 61
     - 0.628
     - 0.220
     - 2.674
     - 0.050
   * - shift hold repair (shift mode)
     - 3
     - 18.103
     - 0.220
     - 19.082
     - 0.038
   * - first global route
     - 19
     - 0.562
     - 0.046
     - 2.855
     - -0.070
   * - global route after repair
     - (same stage)
     - 0.492
     - 0.250
     - 2.801
     - 0.069
   * - detailed route (extracted)
     - 23
     - 0.460
     - 0.136
     - 2.779
     - 0.042
   * - final, functional (extracted)
     - 7
     - 0.460
     - 0.158
     - 2.779
     - 0.047
   * - final, shift (extracted)
     - (same stage)
     - 18.294
     - 0.158
     - 19.178
     - 0.043

TNS is zero at every stage except the first global route, where fast hold
has -0.41 ns before its repair. The shift hold ECO (9 s) found 0.021 ns of
hold in shift on extracted wires, under its margin of 0.03 ns, and added 45
hold cells. The GDS takes about 12 s more. The recurrence keeps at least
2.72 ns of slack at the slow corner after routing.

- Global route: no overflow. Thirteen gcell edges exceed the adjusted
  capacity by 14 tracks in all, each with free tracks left. OpenROAD's own
  route of the same placement, drawn in the congestion picture, has no
  overflow either (27.5% of the adjusted capacity used).
- Detailed route: 0 DRC markers, 0 antenna violations, 2.93 m of wire and
  347,964 vias. The ECO routes its hold cells with 0 markers.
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
     - 1.868 / 1.967 / 2.323
     - 0.455
     - 2.083
     - 0.108
     - 0.308 to 0.445
   * - typical
     - 1.201 / 1.265 / 1.491
     - 0.291
     - 1.322
     - 0.073
     - 0.207 to 0.287
   * - fast
     - 0.810 / 0.857 / 1.000
     - 0.190
     - 0.889
     - 0.051
     - 0.139 to 0.190

At the slow corner 99% of the registers lie within -0.075 and +0.251 ns of
the mean. The tail is the 16 registers behind
``u_regs.g_band[0].g_counter[1].u_count_gate`` (+0.36 ns) and about 200
registers of ``u_band1.u_tap0.u_acc`` and their neighbours.

Sign-off (``--only slack,electrical``) passes both groups. Setup slack is
0.657 ns (functional, slow) and hold slack 0.092 ns (fast, both modes).
A separate ``--only clocks`` run passes too, with a port skew of 0.399 ns
against its bar of 0.5 ns, a clock skew figure of 0.493 ns and a clock slew
of 70 ps.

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

The slow-corner skew of 0.455 ns stays over the 0.15 ns of the stage
budget, and so do the typical (0.291 ns) and fast (0.190 ns) corners.
Setup and hold meet at every corner with it, and sign-off holds the port
registers to their window, so we leave it open.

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

- Register skew is over the 0.15 ns budget at all three corners (0.455,
  0.291 and 0.190 ns). A gated branch of the register file and the east end
  of band 1's tap 0 accumulator set it.

Skew by branch
--------------

The slow-corner arrivals of the clock report on the final layout
(placement database 4a69117390b2, rebuilt from a clean build folder with the
same figures) were read against each register's chain of tree cells up to
the clock port:

- 95% of the 4,522 clk registers lie within -0.077 and +0.132 ns of the
  mean, 99% within +0.251 ns. The ungated registers alone spread over
  0.228 ns (-0.099 to +0.129 ns), the west column of the core about
  0.1 ns later than the east.
- The 234 registers later than +0.13 ns all sit behind clock gates. Most
  belong to small gated groups of the register file, the envelope's port
  registers and the bridge's held transfer (8 to 41 registers each). Their
  gate hangs at a leaf buffer and drives a subtree of two or three more
  levels, so they come 0.2 to 0.36 ns late; the latest are the 16
  registers of the second event counter of band 0.
- The gated groups of the accumulators, at the full depth of the tree,
  lie within -0.067 and +0.040 ns, except the 40 registers behind one
  stage gate of band 1's tap 0 accumulator.

Moving the small groups' gates higher would leave the spread of the
ungated registers, which is itself over the budget, so a tree balanced
after routing is needed to meet it; the one trial of that (above) cost
setup slack and insertion delay. The item stays open.
- DRC and LVS of the GDS, antenna checks on the GDS and power were not run
  here.
- The congestion picture shows OpenROAD's global route, since OpenROAD
  cannot load the router's routes.
