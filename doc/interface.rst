==========================
vsb_sched interface
==========================

1 Ports
=======

vsb_sched has two clocks, two resets, three stream interfaces on clk_core, a register port on clk_reg and the
scan ports. Every output is driven by a register or a constant. The ports are listed below.

========== === ===== ========= =============================================================
Port       Dir Width Clock     Function
========== === ===== ========= =============================================================
clk_core   in  1               core clock, 80 MHz
rst_core_n in  1               core reset, active low, asynchronous assertion
clk_reg    in  1               register port clock, 25 MHz, asynchronous to clk_core
rst_reg_n  in  1               register port reset, active low, asynchronous assertion
shot_valid in  1     clk_core  shot stream word valid
shot_ready out 1     clk_core  shot stream word accepted when valid and ready are high
shot_data  in  64    clk_core  shot stream word (section 2)
mdc_valid  out 1     clk_core  main-deflector command valid
mdc_ready  in  1     clk_core  main-deflector command accepted when valid and ready are high
mdc_data   out 48    clk_core  subfield origin (section 4)
blk_valid  out 1     clk_core  blanker word, one cycle per word
blk_data   out 48    clk_core  blanker timing word (section 5)
blk_credit in  1     clk_core  one credit returned for each cycle high
reg_req    in  1     clk_reg   register request, held until reg_ack
reg_ack    out 1     clk_reg   access complete, high for one cycle
reg_write  in  1     clk_reg   1 for a write, 0 for a read
reg_addr   in  12    clk_reg   word address (section 7)
reg_wdata  in  32    clk_reg   write data
reg_rdata  out 32    clk_reg   read data, valid while reg_ack is high
scan_en    in  1               scan shift enable, 0 in functional operation
test_mode  in  1               test mode, 0 in functional operation
scan_in    in  8               scan chain inputs, chain 7 on clk_reg, 0 to 6 on clk_core
scan_out   out 8               scan chain outputs, undefined in functional operation
========== === ===== ========= =============================================================

2 Shot stream
=============

The shot stream is a valid/ready stream on clk_core. A word transfers on a rising edge with shot_valid and
shot_ready both high. shot_ready does not depend on shot_valid or shot_data in the same cycle. The source may
lower shot_valid or change shot_data in any cycle in which the word is not taken. A subfield is one header word
followed by its shot words.

2.1 Shot word
-------------

A shot word has bit 63 low. Its fields are given below.

====== ===== ===========================================================
Bits   Field Meaning
====== ===== ===========================================================
15:0   x     position inside the subfield, unsigned
31:16  y     position inside the subfield, unsigned
42:32  w     shot width
53:43  h     shot height
61:54  dose  dose class, the index of the dwell table
62           reserved, ignored
63           0
====== ===== ===========================================================

2.2 Header word
---------------

A header word has bit 63 high. Its fields are given below.

====== ========= ============================================================
Bits   Field     Meaning
====== ========= ============================================================
23:0   origin_x  subfield origin in the main field, unsigned
47:24  origin_y  subfield origin in the main field, unsigned
52:48  zone      main-field zone, which selects eight segments of each model
61:53  count_m1  number of shot words that follow, minus one (1 to 512 shots)
62               reserved, ignored
63     1
====== ========= ============================================================

2.3 Intake rules
----------------

The intake expects a header first. A header is held as pending until its first shot word arrives, and only then
does the subfield take a window half. The shots of a subfield keep their arrival index, 0 for the first shot word
after the header. The intake behaves as follows.

================================= ============================ ===================================================
State                             shot_ready                   Word received
================================= ============================ ===================================================
Expecting a header                CONTROL.enable               header: becomes pending. Shot word: dropped,
                                                               ERROR.stray_shot set
Header pending, no shot yet       the next half is free        shot word: the subfield takes the half, the word is
                                                               written at index 0. Header: replaces the pending
                                                               one, ERROR.empty_subfield set
Filling a half                    1                            shot word: written at the next index, the subfield
                                                               is closed after count_m1 + 1 shots. Header: closes
                                                               the subfield with the shots received, becomes
                                                               pending, ERROR.early_header set
================================= ============================ ===================================================

shot_ready is also low around a core reset (section 9). A subfield that is open (header pending or half filling)
is still accepted after CONTROL.enable is cleared, so the block can drain and STATUS.idle can rise. An empty
subfield, one whose header is replaced before any shot word, reaches neither the window nor the main-deflector
unit, and it does not change the previous origin.

3 Scheduling
============

3.1 Issue order
---------------

The shots of a subfield are issued in an order that depends only on the shot data and the tables. Before each
issue the candidates are the first min(LOOKAHEAD, n) unissued shots of the current subfield in arrival order,
where n is the number of its unissued shots. The candidate with the smallest key {cost, arrival index} issues,
so equal costs issue in arrival order. Subfields are issued whole and in arrival order. LOOKAHEAD is 8 and is
read from CONFIG.

3.2 Cost
--------

The cost of a candidate is its settling time in ticks, where one tick is one clk_core period. It is computed
from the candidate's (x, y, w, h), the last position (last_x, last_y) and the last size (last_w, last_h) with the
eight segments of each model for the current subfield's zone, as follows.

::

   d_sub     = max(|x - last_x|, |y - last_y|)                     16 bits
   d_shape   = max(|w - last_w|, |h - last_h|)                     11 bits
   seg(d, m) = highest k in 1..7 with (d >> 4) >= start(m, k), else 0
   cost      = (16 * (intercept_sub + intercept_shape)
                + slope_sub * d_sub + slope_shape * d_shape) >> 4  21 bits

The start of segment 0 is not used. The select is a priority select, so starts that do not ascend still give one
segment. The terms use the entry of the selected segment of each model.

The last position is the rest position (0x8000, 0x8000) for the first shot of every subfield, and the position of
the last issued shot otherwise. The last size is that of the last issued shot, across subfields. After a core
reset the last size is unknown, and the first shot issued uses d_shape = 2047 in segment 7 of the shaping model.

3.3 Main-deflector price
------------------------

Each non-empty subfield has a main-deflector price. Its jump is max(|origin_x - previous origin_x|,
|origin_y - previous origin_y|), 24 bits, and its jump class is jump[23:16]. The price is bits 20:0 of the settle
table entry of that class. The previous origin is that of the previous non-empty subfield since the last core
reset. The first subfield after a core reset has class 255.

4 Main-deflector command
========================

The main-deflector command is a valid/ready stream on clk_core with one command per non-empty subfield.
mdc_valid stays high, with mdc_data stable, until the command is accepted. Its word is given below.

====== ========= ================================
Bits   Field     Meaning
====== ========= ================================
23:0   origin_x  origin of the subfield
47:24  origin_y  origin of the subfield
====== ========= ================================

The command of subfield s is offered no earlier than the cycle after the last blanker word of s-1, and the first
blanker word of s is presented on a clk_core edge after the one that accepts the command of s. The receiver must
apply an accepted origin only when the blanker driver reaches the word flagged as the first of its subfield. Up
to eight words of earlier subfields can still wait in the blanker receiver's buffer, so the receiver must hold up
to nine accepted origins that are not yet applied, or hold mdc_ready low until it has room.

5 Blanker link
==============

The blanker link sends one 48-bit timing word per issued shot, in issue order, on a credit link. The word is
given below.

====== ========== =======================================================================
Bits   Field      Meaning
====== ========== =======================================================================
20:0   settle     settling time in ticks: the cost, and for the first shot of a subfield
                  the larger of the main-deflector price and the cost. In revision 1, the
                  larger of that value and SETTLE_MIN (section 7.1)
36:21  dwell      dwell in ticks, bits 15:0 of the dwell table entry of the shot's dose
45:37  index      arrival index of the shot inside its subfield
46     first      the shot is the first issued of its subfield
47                0
====== ========== =======================================================================

The deflector drivers select the position and size of each shot by its arrival index, because the words leave in
issue order, not arrival order. The link starts with eight credits after a core reset. A word is presented on a
clk_core rising edge, after which blk_valid is high with its blk_data for one cycle. A word is presented only
while a credit is held, and it spends one. Each cycle with blk_credit high returns one credit. The count never
exceeds eight, so the receiver's buffer must hold eight words. The link and its receiver are reset together by
rst_core_n.

6 Register port
===============

The register port is synchronous to clk_reg. The master raises reg_req with reg_write, reg_addr and reg_wdata,
and holds all four until reg_ack has been high for one cycle. reg_ack is high for exactly one cycle per access,
with reg_rdata valid for a read. After reg_ack the master may lower reg_req or present the next access in the
following cycle. An access takes about four clk_reg cycles plus four clk_core cycles. reg_ack is raised only
for an access that has completed in the core, and never while rst_reg_n is active.

7 Registers and tables
======================

The register map is given below. Addresses are word addresses.

============= ============= ====== ===============================================================
Address       Name          Access Content
============= ============= ====== ===============================================================
0x000-0x0FF   SUB_TABLE     rw     sub-deflector model, entry zone × 8 + segment
0x100-0x1FF   SHAPE_TABLE   rw     shaping model, entry zone × 8 + segment
0x200-0x2FF   MD_TABLE      rw     main-deflector settle table, entry jump class
0x300-0x3FF   DWELL_TABLE   rw     dose-to-dwell table, entry dose class
0x400         CONTROL       rw     bit 0 enable, reset 0
0x401         STATUS        ro     bit 0 idle, bit 1 subfield open at intake, bits 5:2 blanker
                                   credits, bit 6 active segment bank valid, bit 7 next segment
                                   bank valid
0x402         ERROR         rw1c   bit 0 table write dropped, bit 1 early header, bit 2 stray shot
                                   word, bit 3 empty subfield
0x403         SHOTS         ro     bits 31:0 blanker words sent since core reset, wraps
0x404         SUBFIELDS     ro     bits 31:0 main-deflector commands accepted since core reset,
                                   wraps
0x405         CONFIG        ro     bits 3:0 LOOKAHEAD, bits 7:4 revision
0x406         SETTLE_MIN    rw     revision 1: bits 20:0 settle floor in ticks, 0 after both
                                   resets together, kept by either alone (section 9)
0x407-0xFFF                        read as 0, writes ignored
============= ============= ====== ===============================================================

Bits not listed read as 0. A model entry (SUB_TABLE and SHAPE_TABLE) is laid out as follows.

====== ========== ==================================================================
Bits   Field      Meaning
====== ========== ==================================================================
11:0   start      segment start, in units of 16 LSB of the distance
19:12  slope      unsigned, four integer and four fraction bits, ticks per LSB
31:20  intercept  ticks
====== ========== ==================================================================

MD_TABLE entries use bits 20:0 as the price in ticks, and DWELL_TABLE entries bits 15:0 as the dwell in ticks.
The other bits are stored and read back but not used.

CONFIG bits 7:4 give the revision of the block. Releases 1.0 and 1.1 are revision 0, in which CONFIG reads 0x08
and address 0x406 reads as 0 and ignores writes. Release 1.2 is revision 1, in which CONFIG reads 0x18.

STATUS.idle is 1 when the intake expects a header with none pending, both window halves are free, no shot waits in
the refill or the candidate pool, no issue is in progress, the segment loader and the main-deflector unit are idle
and the timing generator holds no word. With no subfield open, STATUS.idle rises on the clk_core edge after the
one that presents the last blanker word.

STATUS bits 6 and 7 are 0 after a core reset and after an accepted table write. Otherwise they show the segment
loader's state for diagnosis, and the edge on which either is set is free.

7.1 Access timing and settle floor
----------------------------------

Every access is performed by the core on a clk_core rising edge, its landing edge. The port is idle from the
sixth clk_reg rising edge after the one that raises reg_ack, and from the sixth after the release of rst_reg_n.
For a request presented with the port idle, counted from the clk_reg rising edge that first samples it, the
landing edge is the third clk_core rising edge after it, or the fourth when the first synchronizer stage misses
the request. A request presented earlier lands between that edge and its reg_ack.

A write takes effect on its landing edge, and a read returns the state after the second clk_core rising edge
after its landing edge. In that state SHOTS counts the words presented before that edge and SUBFIELDS the
commands accepted before it. STATUS bits 5:2 count a credit as spent from the edge that presents its word, and
as returned from the edge after the one that samples blk_credit high.

SETTLE_MIN, from revision 1, sets a floor on the settle field of every blanker word, because the deflection
amplifiers need a minimum settle after every shot however short the jump. The settle field of each word is the
larger of its revision 0 value and SETTLE_MIN. The cost that orders the issue does not change, so the issue
order, the main-deflector commands, the dwell and the index are those of revision 0. With SETTLE_MIN at 0 every
port behaves as in revision 0, apart from reads of CONFIG and of 0x406.

SETTLE_MIN can be written at any time, with CONTROL.enable at 0 or 1 and with words flowing. Bits 31:21 of the
write data are ignored and read as 0. A write of SETTLE_MIN leaves ERROR and the segment banks as they are. Each
blanker word is built on the edge that presents it from the SETTLE_MIN held before that edge. A word presented on
the landing edge of the write or before carries the old floor, and every word presented after it carries the new
one, until the next SETTLE_MIN write lands. A core reset alone and a register-port reset alone keep SETTLE_MIN
(section 9), so every word presented after reg_ack of the write carries the new floor, whatever resets come after
it, until software writes SETTLE_MIN again or both resets are asserted together. A word always carries all 21
bits of one value.

8 Contention and ordering
=========================

The cases in which two requests can meet on one address or resource are settled as follows.

========================================= =====================================================================
Case                                      Outcome
========================================= =====================================================================
Table write while CONTROL.enable = 1 or   The write is dropped, ERROR bit 0 is set and the access is still
STATUS.idle = 0                           acknowledged. The scheduler never reads a table that is written.
Accepted table write                      Both segment banks become invalid, so the next subfield loads its
                                          zone again, even a repeated one.
Table read at any time                    Allowed. It uses port 0 and has no side effect. Port 1 reads by the
                                          scheduler go on unchanged.
The two window halves                     Subfields take the halves strictly in turn. A half is written only
                                          after the refill has read every shot of its previous subfield. The
                                          refill reads an index only after it has been written.
mdc command against blanker words         The command of subfield s follows the last word of s-1 and precedes
                                          the first word of s, in the cycles given in section 4.
SETTLE_MIN write while words flow         Words presented on or before the landing edge carry the old floor,
                                          and later words the new one (section 7.1). No word mixes bits of the
                                          two values.
ERROR write against an error event        For a bit written with 1, a stray shot word, early header or empty
                                          subfield taken on the edge before the landing edge, or later, leaves
                                          the bit set, and the write clears the bit of one taken earlier.
Core reset during a register access       The access either completes before the reset or is performed once
                                          more after it. Writes rewrite the same value, and reads have no side
                                          effect. ERROR writes clear the same bits. The reset keeps SETTLE_MIN,
                                          so every word presented after it carries the floor held before it
                                          until a SETTLE_MIN write lands, whether a CONTROL or SETTLE_MIN
                                          access was cut by the reset, waited in it or was acknowledged
                                          before it. A SETTLE_MIN read cut by the reset returns the floor
                                          held.
Register-port reset during an access      The access is performed at most once, with the fields as held, since
                                          the field registers take no reset. reg_ack is not raised for it, and
                                          the master repeats the access.
Core reset during shot or link traffic    Words in the window and pool are lost. The links restart with eight
                                          credits, and the receivers must be reset with the block.
Both resets together                      Both sides start clean and SETTLE_MIN is 0. An access in flight is
                                          lost and never acked.
========================================= =====================================================================

9 Resets
========

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain. The
minimum lengths below cover every clock, pipeline and handshake that each reset must clear.

========== ============================================ ================================================
Reset      Minimum length                               Clears
========== ============================================ ================================================
rst_core_n 3 clk_reg periods + 2 clk_core periods       everything on clk_core except the SRAM contents,
           (145 ns)                                     the registers at SRAM pins and SETTLE_MIN
rst_reg_n  4 clk_reg periods (160 ns)                   the register port's control, not its held
                                                        fields or read data
both       160 ns with both asserted                    what each clears alone, and SETTLE_MIN
========== ============================================ ================================================

SETTLE_MIN is cleared only while both resets are asserted together, as at power-up, so that a core reset never
lowers the floor that software wrote. Its flops have a reset synchronizer of their own on clk_core, whose input
is asserted while rst_core_n and rst_reg_n are both low and released when either is released. Either reset
alone keeps SETTLE_MIN. When the chip asserts both resets together, it holds them together for at least
160 ns.

No port accepts a transfer while the logic behind it is in reset. shot_ready, mdc_valid and blk_valid are low from
the assertion of rst_core_n, and rise no earlier than the third clk_core rising edge after its release. reg_ack is
low while rst_reg_n is active. An access presented in the first clk_reg cycle after rst_reg_n is released is
accepted. An access that waits while the core is in reset is performed once the core leaves reset.
