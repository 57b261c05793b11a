Addresses are byte addresses on ``apb_paddr[11:0]``; bits 1 and 0 are
ignored. An address that is not listed ends with PSLVERR and has no effect.
A write to a read-only register is ignored and ends with OKAY. Band B's
registers stand at ``0x100 * (B + 1)`` plus the offset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ID
     - RO
     - [31:0] identification, 0x44504431
     - 0x44504431
   * - 0x004
     - CONFIG
     - RO
     - [3:0] ERROR_WIDTH, [4] SYMMETRIC_CLIP (1 in the metal-only
       revision of the speed grade, whose outputs saturate to -8191 to
       8191; 0 in the other levels)
     - ERROR_WIDTH, with SYMMETRIC_CLIP
   * - 0x008
     - CTRL
     - RW
     - [0] ACT_EN0, [1] LRN_EN0, [2] LO_EN0, [4] ACT_EN1, [5] LRN_EN1,
       [6] LO_EN1, [8] LEAKAGE_EN (second revision, reads 0 in the
       first). Unlike the other enables, which act at pipeline entry,
       LEAKAGE_EN acts at the recurrence, so a write that takes effect at
       edge e applies to every update whose edge 4 is e + 1 or later
     - 0x00000000
   * - 0x00C
     - STATUS
     - RO
     - [0] BUSY0, [1] BUSY1: a tap update of the band is between its
       edges 1 and 5 (set at edge 1, clear at edge 5). LO canceller
       updates do not set it
     - 0x00000000
   * - 0x010
     - COUNT_CLEAR
     - WO
     - [0] clears band 0's three counters, [1] band 1's; reads 0
     - 0x00000000
   * - 0x020
     - TABLE_ADDR
     - RW
     - [7:0] BIN, [8] TAP, [9] BAND, [10] COPY (0 actuator, 1 learner,
       for reads only)
     - 0x00000000
   * - 0x024
     - TABLE_DATA
     - RW
     - [15:0] gain I, [31:16] gain Q, at TABLE_ADDR; each access advances
       BIN
     - none
   * - B + 0x00
     - STEP
     - RW
     - [3:0] TAP0_STEP, [11:8] TAP1_STEP, [19:16] LO_STEP
     - 0x000C0E0E
   * - B + 0x04
     - DELAY
     - RW
     - [7:0] LOOP_DELAY, 2 to 255 (0 and 1 act as 2)
     - 0x00000010
   * - B + 0x08
     - OUT_CLIPS
     - RO
     - [15:0] outputs saturated, saturating count (in the metal-only
       revision, outputs outside -8191 to 8191)
     - 0x00000000
   * - B + 0x0C
     - GAIN_SATS
     - RO
     - [15:0] cycles with a saturated gain update, saturating count
     - 0x00000000
   * - B + 0x10
     - ERR_CLIPS
     - RO
     - [15:0] valid updates with a clipped error, saturating count
     - 0x00000000
   * - B + 0x14
     - LO_I
     - RO
     - [19:0] LO offset I, sign-extended to 32 bits
     - 0x00000000
   * - B + 0x18
     - LO_Q
     - RO
     - [19:0] LO offset Q, sign-extended to 32 bits
     - 0x00000000

Unlisted bits of a listed register read 0 and ignore writes. All registers
except TABLE_DATA are reset by the clk-domain reset.

A counter counts one for each cycle with its event and stops at 0xFFFF. It
changes one edge after the edge that registers the event: the output-clip
count at edge 8 of the sample, the error-clip count at edge 2 of the update
and the gain-saturation count at edge 5 of the update. A COUNT_CLEAR write at
the same edge wins.
