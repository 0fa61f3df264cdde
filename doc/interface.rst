.. ============================================================================
.. interface.rst : ports, registers and behaviour seen at the boundary
.. ============================================================================

=====================================
SAROD-CKPT interface specification
=====================================

1 Design
========

SAROD-CKPT takes checkpoints of the traffic on four links of the emulator
interconnect chip. In normal operation every data flit received on link N is
delivered on ``fabric_outN``, and every word accepted on ``fabric_inN`` is
sent on link N. A checkpoint freezes eight memory modules, sends a marker on
each transmit link and keeps every data flit that arrives on a receive link
until that link's marker arrives. The host reads these logs over AXI4-Lite,
and a resume releases each log in order, ahead of the traffic that arrived
behind it.

All times are at the pins of ``sarod_ckpt``. A cycle is a ``core_clk`` cycle
unless stated otherwise, and "edge N" is the Nth rising ``core_clk`` edge
after the event named.

2 Ports
=======

The block has the ports below. Every output is driven by a register.

=========================  =====  ==========  ==========================================
Port                       Dir    Clock       Function
=========================  =====  ==========  ==========================================
core_clk                   in     .           core clock, 1.125 GHz
rx_clk0 .. rx_clk3         in     .           recovered clock of link N, 1.0 GHz +/-300 ppm
rst_core_n                 in     async       core domain reset, active low
rst_cfg_n                  in     async       cfg domain reset, active low
rst_rx0_n .. rst_rx3_n     in     async       receive domain reset of link N, active low
rxN_flit[127:0]            in     rx_clkN     received word
rxN_type[1:0]              in     rx_clkN     received word type
txN_flit[127:0]            out    core_clk    transmitted word
txN_type[1:0]              out    core_clk    transmitted word type
txN_ready                  in     core_clk    PCS can take non-idle words
fabric_outN_data[129:0]    out    core_clk    delivered flit, {type, flit}
fabric_outN_valid          out    core_clk    valid
fabric_outN_ready          in     core_clk    ready
fabric_inN_data[129:0]     in     core_clk    flit to send, {type, flit}
fabric_inN_valid           in     core_clk    valid
fabric_inN_ready           out    core_clk    ready
ckpt_start                 in     core_clk    checkpoint command, one-cycle pulse
ckpt_epoch[15:0]           in     core_clk    epoch of the command, valid with ckpt_start
ckpt_resume                in     core_clk    resume or abort, one-cycle pulse
ckpt_done                  out    core_clk    all acknowledges and markers are in
ckpt_busy                  out    core_clk    a command would be ignored
ckpt_incomplete            out    core_clk    the last checkpoint was aborted
freeze_req[7:0]            out    core_clk    freeze request to memory module M
freeze_ack[7:0]            in     core_clk    freeze acknowledge from memory module M
axi_*                      .      cfg_clk     AXI4-Lite slave, 18-bit address, 32-bit data
cfg_phase                  out    core_clk    high in each cycle that ends on a cfg_clk edge
scan_enable, test_mode     in     .           scan controls, 0 in functional operation
scan_in[10:0]              in     scan_clk    scan chain inputs
scan_out[10:0]             out    scan_clk    scan chain outputs
=========================  =====  ==========  ==========================================

The AXI4-Lite port has the signals ``awaddr[17:0]``, ``awvalid``,
``awready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``,
``bresp[1:0]``, ``bvalid``, ``bready``, ``araddr[17:0]``, ``arvalid``,
``arready``, ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid`` and ``rready``, each
with the prefix ``axi_``. There is no protection signal.

3 Clocks
========

``cfg_clk`` is ``core_clk`` divided by two inside the block. Its rising edges
coincide with every second rising edge of ``core_clk``. ``cfg_phase`` is high
in the ``core_clk`` cycle that ends on a ``cfg_clk`` edge, so an AXI master
clocked by ``core_clk`` samples and changes the ``axi_*`` signals only at the
end of cycles with ``cfg_phase`` high. The AXI inputs must be stable for the
whole ``cfg_clk`` period. ``cfg_clk`` stops, and ``cfg_phase`` stays low,
while the core domain is in reset.

The receive clocks are asynchronous to ``core_clk`` and to each other.

4 Words, types and CRC
======================

Every link word has a 2-bit type and a 128-bit flit.

====  =======  =================================================
Type  Name     Use
====  =======  =================================================
00    idle     no flit; sent when there is nothing else to send
01    data     emulation traffic, logged and delivered
10    marker   checkpoint marker
11    .        reserved, never sent
====  =======  =================================================

The flit is laid out as below.

==============  =========================================================
Bits            Content
==============  =========================================================
flit[127:96]    CRC-32 of the word
flit[95:0]      payload
==============  =========================================================

The CRC uses the IEEE 802.3 polynomial 0x04C11DB7, not reflected, with an
initial value of 0xFFFFFFFF and no final inversion. The message is the 98
bits {type[1:0], flit[95:0]}, shifted in most significant bit first. For each
message bit ``b``: ``fb = crc[31] ^ b``, ``crc = crc << 1``, and if ``fb`` then
``crc = crc ^ 0x04C11DB7``.

The idle word has an all-zero payload and its CRC. A marker payload holds the
fields below. All other payload bits are zero.

=============  ==========================
Bits           Field
=============  ==========================
flit[15:0]     epoch
flit[23:16]    board number (BOARD_ID)
flit[25:24]    source port (N of txN)
=============  ==========================

Data flits get their CRC from the sending network interface. The block passes
``fabric_in`` words to the link unchanged, so the fabric must send only data
words (type 01) with their CRC. The block computes the CRC only for the
markers and idle words that it sends.

5 Normal operation
==================

5.1 Receive
-----------

A receive link cannot be stalled. A word is taken on every rising edge of
``rx_clkN`` outside reset. Each word is checked as below, in arrival order.

=================================================  ======================================
Condition                                          Outcome
=================================================  ======================================
CRC good, type 00                                  dropped
CRC good, type 01                                  data flit, logged or delivered
CRC good, type 10, epoch = LAST_EPOCH + 1          marker accepted (section 6.3)
CRC good, type 10, other epoch                     dropped, STALE_MARKERS + 1, suspect set
CRC good, type 11                                  dropped, TYPE_ERRORS + 1
CRC bad, but good with type 10 in place of its     taken as a marker of type 10, and also
own type                                           TYPE_ERRORS + 1 and suspect set
CRC bad otherwise                                  dropped, CRC_ERRORS + 1
=================================================  ======================================

A marker of the right epoch that arrives after the link's marker of that
checkpoint has already been accepted is dropped as stale.

Between the receive clock and ``core_clk`` each link has a 15-entry crossing
buffer. It cannot overflow while ``fabric_outN_ready`` stays high, because
``core_clk`` is faster than any receive clock. If the log cannot take flits
for long enough, the buffer fills, the arriving word is dropped and OVERRUNS
counts the event. A burst of overruns closer together than four cycles of
both clocks may count once.

5.2 Delivery
------------

``fabric_outN`` is a valid/ready stream. A flit is transferred on each
``core_clk`` edge with valid and ready both high. Once valid is high, data and
valid hold until the transfer. Delivered flits have type 01, with the flit as
received, CRC included.

Data flits of link N are delivered in the order received. A flit goes either
straight through (bypass), when its log is empty, not held and the output has
room, or into the log, from which it is delivered in order after the flits
ahead of it. The ordering rule is checked on every cycle: no flit is delivered
ahead of a flit that arrived before it on the same link.

A log that is neither empty nor held delivers one flit per cycle while
``fabric_outN_ready`` is high, even while its link receives at the full rate.
It therefore drains at the difference of the two rates, about one flit in
nine cycles (about 9,200 cycles, or 8.2 us, for 1,024 flits), and then
returns to bypass.

With ``fabric_outN_ready`` high and an empty log, a received flit leaves on
``fabric_outN`` within 32 cycles of the ``rx_clkN`` edge that took it.

5.3 Transmit
------------

``fabric_inN`` is a valid/ready stream with the same rules as ``fabric_outN``.
Accepted words are sent on ``txN`` in order. ``txN_flit`` and ``txN_type``
change only on ``core_clk`` edges, and the PCS takes every word that the
block drives, one a cycle. When there is no word to send the block drives the
idle word. ``txN_ready`` throttles the block. A data word or marker is
driven after edge k only if ``txN_ready`` was high at edge k-1, so the PCS
must accept two more words after it lowers ``txN_ready``.

6 Checkpoints
=============

6.1 Command
-----------

The block holds the epoch of the last completed checkpoint in LAST_EPOCH.
A command is ``ckpt_start`` high at a ``core_clk`` edge. It is taken when
``ckpt_busy`` is low and ``ckpt_epoch`` equals LAST_EPOCH + 1 (modulo
2^16). Any other command is ignored and counted in IGNORED.

The host repeats a command until CMD_EPOCH shows it taken on every block, and
commands the next epoch only after every block has resumed the current one.

When a command is taken at edge 0:

* ``freeze_req[7:0]`` rise after edge 1 and ``ckpt_busy`` rises after edge 1.
* A marker token is placed in each transmit stream behind every
  ``fabric_inN`` word accepted up to edge 1. Each link sends, in order, those
  words and then a marker of the command's epoch with this block's BOARD_ID
  and the link's number N.
* With no earlier words waiting and ``txN_ready`` high, the marker is driven on
  every ``txN`` within 7 cycles after edge 0.
* ``fabric_inN_ready`` is low from edge 1 until the quiet time after the
  resume has ended (section 6.5). No word accepted after the command can
  follow the marker, so a peer's log never fills with traffic sent after its
  marker.
* Each log is held (section 6.3). Its flits are delivered no further.

Each marker takes BOARD_ID when it is built. A BOARD_ID write between a
command and its markers may reach some of them and not others.

A command while ``rst_core_n`` is low or at the first four edges after it
rises is ignored, and may or may not be counted in IGNORED.

6.2 Freeze handshake
--------------------

Memory module M raises ``freeze_ack[M]`` once it has stopped at one emulated
cycle, and lowers it after ``freeze_req[M]`` falls. An acknowledge counts for
a checkpoint when it is seen high after that checkpoint's command has been
taken and ``freeze_req`` has risen. The block registers ``freeze_ack``
at its input, so an acknowledge counts for a checkpoint only if it is first
high three or more edges before the resume edge.

6.3 Logs and markers
--------------------

Each link has a log of 1,024 data flits. The log is a window between a head
and a tail index over an unbounded sequence. A flit is appended at the tail,
and the head moves when a flit leaves the log for the output. LOG_HEAD and
LOG_TAIL give both indices modulo 2,048, and a flit with index I is in window
slot I modulo 1,024. Markers are never logged.

The checkpoint log of link N is the flits from index LOG_START up to, but not
including, LOG_END:

* LOG_START is the head index when the command is taken. Flits that had left
  the log for the output by then are not in the checkpoint log, even if they
  are still on their way to ``fabric_outN`` (at most seven flits).
* LOG_END is the tail index when the link's marker is accepted, and its bit 31
  shows that the marker is in.

A marker accepted before the command (an early marker) holds its log at once.
Flits ahead of it continue to be delivered, flits behind it are appended, and
delivery stops when the head reaches LOG_END. When the command is taken the
link already counts as closed, and LOG_START is the head index at that time.
A LAST_EPOCH write does not release a log held by an early marker, so
LAST_EPOCH is written only while no LOG_END bit 31 is set.

A marker that has passed the epoch check of its link (section 5.1) is checked
again when it reaches the log, and is accepted only if its epoch still equals
LAST_EPOCH + 1. If a resume or a LAST_EPOCH write has changed LAST_EPOCH in
between, the marker is dropped as stale (STALE_MARKERS + 1, suspect set).

Flits that arrive after a link's marker are appended behind the logged ones,
and are delivered after them. A log that holds 1,024 flits drops the
arriving data flit, counts it in DROPS and sets suspect.

6.4 Done
--------

``ckpt_done`` shows that every ``freeze_ack`` has been seen high and every
link's marker is in. It rises after the second edge after the last
acknowledge is first high at the pin or the last marker is accepted, and
stays high until the resume.

6.5 Resume and abort
--------------------

``ckpt_resume`` high at an edge is a resume while a checkpoint is active (from
the command until its resume), and is ignored otherwise. A resume:

* lowers ``freeze_req`` and ``ckpt_done``,
* sets LAST_EPOCH to the command's epoch, whether or not the checkpoint was
  done, so that markers of that epoch are stale from then on and every block
  expects the same next epoch,
* releases every log, which delivers its flits in order and then returns to
  bypass (section 5.2),
* starts the quiet time: ``fabric_inN_ready`` stays low for QUIET cycles
  after the resume edge. A QUIET value below 2 acts as 2.

A resume before ``ckpt_done`` is an abort. It sets ``ckpt_incomplete`` and
the MISSING register. MISSING has a bit for each acknowledge and marker that
``ckpt_done`` was still waiting for at the resume edge, so a marker accepted
at the resume edge or at either of the two edges before it is shown missing
although its LOG_END bit 31 is set. ``ckpt_incomplete`` is cleared when the next
command is taken. MISSING keeps its value until the next abort.

With ``fabric_outN_ready`` high, a full log of 1,024 flits leaves on
``fabric_outN`` in 1,024 consecutive cycles, while no new flits arrive.
QUIET must cover the resume skew between boards plus the time that the
slowest fabric takes to drain a full log. Its reset value covers the skew
with a ready fabric only, and a slower fabric needs a larger value.

6.6 Busy
--------

``ckpt_busy`` is high:

* while the core domain is in reset, and until its first command can be taken,
* from a taken command until its resume,
* after a resume or a core reset, until every ``freeze_ack`` has been seen
  low, so that an acknowledge that was high when ``freeze_req`` fell never
  counts for a later checkpoint,
* from a taken command until its marker has been driven on every ``txN``, so
  that a marker held back by a low ``txN_ready`` never meets a later command,
* while any log holds flits that are not behind an early marker. A log held
  by an early marker counts as clear once its head has reached LOG_END.

A command is therefore taken only when every log is empty or holds only flits
behind an early marker, so each log has its full 1,024 entries for the marker
skew.

7 Registers
===========

7.1 Transfers
-------------

Each AXI4-Lite read or write takes one address and one data phase. The block
handles one transfer at a time. A write is taken when its address and data
are both valid. A read that is valid at a ``cfg_clk`` edge at which neither
write channel is valid is taken at the next edge and goes first. Otherwise a
read waits while either write channel is valid, so a write and a read that
are pending at one edge are performed write first, and the read returns the
written value. Writes to a read-only register are ignored with OKAY. An
address outside the map returns SLVERR, and reads return zero there.
``wstrb`` is ignored, and every write writes the whole register. Reads of the
log window take up to 16 ``cfg_clk`` cycles from the address handshake to
``rvalid``.

7.2 Map
-------

The table gives every register. Byte addresses are in hexadecimal, and P is
the port number. Address bits [1:0] are ignored. Bits not listed read as 0.

==============  ==========  ====  ===========  =================================================
Address         Name        Type  Reset        Content
==============  ==========  ====  ===========  =================================================
0x00000         ID          RO    0x5A0D0001   block identifier
0x00004         BOARD_ID    RW    0            [7:0] board number in sent markers
0x00008         QUIET       RW    1125         [15:0] quiet time in core_clk cycles
0x0000C         LAST_EPOCH  RW    0            [15:0] epoch of the last completed
                                               checkpoint, and writes are ignored
                                               while ckpt_busy is high
0x00010         STATUS      RO    .            [0] busy, [1] active, [2] done,
                                               [3] incomplete, [4] suspect,
                                               [11:8] markers in, [23:16] acknowledges seen,
                                               including one first high up to the edge
                                               after the resume
0x00014         MISSING     RO    0            [7:0] acknowledges, [11:8] markers missing
                                               at the last abort
0x00018         CMD_EPOCH   RO    0            [15:0] epoch of the last taken command
0x0001C         IGNORED     RC    0            [15:0] ignored commands
0x00100+0x20P   LOG_HEAD    RO    0            [10:0] head index
0x00104+0x20P   LOG_TAIL    RO    0            [10:0] tail index
0x00108+0x20P   LOG_START   RO    0            [10:0] head index when the command was taken
0x0010C+0x20P   LOG_END     RO    0            [10:0] tail index at the marker, [31] marker in
0x00110+0x20P   CRC_ERRORS  RC    0            [15:0] words dropped on CRC
0x00114+0x20P   TYPE_ERRS   RC    0            [15:0] reserved types and recovered markers
0x00118+0x20P   STALE       RC    0            [15:0] markers dropped on epoch
0x0011C+0x20P   DROPS       RC    0            [15:0] flits dropped by a full log,
                                               [31:16] crossing buffer overruns
0x10000         WINDOW      RO    .            log slots, see below
==============  ==========  ====  ===========  =================================================

Counters saturate at their largest value. A register of type RC is cleared by
any write. The suspect bit is set by a stale or recovered marker and by a
drop from a full log, and is cleared when a command is taken. The markers-in
bits and LOG_END bit 31 are cleared by the resume. Acknowledges seen are
cleared when a command is taken.

7.3 Log window
--------------

A read at 0x10000 + P x 0x4000 + S x 0x10 + W x 4 returns 32-bit word W
(0 is flit[31:0]) of slot S (0 to 1,023) of port P's log, as stored. It
reads the SRAM at the time of the access, so a slot that is being written in
the same period returns the old or the new flit, and that order is free. Window
reads share the log's read port, take priority over delivery, and may be made
at any time. Each read of a held log leaves its content unchanged.

8 Resets
========

Each domain has its own active-low reset. A reset is asserted asynchronously
and released through a synchronizer of two stages in each level that uses
it. The table gives each reset's minimum length and its effect.

============  ======================  ====================================================
Reset         Minimum length          Effect
============  ======================  ====================================================
rst_core_n    16 core_clk cycles      Every core register is reset, every log is emptied
                                      (head = tail = 0), and LAST_EPOCH, STATUS, MISSING,
                                      CMD_EPOCH and every counter go to 0. cfg_clk stops
                                      and every crossing buffer is flushed. txN drives
                                      the idle word, no fabric stream transfers, and
                                      ckpt_busy is high, and stays high after the
                                      reset until every freeze_ack has been seen low
                                      (section 6.6). The AXI outputs hold their values
                                      while cfg_clk is stopped, and no transfer takes
                                      place, since cfg_phase is low.
rst_cfg_n     16 cfg_clk cycles       BOARD_ID and QUIET return to their reset values,
              (32 core_clk cycles)    and the AXI port accepts nothing. A transfer in
                                      progress is abandoned. Logs, checkpoints, LAST_EPOCH
                                      and counters are kept.
rst_rxN_n     16 rx_clkN cycles       Link N's receive registers and the crossing buffer
                                      of link N are emptied. Words are dropped while it is
                                      low and for up to 4 rx_clkN cycles after it rises.
                                      The log is kept.
============  ======================  ====================================================

The reset synchronizer's output falls at once, and the registers that it
resets take their reset values at the next edge of their clock. A transfer at
the first edge after a reset input falls therefore completes normally, and
from the second edge on the block behaves as follows.

A port never accepts a transfer while the logic behind it is in reset:
``fabric_inN_ready``, ``fabric_outN_valid`` and, in a cfg reset, the AXI
ready and valid outputs stay low, and received words are dropped. Transfers
resume by themselves after the synchronizer delay, within 4 cycles of each
clock involved. A valid/ready transfer that is pending when a reset starts is
abandoned, and the master must hold valid and retry after reset. A word in
the crossing buffer at a reset of either side is lost, and so is a marker in
it. Such a checkpoint can only end by an abort.

The core side of the crossing buffer holds its output empty while the
receive side is in reset, and the receive side drops words while the core
side is in reset, so neither side reads a pointer of the other that is being
reset.

9 Test
======

In scan shift, ``test_mode`` and ``scan_enable`` are 1 and one clock drives
``core_clk`` and every ``rx_clkN``. The ``cfg_clk`` gate passes every pulse
when ``test_mode`` is 1, and the reset synchronizers pass their raw reset
through. The chains are listed below. Chain length follows from the flip-flop
count of each tree.

=========  =======================================
Chain      Flip-flops
=========  =======================================
2N         port N, core_clk
2N+1       port N, rx_clkN
8, 9       top level, core_clk
10         top level, cfg_clk
=========  =======================================

Until chains are stitched, ``scan_out`` is low.

10 Requests that meet
=====================

Where two requests meet on one address or resource, the outcome is as
below.

=================================================  =============================================
Requests                                           Outcome
=================================================  =============================================
AXI write and read of one register                 a read valid at an edge with neither write
                                                   channel valid goes first, otherwise the write
                                                   goes first and the read returns the new value
Window read and log write of one slot              old or new flit, and the order is free
Window read and delivery read of one bank          window read first, and delivery waits a cycle
Log write and delivery read of one bank            the side that used the bank in the cycle before
                                                   goes first, except that a full write buffer (two
                                                   flits) always goes first, and the other waits a
                                                   cycle
Log write and window read of one bank              window read first, and the write waits a cycle
Window read and a flit that could bypass           the window read takes the cycle, and the flit
                                                   is logged, and order is kept
Marker of the active epoch and resume at one edge  the marker is accepted and shown missing
                                                   (section 6.5), and a marker that reaches the
                                                   log after the resume edge is dropped as stale
Marker on its way to the log and a resume or a     the marker is dropped as stale, although it
LAST_EPOCH write that changes LAST_EPOCH           passed its link's epoch check (section 6.3)
Command and resume at one edge                     the resume applies to the active checkpoint,
                                                   and the command is ignored and counted, or
                                                   with no checkpoint active the resume is
                                                   ignored and the command is judged alone
Command and early marker at one edge               the marker counts as early, and LOG_START is
                                                   the head at that edge
Command and ``ckpt_busy`` at one edge              ignored and counted
Command one edge after a taken command             ignored and counted
LAST_EPOCH write and a command                     the write applies first and the command is
                                                   judged against the new value, or the write is
                                                   ignored when the command is taken
Marker and a full log                              the marker is accepted, and LOG_END is the tail
Command while a reset is being released            ignored, since ``ckpt_busy`` is high
Reset and a transfer                               section 8
=================================================  =============================================
