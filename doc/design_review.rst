.. ============================================================================
.. design_review.rst : findings against the plan and their cover
.. ============================================================================

=======================
SAROD-CKPT plan review
=======================

1 Scope
=======

The plan was reviewed before any design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan found six further cases, R14 to R19. Each finding below has its failing
case, its severity, the fix now in the plan or the interface specification,
and the test or run that covers it. Bench runs are named by their plusargs.

2 Findings
==========

The table lists every finding.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Send flits queued behind a low tx_ready are overtaken by a marker
       inserted ahead of them, and fall in neither checkpoint.
     - serious
     - The coordinator places a marker token in each fabric_in stage behind
       every flit already accepted.
     - bench run test=review (queued send flits under tx_ready
       back-pressure)
   * - R2
     - A marker that arrives before the local command is not recognized, and
       the log never closes.
     - serious
     - A marker of LAST_EPOCH + 1 is accepted at any time and holds its log.
     - message model, and bench run test=review (remote markers first)
   * - R3
     - A missing acknowledge or marker holds the checkpoint forever.
     - serious
     - A resume before done aborts, replays the logs and sets the incomplete
       bit and the MISSING mask.
     - bench run test=abort (missing acknowledge, lost marker)
   * - R4
     - A command during a drain finds a partly full log, which overflows
       within the skew.
     - serious
     - ckpt_busy stays high until every log is back in bypass, and a
       command while busy is ignored and counted.
     - bench run test=review (command during the drain)
   * - R5
     - A freeze acknowledge of the last checkpoint counts for the next.
     - serious
     - ckpt_busy stays high until every acknowledge has fallen after the
       resume.
     - bench run test=review (slow acknowledge release)
   * - R6
     - A type-field error hides a marker as an idle word.
     - serious
     - Every word carries a CRC and passes the crossing buffer. A failing
       word whose CRC matches type 10 is taken as a suspect marker.
     - bench run test=errors (type and payload errors on data, idle and
       marker words)
   * - R7
     - New traffic after an early resume overflows a peer's held log.
     - serious
     - fabric_in holds its ready low for the quiet time after a resume.
     - bench run test=abort (quiet time at 300 and 2,500 cycles)
   * - R8
     - Shift-mode hold on the crossing buffer is repaired against the wrong
       core_clk arrival.
     - serious
     - The partition's shift constraints give core_clk its planned top-level
       arrival as source latency at each corner.
     - partition shift constraints, and flat timing in shift mode on the
       routed partition and on the routed top (top-route-8). Flat shift
       hold slack is -5.3 ps at FF and +2.9 ps at TT, on paths across the
       partition's pins (tx1_ready into u_port1's link transmitter), which
       the partition views pass, not on the crossing buffer inside. On
       top-route-9, whose hold stage aims 14 ps higher on paths across the
       partition pins, those paths pass flat, and flat shift hold is -5.5
       ps at FF and +1.0 ps at TT on top input paths (fabric_in1_data into
       u_send1), whose port budget the flat session counts from another
       reference register; the 20 flat shift paths at FF under +3 ps are
       all top input paths (fabric_in data and axi_wdata), none on the
       crossing buffer; in
       sign-off on the views, shift hold passes at every corner (+4.6 ps at
       FF). On top-eco-4 it was -8.3 ps at FF and -2.9 ps at TT
       (top-eco-3: -8.5 ps at FF). On top-route-7, before the
       routed hold stage, it was -21.0 ps at FF and -9.9 ps at TT on scan
       inputs of top registers between re-tapped clock branches and the
       register tree, with the crossing of the partition's
       pins at -16.5 ps at FF. On top-route-6 it was -14.5 ps at FF on
       SRAM inputs of u_log2, and on top-route-3 -15.2 ps at FF from
       u_port0's late core_clk (run record "Flat timing against the
       partition views"). Open while flat shift hold misses.
   * - R9
     - The marker's source fields have no source in a partition placed four
       times.
     - minor
     - port_id pins tied per instance, board_id from a register.
     - bench: marker payload check on every tx port
   * - R10
     - A 74 x 61 um partition cannot hold 20,000 cells at 58%.
     - minor
     - The outline is the routed area / 0.58, with the growth measured on
       the first routed pass (1.38, not the planned 1.15).
     - utilization in the floorplan check at placement, and
       ``scripts/utilization.tcl`` on the routed partition
   * - R11
     - At 310 um the pin channels get at most 5.3 um each.
     - minor
     - A die of about 340 um with channels of about 6 um.
     - floorplan check of the top
   * - R12
     - An early SRAM clock tap made of buffers cannot hold one window at
       every corner.
     - minor
     - The tap is 55 to 60 ps at SS, and SRAM hold is checked at FF.
     - ``scripts/clock_report.tcl`` at every corner on the routed top. On
       top-route-7, whose taps are fitted on the calibrated clock model and
       scored on their lead at FF too, the lead over the top's register mean
       is 37.2 to 59.2 ps at SS, 26.1 to 46.1 ps at TT and 17.4 to 39.2 ps
       at FF, and over each SRAM's own launching registers 39.5 to 69.0 ps
       at SS and 34.3 to 55.3 ps at FF (top-route-6: -4.0 to 87.2 ps at SS,
       -8.6 to 46.7 ps at FF). Every lead is positive at every corner, and
       the window of 55 to 60 ps at SS holds for 7 of the 16 SRAMs. SRAM
       write data missed hold by 6.3 ps at FF on u_log2 bank 2 on
       top-route-7 (6 endpoints; top-route-6: 14.5 ps on 52). After the
       routed hold stage (top-eco-4) the lead is 38.2 to 60.3 ps at SS and
       17.8 to 38.4 ps at FF over the register mean, and every SRAM input
       passes hold at every corner in sign-off: its three misses at FF are
       fabric input paths, and the lowest SRAM input, u_log2's wd_in[102],
       reads +1.3 ps at FF in the stage's own session. Closed by sign-off's
       slack check on top-eco-4. On top-route-8 the lead is 36.5 to 58.4 ps
       at SS and 15.1 to 38.5 ps at FF over the register mean, and hold
       passes at every corner in sign-off; the worst hold path at FF is
       u_log0's write data into bank 2 at +4.6 ps. On top-route-9 (the
       partition laid out for 58%) the lead is 39.0 to 73.4 ps at SS, 29.9
       to 61.2 ps at TT and 21.3 to 54.1 ps at FF over the register mean,
       and hold passes at every corner in sign-off (+3.9 ps at FF, on a
       scan input). The two SRAMs of u_log1 banks 2 and 3 lead by 73.4 ps
       at SS, 15 ps more than the tree's model gave, and set the low end
       of the core_clk skew (115.8 ps at SS, open).
   * - R13
     - The kit's SRAM model ORs each write into the old data.
     - minor
     - The project's simulations use a model in which a write replaces the
       word.
     - bench run test=workload (second checkpoint over the same slots),
       which fails with an SRAM model that ORs writes
   * - R14
     - A half-rate fabric locks log reads and writes onto one bank, so only
       half the writes land, the write buffer fills and the crossing buffer
       overruns while the log has room.
     - serious
     - A full write buffer wins the bank, and the read waits one cycle.
     - log pipeline model, and bench run test=fabric (half-rate output
       behind a log of 8 flits)
   * - R15
     - After an abort, boards disagree on the last epoch, so a late marker
       holds a running link, or no later checkpoint can complete.
     - serious
     - Every resume, done or abort, sets LAST_EPOCH to the command's epoch.
     - message model, and bench run test=abort (late marker of the
       aborted epoch)
   * - R16
     - The checkpoint log has no recorded end, so flits from behind the
       marker are saved as channel contents.
     - serious
     - LOG_START and LOG_END record the head at the command and the tail at
       the marker, and the host reads them.
     - bench run test=fabric (LOG_END and flits behind the marker)
   * - R17
     - Sending goes on after the marker, so a peer's held log overflows
       within the specified skew.
     - serious
     - fabric_in ready is low from the marker token until the quiet time
       after the resume ends.
     - message model, and bench run test=abort (fabric_in ready from the
       command to the end of the quiet time)
   * - R18
     - A command is taken while a log holds stalled traffic, which then
       overflows.
     - serious
     - ckpt_busy is also high while a log holds flits that are not behind an
       early marker.
     - bench run test=review (stalled traffic keeps the block busy)
   * - R19
     - An early marker that arrives while the block is busy keeps it busy
       forever.
     - serious
     - A log held by an early marker counts as clear once its head reaches
       LOG_END.
     - bench run test=review (early marker behind stalled traffic, then a
       retried command)
