=========================================
Antalaha-ACQ interface specification
=========================================

``acq_top`` has three neighbours on its south edge and a host on its west edge.
The ADC deserializer delivers a vector of eight samples every cycle, the modem
takes one acquisition report per preamble word, and the equalizer reads the
channel estimate one bin at a time. The host loads the twiddle and reference
tables and sets the threshold over APB4. This document gives every port, every
register and the outcome wherever two requests can meet on one address or
resource. How the engine computes its results is in the specification.

Ports of acq_top
================

The south ports are synchronous to ``clk_acq``, which is ``clk_w`` in mode W
and ``clk_n`` in mode N. The neighbours clock them with the raw clock of the
mode. The APB ports are synchronous to ``pclk``. Every synchronous port is
sampled or launched on the rising edge of its clock. The Edge column gives the
side of the die.

=============== ===== === ============ ===== ===============================================
Port            Width Dir Clock        Edge  Meaning
=============== ===== === ============ ===== ===============================================
clk_w           1     in  clock        south W clock, 1.0 GHz
clk_n           1     in  clock        south N clock, 625 MHz, asynchronous to ``clk_w``
scan_clk        1     in  clock        south scan clock, 100 MHz, used when
                                             ``test_mode`` = 1
smp_data        128   in  clk_acq      south eight samples, sample ``s`` in
                                             ``[16s +: 16]``, I in the low byte
smp_valid       1     in  clk_acq      south 1: the vector is valid
rpt_data        48    out clk_acq      south acquisition report (fields in the
                                             specification, section The report)
rpt_valid       1     out clk_acq      south one-cycle pulse per report
est_raddr       9     in  clk_acq      south bin to read, 0 to 511
est_ren         1     in  clk_acq      south read request, accepted only while
                                             ``est_ready`` = 1
est_rdata       32    out clk_acq      south bin value ``{Q16, I16}``, with ``est_rvalid``
est_rvalid      1     out clk_acq      south read data valid
est_ready       1     out clk_acq      south a complete estimate can be read
pclk            1     in  clock        west  APB clock, 100 MHz, asynchronous
presetn         1     in  async        west  APB side reset, active low
psel            1     in  pclk         west  APB select
penable         1     in  pclk         west  APB access phase
pwrite          1     in  pclk         west  1 write, 0 read
paddr           12    in  pclk         west  byte address
pwdata          32    in  pclk         west  write data
pstrb           4     in  pclk         west  write strobes, must be 4'b1111 on writes
pprot           3     in  pclk         west  ignored
prdata          32    out pclk         west  read data
pready          1     out pclk         west  transfer ends in this cycle
pslverr         1     out pclk         west  error response, with ``pready``
acq_rst_n       1     in  async        west  acquisition side reset, active low
rate_sel        1     in  async        west  0 selects W, 1 selects N
test_mode       1     in  static       west  1 puts ``scan_clk`` on every register
scan_en         1     in  scan_clk     west  1 shifts the scan chains and opens every
                                             clock gate
scan_in         18    in  scan_clk     west  chain inputs
scan_out        18    out scan_clk     west  chain outputs, 0 while ``test_mode`` is 0
=============== ===== === ============ ===== ===============================================

Samples
-------

A vector arrives in every cycle in which ``smp_valid`` is 1. There is no
backpressure, and ``smp_valid`` may be low for any number of cycles. A report
leaves 20 or 21 cycles after the vector that holds its word's last sample, and
idle cycles in between make that 23 cycles at most, or 24 in the window of
three vectors that two or three missed words leave and in the block after a
second tail (specification, sections Report latency and Gaps in smp_valid).
Samples are not used while the acquisition side is in reset, during a rate
switch, or while the lanes are cleared after either.

The engine counts valid vectors from a lane clear, and the report's timing
field is a position in that count. A testbench that needs a known origin keeps
``smp_valid`` low for 16 cycles after ``acq_rst_n`` rises in W. The first valid
vector after that is vector 0. After a rate switch the origin depends on the
synchronisers, and a testbench aligns its model on the first report.

Report
------

A report is one cycle of ``rpt_valid`` with ``rpt_data``. ``rpt_data`` is only
defined in that cycle. The modem sees one report per tracked preamble word and
none during the estimation field. The first report can be that of the word
after the detecting word (the third of the run). A word whose frequency
cannot be measured (for example a hit after two or more missed words, or
after one before any report of its TRACK, or a hit fewer than six cycles
after the detecting result whose metric is not within a factor of 8 of the
detecting word's) is tracked without a report, and so is an end marker there,
whose field is captured all the same (specification, sections The report and
End marker and flip).

Estimate read port
------------------

A read is accepted in a cycle in which ``est_ren`` and ``est_ready`` are both 1
at the pins. Three cycles later ``est_rvalid`` is 1 for one cycle and
``est_rdata`` holds bin ``est_raddr`` of the front estimate: bin ``k < 256``
from bits [31:0] of word ``k``, and bin ``k >= 256`` from bits [63:32] of word
``k-256``. ``est_ren`` with ``est_ready`` = 0 is ignored and gets no
``est_rvalid``. A read can be accepted in every cycle. ``est_rdata`` is defined
only in cycles with ``est_rvalid`` = 1.

=========== ==== ==== ==== ==== ==== ==== ====
Cycle       0    1    2    3    4    5    6
=========== ==== ==== ==== ==== ==== ==== ====
est_ready   1    1    1    1    1    1    1
est_ren     1    1    0    1    0    0    0
est_raddr   5    300  x    7    x    x    x
est_rvalid  0    0    0    1    1    0    1
est_rdata   x    x    x    b5   b300 x    b7
=========== ==== ==== ==== ==== ==== ==== ====

``est_ready`` is a level. It is 0 after reset until the first estimate is
complete, 1 while a complete estimate is in the front buffer and the port is
not idled, and 0 for a few cycles at each buffer swap (see `Estimate port
across a buffer swap`_). A rate switch and ``acq_rst_n`` also lower it. The
equalizer starts a new read of the estimate each time ``est_ready`` rises.

Ports of acq_lane
=================

Every lane pin is on the lane's south edge. The synchronous pins are on the
lane's own ``clk_acq``, which is balanced with the top's, so lane-to-top paths
are synchronous. Widths are given at ``CORR_BITS = 8``, the value in use, and
the formulas are in the specification, section Lane.

=============== ===== === ========== =================================================
Port            Width Dir Clock      Meaning
=============== ===== === ========== =================================================
clk_w           1     in  clock      W clock, into the lane's clock mux
clk_n           1     in  clock      N clock, into the lane's clock mux
scan_clk        1     in  clock      scan clock, into the mux's test input
rate_sel        1     in  async      requested mode, synchronised in the mux
test_mode       1     in  static     1 selects ``scan_clk``
acq_rst_n       1     in  async      acquisition reset, synchronised in the lane
smp_data        128   in  clk_acq    the lane's eight samples, ``[16j +: 16]`` being
                                     sample ``8k+p-7+j`` and ``j = 7`` the newest
smp_valid       1     in  clk_acq    1: the vector is valid
ctl_clear       1     in  clk_acq    synchronous clear of all lane state
ctl_block_end   1     in  clk_acq    the block ends with this cycle's vector, or
                                     without a vector when ``smp_valid`` is 0
ctl_word128     1     in  clk_acq    1 in mode N: 128-chip words
pk_valid        1     out clk_acq    one-cycle pulse: a block record
pk_metric       30    out clk_acq    largest metric of the block
pk_offset       5     out clk_acq    its position, in valid vectors from the block's
                                     first
pk_ca_i         16    out clk_acq    ``Ca`` at the peak, I
pk_ca_q         16    out clk_acq    ``Ca`` at the peak, Q
pk_cb_i         16    out clk_acq    ``Cb`` at the peak, I
pk_cb_q         16    out clk_acq    ``Cb`` at the peak, Q
pk_lag_i        36    out clk_acq    block lag, real part
pk_lag_q        36    out clk_acq    block lag, imaginary part
clk_sel_w       1     out clk_w      W-side enable of the lane's mux
clk_sel_n       1     out clk_n      N-side enable of the lane's mux
scan_en         1     in  scan_clk   scan shift enable, clock gate test enable
scan_in         2     in  scan_clk   chain inputs
scan_out        2     out scan_clk   chain outputs, 0 while ``test_mode`` is 0; tied
                                     to 0 in the RTL until the flow adds the chains
=============== ===== === ========== =================================================

``ctl_block_end`` normally comes with ``smp_valid``, in the same cycle as the
block's last vector. It can also come alone, in a cycle with ``smp_valid`` at
0, and the block then ends with the vectors it already has. It comes alone
only while a block is open. If ``ctl_block_end`` is at the lane's inputs in
cycle ``c``, ``pk_valid`` is 1 in cycle ``c+9`` and the ``pk_*`` outputs carry
the block's record. The record covers every valid vector of the block, the
last one included. Between pulses the outputs hold their values. For
example, a block whose vectors end in cycle 6 and whose ``ctl_block_end``
comes alone in cycle 9 gives ``pk_valid`` in cycle 18.
Below, a block of eight vectors ends in cycle 7 and a gap follows it. The gap
does not delay the record.

============== ==== ======= ==== ==== ======= ==== ====
Cycle          0    1 to 6  7    8    9 to 15 16   17
============== ==== ======= ==== ==== ======= ==== ====
smp_valid      1    1       1    0    0       0    0
ctl_block_end  0    0       1    0    0       0    0
pk_valid       0    0       0    0    0       1    0
============== ==== ======= ==== ==== ======= ==== ====

A clear drops every record that has not left. If ``ctl_clear`` is first 1 in
cycle ``t``, ``pk_valid`` is 0 from cycle ``t+1`` until the record of a block that ends after the
clear, and a dropped record leaves the ``pk_*`` outputs as they were. A record due in cycle ``t`` itself still leaves. After the clear the
history of the window, of word128 and of the lag is zero, the block position is
0 and no block is open. ``pk_valid`` is 0 at once when ``acq_rst_n`` falls.

APB registers
=============

The slave follows the AMBA APB Protocol Specification (APB4), chapters on
transfers and error response. ``paddr`` is a byte address of a 32-bit word,
and an address with ``paddr[1:0]`` not zero is unmapped. ``pprot`` is ignored,
and ``pstrb`` is ignored on reads.

The slave registers its response, so every transfer has at least one wait
state. Registers on the APB side (ID, CTRL, THRESHOLD and the holding register
behind REF_LO) and every error that needs no handshake answer after exactly one
wait state. Accesses to the acquisition side (STATUS, TWIDDLE, REF_HI) cross
into ``clk_acq`` through a four-phase request and acknowledge handshake, with a
two-flop synchroniser at each end, and hold ``pready`` low until the
acknowledge returns. Alone, such an access takes 5 wait states in both modes.
CTRL and THRESHOLD are sent over the same handshake, 6 ``pclk`` cycles a send,
and sends go before an access. One send can be in flight and the next pending
when the access arrives, so an access takes up to 13 wait states, and one more
for each rate switch during it. A STATUS read right after a THRESHOLD write
made as the resend after a reset's release starts takes the 13. A testbench
may fail a transfer that waits more than 16 cycles.

Register map
------------

================ ========== ====== ======== ==========================================
Address          Name       Access Side     Content
================ ========== ====== ======== ==========================================
0x000            ID         RO     APB      identification
0x004            CTRL       RW     APB      control
0x008            THRESHOLD  RW     APB      metric threshold
0x00C            STATUS     RO     acq      engine state
0x100 + 4(m-1)   TWIDDLE    WO     acq      twiddle ``m``, ``m = 1..64``
0x800 + 8k       REF_LO     WO     APB      bin ``k`` into the holding register,
                                            ``k = 0..255``
0x804 + 8k       REF_HI     WO     acq      reference word ``k``
================ ========== ====== ======== ==========================================

Every other address is unmapped. TWIDDLE and REF_HI write the memories
``u_twiddle`` and ``u_ref``, whose contents are not reset.

================ ========== ============ ====================================================
Register         Bits       Reset        Meaning
================ ========== ============ ====================================================
ID               [31:0]     0x4143_5101  constant, "ACQ" in ASCII and version 1
CTRL             [0]        1            ENABLE: 0 keeps the search from detecting a
                                         preamble and ends tracking
CTRL             [31:1]     0            read as 0, writes ignored
THRESHOLD        [31:0]     0x0040_0000  a block qualifies only if its metric,
                                         zero-extended, is at least this value
STATUS           [1:0]      0            STATE: 0 SEARCH, 1 TRACK, 2 CAPTURE, 3 ESTIMATE
STATUS           [2]        0            EST_VALID: a complete estimate is in the front
                                         buffer
STATUS           [3]        0            FRONT: front buffer, 0 ``u_est0``, 1 ``u_est1``
STATUS           [4]        0            MODE_N: the engine runs in mode N
STATUS           [31:5]     0            read as 0
TWIDDLE          [13:0]     none         ``round(8192 * cos(2 pi m/512))``, two's
                                         complement
TWIDDLE          [27:14]    none         ``round(8192 * sin(2 pi m/512))``, two's
                                         complement
TWIDDLE          [31:28]    none         ignored
REF_LO           [15:0]     0            I of bin ``k``, Q15
REF_LO           [31:16]    0            Q of bin ``k``, Q15
REF_HI           [15:0]     none         I of bin ``k+256``, Q15
REF_HI           [31:16]    none         Q of bin ``k+256``, Q15
================ ========== ============ ====================================================

The reset value of THRESHOLD is ``32'h0000_4000 << 2*(CORR_BITS-4)``, which is
0x0040_0000 at ``CORR_BITS = 8``, the metric of a W word at about -12 dBFS.
Writing ENABLE to 0 also returns the engine from TRACK to SEARCH without a
further report, while a frame in CAPTURE or ESTIMATE is finished.

The reset values of STATUS apply after ``acq_rst_n``. MODE_N changes when the
engine restarts in the new mode after a rate switch. STATUS is sampled in one
``clk_acq`` cycle while the request is served.

Access outcomes
---------------

======================================================= ============ ======== =====================
Access                                                  Wait states  pslverr  Effect
======================================================= ============ ======== =====================
read of ID, CTRL or THRESHOLD                           1            0        none
write of CTRL or THRESHOLD                              1            0        register written
write of REF_LO                                         1            0        holding register
                                                                              written
read of STATUS                                          5 (up to 13) 0        none
write of TWIDDLE or REF_HI, engine not busy             5 (up to 13) 0        memory word written
write of TWIDDLE or REF_HI, engine busy                 5 (up to 13) 1        none
access to STATUS, TWIDDLE or REF_HI while the           1            1        none
acquisition side is in reset
write with ``pstrb`` other than 4'b1111                 1            1        none
write of ID or STATUS                                   1            1        none
read of TWIDDLE, REF_LO or REF_HI                       1            1        none
access to an unmapped address                           1            1        none
======================================================= ============ ======== =====================

``prdata`` is checked only in the cycle that ends a read. It holds the register
value there when ``pslverr`` is 0 and is 0 when ``pslverr`` is 1.

The APB side sends CTRL and THRESHOLD together to the acquisition side after
every write to either of them, after ``presetn`` is released, and after it sees
the acquisition side leave reset (``acq_rst_n``). A send that is refused or
cut short by a reset is repeated. The write itself still ends after one wait
state. A value is in use within 8 ``pclk`` cycles after its write ends or
after the release. Block results decided before then may use the old value.
Every block result uses one whole value of each register.

APB timing
----------

A write to an APB-side register ends after one wait state:

=========== ====== ====== ====== ======
pclk cycle  0      1      2      3
=========== ====== ====== ====== ======
psel        1      1      1      0
penable     0      1      1      0
pwrite      1      1      1      x
paddr       0x008  0x008  0x008  x
pready      x      0      1      x
pslverr     x      0      0      x
=========== ====== ====== ====== ======

A read of STATUS waits for the acquisition side. The request leaves the APB
side in cycle 3, the acquisition side acknowledges it within a few of its own
cycles, and the acknowledge is seen on ``pclk`` after its synchroniser, so the
read ends in cycle 6:

=========== ====== ====== ====== ====== ====== ====== ====== ======
pclk cycle  0      1      2      3      4      5      6      7
=========== ====== ====== ====== ====== ====== ====== ====== ======
psel        1      1      1      1      1      1      1      0
penable     0      1      1      1      1      1      1      0
paddr       0x00C  0x00C  0x00C  0x00C  0x00C  0x00C  0x00C  x
pready      x      0      0      0      0      0      1      x
prdata      x      x      x      x      x      x      STATUS x
=========== ====== ====== ====== ====== ====== ====== ====== ======

Where requests meet
===================

APB against the engine
----------------------

The engine owns ``u_ref`` and ``u_twiddle`` while it is busy, from the start of
the FFT (the closing vector written) to the per-bin pass's last write. STATUS
reads ESTIMATE in that time and for the 4 swap cycles after it.

=================== ================== ===================== ==========================================
Resource            APB access         Engine use            Outcome
=================== ================== ===================== ==========================================
CTRL, THRESHOLD     read and write,    read at every block   Order free. A write is used from some
                    any time           result                block result on, within the time given
                                                             in `Access outcomes`_, and no result
                                                             sees a mixed value.
STATUS              read               updated every cycle   Order free. The value is one cycle's
                                                             state.
``u_twiddle``       TWIDDLE write      FFT and pass read     Refused (``pslverr``, no write) if the
                                                             request reaches the acquisition side
                                                             while the engine is busy, else written.
``u_ref``           REF_HI write       pass reads            As ``u_twiddle``.
holding register    REF_LO write       none                  APB only.
``u_data0`` to 3    none               capture, FFT          No APB access.
``u_est0``,         none               pass writes the       No APB access. The pass and the port
``u_est1``                             back, port reads the  never use the same buffer.
                                       front
=================== ================== ===================== ==========================================

Near the start of the FFT the order of a TWIDDLE or REF_HI write and the start
is free, because the request crosses clock domains: the write is either done
before the FFT starts, and is used by this estimate, or refused. It is never
done in part and never lands during the FFT, so every estimate uses the tables
as they stood when its FFT started. A write whose whole transfer falls while
STATUS would read SEARCH, TRACK or CAPTURE is always accepted. The engine does
not check that the tables are loaded, so an estimate made before they are is
meaningless.

One bin into a two-bin word
---------------------------

``u_ref`` has no write mask and holds bins ``k`` and ``k+256`` in one 64-bit
word, so bins are written in pairs through a 32-bit holding register on the APB
side. A REF_LO write puts bin ``k`` into the holding register and writes no
memory. A REF_HI write writes word ``k`` whole, with its own data as bin
``k+256`` and the holding register as bin ``k``. For example, bins 5 and 261 are
loaded by a write of bin 5 to 0x828 and then a write of bin 261 to 0x82C.

The holding register keeps one value and not its index, so the index of the
REF_LO address is not checked against the REF_HI address that follows. It
keeps its value after REF_HI, so a refused REF_HI can be repeated alone. A
second REF_LO before the REF_HI replaces the first. ``presetn`` clears it to 0.

Estimate port across a buffer swap
----------------------------------

When the per-bin pass has written the back buffer, ``est_ready`` goes low for
exactly 4 cycles and the buffers swap in that time. Reads accepted before the
fall return the old estimate. The first read accepted after the rise returns
the new one. In the table, ``S`` is the first low cycle:

============ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Cycle        S-2    S-1    S      S+1    S+2    S+3    S+4    S+5    S+6    S+7
============ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
est_ready    1      1      0      0      0      0      1      1      1      1
est_ren      1      1      1      1      0      0      1      1      0      0
est_raddr    10     11     12     12     x      x      0      1      x      x
accepted     yes    yes    no     no     x      x      yes    yes    x      x
est_rvalid   x      x      x      1      1      0      0      0      0      1
est_rdata    x      x      x      old 10 old 11 x      x      x      x      new 0
============ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

Because the read latency is 3, all reads of the old estimate have returned
before the swap can be seen. At the first estimate ``est_ready`` is already 0
and rises at ``S+4``. STATUS.FRONT changes inside the low window.

Estimate port across a rate switch
----------------------------------

Cycle 0 is the first cycle in which the top's synchronised copy of ``rate_sel``
differs from the running mode. It comes 2 or 3 old-clock edges after
``rate_sel`` changes at the pin. The top's mux gives 4 more edges of the old
clock, the last at the end of cycle 3, and then the clock stops. The control
and the mux synchronise ``rate_sel`` separately, and the control's flops are
clocked after the mux's (behind the mux and the clock tree), so the mux sees
the change at the same edge or one edge later. In the second case it gives one
more edge, at the end of cycle 4.

============ ====== ====== ====== ====== ====== ====== ==========================
Cycle        -2     -1     0      1      2      3      stop, then new clock
============ ====== ====== ====== ====== ====== ====== ==========================
est_ready    1      1      1      0      0      0      0 until the restart
est_ren      1      1      1      1      1      0      ignored
accepted     yes    yes    yes    no     no     x      no
est_rvalid   r(-5)  r(-4)  r(-3)  r(-2)  r(-1)  r(0)   0
rpt_valid    any    any    any    0      0      0      0 until a new report
============ ====== ====== ====== ====== ====== ====== ==========================

``r(n)`` is the return of the read accepted in cycle ``n``, if there was one.
As at any other time, ``est_ren`` is accepted in every cycle in which
``est_ready`` is 1 at the pins, cycle 0 included. The read accepted in cycle 0
returns with ``est_rvalid`` in cycle 3, and the edge at the end of cycle 3,
which is the old clock's last edge or the one before it, ends ``est_rvalid``.
So every accepted read gets exactly one ``est_rvalid`` before the clock stops,
and every output that is held through the stop has its valid at 0. A neighbour
that follows the mode with its own clock must keep the old clock until it has
seen ``est_rvalid`` low again, and only then move to the new one. The
testbench's equalizer does this. If the switch meets a swap, the buffers end up
with either the old or the new estimate in front, never a mix. An unfinished
pass is dropped and the front estimate stays. When the engine has restarted in
the new mode, ``est_ready`` rises again if EST_VALID is 1. That rise does not
mean a new estimate.

A new frame during the FFT
--------------------------

Capture stops at the closing vector and the engine searches again only when the
estimate is written and swapped. A frame whose preamble passes while the engine
is in CAPTURE or ESTIMATE is missed: it gets no report and no estimate, and the
front estimate is not changed by it. A frame whose preamble is still running
when the engine returns to SEARCH is found if at least three qualified words
are left, counting the end marker:

* With the end marker as the third qualified block, the engine captures at
  detection, without reports, if the field's first vector came after the
  engine returned to SEARCH. A block is decided about 20 cycles after its
  word, so a marker that reached the pins before the return cannot be
  captured: the frame is then missed, and the front estimate stays.
* With more words left, it tracks and reports them as usual, with the same
  rule for the capture at the end marker.
* With fewer, the frame is missed. If it was detected without its end marker,
  the loss exit returns the engine to SEARCH after 4 misses.

Rate switch and APB
-------------------

An APB access to the acquisition side during a rate switch waits (``pready``
low) while ``clk_acq`` is stopped and then ends normally. A TWIDDLE or REF_HI
write that meets the abort of an FFT is refused or accepted, and ``pslverr``
says which. ``rate_sel`` must not change again until the engine has restarted
in the new mode.

Resets in mid-traffic
=====================

A reset of one side leaves the other side running. No port takes a transfer
while the logic behind it is in reset. At power-up both resets are low
together, and both tables below apply. What each reset does inside the engine
is listed in the specification, section Resets.

``acq_rst_n`` alone
-------------------

============================ =================================================
Traffic when the reset falls Outcome
============================ =================================================
reports in TRACK             ``rpt_valid`` is 0 at once. No report until a new
                             detection after the release.
estimate reads               ``est_ready`` and ``est_rvalid`` are 0 at once.
                             Reads in flight get no ``est_rvalid``.
                             ``est_ren`` is ignored.
FFT or per-bin pass          Stopped, no swap. EST_VALID is cleared, so
                             ``est_ready`` stays 0 until the next estimate.
                             ``u_ref``, ``u_twiddle`` and the buffers keep
                             their contents.
samples                      Not used.
APB to the APB side          Unaffected. ID, CTRL, THRESHOLD and REF_LO work
                             through the reset.
APB to the acquisition side  Ends with ``pslverr`` after one wait state. An access in
                             flight also ends with ``pslverr``, and a memory
                             write it carried was done whole or not at all.
clock                        ``clk_acq`` moves from N to W through the
                             handover, or stays on W.
============================ =================================================

When ``acq_rst_n`` rises, the engine clears the lanes and starts in SEARCH in
W. The APB side sends CTRL and THRESHOLD again (see `Access outcomes`_). Until
they arrive the engine works with their reset values. If
``rate_sel`` is 1, a rate switch to N follows at once.

``presetn`` alone
-----------------

============================= =================================================
Traffic when the reset falls  Outcome
============================= =================================================
APB transfer in flight        Abandoned. A TWIDDLE or REF_HI write in flight is
                              done whole or not at all. Its late answer from
                              the acquisition side is dropped.
APB outputs in reset          ``pready``, ``pslverr`` and ``prdata`` are 0 from
                              the first ``pclk`` edge after the fall. A transfer
                              that ends in the cycle of the fall has already
                              taken effect.
CTRL, THRESHOLD               Return to their reset values, which are sent to
                              the acquisition side after the release (see
                              `Access outcomes`_). Until they arrive the
                              engine keeps the old values.
holding register              Cleared to 0.
reports, estimate port,       Unaffected.
samples, engine state
============================= =================================================

First access after a reset
--------------------------

================ ===================================== ==========================================
Reset            Access in the first cycle after       Outcome
                 the release
================ ===================================== ==========================================
``presetn``      any APB transfer                      Held with ``pready`` low until the APB
                                                       side has left reset (2 ``pclk`` edges
                                                       after ``presetn`` rises), then ends
                                                       normally.
``acq_rst_n``    ``est_ren``                           Ignored, because ``est_ready`` is 0
                                                       until the next estimate.
``acq_rst_n``    APB access to the acquisition side    The APB side sees the release through a
                                                       two-flop synchroniser, so an access
                                                       whose access phase starts within 2
                                                       ``pclk`` cycles of the release either
                                                       ends with ``pslverr`` and no effect, or
                                                       ends normally. Later accesses end
                                                       normally.
``acq_rst_n``    APB access to the APB side            Normal, as the APB side was not
                                                       affected.
``acq_rst_n``    a valid vector                        Not used until the lanes are cleared.
                                                       `Samples`_ gives the count's origin.
================ ===================================== ==========================================

Rate switch as seen by the neighbours
=====================================

During a switch the neighbours keep running on their raw clocks, while
``clk_acq`` stops for a few nanoseconds between the last old edge and the
first new one. Every output holds its value through the stop, so the top idles
the ports before it, as in the table of `Estimate port across a rate
switch`_.

=============== =====================================================================
Neighbour       What it sees
=============== =====================================================================
deserializer    Nothing changes at its port, because ``acq_top`` has no output
                to it. Vectors sent from cycle 0 of the switch until the restart
                are not used, and the vector count starts again at the restart.
equalizer       ``est_ready`` falls in cycle 1. Every read it made while
                ``est_ready`` was 1 returns exactly once, by cycle 3, and
                ``est_rvalid`` is low again by the old clock's last edge.
                The equalizer moves to the new clock only after it has seen
                that. During the stop ``est_ready`` and ``est_rvalid`` are 0.
                After the restart ``est_ready`` rises if an estimate is valid,
                and the equalizer reads it afresh on the new clock.
modem           ``rpt_valid`` is 0 from cycle 1 until the engine has detected and
                tracked a preamble in the new mode. A report that was still in the
                pipeline is dropped.
=============== =====================================================================

The engine is back in SEARCH in the new mode within the restart time given in
the specification's targets.
