Design review
=============

The plan was reviewed before design work started, by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second review then went through the corrected plan. Each row below
is a case that failed in the plan, with its severity, the fix now in
:doc:`Sorotin-CSE specification <spec>` and
:doc:`Sorotin-CSE interface <interface>` (or the reason there is none), and
the run that covers it.

Rows R1 to R15 come from the first review and S1 to S5 from the second. Rows
N1 to N4 were found while the specification was written. A bench run is named
by its ``+test`` argument. The bench has 12 runs (``workload``, ``remap``,
``stalls``, ``errors``, ``refusals``, ``core_reset``, ``ref_reset``,
``lock``, ``crossing``, ``registers``, ``restores`` and ``random``), which
take about 4 s in sign-off (commit 0e4ead0). The planted bugs are those of
:doc:`Model checking <model_checking>`. Partition run 1 is the partition's
first run to GDS and sign-off (commit f84d302). A row whose run has not been
made says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - Slots packed at 1,039 lines (33,248 bytes) put 8 of a slot's 65 bursts
       across a 4 KB boundary, for example burst 7 of slot 1 from 0x8FE0 to
       0x91DF, on save and restore.
     - Slot pitch of ceil(lines / 16) x 512 bytes. The context base is 4 KB
       aligned and its low 12 bits read as zero.
     - The AXI4 checker in every bench run, with a nonzero base in
       ``remap``, ``stalls``, ``errors``, ``restores`` and ``random``. The
       reference model's own check (``make model``) at 32, 48 and 64 warps.
   * - R2
     - high
     - With the table [1,2,0,3,4,5,6,7] a save looked the table up by the
       granted core, so core 1's state went to slot 2 and a restore gave each
       core another core's state. The header held the physical core number.
     - The table is checked, copied and inverted at command start. A save
       uses core to slot, a restore slot to core, and the header carries the
       logical slot.
     - ``remap`` saves with [1,2,0,3,4,5,6,7], restores with the identity and
       the reverse, and compares every down-link with what that slot's core
       sent. The Murphi message model checks ownership with a swapped table,
       but with two slots it cannot tell a table from its inverse.
   * - R3
     - high
     - ``rst_n`` at up-line 500, at down-line 600 or in the commit cycle. The
       core kept ``up_valid`` high and the next save took line 501 as a new
       stream, and the next restore continued a partial down-stream. A save
       could not be aborted after commit.
     - ``quiesce`` and ``restore`` frame the streams, and a falling level
       drops the stream on both sides. An abort at any point drains the
       memory port with ``wstrb`` zero beats.
     - ``core_reset`` resets at up-line 500, down-line 600 and in the commit
       cycle, and has a core that stops before ``up_last`` and is aborted.
       Each case is followed by a full save and restore.
   * - R4
     - high
     - ``rst_ref_n`` alone at the 6th W beat reset the PLL configuration and
       with it the core domain. ``wvalid`` fell while the fabric held the AW,
       the next save's beats filled the old burst and its last B response
       never came. The same happened on a lock loss or a PLL write mid-save.
     - ``PLL_CFG`` resets to the operating point, so the PLL keeps running.
       The PLL holds its output low while unlocked, so a relock only pauses
       the core domain. PLL writes are accepted only when idle with nothing
       outstanding. An unrequested lock loss is a sticky error with
       ``reg_irq``. Valid outputs are gated low by the asynchronous core
       reset.
     - ``ref_reset`` resets at the 6th W beat of a save and with reads
       outstanding in a restore. ``lock`` loses lock and writes ``PLL_CFG``
       while busy. Each case is followed by a full save and restore under the
       AXI4 checker.
   * - R5
     - high
     - ``rst_n`` 10 ns after the core side acted on a save command, before
       the reference side saw the acknowledge. After release the core side saw
       the request again and saved twice. A core-domain read while the PLL was
       unlocked never got ``reg_ack``.
     - The reference side sees the core reset and the lock through
       synchronizers and answers core-domain accesses that it has not sent
       with ``reg_err``. The core side acts only on a request that it has seen
       low after its own reset ended.
     - ``crossing`` asserts ``rst_n`` at 40 offsets across a command crossing
       and expects one stated outcome each, never two starts, and reads
       ``STATUS`` during a core reset. ``lock`` reads it during a relock.
   * - R6
     - high
     - The header was written in the first burst, so a save stopped at cycle
       4,000 (reset or SLVERR) left a valid header over stale shared memory,
       which a restore accepted. A core sending 1,100 shared-memory lines
       wrote 2,432 bytes past its slot.
     - Headers are written active first and final last (see S3). A stream is
       cut at its computed length with a length error, and a short stream is
       an error.
     - ``errors`` has cores sending 1,000 and 1,100 shared-memory lines and
       one burst answered SLVERR, and ``core_reset`` asserts ``rst_n`` 4,000
       cycles after commit. Each is followed by a refused restore. The AXI4
       checker flags any burst outside the slots.
   * - R7
     - high
     - Remap entry 2 written to 6 at cycle 2,000 of a restore sent slot 2's
       remaining 49 bursts to agent 6, and agent 2 never finished.
     - Only the copy taken at command start is used. Table writes and new
       commands while busy get ``reg_err``.
     - ``remap`` writes a duplicate entry during a save and during a restore,
       which gets ``reg_err`` while the command completes with the original
       map.
   * - R8
     - high
     - No ``VSS`` metal could enter the PLL keep-out on M1 to M7 and no strap
       crossed the PLL, so its 4.3 mA return had no path. One M7 strap through
       the corridor alone dropped 4.5%.
     - The PLL's supply pins are on M8 and M9 above the keep-out, reached by
       its own ``VDD_PLL`` plates and by wide ``VSS`` straps from the mesh.
       Supply drop plus ground bounce stays within 2%.
     - ``signoff run --only grid,ir,lvs`` at the top with bump sources, and
       the project's PLL supply script at the PLL pins. Neither has run yet,
       and the top's grid drop is a hand estimate. The top floorplan check
       (commit 972229e) finds no cell in the keep-out and only the east
       corridor open on M1 to M7.
   * - R9
     - high
     - With the same pull delay to every column, a grant switch from column
       0 to column 3 ORed beats 16 to 18 of one burst with beats 13 to 15 of
       the other, and the opposite switch idled for 3 cycles.
     - The pull to column ``j`` passes P0 + ``j`` registers, so the loop from
       pull decision to W buffer is the same for every column. The data path
       has no delay registers.
     - Murphi pipeline model, planted bug 1. ``stalls`` alternates agents 0
       and 3 at least 20 times and checks the W data against the reference
       model.
   * - R10
     - medium
     - A W buffer of L + 1 entries is exact only if ``wready`` frees the
       credit at once and the data leaves from the buffer itself. With a port
       register the loop was one cycle longer and a save took about 9,140
       cycles.
     - The depth covers the whole credit loop of 11 cycles, including the
       move into the W port register, plus one spare entry, 12 entries in all.
     - ``workload`` prints ``FIGURE save_cycles`` 8386 against the limit of
       8,500. ``stalls`` holds ``wready`` low for 20 cycles mid-burst and
       loses no beat. Murphi pipeline model, planted bug 2.
   * - R11
     - medium
     - The up-link order was not fixed. A core that sent shared memory first
       filled the 256 lines before any state line arrived, ``up_ready`` fell
       for good and the save hung.
     - Every barrier and warp line comes before the first shared-memory
       line. A line out of order is a protocol error, never a stall.
     - In ``errors`` a core that sends its state last gets an error status
       within the watchdog. The Murphi message model checks the same order
       rule.
   * - R12
     - medium
     - The 15 header and state lines of each restore were charged to the
       credits and never returned, so restore 17 waited for ever.
     - The unpacker returns a credit for each header and state line, every
       command reloads the counters to 256, and the sequencer checks them at
       the end.
     - ``restores`` runs 20 restores back to back without reset and checks
       every credit counter at 256 after each. Murphi pipeline model, planted
       bug 3.
   * - R13
     - medium
     - With the SRAM row in the middle of the partition, the inner band held
       the snapshot, packer and spine registers at 64 to 69% (80% at 64
       warps) while the outer band was at 15%.
     - The bank row starts 12.05 um from the outer edge, leaving an inner
       band of 36.9 um.
     - CI floorplan check at run ``agent-w64-gp``: outer band 49.7%, bank row
       51.6%, inner band 53.7%, and no global-route overflow.
   * - R14
     - medium
     - Partition M6 supply pins cannot avoid the reserved tracks, because a
       0.16 um strap covers 5 tracks and a 0.288 um strap 7.
     - The M6 straps are the only partition shapes allowed on reserved
       tracks, at a pitch of at least 9 um (10.8 um is used) that keeps at
       least 90% of them free. The top lands on them with M7 straps and V6.
     - Partition run 1: 450 of 489 reserved tracks (92.0%) free after
       detailed routing. ``signoff run --only routing,ir`` at the top has not
       run yet.
   * - R15
     - medium
     - In shift mode a top chain stitched by location hopped from
       reference-root flops (under 100 ps of insertion) to core-root flops
       (about 400 ps) and failed hold by 100 to 150 ps at FF.
     - Each chain holds the flops of one clock root and one level, and the
       reference-domain flops have a chain of their own.
     - Partition run 1: four chains of 1,595 to 1,596 flops flushed by the
       project's shift simulation on the final netlist with no wrong bit, and
       sign-off timing in shift mode at SS and FF. The top's four chains are
       not stitched yet.
   * - S1
     - high
     - ``clk_core`` never left the block, so the cores and the fabric had to
       run on another clock of unknown phase against the 350 ps and 500 ps
       budgets. On a lock loss during a save the block stopped with ``wvalid``
       and ``wready`` high while the fabric went on sampling the same beat in
       every cycle. In a restore ``rready`` stayed high while stopped and R
       beats were lost.
     - The core clock is forwarded as ``clk_core_out``. The cores' link
       registers and the fabric's port registers are clocked from it, so
       they pause with the block.
     - ``lock`` loses lock during a save and during a restore, with the core
       and memory models on ``clk_core_out`` and the AXI4 checker on. Top
       sign-off timing with ``clk_core_out`` as a generated clock has not run
       yet.
   * - S2
     - high
     - Each agent sent ``resume`` after its own stream. With slot 7 still
       holding an active header, agent 7 refused it and cores 0 to 6 resumed
       without core 7.
     - Each agent reports ``spine_delivered``. The sequencer sends
       ``resume`` to all eight in one cycle only after all eight, with no
       error and every read response OKAY, and otherwise to none.
     - ``refusals`` leaves one slot active and gives another the header of a
       different slot, and no core may get ``resume``. ``errors`` refuses a
       restore after each failed save and one with a DECERR on a read.
   * - S3
     - high
     - Each agent wrote its own active and final headers. Core 7 stalled
       before agent 7 held 16 lines, so slot 7 kept the final header of an
       older save while slots 0 to 6 got new final headers, and after the
       abort a restore accepted the mixed context.
     - After commit the top writes the active header of all eight slots and
       waits for their OKAY before any other burst. The final headers follow
       only after every burst of every slot has returned OKAY.
     - ``refusals`` stops core 4 after 10 lines, aborts the save and expects
       the restore to be refused. Murphi message model, planted bug 2.
   * - S4
     - high
     - A committed core could not tell a failed save from a good one, and
       the plan did not say what it does when ``quiesce`` falls. A core that
       ran on after a good save would run twice once its context was
       restored elsewhere.
     - A core that has seen ``commit`` stays stopped and keeps its state
       until a restore or a new launch. Software reads the outcome from
       ``STATUS``, and a repeated save sends the whole stream again.
     - Fixed in the interface (section Core links). ``errors`` fails saves
       after commit, then saves again and restores with the data compared. The
       bench's core model flags any down-link line or ``resume`` outside a
       restore.
   * - S5
     - high
     - A command answered with ``reg_err`` during a lock loss had already
       reached the core side's synchronizer, which held it while the clock
       was stopped, and the command ran after relock.
     - Only a request not yet sent gets ``reg_err`` at once. A sent request
       waits for the core side's acknowledge after relock, or gets
       ``reg_err`` once a core reset has cancelled it.
     - ``lock`` loses lock 0 to 5 cycles after a command is sent and expects
       one outcome each, never a command after ``reg_err``. ``crossing``
       asserts either reset, and both, across the crossing.
   * - N1
     - medium
     - ``PLL_CFG`` = 0x0000_0B01 (multiplier 11) clocks the core domain at
       1.1 GHz, above the 1.0 GHz it is timed for. Multiplier 0 never locks,
       and the core domain stays unclocked until another write.
     - A ``PLL_CFG`` write with a multiplier outside 1 to 10 gets
       ``reg_err`` and changes nothing.
     - ``lock`` (multipliers 0, 11 and 127 refused, ``PLL_CFG`` read back
       unchanged)
   * - N2
     - medium
     - A core clocks its link registers straight from ``clk_core_out``, a few
       hundred picoseconds (the core tree's insertion, estimate) before the
       block's port registers. Its data then changes inside the hold window
       of the block's input registers, whose budget allows no change before
       the mean clock arrival.
     - Neighbours clock their link and port registers in step with the
       block's port registers. The delivered constraints and Liberty give the
       delay from ``clk_core_out`` to their mean arrival
       (:doc:`Integration notes <integration>`).
     - Not run yet. The delay needs the top's clock tree, and the flat
       timing script does not report it yet. ``signoff run --only timing``
       holds the partition's port budgets to the mean arrival (partition run
       1).
   * - N3
     - low
     - ``rst_n`` is also the memory port's ARESETn, and AXI4 requires its
       release to be synchronous with the clock. A fabric that uses the pin
       directly can go metastable when ``rst_n`` rises next to a clock edge.
     - None in the block, whose own release is synchronized. The fabric must
       synchronize ``rst_n`` to ``clk_core_out`` and release within 16 edges
       (:doc:`Integration notes <integration>`).
     - No block test. A chip-level rule.
   * - N4
     - medium
     - The arbiter used ``spine_up_count`` from column 0 in its grant cycle:
       about 440 um of wire (about 300 ps) plus subtract, compare and
       round-robin logic (about 300 ps, estimate), more than the 600 ps that
       the partition budget leaves the top.
     - The arbiter registers every count at the east end before use. A count
       one cycle old is safe, because it never decreases during a save.
     - ``workload`` shows that grants still change with no idle cycle
       (``save_cycles`` 8386). Top sign-off timing and the flat timing script
       at the top have not run yet.
