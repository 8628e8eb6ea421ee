tenino_dpd interface
====================

This is what the block shows at its ports and registers. The number formats and
the arithmetic are those of the specification.

The text describes release 1.3. Where release 1.2 or 1.1 behaves otherwise, the
release is named.

Ports
-----

=====================  =====  =====  ==========================================
port                   dir    edge   function
=====================  =====  =====  ==========================================
clk_core               in     south  core clock, 115 MHz
rst_core_n             in     south  core reset, active low, asynchronous
pclk                   in     south  APB clock, 50 MHz, asynchronous to clk_core
presetn                in     south  APB reset, active low, asynchronous
drv_in_i[15:0]         in     west   drive sample I, Q1.15
drv_in_q[15:0]         in     west   drive sample Q, Q1.15
drv_in_valid           in     west   the sample is valid
drv_in_gate            in     west   RF pulse gate
drv_out_i[15:0]        out    east   predistorted sample I, Q1.15
drv_out_q[15:0]        out    east   predistorted sample Q, Q1.15
drv_out_valid          out    east   drv_in_valid nine cycles earlier
drv_out_gate           out    east   drv_in_gate nine cycles earlier
fb_fwd_i[15:0]         in     north  forward sample I, Q1.15
fb_fwd_q[15:0]         in     north  forward sample Q, Q1.15
fb_rfl_i[15:0]         in     north  reflected sample I, Q1.15
fb_rfl_q[15:0]         in     north  reflected sample Q, Q1.15
fb_valid               in     north  the feedback samples are valid
apb_psel               in     south  APB select
apb_penable            in     south  APB enable
apb_pwrite             in     south  APB write
apb_paddr[15:0]        in     south  byte address, bits 1:0 ignored
apb_pwdata[31:0]       in     south  write data
apb_prdata[31:0]       out    south  read data
apb_pready             out    south  transfer complete
apb_pslverr            out    south  transfer error
scan_en                in     south  scan shift enable
test_mode              in     south  test mode, bypasses the reset synchronizers
scan_in[7:0]           in     south  scan chain inputs
scan_out[7:0]          out    south  scan chain outputs
=====================  =====  =====  ==========================================

Drive in, drive out and feedback each have a register next to the pins, clocked
by clk_core, with no logic between. The APB outputs come straight from pclk
registers. In functional mode scan_en and test_mode are low.

Drive path
----------

A sample is captured from the drive-in pins at a rising edge of clk_core and its
result leaves the drive-out register at the ninth edge after. drv_out_valid and
drv_out_gate are the input flags of that sample. A sample whose valid flag is low
counts as zero in every output that it reaches. drv_out_i and drv_out_q are
driven in every cycle, valid or not.

The field loop must send zero or invalid drive while the gate is low. A valid,
non-zero sample with the gate low is still processed, but sets the status flag
GATE_LEAK, and it stops the refill for as long as it lasts (see Conflicts).

Register map
------------

Byte addresses on apb_paddr. Bits 1:0 are ignored. Registers marked pclk answer
in the APB clock domain alone. All others need the core and cross the bridge.

=================  =============  =====  ============================================
address            name           type   content
=================  =============  =====  ============================================
0x0000             ID             R      pclk; 0x5444_0001 with TAPS in bits 15:8
0x0004             BRIDGE         R      pclk; bit 0 CORE_READY
0x0010             COMMAND        W      bit 0 ARM, bit 1 FIT, bit 2 CLEAR,
                                         bit 3 REFILL; reads 0
0x0014             STATUS         R      see below
0x0018             LAMBDA         RW     bits 23:0, Q1.23, reset 0x7E_B852 (0.99)
0x001C             GNORM          RW     bits 23:0, Q4.20, reset 0x10_0000 (1.0)
0x0020             CAPSTRT        RW     bits 15:0, cycles, reset 0
0x0024             FBDELAY        RW     bits 7:0, cycles, reset 0
0x002C             MBIST_CONTROL  W      bit 0 START, bit 1 ABORT; reads 0
0x0030             MBIST_STATUS   R      self-test state and result, reset 0
0x0034             MBIST_FAILURE  R      first failure of the last self-test,
                                         reset 0
0x0100 + 8j        COEF_I         RW     w_j.I, Q4.20 in bits 23:0, j < K;
                                         reads sign-extended
0x0104 + 8j        COEF_Q         RW     w_j.Q, likewise
0x1000 + 4a        CAPDRV         R      drive buffer word a (I 31:16, Q 15:0)
0x1800 + 4a        CAPFWD         R      forward buffer word a
0x2000 + 4a        CAPRFL         R      reflected buffer word a
0x4000 + 0x800 m
 + 8i              TBL_E          R      table m, word i: E.I 31:16, E.Q 15:0
 + 8i + 4          TBL_S          R      table m, word i: S.I 31:16, S.Q 15:0
0x6000 + 8a        PMAT_I         R      matrix word a (0 to 63), P.I
0x6004 + 8a        PMAT_Q         R      matrix word a, P.Q
=================  =============  =====  ============================================

Unused bits read as zero and are ignored on writes. An access to an address not
in the table, a write to a read-only address, a table m of TAPS or above, or a
coefficient j of K or above completes with apb_pslverr high and prdata zero.

STATUS bits:

=====  ===========  ==========================================================
bit    name         meaning
=====  ===========  ==========================================================
0      ARMED        armed, waiting for the pulse gate
1      CAPTURING    a capture window is open
2      CAP_GOOD     a good capture is held; cleared by ARM and by an accepted
                    self-test START (release 1.3)
3      CAP_SHORT    the gate was low inside the drive window; cleared by ARM
4      CAP_FB_GAP   fb_valid was low inside the feedback window; cleared by ARM
5      FIT_BUSY     a fit or its refill is running
6      REFILLING    the refill is running
7      FIT_DONE     the last fit and refill finished; cleared by an accepted FIT
8      ARM_REFUSED  sticky: an ARM was refused
9      FIT_REFUSED  sticky: a FIT was refused
10     PARTIAL      sticky: the input register held gate high while REFILLING
11     GATE_LEAK    sticky: valid non-zero drive arrived with the gate low
18:16  LOADED       loaded flag of taps 2 to 0
=====  ===========  ==========================================================

Sticky bits are cleared by COMMAND.CLEAR, which takes effect before the other
bits of the same write.

Commands
~~~~~~~~

=====================================  =====================================
state when written                     outcome
=====================================  =====================================
ARM, idle                              CAP_GOOD, CAP_SHORT and CAP_FB_GAP
                                       clear, ARMED sets
ARM, while ARMED or CAPTURING          refused, ARM_REFUSED sets
ARM, while FIT_BUSY                    refused, ARM_REFUSED sets
FIT, CAP_GOOD and not FIT_BUSY         accepted: FIT_DONE clears, FIT_BUSY
                                       sets
FIT, ARMED or CAPTURING                refused, FIT_REFUSED sets
FIT, no good capture                   refused, FIT_REFUSED sets
FIT, while FIT_BUSY                    refused, FIT_REFUSED sets
REFILL, not FIT_BUSY                   accepted: the tables are refilled from
                                       the coefficients as they stand, with
                                       FIT_BUSY and REFILLING set and
                                       FIT_DONE cleared until it ends
REFILL, while FIT_BUSY                 refused, FIT_REFUSED sets
COEF write, while FIT_BUSY             completes with apb_pslverr, no change
several commands in one write          decided in the order CLEAR, ARM, FIT,
                                       REFILL, each seeing the state that the
                                       ones before left
=====================================  =====================================

ARMED ends only when a pulse starts the capture, or at rst_core_n, and no
command disarms. While the memory self-test runs, ARM, FIT and REFILL are
refused (section Memory self-test).

A capture may be fitted more than once. Each fit starts from the COEF registers
as they stand, so a second fit continues the adaptation. Coefficients written
over APB take effect in the tables only after a REFILL or a fit.

Capture timing
~~~~~~~~~~~~~~

After ARM, the first output sample with drv_out_gate high is sample c = 0. The
drive buffer word a is output sample CAPSTRT + a, and the forward and reflected
buffer words a are feedback sample CAPSTRT + FBDELAY + a, where feedback sample
c is what the feedback pins held just before the clock edge that produced output
sample c. Both windows are 512 cycles long. CAPSTRT and FBDELAY are taken when
the ARM is accepted. ARMED stays set through sample c = 0, CAPTURING is set from
sample c = 1 until the last buffer word is written, and in the next cycle
CAP_GOOD is set unless CAP_SHORT or CAP_FB_GAP is.

Fit results
~~~~~~~~~~~

While FIT_BUSY is high, COEF, TBL and PMAT reads return words that the fit is
changing, and their order against the fit is free. After FIT_DONE, COEF holds
the new coefficients, each table holds the refilled points and PMAT holds the
final matrix in words 0 to NW - 1. A TBL read returns the SRAM word whether or
not the tap is loaded, so a table that was never refilled reads undefined.

Bridge timing
~~~~~~~~~~~~~

ID and BRIDGE are answered on the pclk side. Every other address crosses the
bridge, and the access holds apb_pready low while the request crosses to
clk_core and the response crosses back. The lengths below are pclk cycles
counted with the setup cycle, and where two are given, the phase of the two
clocks decides between them.

=======================================  ====================================
access                                   pclk cycles
=======================================  ====================================
ID or BRIDGE, read or write              2
register access, or an access that ends  6 or 7
in an address error
memory read, memory free                 7 or 8
=======================================  ====================================

The slave starts an access only once the core has dropped its acknowledge of
the previous one, so an access set up in the cycle right after an access that
crossed the bridge takes up to two pclk cycles more than the table gives, and
one set up after one idle cycle up to one more.

A memory read whose memory is busy waits for a free cycle (next section). One
that finds no free cycle within 1024 clk_core cycles completes with
apb_pslverr high and prdata zero.

Conflicts
---------

Requests that meet on one memory are served in this order:

==================  ======================================================
memory              users, first to last
==================  ======================================================
gain table m        drive-path read, refill write, APB read
capture buffer      capture write or fit read, APB read
matrix SRAM         fit engine, APB read
==================  ======================================================

A lower user takes the first cycle that the higher ones leave free. The drive
path reads table m in every cycle in which its delayed sample is non-zero, so a
refill of table m waits while non-zero drive flows, and an APB read of table m
waits as well. The outcomes on one word are:

* Drive read against refill write of the same word: the drive read sees the old
  word in the cycle it reads. A refill cycle changes no drive output until the
  loaded flag is set, except in a later refill, where a pulse may run on a table
  of mixed old and new words (PARTIAL reports it).
* APB read against refill write of the same word: the APB read returns the word
  as it stands in the cycle of the read. The order is free, and software that
  needs the new word waits for FIT_DONE.
* APB read of a capture buffer during a capture: it returns the word as it
  stands when read, and the order against the capture is free.
* APB read of the matrix during a fit: as for the tables.
* A register write and a command in flight at once cannot happen, because the
  bridge carries one access at a time.

Memory self-test
----------------

The memory self-test writes and reads all six SRAMs through their BIST ports,
one operation a clk_core cycle, with the March C- test of the specification
(section Memory self-test). A test takes 10,248 clk_core cycles from the
acceptance of START until DONE is set, which is 89.1 us at 115 MHz, and ends
with every word of every memory at zero.

=====  ================  =====================
index  memory            read over APB as
=====  ================  =====================
0      drive buffer      CAPDRV
1      forward buffer    CAPFWD
2      reflected buffer  CAPRFL
3      table of tap 0    TBL_E, TBL_S, m = 0
4      table of tap 1    TBL_E, TBL_S, m = 1
5      matrix            PMAT_I, PMAT_Q
=====  ================  =====================

MBIST_CONTROL bits:

=====  ======  ===============================================================
bit    name    action
=====  ======  ===============================================================
0      START   starts a test, if nothing else runs (below)
1      ABORT   stops the running test
=====  ======  ===============================================================

MBIST_STATUS bits:

=====  ========  =============================================================
bit    name      meaning
=====  ========  =============================================================
0      BUSY      the test runs, from the acceptance of START to the edge that
                 sets DONE or ends an abort
1      DONE      the last test ran to its end; cleared by an accepted START
2      PASS      DONE and no FAIL bit set; cleared by an accepted START
3      REFUSED   sticky: a START was refused; cleared by an accepted START
4      ABORTED   the last test was stopped by ABORT; cleared by an accepted
                 START
13:8   FAIL      sticky: memory i failed, in bit 8 + i; cleared by an accepted
                 START
=====  ========  =============================================================

MBIST_FAILURE holds the first failure of the last test:

=====  ===================================================================
bits   field
=====  ===================================================================
8:0    word address of the failing read
11:9   element, 0 for M0 to 5 for M5
12     background, 0 for the checkerboard and 1 for the solid background
15:13  memory index
16     VALID: a failure is recorded
=====  ===================================================================

The fields read as zero while VALID is low. A failure is recorded only while
VALID is low, so later failures set their FAIL bit alone. If two memories fail
at the same edge, the lower index is recorded.

The three registers are reset by rst_core_n, and presetn alone leaves them as
they are. COMMAND.CLEAR does not touch them.

Self-test commands
~~~~~~~~~~~~~~~~~~

A write of MBIST_CONTROL is decided in the order ABORT, START.

=====================================  =====================================
state when written                     outcome
=====================================  =====================================
START, with BUSY, ARMED, CAPTURING     accepted: BUSY sets, and DONE, PASS,
and FIT_BUSY low                       REFUSED, ABORTED, FAIL and
                                       MBIST_FAILURE clear. The loaded flags
                                       of the drive path and STATUS.CAP_GOOD
                                       clear at the same edge (CAP_GOOD from
                                       release 1.3 on; release 1.2 kept it).
                                       CAP_SHORT and CAP_FB_GAP keep their
                                       values.
START, while BUSY                      refused, REFUSED sets
START, while ARMED or CAPTURING        refused, REFUSED sets
START, while FIT_BUSY (a fit or a      refused, REFUSED sets
refill runs)
ABORT, while BUSY                      the test stops (below)
ABORT, while not BUSY                  no effect
START and ABORT, while BUSY            the test stops, and START is refused
                                       with REFUSED set
START and ABORT, while not BUSY        as START alone
=====================================  =====================================

A refused START changes nothing but REFUSED: CAP_GOOD, CAP_SHORT and
CAP_FB_GAP keep their values. After an ABORT the macros latch
no further operation, A_BIST_EN falls at the next falling edge of clk_core and
BUSY falls at most four clk_core cycles after the edge that takes the write.
Once BUSY is low, ABORTED reads 1 while DONE and PASS stay 0. FAIL and
MBIST_FAILURE keep what the test had found.

During the test
~~~~~~~~~~~~~~~

==================================  =========================================
request or event while BUSY         outcome
==================================  =========================================
COMMAND.ARM                         refused, ARM_REFUSED sets
COMMAND.FIT or COMMAND.REFILL       refused, FIT_REFUSED sets
COMMAND.CLEAR                       as usual
APB read of CAPDRV, CAPFWD,         completes with apb_pslverr high and
CAPRFL, TBL_E, TBL_S, PMAT_I or     prdata zero
PMAT_Q
any other register access           as usual
drive and feedback samples          processed, on the reset gains, and
                                    nothing is captured
rst_core_n                          the test stops at once, A_BIST_EN falls
                                    in either clock phase, and the MBIST
                                    registers read 0 after the reset
presetn alone                       the test runs on, and its status can be
                                    read once the APB side is out of reset
scan shift (test_mode high)         A_BIST_EN is low whatever the controller
                                    holds
==================================  =========================================

FIT_DONE keeps its value through the test. A memory read fails if it
completes while BUSY is high, and one that completes after BUSY has fallen
returns the word as usual. No memory read can be pending when START is
accepted, because the bridge carries one access at a time.

The loaded flags clear when START is accepted, so from then on the drive path
passes every sample through unchanged on its reset gains, as after a reset,
and STATUS.LOADED reads zero. It stays so until the next refill, by
COMMAND.REFILL or a fit.

From release 1.3 on, STATUS.CAP_GOOD also clears when START is accepted, at
the same edge as the loaded flags, because the test overwrites the capture
buffers. It reads low during the test and after it, and a FIT is refused
(FIT_REFUSED sets) until an ARM and a capture set CAP_GOOD again. CAP_SHORT and
CAP_FB_GAP keep their values through the test, so they still describe the
capture made before it: after a test that followed a good capture, CAP_GOOD,
CAP_SHORT and CAP_FB_GAP all read low, as after a reset, and after one that
followed a short or gapped capture, CAP_SHORT or CAP_FB_GAP stays high over the
zeroed buffers. An ABORT or an rst_core_n in the middle of the test leaves
CAP_GOOD low (the reset clears all three flags). REFILL does not need CAP_GOOD
and is unchanged. Release 1.2 kept CAP_GOOD through the test, so that a FIT
after a test ran on zeroed buffers and reported FIT_DONE.

Memory contents
~~~~~~~~~~~~~~~

================================  ==========================================
after                             contents of all six memories
================================  ==========================================
a test that ran to DONE           every word zero, the failing cells aside
an ABORT                          undefined
rst_core_n during the test        undefined
================================  ==========================================

The coefficients are registers and the test leaves them as they were, so a
REFILL writes the tables from them again. The capture buffers then hold zeros,
and CAP_GOOD is low from the accepted START on (release 1.3), so a FIT is
refused until a new capture has been made. In release 1.2 CAP_GOOD kept its
value, and software had to capture again before the next FIT by itself.

Resets
------

rst_core_n resets the core: the drive pipeline (all outputs zero, valid and gate
low), the loaded flags (every tap back to its reset gain), the coefficients (to
the reset coefficients), the capture and fit state, the memory self-test, and
the core registers (LAMBDA, GNORM, CAPSTRT, FBDELAY, STATUS, MBIST_STATUS,
MBIST_FAILURE) to their reset values. The SRAM contents are kept but unused,
except that a reset in the middle of a self-test leaves them undefined. presetn resets the APB slave only. A reset of one
domain alone leaves the other running:

* While the core is in reset, drive and feedback samples are ignored. While
  BRIDGE.CORE_READY reads 0, an APB access that needs the core completes in 2
  pclk cycles with apb_pslverr high. An access that was waiting for the core
  when rst_core_n fell completes the same way, unless the core had already
  answered it. A register write that had already crossed may have taken effect
  before the reset cleared it.
* While the APB side is in reset, apb_pready is low, and an access that is
  presented is stretched until the reset has ended. The core keeps its
  registers and any fit. A request that had crossed to the core before presetn
  fell completes there whole, or not at all. A memory read that was still
  waiting for a free cycle ends at once, so the first access after presetn
  waits for no earlier request. The stretched access is then
  carried out again after the reset, because the APB side cannot know whether
  it had crossed, so software must not rely on a COMMAND write that met
  presetn having acted exactly once.

Both resets are synchronized: the internal reset is released at the second
rising edge of its own clock with the reset pin high. The first drive sample
accepted after rst_core_n is the one at the third rising edge of clk_core with
rst_core_n high, and its output leaves the drive-out register nine edges later.
The first APB access after presetn may be set up at the third rising edge of
pclk with presetn high. The slave starts no access before the fifth rising
edge, so an access set up at the third or fourth edge takes two or one pclk
cycles more than section Bridge timing gives. An access to a core register is
accepted once CORE_READY is set, which takes up to four pclk cycles after the
core's reset ends.

Each reset must stay low for at least 10 clk_core cycles and 4 pclk cycles,
whichever is longer (87 ns at the nominal clocks). That is long enough for the
reset synchronizers, for the other side to see the reset, and for a bridge
handshake that the reset interrupted to settle before either side starts
another. Both resets may be asserted in any order and at any time.

Three-tap derivative
--------------------

tenino_dpd_t3 has every port, register, command, reset behaviour and conflict
outcome above, at TAPS = 3. Only these rows differ:

=================  ===========================================================
item               at TAPS = 3
=================  ===========================================================
ID                 0x5444_0301
COEF_I, COEF_Q     j < 9; j of 9 or above completes with apb_pslverr
TBL_E, TBL_S       tables m = 0 to 2 (0x4000, 0x4800, 0x5000); m = 3 completes
                   with apb_pslverr
PMAT_I, PMAT_Q     words 0 to 44 hold the matrix after a fit (NW = 45)
STATUS.LOADED      bits 18:16 are the loaded flags of taps 2 to 0, all three
                   in use
MBIST_STATUS.FAIL  bits 14:8, memory i in bit 8 + i
MBIST_FAILURE      memory index 6 is tap 2's table
fit and refill     255 updates, at most 225,000 clk_core cycles together
=================  ===========================================================

The memory self-test covers seven SRAMs in 10,248 clk_core cycles:

=====  ================  =====================
index  memory            read over APB as
=====  ================  =====================
0      drive buffer      CAPDRV
1      forward buffer    CAPFWD
2      reflected buffer  CAPRFL
3      table of tap 0    TBL_E, TBL_S, m = 0
4      table of tap 1    TBL_E, TBL_S, m = 1
5      matrix            PMAT_I, PMAT_Q
6      table of tap 2    TBL_E, TBL_S, m = 2
=====  ================  =====================

If the matrix and tap 2's table fail at the same edge, index 5 is recorded, as
the lower index, with the matrix's own read. A table flags a read one edge
before the matrix does, so the two failing reads are consecutive operations,
tap 2's one after the matrix's. Only M5 reads on consecutive operations, so a
matrix failure at word a of M5 meets a tap 2 failure at word a + 1. Both FAIL
bits set at that edge, and with no other memory failing the registers read:

=================  ==========================================================
register           value
=================  ==========================================================
MBIST_STATUS       0x0000_6001 while BUSY, and 0x0000_6002 once the test ends
                   (DONE and FAIL bits 13 and 14, PASS low)
MBIST_FAILURE      VALID, index 5, element 5, the background and word a of
                   the matrix's read, and bits 31:17 low (0x0001_AA29 for
                   word 41 of the checkerboard)
=================  ==========================================================
