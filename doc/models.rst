.. ============================================================================
.. models.rst : Murphi models of the checkpoint protocol and log
.. ============================================================================

=====================================
SAROD-CKPT protocol models
=====================================

1 Design
========

Two Murphi models check the checkpoint protocol ahead of the log control
RTL. ``models/ckpt_messages.m`` follows the messages between two boards of
two ports each, with one rule for each message or step and no notion of
time. ``models/log_pipeline.m`` follows the log of one port cycle by cycle,
with one rule for each ``core_clk`` cycle. Both are checked with Rumur, whose
generated C is built with ``gcc -O2 -mcx16`` and run on four threads (Rumur
2025.02.02 from the Debian package ``rumur``).
``make model`` builds and runs both into ``build/model``, and
``make model-faults`` runs the fault variants of section 5, each of which
must fail. Neither target is part of CI.

Rumur checks every invariant in every reachable state, and a liveness
property holds when some state that meets it can be reached from every
reachable state. Idle entries of queues, logs and buffers are undefined, so
that equal contents give one state. A message or input that the receiving
state does not expect stops the run with an error.

2 Message model
===============

2.1 Contents
------------

Each board has a coordinator (command, busy, done, resume and abort,
LAST_EPOCH, quiet time and send hold), one memory module in place of eight
(freeze request and acknowledge, including an acknowledge that is still high
after the module has restarted), and two ports. Each port sends on a link to
the same port of the other board, and each receive side keeps a log with its
LOG_END and early marker hold, a bypass and delivery to ``fabric_out``. The
host sends each board the command of the current epoch until that board's
CMD_EPOCH shows it taken, resumes any active board at any time (before done
this is an abort), and moves to the next epoch once every board has taken
and resumed the current one. A marker may be lost on any link at any time.

Epochs are held relative to the host's current epoch, and every epoch older
than LAST_EPOCH is folded into one value. This keeps the state finite while
every comparison that a board makes stays exact.

2.2 Sizes
---------

The sizes are given in the table below.

==================================  =====  ==========================================
Size                                Value  Meaning
==================================  =====  ==========================================
boards, ports per board             2, 2   four links
words on a link (LINK_LEN)          2      send stream and link as one FIFO, marker
                                           token included
data words on a link (SEND_LEN)     1      data words accepted and not yet received
skew (SKEW)                         1      words a sender adds while the peer's log
                                           is held
log (LOG_SIZE)                      2      SEND_LEN + SKEW, the flits that can reach a
                                           held log before its marker
free log (FREE_LOG)                 1      flits a slow fabric may leave in a log
                                           outside a hold
==================================  =====  ==========================================

2.3 Properties
--------------

The following are checked.

=========================================  ===========================================================
Property                                   Check
=========================================  ===========================================================
ownership                                  a held log is never delivered from, keeps LOG_START at its
                                           head and never drops a flit, and every flit in the
                                           checkpoint log was sent before the marker and none after it
order                                      log, link and send stream keep send order, markers included,
                                           so no flit sent before a marker arrives behind it and none
                                           sent after it arrives ahead of it (unless that marker was
                                           lost)
epochs                                     no marker of an epoch beyond LAST_EPOCH + 1 arrives, and
                                           every board keeps LAST_EPOCH within one of the host's epoch
freeze                                     ``ckpt_done`` only with every memory module frozen
deadlock                                   from every state both boards can reach done in one epoch,
                                           so every checkpoint ends and the next epoch works after
                                           any abort or lost marker
=========================================  ===========================================================

2.4 Decisions
-------------

The model had to fix the points below. The first one concerns the busy rule
of the interface specification (section 6.6).

* ``ckpt_busy`` is also high while a marker token waits in a send stream.
  Without this a command can be taken while the last marker still waits
  behind a stalled ``txN_ready``, and the send stream would need a second
  token (section 4, case M1). The send stage RTL solves this differently. A
  new token merges with a waiting one, the marker takes CMD_EPOCH when it is
  loaded, and ``fabric_in`` stays closed while a token waits. Because every
  board has resumed the older epoch by then, its marker would be stale
  anyway, so one marker of the newer epoch cuts the stream at the same
  place. That variant has not been model-checked.
* The quiet time is taken to end only after every board has resumed and every
  log has replayed. QUIET therefore has to cover the resume skew and the
  replay at the slowest rate that ``fabric_out`` may take (case M3).
* Outside a hold the fabric is taken to drain the log, so that at most
  FREE_LOG flits are left when the link needs the log (the specification
  drops and counts flits at a full log).
* The host repeats a command until CMD_EPOCH shows it taken, and commands the
  next epoch only after every board has taken and resumed the current one.
* Ownership is claimed only for links whose marker of the epoch arrived. A
  board whose marker was lost can take post-marker flits before its command,
  but its checkpoint can then only end by an abort (case M2).

2.5 Left out
------------

The model leaves out CRC and type errors, stale and suspect counting,
resets, the AXI port and window reads, all cycle timing (the 7-cycle marker
and the 32-cycle delivery), the wrap of the 16-bit epoch, more than two
boards, more than one memory module per board, and logs longer than two
entries. A second marker of one epoch on a link is treated as an error,
because no sender produces one.

3 Pipeline model
================

3.1 Contents
------------

One rule is one cycle, whose inputs are the receive word (none, data or
marker), ``fabric_out`` ready, a window read of one bank, and the command or
resume. The log control holds the head and tail indices modulo 16 over eight
entries in four banks (bank = index modulo 4), the two-entry write buffer,
the SRAM slots, the credit counter, LOG_START, LOG_END and the hold mode. The
log output holds one flit in flight (SRAM read or bypass) and the prefetch
buffer. A second start state drives the half-rate case: ``fabric_out`` ready
every other cycle and a flit in 8 of 9 cycles, with no other input.

Data flits carry a 2-bit sequence number, which is enough to see any flit
that is lost, repeated or overtaken.

3.2 Cycle
---------

Each cycle runs the steps below in order.

#. A window read, pending or new, takes the read slot. Otherwise a delivery
   read is issued when the log is not held, the head entry has landed in the
   SRAM, a credit is free, and an early marker does not stop it at LOG_END.
#. The oldest write buffer entry writes its bank unless the read uses the
   same bank. On a conflict with a delivery read the write goes first when it
   wrote in the cycle before or the write buffer is full, and the read goes
   first otherwise. A window read gives way to a full write buffer only. The
   side that gives way waits a cycle. When the head has reached the last
   landed entry, the log is free, a credit is left and no window read is
   pending, the entry being written is also delivered as a bypass and the
   head moves with it.
#. A received data flit bypasses the log when the log was empty at the start
   of the cycle (write buffer included), the log is free and a credit is left.
   Otherwise it enters the write buffer at the tail, or is dropped at a full
   log.
#. A marker sets LOG_END to the tail, and holds the log at once when no
   checkpoint is active. A command sets LOG_START to the head and holds the
   log from the next cycle. A resume releases it.
#. ``fabric_out`` takes the prefetch buffer head when ready, the flit issued
   in the last cycle is captured, and the credit of a transferred flit can be
   used from the next cycle.

3.3 Sizes
---------

The sizes are given in the table below.

==========================  =====  ==============================================
Size                        Value  Meaning
==========================  =====  ==============================================
log entries                 8      four banks of two rows
write buffer                2      as in the specification
output credits (PREFETCH)   3      issue, SRAM read, capture and transfer
window read spacing         4      at most one window read every four cycles
==========================  =====  ==============================================

3.4 Properties
--------------

The following are checked.

=========================================  ===========================================================
Property                                   Check
=========================================  ===========================================================
ownership                                  no flit is read or bypassed after the command until the
                                           resume, LOG_START stays at the head, and an early marker
                                           stops delivery at LOG_END
data                                       a slot is never written while it holds an unread flit, and
                                           each delivery read returns the next flit in order
order                                      no bypass passes a logged flit, and ``fabric_out`` gives the
                                           flits in arrival order
no lost flit                               a flit is dropped only at a full log, and the write buffer
                                           never overflows, in both environments
throughput                                 no credit stalls delivery while ``fabric_out`` is ready
deadlock                                   every state can drain to an empty log and output path, and
                                           the write buffer can always leave its full state
=========================================  ===========================================================

3.5 Decisions
-------------

The model had to fix the points below.

* A received flit enters the write buffer and is written in a later cycle,
  so every logged flit passes the write buffer.
* A window read counts as a read in bank arbitration and so waits a cycle
  behind a full write buffer. This stays within the 16 ``cfg_clk`` cycles of
  a window read.
* A bypass of a received flit uses a credit but not the SRAM read slot, so a
  window read does not stall it.
* The empty flag and busy are the values at the start of the cycle. A command
  can only be taken with the log clear, so no delivery read falls into the
  command cycle and LOG_START needs no correction for one.
* The hold must apply to the bypass from the cycle after the command edge. A
  flit taken in that cycle belongs to the checkpoint log (case P2).
* Three credits are needed for one flit a cycle with this latency (case P4).

3.6 Left out
------------

The model leaves out the 1,024-entry size, the crossing buffer and its
overruns, the fabric stage between log output and ``fabric_out``, the window
read data (old or new is free), and the other three ports. The AXI rate is
taken as one window read in four cycles.

4 Results
=========

Both models pass. The runs below were measured with four threads.

=================  ==========  ============  ========  =========
Model              States      Rules fired   Run time  Memory
=================  ==========  ============  ========  =========
ckpt_messages      2,593,822   19,896,758    147 s     139 MB
log_pipeline       878,457     11,619,641    57 s      53 MB
=================  ==========  ============  ========  =========

The message model was cut down to the sizes of section 2.2 after two larger
versions ran past five minutes unfinished: a separate two-word send stage with
two-word links and four-entry logs (12.4 million states), and three-word
links carrying two data words with three-entry logs (9.3 million states).
Each model reports cover points, and every one of them is reached, for example a board done
with flits in its checkpoint log, flits behind an early marker before the
command, a full log in the half-rate case, a write that goes first on a
full write buffer, and a bypass from the write buffer while a flit arrives.

4.1 Counterexamples
-------------------

The counterexamples below were found in the models as first written and
each one led to a decision of sections 2.4 or 3.5.

====  ===========================================================================
Case  Finding
====  ===========================================================================
M1    A stalled ``txN_ready`` holds the marker of an aborted checkpoint in the
      send stream while the next command is taken, which needs a second
      marker token. Fixed in the model by busy covering a waiting token.
M2    A lost marker lets the peer's post-resume flits reach a board before its
      own command. That checkpoint can only abort, so no ownership is claimed.
M3    A resumed log that replays slowly behind ``fabric_out`` meets an early
      marker of the next epoch, and the peer's post-quiet flits behind it
      overflow the log. QUIET has to cover the replay.
====  ===========================================================================

5 Fault runs
============

Each model has a FAULT constant, 0 in the committed models. ``make
model-faults`` sets it to each value below, and every variant fails as
listed.

====  ==============  =====================================================  ===============================================
Case  Model           Fault                                                  Result
====  ==============  =====================================================  ===============================================
F1    ckpt_messages   an abort leaves LAST_EPOCH as it was                   the boards' LAST_EPOCH part, after 7 steps
F2    ckpt_messages   busy ignores the logs                                  a flit left in the log at the command and the
                                                                             skew overflow the log, a flit is lost
F3    ckpt_messages   busy ignores the acknowledges after a resume           done with a memory module that is running
F4    ckpt_messages   marker token ahead of the queued send words            send order broken, after 2 steps
P1    log_pipeline    delivery read first even with a full write buffer      a window read takes the bank of a one-entry
                                                                             write buffer as a flit arrives, the delivery
                                                                             read goes first on the full buffer and the
                                                                             next flit overflows it, cycle 8
P2    log_pipeline    hold one edge after the command                        a flit bypasses after the command, cycle 2
P3    log_pipeline    empty flag leaves out the write buffer                 a bypass from the write buffer and one of a
                                                                             received flit issue in one cycle, credits
                                                                             and flits in the output path disagree,
                                                                             cycle 3
P4    log_pipeline    two output credits                                     delivery stalls with ``fabric_out`` ready
====  ==============  =====================================================  ===============================================

6 Testbench cases
=================

Each counterexample above becomes a testbench case, listed below.

====  ============================================================================
Case  Testbench case
====  ============================================================================
M1    hold ``tx0_ready`` low from before a command through its abort, then
      command the next epoch, and the second marker must follow the first
M2    drop one marker on a link, and the receiving board aborts with that bit
      in MISSING while the flits sent after the marker are delivered in order
M3    hold ``fabric_out0_ready`` low during a replay while the peer runs a short
      checkpoint, count DROPS, and check that QUIET set above the replay time
      avoids them
F1    abort a checkpoint, then command the next epoch on every board, and all
      take it
F2    issue a command while a log still holds flits, and it is ignored and
      counted
F3    keep one ``freeze_ack`` high after a resume and command again, and the
      command is ignored until the acknowledge falls
F4    queue send words under ``tx_ready`` back-pressure, then command, and
      every word leaves ahead of the marker
P1    ``fabric_out`` ready every other cycle with flits in 8 of 9 cycles, and
      no flit is lost while the log has room
P2    a flit arriving in the cycle after the command is in the checkpoint log
P3    a flit arriving while the write buffer holds the last entry is logged,
      not bypassed
P4    with ``fabric_out`` ready, a full log replays in 1,024 consecutive cycles
====  ============================================================================

Cases P1 and P3 were written for the counterexamples of the earlier bank
arbitration and still run. The current P1 counterexample (a window read on
the bank of a one-entry write buffer as a flit arrives, then a delivery read
on the full buffer) and the current P3 counterexample (two bypasses in one
cycle) have no testbench case of their own.
