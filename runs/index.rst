Runs
====

One row for each run that decided something. Slacks are in ns at the slow
corner in ``func`` unless noted, hold at the fast corner after the clock
tree and at the slow corner with ideal clocks before it. Area is the
standard-cell area. The records beside this table give the paths and the
reasoning.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, ERROR_WIDTH 8
     - synthesis
     - 0.02 (estimate)
     - 
     - 
     - 
     - 
     - 550,385
     - synthesis
   * - ERROR_WIDTH sweep, 6 chosen
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 535,903
     - synthesis
   * - trial of the leakage step
     - synthesis of one accumulator
     - 2.86 (recurrence)
     - 
     - 
     - 
     - 
     - 14,198
     - trial_recurrence
   * - first placement, ERROR_WIDTH 8, recurrence at 2.15
     - detailed placement
     - 0.276
     - 0
     - -0.620 (ideal clocks)
     - 0
     - 
     - 
     - floorplan, checks
   * - placement, ERROR_WIDTH 6, chains ending on reset flip-flops
     - detailed placement
     - 0.494
     - 0
     - -0.614 (ideal clocks)
     - 0
     - 
     - 1,608,776 with macros
     - floorplan, checks
   * - first routed layout, shift hold failing
     - GDS
     - 
     - 
     - -1.47 (shift, slow)
     - 0
     - 0
     - 
     - backend
   * - final layout, placement database 4a69117390b2
     - GDS
     - 0.460
     - 0
     - 0.042
     - 0
     - 0
     - 
     - backend
   * - first whole sign-off, FAIL on listing and record
     - sign-off
     - 0.657 (sign-off)
     - 0
     - 0.092 (sign-off)
     - 0
     - 0
     - 687,268
     - signoff
   * - second whole sign-off with ``--record``, SIGNOFF PASS
     - sign-off
     - 0.657 (sign-off)
     - 0
     - 0.092 (sign-off)
     - 0
     - 0
     - 687,268
     - signoff
   * - rebalanced clock tree, shift hold to 0.03 ns
     - sign-off
     - 0.716 (sign-off)
     - 0
     - 0.006 (sign-off, shift fast)
     - 0
     - 0
     - 689,826
     - backend, signoff
   * - rebalanced clock tree, shift hold to 0.1 ns, SIGNOFF PASS recorded
     - sign-off
     - 0.539 (sign-off)
     - 0
     - 0.064 (sign-off, shift fast)
     - 0
     - 0
     - 696,418
     - backend, signoff
   * - clock ECO after detailed routing, SIGNOFF PASS recorded
     - sign-off
     - 0.539 (sign-off)
     - 0
     - 0.063 (sign-off, shift fast)
     - 0
     - 0
     - 696,534
     - backend, signoff

   * - 2:1 die, committed pin order, tree as at the RTL freeze
     - GDS
     - 0.429
     - 0
     - 0.103
     - 0
     - 0
     - 
     - base_closure
   * - west-strip region removed, leaf clock ECO, spares in bit order;
       sign-off FAIL on record only (commit 118a21f)
     - sign-off
     - 0.707 (sign-off)
     - 0
     - 0.135 (sign-off)
     - 0
     - 0
     - 701,140
     - base_closure
   * - ECO on spares in type order, then in bit order
     - ECO, GDS
     - -1.367, -1.730 (recurrence)
     - 
     - 
     - 0
     - 0
     - 
     - eco
   * - spares in one cluster per gain word, final base (commit 2392d62)
     - GDS
     - 0.554
     - 0
     - 0.138
     - 0
     - 0
     - 
     - base_closure
   * - ECO on the final base, 201 cells added
     - ECO, GDS
     - 0.084 (recurrence)
     - 0
     - 0.137
     - 0
     - 0
     - 
     - eco
   * - fill trial on the final base
     - fill, extraction
     - 0.420 with fill
     - 0
     - 0.074 with fill (shift fast)
     - 
     - 
     - 
     - fill
   * - closing run of both revisions with ``--record`` (commit 112c804),
       SIGNOFF PASS on both
     - sign-off
     - 0.659 / 0.021 (sign-off)
     - 0
     - 0.131 / 0.131 (sign-off)
     - 0
     - 0
     - 697,499 / 699,455
     - signoff, base_closure, eco
   * - release runs of both revisions, SIGNOFF PASS
     - sign-off
     - 0.659 / 0.021 (sign-off)
     - 0
     - 0.131 / 0.131 (sign-off)
     - 0
     - 0
     - 697,499 / 699,455
     - signoff
   * - ECO attempts on the recurrence (long-wire buffers, prefix step, Q
       step from the Q cluster's types)
     - ECO, sign-off slack
     - +0.342 to +0.668 (recurrence, sign-off)
     - 0
     - 
     - 0
     - 0
     - 
     - eco
   * - closing run of release 1.1 with ``--record`` (commit b8b783b), fill
       on both revisions, SIGNOFF PASS on both
     - sign-off, fill, timing with fill
     - 0.659 / 0.620 (sign-off), 0.468 / 0.449 with fill
     - 0
     - 0.131 / 0.131 (sign-off), 0.126 / 0.126 with fill
     - 0
     - 0
     - 697,499 / 698,798
     - release_1_1, eco
   * - release runs of release 1.1, SIGNOFF PASS
     - sign-off
     - 0.659 / 0.620 (sign-off)
     - 0
     - 0.131 / 0.131 (sign-off)
     - 0
     - 0
     - 697,499 / 698,798
     - release_1_1
   * - speed grade, first layout at 6.25 ns with the released flow
     - GDS, sign-off timing
     - 0.210; 0.138 (sign-off)
     - 0
     - 0.127
     - 
     - 0
     - 
     - speed_grade
   * - speed grade, recurrence step, synthesis margins, clock root delay,
       clock ECO reworked, reset root, far loads split
     - GDS, whole sign-off, timing with fill
     - 0.239; 0.422 (sign-off), 0.236 with fill
     - 0
     - 0.121; 0.136 (sign-off), 0.131 with fill
     - 
     - 0
     - 703,641
     - speed_grade
   * - metal-only revision of the speed grade on its spares, changed nets
       routed whole on Metal2 and Metal3, window fill (eight masks)
     - GDS, whole sign-off, timing with fill
     - 0.239; 0.422 (sign-off), 0.157 with fill
     - 0
     - 0.122; 0.136 (sign-off), 0.131 with fill
     - 
     - 0
     - 703,641
     - fast_eco
   * - the same, the changed nets keeping their released wires on Via3 to
       Metal5, window fill on Metal1 to Metal3 (four masks)
     - GDS, whole sign-off, timing with fill
     - 0.239; 0.422 (sign-off), 0.127 with fill
     - 0
     - 0.122; 0.136 (sign-off), 0.131 with fill
     - 
     - 0
     - 703,641
     - fast_eco
   * - release 3.0: the bridge mended, all four levels laid out again
       (base in the released outline, second revision by its ECO, speed
       grade anew, metal-only revision on its spares)
     - GDS, whole sign-off of each level, timing with fill
     - base 0.572, second revision 0.557, speed grade 0.195, metal-only
       0.190 (sign-off); the speed grade -0.022 and the metal-only
       revision -0.033 with fill
     - 0
     - 0.130, 0.127, 0.131, 0.131 (sign-off)
     - 
     - 0
     - 696,835 (base)
     - release_3_0
   * - release 3.1: second revision's ECO route off the clock wires,
       speed grade with a buf_16 clock root and a 0.35 ns memory lead,
       metal-only revision again on its spares
     - GDS, whole sign-off and release run of each level, timing with fill
     - base 0.572, second revision 0.552, speed grade 0.233, metal-only
       0.233 (sign-off); 0.452, 0.248, 0.111 and 0.023 with fill
     - 0
     - 0.130 on every level (sign-off), 0.097 with fill
     - 
     - 0
     - 696,835 (base)
     - release_3_1
   * - release 3.2: the speed grade's recurrence starts held under 500 um
       after every repair, its clock ECO sized to earliness, the
       metal-only revision again with buffers left out where unreachable
       and the window fill kept 2 um from the changed nets
     - GDS, whole sign-off and release run of each level, timing with fill
     - base 0.572, second revision 0.552, speed grade 0.205, metal-only
       0.201 (sign-off); 0.452, 0.248, 0.048 and 0.041 with fill
     - 0
     - 0.130, 0.130, 0.146, 0.146 (sign-off); at least 0.102 with fill
     - 
     - 0
     - 696,835 (base)
     - release_3_2
