Sorotin-CSE interface
=====================

Sorotin-CSE saves and restores the context of one GPU cluster of eight cores.
This page gives everything that can be seen at the block's ports and registers,
and at the ports of the hardened save agent (``cse_agent``), fully enough to
verify the block from. Sizes below are for ``WARP_ENTRIES`` = 64 (package
``cse_pkg``). W stands for ``WARP_ENTRIES`` where a size depends on it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_ref``
     - in
     - 100 MHz reference clock. Feeds the PLL and the register port.
   * - ``rst_ref_n``
     - in
     - Reference-domain reset, active low, asynchronous assertion.
   * - ``rst_n``
     - in
     - Core-domain reset, active low, asynchronous assertion. It is also
       ARESETn of the memory port and must reset the fabric side of that port
       too. The fabric synchronizes its release to ``clk_core_out`` and must be
       out of reset within 16 edges of it.
   * - ``clk_core_out``
     - out
     - The 1.0 GHz core clock, forwarded from the block's clock tree on the
       west edge (``test_clk`` in scan mode). The cores' link registers and the
       fabric's memory-port registers must be clocked from it, in step with the
       block's own port registers: the delivered timing views give the delay
       from this pin to those registers.
   * - ``test_clk``
     - in
     - Scan shift clock, 100 MHz. Selected at both clock roots while
       ``test_mode`` is high.
   * - ``test_mode``
     - in
     - Scan mode. Selects ``test_clk``, holds both resets inactive and enables
       every clock gate. Must be 0 in functional operation.
   * - ``scan_en``
     - in
     - Scan shift enable.
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - 36 scan chains. Chains 0 to 31 are four per agent (agent ``n`` owns
       chains ``4n`` to ``4n+3``), chains 32 to 34 hold the top's core-domain
       flops and chain 35 the reference-domain flops.

The core clock ``clk_core`` is made by the PLL from ``clk_ref`` (multiplier 10
after reset). While the PLL is unlocked its output is held low, so the core
domain pauses with its state kept and continues when the PLL locks again. A
neighbour clocked from ``clk_core_out`` pauses in the same cycles, so no
transfer on the core links or the memory port is lost or repeated by a relock.

Each reset enters through a reset synchronizer: assertion is immediate and
release is synchronous. The core-domain synchronizer releases 16 ``clk_core``
edges after ``rst_n`` rises, the reference one 3 ``clk_ref`` edges after
``rst_ref_n`` rises.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 10 ns
     - Resets the sequencer, the remap copy, the arbiter, the memory-port
       master and all eight agents. Every core-link valid, strobe and framing
       level and every memory-port valid and ready output goes low at once,
       before any clock edge. The down-link payload (``coreN_dn_data``,
       ``coreN_dn_kind`` and ``coreN_dn_last``) is zero from the second
       ``clk_core`` edge after ``rst_n`` falls until ``coreN_quiesce`` or
       ``coreN_restore`` next rises. Streams in progress are dropped, and nothing of
       them survives into the next command. The reference domain keeps its
       registers. A command waiting in the crossing is answered with ``reg_err``,
       and every access to a core-domain register gets ``reg_err`` until the core
       domain is out of reset and clocked.
   * - ``rst_ref_n``
     - 10 ns
     - Resets the register file to its reset values, the reference side of the
       crossing and the PLL configuration, whose reset value is the 1.0 GHz
       operating point with the PLL enabled. A register access in progress is
       dropped without ``reg_ack``. The core domain is not reset: a save or
       restore in progress runs to its end, and its result is read from
       ``STATUS`` afterwards. If the PLL configuration was already at its reset
       value, the PLL keeps running and the core domain sees nothing. At PLL
       multipliers 1 to 3, do not assert ``rst_ref_n`` while a ``CMD`` write
       waits for ``reg_ack``.

A reset shorter than its minimum length is still caught by the asynchronous
assertion, but its effect is then not specified. No port accepts a transfer
while the logic behind it is in reset: ``reg_ack`` is not given while the
reference domain is in reset, and ``up_ready``, ``awvalid``, ``wvalid``,
``arvalid``, ``bready`` and ``rready`` are low while the core domain is in reset.
A register access that is presented in the first cycle after ``rst_ref_n``
rises, or whose ``reg_req`` is still high from before the reset, is served once
the reference synchronizer has released, without any other effect of the reset
on it. After ``rst_n`` rises, the reference side sees the core domain up about
3 ``clk_ref`` cycles later: until then an access to ``CMD`` or ``STATUS`` gets
``reg_err``, and the other registers are served as usual.

Register port
-------------

The register port runs on ``clk_ref`` and is sampled on its rising edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Request. Held high, with the other inputs stable, until ``reg_ack``.
   * - ``reg_we``
     - in
     - 1 for a write, 0 for a read.
   * - ``reg_addr[7:0]``
     - in
     - Byte address. Bits 1 and 0 must be zero.
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_ack``
     - out
     - One-cycle completion strobe.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid in the ``reg_ack`` cycle, zero otherwise.
   * - ``reg_err``
     - out
     - Error, valid in the ``reg_ack`` cycle. An access with ``reg_err`` has no
       effect, except a command that a core reset cancels (see the outcomes
       below).
   * - ``reg_irq``
     - out
     - Interrupt, level: high while any bit of ``IRQ_STATUS`` is set with its
       enable bit set in ``CTRL``.

The requester drops ``reg_req`` in the cycle after ``reg_ack`` and keeps it low
for at least one cycle before the next request. Counting the ``clk_ref`` edge
that first samples ``reg_req`` high as edge 0, an access to a reference-domain
register, and a read of ``STATUS``, is acknowledged at edge 2, so the requester
sees ``reg_ack`` at edge 3. An access that the reference side refuses is also
answered at edge 2. Any other ``CMD`` write is sent to the core domain at edge
3, or later while the previous command's acknowledge is still in the crossing,
and the core domain accepts it in the ``clk_core`` cycle that begins at the
third or fourth ``clk_core`` edge after that. The write is acknowledged once
the core domain has taken or refused the command, at edge 12 at the latest
while the PLL is locked.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5C5E_01W
     - [31:16] 0x5C5E, [15:8] version 1, [7:0] ``WARP_ENTRIES``
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - [0] interrupt enable for ``DONE``, [1] for ``ERROR``, [2] for ``LOCK_LOST``
   * - 0x08
     - ``PLL_CFG``
     - RW
     - 0x0000_0A01
     - [0] PLL enable, [14:8] multiplier (output = ``clk_ref`` times
       multiplier). A write with a multiplier outside 1 to 10 gets ``reg_err``,
       because the core domain is timed for 1.0 GHz at most.
   * - 0x0C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``DONE``: a command finished, [1] ``ERROR``: a command finished with an
       error, [2] ``LOCK_LOST``: the PLL lost lock without a ``PLL_CFG`` write
       or a reference reset having changed its configuration. A bit that is set
       in the same cycle as a write of 1 to it stays set. A command cancelled
       by ``rst_n`` sets neither ``DONE`` nor ``ERROR``. A command that runs
       across ``rst_ref_n`` sets them when it ends.
   * - 0x10
     - ``BASE_LO``
     - RW
     - 0
     - [31:12] context base bits 31 to 12. Bits 11 to 0 read as zero.
   * - 0x14
     - ``BASE_HI``
     - RW
     - 0
     - [7:0] context base bits 39 to 32
   * - 0x18
     - ``REMAP``
     - RW
     - 0x00FA_C688
     - Entry ``s`` in bits [3s+2:3s] gives the physical core of logical slot ``s``.
       The reset value is the identity.
   * - 0x1C
     - ``PLL_STATUS``
     - RO
     - --
     - [0] PLL locked, [1] core domain up (out of reset and clocked)
   * - 0x20
     - ``CMD``
     - WO, core domain
     - --
     - [1:0] command: 1 save, 2 restore, 3 abort. Bits [31:2] are ignored.
   * - 0x24
     - ``STATUS``
     - RO, core domain
     - 0
     - See below.

``STATUS`` fields, all cleared when a save or restore is accepted:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - [0]
     - ``BUSY``
     - A save or restore is running, including its drain after an abort or error.
   * - [1]
     - ``DONE``
     - The last command finished (with or without error).
   * - [2]
     - ``ERROR``
     - The last command failed. Treat the context in memory as invalid after
       a failed save, even where final headers reached it.
   * - [3]
     - ``ABORTED``
     - The last command ended by ``CMD`` = abort.
   * - [4]
     - ``COMMITTED``
     - The last save reached commit.
   * - [5]
     - ``MEM_ERROR``
     - A B or R response was not OKAY.
   * - [6]
     - ``CREDIT_ERROR``
     - A restore ended with an agent's credit count other than 256.
   * - [7]
     - ``SAVE``
     - The last command was a save (0: restore).
   * - [15:8]
     - ``AGENT_ERROR``
     - Bit ``8+p``: agent ``p`` took a line with a stream error (order, short
       or long), or refused its header, before the framing level fell at its
       link. A line that a good save ignores at its end (see Core links) is
       not counted.

Outcomes when requests meet:

* A write to ``BASE_LO``, ``BASE_HI``, ``REMAP`` or ``PLL_CFG``, or a save or
  restore command, while a command is busy gets ``reg_err`` and changes nothing.
  The reference side counts a command as busy from its acceptance until it sees
  ``BUSY`` fall, so there is no window in which a second command slips in.
  After ``rst_ref_n``, a command still running counts as busy while ``STATUS``
  shows ``BUSY``.
* A ``PLL_CFG`` write is also refused with ``reg_err`` while the memory port has
  a transfer outstanding. An accepted write that changes the configuration
  relocks the PLL and pauses the core domain. This does not set ``LOCK_LOST``.
* A save or restore command whose ``REMAP`` is not a permutation of 0 to 7 gets
  ``reg_err`` and does not start.
* Abort while idle is accepted and does nothing. An abort during a command
  ends it as described under Core links and Memory port, and sets
  ``ABORTED``, ``ERROR`` and ``DONE``. An abort that reaches the core domain
  after the last response of a command either ends it with ``ABORTED`` and
  ``ERROR`` or finds it finished. ``STATUS`` shows which.
* An access to ``CMD`` or ``STATUS`` while the core domain is in reset or
  unclocked (PLL unlocked or disabled) is refused at the reference side. A
  command that was already sent to the core domain is not refused this way,
  and it is acknowledged after the PLL locks again. A command that a core
  reset cancels gets ``reg_err``, and it may already have started: the cores
  may have seen ``commit``, and the context at that base may hold active
  headers. A command is never carried out twice and never started after a
  ``reg_err``.
* An unmapped or unaligned address, a write to a read-only register, a read
  of ``CMD`` or a command code of 0 gets ``reg_err``.

Core links
----------

Core ``N`` (0 to 7) connects to agent ``N`` through ports with the prefix
``coreN_``. All are sampled on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``coreN_up_valid``, ``coreN_up_ready``
     - in, out
     - Save stream handshake. A line moves in a cycle in which both are high.
   * - ``coreN_up_data[255:0]``, ``coreN_up_kind[1:0]``, ``coreN_up_last``
     - in
     - Line, its kind (0 barrier, 1 warp, 2 shared memory) and the last-line mark.
   * - ``coreN_dn_valid``, ``coreN_dn_ready``
     - out, in
     - Restore stream handshake.
   * - ``coreN_dn_data[255:0]``, ``coreN_dn_kind[1:0]``, ``coreN_dn_last``
     - out
     - Line, its kind and the last-line mark.
   * - ``coreN_quiesce``
     - out
     - Level. High frames a save.
   * - ``coreN_quiesced``
     - in
     - Level. The core has stopped issuing work.
   * - ``coreN_commit``
     - out
     - One-cycle strobe. The preemption is committed.
   * - ``coreN_restore``
     - out
     - Level. High frames a restore.
   * - ``coreN_resume``
     - out
     - One-cycle strobe. The restored core may run.

Valid and ready follow the usual rule: once ``valid`` is high it stays high,
with its payload unchanged, until the line moves. The one exception is the
framing level. When ``quiesce`` (for the up-link) or ``restore`` (for the
down-link) falls, both sides drop the stream in that cycle: the agent takes no
line in that cycle, and the core must drop ``up_valid`` in the next.

Save. The agent raises ``quiesce``. The core finishes its outstanding work and
raises ``quiesced``, which it keeps high until ``quiesce`` falls, and lowers it
within 16 cycles after that, or within 11 cycles at PLL multiplier 1 (a
100 MHz core clock). Every command crosses from the reference clock, so
between two saves ``quiesce`` stays low for at least 12 cycles at multiplier 1,
at least 18 at multiplier 2 and longer at higher multipliers, unless the PLL
loses lock in between. A ``quiesced`` left over from the previous save is then
never taken for the next one. In the cycle after all eight cores' ``quiesced``
are sampled high, commit is decided, and ``commit`` leaves all eight agents in
the same cycle, 5 cycles after the last ``quiesced`` is sampled high at its
agent (the requirement is at most 8). Only after ``commit`` does the agent raise
``up_ready``. The core then sends its state in this order, with ``up_last`` on
the final line and on no other:

.. list-table::
   :header-rows: 1

   * - Lines
     - Kind
     - Content
   * - 2
     - barrier
     - Barrier ``b`` in bits [32(b mod 8)+31 : 32(b mod 8)] of line b/8.
   * - W/4 (16)
     - warp
     - Warp ``w`` in bits [64(w mod 4)+63 : 64(w mod 4)] of line w/4.
   * - 1024
     - shared memory
     - Byte address ``a`` of the 32 KB in line a/32, byte a mod 32 (little-endian).

A line whose kind differs from this order, or has kind 3, is an order error. A
line with ``up_last`` before the final line is a short stream, and a final line
without ``up_last``, or any line after the final one, is a long stream. The
agent checks every line in the cycle after it moves. From the cycle after that
it keeps ``up_ready`` high and discards every further line until ``quiesce``
falls, so an error holds the core back for at most one cycle. Any such error
fails the save, except a line after the final one that moves in the last 6
cycles before ``quiesce`` falls at the end of a good save. That line is
discarded and the save stays good.

``quiesce`` falls when the save has succeeded. When the save fails or is
aborted, ``quiesce`` falls no more than 6 cycles after the failure point, and
the memory port is then drained with ``BUSY`` still high. The failure point is
the cycle in which the failing line moves, the cycle in which the failing
response or the refused header is on the memory port, or the cycle in which
the core domain accepts the abort (see Register port). A core that sees
``quiesce`` fall before ``commit`` continues executing (the save was
withdrawn). A core that has seen ``commit`` stays stopped and keeps its whole
state after ``quiesce`` falls, whatever the save's outcome, until a restore or a
new launch replaces that state. A save that is repeated must send the whole
stream again. Software learns the outcome from ``STATUS``.

Restore. Software restores only onto cores that are stopped, either
committed by a save or not yet launched. The agent raises ``restore`` and sends
the saved lines down: first the
1024 shared-memory lines, then the 2 barrier lines and the W/4 warp lines in the
order and layout of the save, with ``dn_last`` on the final warp line. When all
eight agents have delivered their whole stream, with every header and memory
response good, ``resume`` leaves all eight agents in the same cycle, and
``restore`` falls in the next cycle. If any agent's stream fails, no core gets
``resume``: ``restore`` falls and every core discards what it received.

The down-link payload (``coreN_dn_data``, ``coreN_dn_kind`` and
``coreN_dn_last``) carries a line only in a cycle in which ``coreN_dn_valid``
is high, and the core must ignore it in every other cycle. The agent does not
hold it at zero while ``dn_valid`` is low:

* During a save, ``coreN_dn_data`` shows each barrier and warp line of that
  save for one cycle, as the agent reads the line from its snapshot for the
  memory port. ``coreN_dn_kind`` and ``coreN_dn_last`` stay zero.
* During a restore, ``coreN_dn_kind`` can be non-zero between lines, and a
  line that had not moved when ``restore`` fell can stay on the payload until
  the payload turns zero.

The payload never shows another core's state. It is zero from the third
``clk_core`` edge after the edge at which ``coreN_quiesce`` or
``coreN_restore`` falls until either rises again, as it is after a reset.

Memory port
-----------

The memory port is an AXI4 master with 40-bit addresses, 256-bit data and 4-bit
IDs, on ``clk_core``. All five channels are present. ``awsize`` and ``arsize`` are
always 5 (32 bytes), ``awburst`` and ``arburst`` INCR, ``awlock``, ``awprot``,
``awqos``, ``arlock``, ``arprot`` and ``arqos`` zero, ``awcache`` and ``arcache``
0b0011.

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports
   * - AW
     - ``axi_awvalid``, ``axi_awready``, ``axi_awid[3:0]``, ``axi_awaddr[39:0]``,
       ``axi_awlen[7:0]``, ``axi_awsize[2:0]``, ``axi_awburst[1:0]``, ``axi_awlock``,
       ``axi_awcache[3:0]``, ``axi_awprot[2:0]``, ``axi_awqos[3:0]``
   * - W
     - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[255:0]``, ``axi_wstrb[31:0]``,
       ``axi_wlast``
   * - B
     - ``axi_bvalid``, ``axi_bready``, ``axi_bid[3:0]``, ``axi_bresp[1:0]``
   * - AR
     - ``axi_arvalid``, ``axi_arready``, ``axi_arid[3:0]``, ``axi_araddr[39:0]``,
       ``axi_arlen[7:0]``, ``axi_arsize[2:0]``, ``axi_arburst[1:0]``, ``axi_arlock``,
       ``axi_arcache[3:0]``, ``axi_arprot[2:0]``, ``axi_arqos[3:0]``
   * - R
     - ``axi_rvalid``, ``axi_rready``, ``axi_rid[3:0]``, ``axi_rdata[255:0]``,
       ``axi_rresp[1:0]``, ``axi_rlast``

Memory layout. The context occupies eight slots from the context base, which
is 4 KB aligned. Slot ``s`` starts at base + s x 33,792 (66 bursts of 16 lines,
that is ceil((1 + 2 + W/4 + 1024) / 16) x 512 bytes) and holds the lines
below. Slot addresses wrap at 2^40.

.. list-table::
   :header-rows: 1

   * - Line
     - Content
   * - 0
     - Header
   * - 1 to 2
     - Barrier lines
   * - 3 to 2+W/4
     - Warp lines
   * - 3+W/4 to 2+W/4+1024
     - Shared-memory lines

Because every slot starts on a 512-byte boundary and every burst covers lines
16k to 16k+15 of a slot (or part of that range), no burst crosses a 4 KB
boundary. The header line is ``cse_pkg::header_line(code, slot)``: the code in
bits [31:0], the logical slot in [34:32], W in [47:40], the barrier, warp and
shared-memory line counts in [55:48], [71:64] and [87:72], the slot's line count
in [103:88], and zero elsewhere. The code is 0x4353_4550 (active) while a save
is writing the slot and 0x4353_4556 (final) once the whole save has succeeded.

Save on the memory port. The remap table gives each logical slot ``s`` a
physical core ``remap[s]``, so core ``p`` is saved into the slot ``s`` with
``remap[s] = p``.

1. After commit, the block writes the active header of all eight slots, one
   single-beat burst each with ``awid`` 8, and waits for their eight B
   responses.
2. It then writes every slot's lines 1 to 2+W/4+1024 in bursts of up to 16
   beats, with ``awid`` the physical agent number. The bursts of different slots
   interleave in any order, and one beat is offered in every cycle that some
   agent has data.
3. Once every B response of every slot has returned OKAY, it writes the final
   header of all eight slots as single-beat bursts with ``awid`` 8, and the save
   has succeeded when their B responses return OKAY.

Any response other than OKAY, any agent error or an abort fails the save. No
burst is started more than 8 cycles after the failure point (see Core links),
not counting cycles in which ``axi_awvalid`` waits for ``axi_awready``, and
every W beat first presented more than 8 cycles after that point carries
``wstrb`` zero. Every burst whose address was queued is completed in this way,
and the block waits for every B response. No final header is written after
the failure point, so a restore of that context is refused, unless the save
fails while its final headers are being written. Some or all slots may then
hold a final header although ``STATUS`` shows ``ERROR``. An abort before commit
sends nothing to the memory port. The block never writes outside the eight
slots.

Restore on the memory port. Slot ``s`` is read in bursts of up to 16 beats
(lines 16k to 16k+15) with ``arid`` = ``remap[s]``, the physical agent that
receives it. ``rready`` is high in every cycle outside reset. R data of
different IDs may interleave in any way. A burst is issued only when its agent
has room for all its lines. The restore fails if a response is not OKAY or a
header is refused. A header passes only if every bit equals
``cse_pkg::header_line(final, s)`` for its own slot ``s``, the W field and the
zero bits included. A beat with an R error is not passed to its agent. An R
error on a header beat sets ``MEM_ERROR``, and the agent may also be listed in
``AGENT_ERROR``, because the beat after it can reach the agent and be checked
as the header. A failed restore starts no read burst more than 13 cycles after
the failure point, not counting cycles in which ``axi_arvalid`` waits for
``axi_arready``.

Save agent partition
--------------------

``cse_agent`` is hardened once and placed eight times (``u_agent0`` to
``u_agent7``). Agent ``p`` sits in column ``p mod 4``, counted from west to east.
All ports are on ``clk`` (the partition's copy of ``clk_core``).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Clock, and synchronous reset from the top's reset synchronizer.
   * - ``agent_id[2:0]``
     - in
     - Physical agent number, tied at the top.
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - Test.
   * - ``core_*``
     - --
     - The core link, as ``coreN_*`` above without the number.
   * - ``spine_quiesce``, ``spine_restore``
     - in
     - Framing levels from the sequencer. The agent drives ``core_quiesce`` and
       ``core_restore`` from them through one register.
   * - ``spine_commit``, ``spine_resume``
     - in
     - Strobes from the sequencer, driven to ``core_commit`` and ``core_resume``
       through one register.
   * - ``spine_slot[2:0]``
     - in
     - The agent's logical slot, stable while ``spine_quiesce`` or
       ``spine_restore`` is high.
   * - ``spine_quiesced``
     - out
     - ``core_quiesced`` through one register, low while ``spine_quiesce`` is low.
   * - ``spine_up_count[10:0]``
     - out
     - Save: the number of stream lines (lines 1 onwards of the slot) that the
       agent has received from the core and can send. Zero outside a save;
       never decreases within one.
   * - ``spine_up_pull``
     - in
     - Save: send the next line. The agent sends lines in stream order, one per
       pull, and never more than ``spine_up_count``.
   * - ``spine_up_valid``, ``spine_up_data[255:0]``
     - out
     - Save: the pulled line, exactly 3 cycles after the cycle in which
       ``spine_up_pull`` is high. ``spine_up_data`` is zero whenever
       ``spine_up_valid`` is low, so the spine can OR the agents' beats together.
   * - ``spine_bc_valid``, ``spine_bc_id[2:0]``, ``spine_bc_data[255:0]``
     - in
     - Restore broadcast: one line of the slot that goes to agent
       ``spine_bc_id``. Lines for one agent arrive in slot order from line 0.
       The agent takes a line only in a cycle in which ``spine_restore`` is
       high.
   * - ``spine_credit[1:0]``
     - out
     - Restore: the number of line buffers freed in this cycle (0 to 2). A
       header or state line frees its buffer when the agent takes it; a
       shared-memory line when it moves to the core.
   * - ``spine_delivered``
     - out
     - Restore: the agent has moved every line of its stream to the core, after
       a good header. Low outside a restore.
   * - ``spine_error[3:0]``
     - out
     - Errors of the current command, held until the next command starts: [0]
       order, [1] short stream, [2] long stream, [3] header.

The top grants an agent a burst only when ``spine_up_count`` shows all of the
burst's lines, and gives an agent a restore burst only while it holds at least
16 free line buffers. Each agent has 256 line buffers (its four staging banks),
and every command starts with all 256 free. The agent writes to its banks on
its single port with this priority: a read for a pull, then a restore write,
then a read for the down-link, then a write from the up-link.
