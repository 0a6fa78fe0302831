Sorotin-CSE specification
=========================

Sorotin-CSE is the preemption and context-save engine of one GPU cluster of
eight cores. On a save command it stops all eight cores, commits the
preemption on every core in the same cycle, and streams each core's barrier
state, warp state and 32 KB of shared memory over one 256-bit AXI4 port into
eight slots in memory. On a restore command it reads the eight slots back and
replays them onto the cluster's cores, in the core order that the remap table
gives, so a context saved on one cluster can be restored onto any free one.

The block runs at 1.0 GHz from its own PLL in ASAP7. It is built as eight
copies of one hardened partition, the save agent (``cse_agent``), placed
around a top-level spine (``sorotin_cse``) that holds the sequencer, the remap
table, the memory port and the PLL. What you can see at the ports and
registers is specified in :doc:`Sorotin-CSE interface <interface>`. This page
describes how the block meets it, and derives its sizes, latencies, floorplan,
clocks, resets, power grid and test structure. A measured figure names the
run that gave it, either a commit or a run in the project's run table. Partition
run 1 is the partition's first run to GDS and sign-off (commit f84d302).
Figures marked as estimates come from hand calculation.

Operation
---------

Save
~~~~

You set the context base and the remap table, then write the save command.
The reference side of the register port passes the command to the core
domain, which copies the base and the table, checks that the table is a
permutation of 0 to 7, inverts it, and starts the sequencer. Core ``p`` is
saved into slot ``inv[p]``, where ``inv`` is the inverse of the table, and
agent ``p`` receives that slot number on ``spine_slot`` for the whole command.

The sequencer raises ``quiesce`` on all eight agents. Each core finishes its
outstanding work and raises ``quiesced``. When the last of them arrives, the
commit path decides the commit and ``commit`` leaves all eight agents in the
same cycle. Only then do the agents raise ``up_ready``, and each core streams
its barrier lines, its warp lines and then its shared-memory lines. The agent
keeps the barrier and warp lines in its snapshot flops and the shared-memory
lines in its staging banks, and reports on ``spine_up_count`` how many lines
it holds.

Meanwhile the top writes the "active" header into all eight slots (eight
single-beat bursts with ``awid`` 8) and waits for their eight write responses.
Only after that does the arbiter start granting the agents' bursts. It grants
one agent a burst of up to 16 lines when the agent holds all of them, issues
the AW, and pulls one line per cycle from that agent. The pulled lines travel
east along the merge chain into the W buffer and out of the memory port. When
every burst of every slot has returned OKAY, the top writes the "final"
header of all eight slots, waits for those responses, sets ``DONE`` and drops
``quiesce``. The committed cores stay stopped with their state until a
restore or a new launch.

Restore
~~~~~~~

You write the restore command with the remap table that names the physical
core for each slot. The sequencer raises ``restore`` on all agents and the top
reads slot ``s`` in bursts of up to 16 lines with ``arid`` = ``remap[s]``. It
issues a burst only while that agent has at least 16 free line buffers. Read
data is accepted in every cycle and broadcast west along the spine, where
every agent takes the lines whose ``spine_bc_id`` is its own number.

An agent checks that every bit of the header line equals
``cse_pkg::header_line`` with the final code and its own slot number, loads the
barrier and warp lines into its snapshot and writes the shared-memory lines
into its staging banks. It sends the shared-memory lines down to its core first
and the barrier and warp lines last, so that the core resumes with shared
memory already in place. When it has moved every line to its core, it raises
``spine_delivered``. Once all eight agents have raised it, with no error,
every read response OKAY and every agent's credit counter back at 256, the
sequencer sends ``resume`` to all eight cores in one cycle and drops
``restore`` in the next.

Errors and aborts
~~~~~~~~~~~~~~~~~

An agent reports a stream out of order, short, long, or with a bad header on
``spine_error``. The top reports a write or read response other than OKAY as
``MEM_ERROR`` and a credit counter other than 256 at the end of a restore as
``CREDIT_ERROR``. Every error ends the command in the same way as an abort.

Before commit, an abort withdraws ``quiesce`` and nothing reaches the memory
port. After commit, the arbiter stops granting, the beats already pulled
drain into the W buffer, every burst whose AW was sent is completed with
``wstrb`` zero beats, and the sequencer waits for every write and read
response. No final header is written after the failure, so unless it came
while the final headers were being written, the slots keep their active
headers and a later restore of them is refused. A failed restore stops issuing
reads, accepts and discards the read data still due, drops ``restore`` and
sends no ``resume`` to any core. In every case ``BUSY`` falls only after the
memory port has nothing outstanding.

Because the active headers of all eight slots are written and acknowledged
before any other burst of a save, and the final headers only after every burst
of every slot has returned OKAY, memory never holds a set of final headers
over a mix of old and new state.

Units
-----

Save agent (``cse_agent``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``WARP_ENTRIES`` is 64 (package ``cse_pkg``). The first synthesis of the
agent gave 14,472 cells at 48 entries and 16,948 at 64, about 155 cells an
entry (runs ``agent-w48-gp`` and ``agent-w64-gp``). The estimate of 22,000
cells would need about 97 entries, so 64, the largest accepted value, is the
nearest. The agent has 6,381 flops, 4,608 of them in the snapshot. It has
19,456 cells after global placement and 26,809 after the routed hold ECO
(run ``agent-eco-signoff``), of which 7,923 are hold buffers, most of them on
scan links between clock-gate subtrees (see the run record on the partition's hold buffers).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Job
   * - ``cse_agent_ingress``
     - Takes the up-link at the outer edge into two entries, sends barrier and
       warp lines to the snapshot and shared-memory lines to the staging
       banks.
   * - ``cse_agent_snapshot``
     - 16 x 32-bit barrier and ``WARP_ENTRIES`` x 64-bit warp flops, loaded by
       the ingress on a save and by the unpacker on a restore, with one clock
       gate for each 256-bit line.
   * - ``cse_agent_stage``
     - Four ``cse_stage_ram`` banks of 256 x 64 bits, used together as a
       circular buffer of 256 lines on a single port, with a fixed read
       latency.
   * - ``cse_agent_packer``
     - Sends the save stream from line 1 of the slot, one line per pull, with
       barrier and warp lines from the snapshot and then shared-memory lines
       from the banks.
   * - ``cse_agent_unpacker``
     - Checks the restored header, loads the snapshot, writes shared-memory
       lines into the banks and returns a credit for each freed line buffer.
   * - ``cse_agent_egress``
     - Sends the down-link, shared-memory lines from the banks first and
       barrier and warp lines from the snapshot last, then raises
       ``spine_delivered``.
   * - ``cse_agent_ctrl``
     - Framing levels and strobes to the core, ``spine_quiesced``, line
       counting, and the order and length check of every up-link line in the
       cycle after the ingress takes it, so a line that waits behind a full
       bank is judged at once.

The bank port serves, in order of priority, a read for a pull, a restore
write, a read for the down-link and a write from the up-link. A pull is never
delayed, so the agent can promise its line exactly 3 cycles after the pull
(input register, bank read, output register). A core that is refused a bank
write is stalled through ``up_ready``.

Top (``sorotin_cse``)
~~~~~~~~~~~~~~~~~~~~~

The top has about 15,100 cells at synthesis, with 7,246 flops and 14 clock
gates (top placement run, commit 972229e). More than half of the flops are in
the W buffer and the spine registers.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Job
   * - ``cse_seq``
     - Sequences saves and restores. It collects ``quiesced``, broadcasts
       ``commit`` and ``resume``, writes the headers, drains the port after an
       abort or error and keeps the status.
   * - ``cse_remap``
     - Checks the table at command start, copies it and computes its inverse.
       Only the copy is used until the command ends.
   * - ``cse_arbiter``
     - Round-robin burst grant over the eight agents in one cycle, AW
       generation, pull timing, W buffer credits.
   * - ``cse_merge``
     - One OR-combining register per column carrying beats east, and the W
       buffer at the east end.
   * - ``cse_axi``
     - AXI4 master channels with registered outputs, write-response
       counting, ID routing of read data.
   * - ``cse_broadcast``
     - West-going read-data chain with a tap register per column feeding both
       agents of the column, and the per-agent restore credit counters.
   * - ``cse_regs``
     - Register file on ``clk_ref``, PLL configuration and the command
       handshake into the core domain.
   * - ``cse_clock_reset``
     - Clock muxes, reset synchronizers, PLL lock synchronizer, the forwarded
       clock ``clk_core_out``.
   * - ``cse_pll`` (``u_pll``)
     - The PLL, an analog black box with its own LEF, Liberty and behavioural
       model.

Clock gates, synchronizers, reset synchronizers, clock muxes and the staging
SRAM (``fakeram_256x64``) are used only through their wrappers
(``cse_clock_gate``, ``cse_sync``, ``cse_reset_sync``, ``cse_clock_mux``,
``cse_stage_ram``).

Pipelines
---------

Commit path
~~~~~~~~~~~

The commit path has five registers, so ``commit`` is high at every core link
5 cycles after the cycle in which the last ``quiesced`` is high at its agent.
The requirement is at most 8, which leaves 3 cycles of margin. Every bench run
measures 5 (``FIGURE ack_commit_cycles``, commit 0e4ead0). Every other
control signal from the sequencer to the agents (``quiesce``, ``restore``,
``resume``, ``spine_slot``) passes the same column broadcast and agent output
registers, so all agents see them in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 32 40 20

   * - Stage
     - Register
     - Place
     - Longest wire (estimate)
   * - 1
     - Agent input register
     - Outer edge of the partition
     - none
   * - 2
     - Column collect register, AND of the column's two agents
     - Spine, on the column's centre line
     - 140 um
   * - 3
     - Sequencer AND register
     - Die centre
     - 190 um
   * - 4
     - Column broadcast register
     - Spine, on the column's centre line
     - 190 um
   * - 5
     - Agent output register, drives ``core_commit``
     - Outer edge of the partition
     - 140 um

Save beats
~~~~~~~~~~

The arbiter decides each pull in one cycle and takes one W buffer credit for
it. The pull leaves the arbiter's own pull register and then passes P0 + ``j``
registers on its way to column ``j`` (agents ``j`` and ``j+4``, counted from
the west). The agent answers 3 cycles after the pull reaches its pin, and the
beat then passes the merge registers of columns ``j`` to 3, which are 4 -
``j`` registers. The number of registers from the pull decision to the W
buffer is therefore the same for every column, and a grant can move from the
nearest column to the farthest and back with no idle cycle and no overlap of
beats. The data path has no delay registers.

P0 is 1. The longest pull wire, about 440 um from the east end of the spine
to the inner edge of a column 0 partition, is then split by that one register
into two hops. Buffered on M6, the whole wire takes about 300 ps at the slow
corner (estimate), so either hop fits a cycle with room to spare.

.. list-table:: Pull loop, decision in cycle 0
   :header-rows: 1
   :widths: 45 15 40

   * - Step
     - Registers
     - Beat or credit in cycle
   * - Arbiter's pull register
     - 1
     - pull leaves the arbiter in 1
   * - Pull registers to column ``j``
     - P0 + ``j`` = 1 + ``j``
     - pull at the agent pin in 2 + ``j``
   * - Agent (input register, bank read, output register)
     - 3
     - beat at ``spine_up_data`` in 5 + ``j``
   * - Merge registers, column ``j`` to column 3
     - 4 - ``j``
     - beat at the W buffer input in 9
   * - W buffer write
     - 1
     - beat in the buffer in 10
   * - Move into the W port register, which frees the credit
     - 1
     - beat on ``axi_wdata`` and credit usable by a decision in 11

The loop from pull decision to W buffer write is therefore L = 9 cycles for
every column. A credit comes back 11 cycles after it was taken, when the beat
moves from the W buffer into the W port register or its skid register, so the
arbiter needs 11 credits to pull one beat in every cycle. With one spare
entry, the W buffer has 12 entries, built of flops with one clock gate each.
In simulation a depth of 11 gave a save of 8,364 cycles and a depth of 10
gave 9,194. The W port
register is not counted, because a beat moves into it only when it is empty
or hands its beat over in the same cycle. ``axi_wready`` is used in the cycle
in which it arrives. Registering it first would add a cycle to the loop and
use up the spare entry.

The arbiter registers each agent's ``spine_up_count`` at the east end before
it uses it. A count that is one cycle old is safe, because the count never
decreases during a save, and it keeps the 440 um wire from column 0 out of the
grant logic's cycle.

Restore beats
~~~~~~~~~~~~~

Read data enters a port register at the east end and moves west through one
tap register per column, so column ``j`` sees a beat 4 - ``j`` cycles after
the port register. Each agent has 256 line buffers. The top keeps a credit
counter for each agent, reloaded to 256 when a command starts, lowered by a
burst's beats when its AR is issued and raised by ``spine_credit``. The agent
frees a buffer for a header or state line as soon as it takes the line, and
for a shared-memory line when the line moves to its core. At the end of a
restore every counter must be back at 256.

Memory layout and sizes
-----------------------

Each slot holds a header line, the core's stream and padding to a whole number
of 16-line bursts. The slot pitch is therefore ceil(lines / 16) x 512 bytes,
where lines counts the header too. At 64 warps a slot has 1 + 2 + 16 + 1,024
= 1,043 lines in 66 bursts, a pitch of 33,792 bytes. Because the pitch is a
multiple of 512 and the context base is 4 KB aligned, every burst starts on a
512-byte boundary and no burst crosses a 4 KB boundary. Slot 1, for example,
starts at base + 0x8400.

Burst ``k`` of a slot covers lines 16k to 16k+15. On a save the agents send
lines 1 onwards, so the first burst of a slot has 15 beats and the last one
the remainder. On a restore the top reads line 0 as well.

.. list-table:: Sizes over the accepted range of ``WARP_ENTRIES``
   :header-rows: 1

   * - ``WARP_ENTRIES``
     - 32
     - 48
     - 64
   * - Warp lines
     - 8
     - 12
     - 16
   * - Stream lines from one core (2 barrier, warp, 1,024 shared memory)
     - 1,034
     - 1,038
     - 1,042
   * - Slot lines, with the header
     - 1,035
     - 1,039
     - 1,043
   * - Bursts per slot
     - 65
     - 65
     - 66
   * - Slot pitch (bytes)
     - 33,280
     - 33,280
     - 33,792
   * - Context, eight slots (bytes)
     - 266,240
     - 266,240
     - 270,336
   * - W beats per save (stream lines plus two header writes, x 8)
     - 8,288
     - 8,320
     - 8,352
   * - R beats per restore (slot lines x 8)
     - 8,280
     - 8,312
     - 8,344
   * - Snapshot flops per agent
     - 2,560
     - 3,584
     - 4,608

Save time
~~~~~~~~~

With the memory port always ready, a save moves 8 x 1,042 stream lines and
16 header beats, 8,352 W beats in all. The beats follow each other without
gaps, because the agents fill their banks while the active headers are
acknowledged, a grant changes with no idle cycle, and the memory port's address
and write-length queues hold 8 bursts each (``PORT_QUEUE_DEPTH``). A
write-length entry comes back only when the burst's last W beat is taken, about
12 cycles after the grant, so the slots' last bursts of 3 beats, when they
follow each other, hold up to five entries at once. If the fabric returns a
write response ``n`` cycles after the last beat of a burst, the save takes
about 8,383 + 3n cycles from commit to the last response. That counts the
beats, three response waits (active headers, last data burst, final headers),
the pull loop and the port registers. The ``workload`` run measures 8,386
cycles (``FIGURE save_cycles``, commit 6dbe8d6) against the specification's
limit of 8,500.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Mode
     - Period
     - Uncertainty (setup, hold)
   * - ``clk_core``
     - PLL output pin ``u_pll/clk_out``, through the core clock mux
     - func
     - 1.0 ns
     - 30 ps (PLL jitter included), 8 ps
   * - ``clk_ref``
     - Port ``clk_ref``, through the reference clock mux
     - func
     - 10 ns, asynchronous to ``clk_core``
     - 30 ps, 8 ps
   * - ``test_clk``
     - Port ``test_clk``, selected at both clock muxes
     - shift
     - 10 ns
     - 30 ps, 8 ps

The PLL multiplies ``clk_ref`` by the ``PLL_CFG`` multiplier, 10 after reset.
Setup is checked at SS (0.63 V, 100 C, maximum RC) and hold at SS and FF, with
5% OCV derates on cells and nets and 10% on the staging SRAM, which has only a
typical view. In shift mode the PLL is bypassed, ``test_mode`` holds both
resets inactive and enables every clock gate, and all flops shift on
``test_clk``.

Clock tree
~~~~~~~~~~

The core clock mux sits just outside the PLL keep-out, at its east corridor.
From there a trunk runs east along the spine to the die centre, where a
balanced tree feeds the eight partition clock pins (at the centre of each
inner edge) and the top's register groups. The top's tree allows for the
partitions' insertion delay as their timing views give it: each view's clock
pin carries the partition's mean register arrival as ``max_clock_tree_path``
(230.5 ps at SS, 171.4 ps at TT and 138.2 ps at FF on partition run 2), and the
tree builder delays the top's register tree by about that much against the
partitions' branch. The skew target is
at most 100 ps over every flop of both levels, measured flat from
``u_pll/clk_out``. The reference clock mux and its small tree stay at the
west end, where the register file and the reference side of every crossing
are placed.

Inside the partition the tree is built of ``BUFx12``, and the SRAM clock pins
hang on leaves of the register tree. In partition run 1 the flop skew after
routing is 35.3, 27.0 and 24.0 ps at SS, TT and FF, and the mean insertion
delay is 251.8 ps at SS. The slew at 13 clock pins was 75.6 ps at TT, against
the constraints' limit of 60 ps, because one snapshot leaf cluster was too
wide. Run 2 narrows leaf clusters to 16 sinks within 15 um and meets it.

``clk_core_out`` is taken from the core root after the mux, through a buffer,
and leaves on the west edge. It carries ``clk_core`` in func mode and
``test_clk`` in shift mode, and it is low whenever the PLL is unlocked. The
neighbours clock their link and port registers from it, as described in
:doc:`Integration notes <integration>`. The port budgets count from the mean
clock arrival at the block's own port registers, so the delivered views give
the delay from ``clk_core_out`` to that mean arrival.

Crossings
~~~~~~~~~

Every single-bit signal between ``clk_ref`` and ``clk_core`` passes a
``cse_sync``, and every multi-bit value crosses as a held word under a
synchronized qualifier. In the constraints each crossing is bounded by a
``set_max_delay`` of 1.0 ns without clock latency and has no hold check.

The command code, ``BASE`` and ``REMAP`` are held stable in their reference-side
registers from before the request rises until the acknowledge, and the core
side copies them only on the synchronized request, two to three core cycles
after it rises. A reference reset clears them and the request on one
``clk_ref`` edge. At PLL multipliers 1 to 3 the copy can meet that edge, so
there they are stable only while ``rst_ref_n`` stays high during a ``CMD``
write, as :doc:`Sorotin-CSE interface <interface>` (section Clocks and resets)
requires. At 1.0 GHz the copy is done before the next reference edge.

``STATUS`` changes on one core edge in several bits at once (``BUSY``, ``DONE``
and ``ERROR`` at the end of a command), so it crosses as one word. When the
sequencer's word differs from ``status_hold`` and the previous word has been
taken, the core side loads ``status_hold`` and flips ``status_toggle``. The
reference side captures ``status_hold`` on the third ``clk_ref`` edge after the
flip and returns the toggle as ``status_taken``, which the core side sees two
core edges later. A read therefore returns one whole word. A word that changes
again during that round trip, such as the end of an aborted save right after
``ABORTED`` is set, is sent when the acknowledge comes back, and reaches the
reference side one round trip later.

The command uses a four-phase handshake. The reference side raises its request
with the command code held in a register. The core side acts on a request
only when it is armed, and it arms only after it has seen the request low
after its own reset ended, so a request that was high across a core reset
never starts a command. It answers with an acknowledge and a result bit held
while the acknowledge is high. The reference side then answers the register
access and drops its request, and the core side drops its acknowledge.

The reference side keeps a "core up" view, which is the synchronized release
of the core reset together with the synchronized PLL lock. A ``CMD`` or
``STATUS`` access while the core is not up is answered with ``reg_err`` and
not sent. A command that was already sent waits for the acknowledge if only
lock was lost, since relock resumes the core domain where it stopped, and is
answered with ``reg_err`` if the core domain is reset, which the reference
side sees at once through its own synchronizer of ``rst_n``. The reference
side counts a command as busy from its acceptance until it sees ``BUSY``
fall. ``PLL_CFG`` writes are refused while busy or while the synchronized
"memory port outstanding" flag is high.

Resets
------

Each reset enters through a ``cse_reset_sync`` (asynchronous assertion,
synchronous release). The core domain's has 15 stages on the core root and
feeds ten one-stage copies, one for the spine, one for the memory port and one
beside each partition's ``rst_n`` pin, so the core domain is released 16 core
edges after the pin rises. The reference domain's has 3 stages on the reference
root, and a second 3-stage one on the reference root, driven by ``rst_n``,
gives the reference side its immediate view of a core reset. The valid-type
outputs of the top and of the agents' core links are ANDed with their copy's
output, so they go low as soon as ``rst_n`` falls, before any clock edge.
Every other flop has a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous reset.

Each copy's output has to reach its valid gates and its synchronous-reset
flops within one cycle. A single synchronizer cannot do that across the die:
at the west end, the top's placement on a stand-in partition view (commit
972229e) had a worst slack of -424 ps to the memory port's valid gates at the
east edge, and near the die centre the partitions' views still gave -588 ps,
since a partition's ``rst_n`` reaches its core-link valids through its own
reset tree (246 ps). The copies start those paths next to their loads.

The minimum reset lengths in :doc:`Sorotin-CSE interface <interface>` (section
Clocks and resets) follow from this structure. The pin only has to clear the
synchronizers, which happens at once. The synchronizers then hold their domain
in reset for 16 core edges or 3 reference edges after the pin rises, and that
stretch is what clears the pipelines and handshakes. Data registers without a
reset of their own are cleared by the zeros that the logic in reset presents
to them. The longest such pipeline is the pull loop of 11 registers, which 16
edges clear with margin. A core reset taken while the PLL is unlocked is held
until 16 edges after relock, so it still reaches every flop. A reset shorter
than the minimum is caught by the asynchronous clear, but its effect is not
specified.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Event
     - Effect
   * - ``rst_n`` alone
     - Core domain, agents and memory-port master reset. The fabric's side
       of the memory port is reset by the same pin. A command in the crossing
       gets ``reg_err``. Framing levels fall, so every stream in progress is
       dropped on both sides of the core links.
   * - ``rst_ref_n`` alone
     - Register file, reference side of the crossing and ``PLL_CFG`` reset.
       A save or restore in progress runs on. If ``PLL_CFG`` was at its reset
       value the PLL keeps running, otherwise it relocks and the core domain
       pauses.
   * - PLL lock lost
     - ``clk_out`` is held low, so the core domain and every neighbour on
       ``clk_core_out`` pause with their state and continue on relock.
       ``LOCK_LOST`` is set unless a ``PLL_CFG`` write caused the relock.
   * - ``test_mode`` high
     - Both resets held inactive, ``test_clk`` on both roots, every clock gate
       enabled.

Floorplan
---------

The partition outline is derived from the 64-entry netlist (run
``agent-w64-gp``), and the die from the partition.

Partition
~~~~~~~~~

The standard-cell area entering placement is 3,432 um² (logic 1,052, scan
flops 2,326, clock gates 5, taps about 50). At the starting utilization of
52%, defined as standard-cell area over the core area less the SRAMs and their
halos, that needs 6,600 um² of free core. The four SRAMs of 16.72 x 42.0 um
with 2 um halos take 3,812 um². The die's 1.7:1 outline with four partitions a
row, 10 um channels and an 80 um spine then gives 115.6 x 94.0 um. This is
snapped to 115.776 x 93.984 um, so that the M6 tracks and their reserved third
are symmetric when the partition is flipped (MX).

The bank row starts 12.05 um from the outer edge, which leaves an outer band
for the core-link registers. The inner band, from the banks' halos to the
inner edge, is 36.9 um and holds the snapshot, packer, unpacker and spine
registers. The SRAMs form two mirrored pairs (MY and R0) whose pin edges face
a logic channel between them, so their M4 pins never face another SRAM's
body. M5 and M6 cross over the SRAMs. The floorplan check reports the
utilization of each band. Run ``agent-w64-gp`` measures 51.9% entering
placement, 49.7% in the outer band, 51.6% in the bank row and 53.7% in the
inner band.

Die
~~~

Four partitions in a row with three 10 um channels and 2 um margins give a
width of about 497 um. The height of about 292 um holds two partition rows
(188 um), two 10 um channels, 2 um margins and an 80 um spine, at 1.7:1. The
die is being placed again at this size, re-derived from the partition. The
four partitions of agents 0 to 3 sit on the north edge in orientation R0,
those of agents 4 to 7 on the south edge in MX, and column ``j`` holds agents
``j`` and ``j+4``. Each partition's outer edge stands 4.3 um inside the core
edge. The 16 rows there hold the buffers of its 527 core-link ports, between
its pins and the top's, since the flow buffers every port and the nearest other
rows are in the spine, a partition's height away.

The spine is far from full with 15,100 cells. Its height is set by the
outline, and it needs the room for the PLL with its keep-out (50 um square)
and for the west-edge signals that pass it above and below. From west to east
it holds the PLL, the clock muxes, reset synchronizers and register file, the
sequencer and remap table at the die centre, and the arbiter, merge end, W
buffer and AXI logic at the east end. The merge and broadcast registers of
each column sit on the column's centre line, facing the partitions' spine
pins.

PLL
~~~

The PLL is about 30 x 30 um at the west end of the spine, with a 10 um
keep-out free of cells and of other nets' wires on M1 to M7. Its signal pins
(reference clock, output clock, lock and configuration) enter through one
corridor on its east side. Its supply pins (``VDD_PLL`` and ``VSS``) are on M8
and M9 above the keep-out.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer and placement
   * - North
     - ``core0_`` to ``core3_``
     - 4 x 527
     - Above each partition's outer edge, aligned with the partition's pins
   * - South
     - ``core4_`` to ``core7_``
     - 4 x 527
     - Below each partition's outer edge
   * - East
     - ``axi_``
     - 706
     - M6 along the whole edge, on reserved tracks where the edge crosses
       the east partitions
   * - West
     - ``reg_``, ``clk_ref``, ``clk_core_out``, resets, ``test_clk``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 156
     - Above and below the PLL keep-out
   * - Partition outer edge
     - ``core_*``
     - 527
     - M5, at a pitch of three tracks (76 um of the 116 um edge)
   * - Partition inner edge
     - ``spine_*``, ``clk``, ``rst_n``, ``agent_id``, test
     - 559
     - M5, at a pitch of three tracks (81 um), ``clk`` at the centre

The 706 memory-port pins spread over 292 um are one pin every 0.41 um, about
one in six M6 tracks, so they fit the reserved tracks over the east partitions
with room to spare.

Partitions route M1 to M6 and leave every third M6 track free for the top.
The top routes signals up to M7. M8 and M9 carry power only.

Timing budgets
--------------

The port budgets are the specification's. They count from the mean clock
arrival at the block's port registers, with a minimum delay of zero.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Driver, load
   * - ``core*``
     - ``clk_core``
     - 350 ps (the abutting core)
     - ``BUFx2_ASAP7_75t_R``, 5 fF
   * - ``axi_*``
     - ``clk_core``
     - 500 ps (the L2 fabric across the die)
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - ``reg_*``
     - ``clk_ref``
     - 4.0 ns
     - ``BUFx2_ASAP7_75t_R``, 5 fF

The partition is hardened with the budgets below. Its outer edge lies at the
die edge, so its core-link ports keep the top's budget. On the spine side the
top takes 600 ps, which covers the longest spine wires (the pull and count
wires to column 0, about 440 um), and the partition keeps 400 ps for a short
path between its pin and a register in the inner band. ``rst_n`` comes from
the top's core reset synchronizer and also gates the core-link valid outputs,
so it gets 400 ps outside, which leaves 220 ps to cross the partition to those
outputs.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Outside the partition
     - Inside
   * - ``core_*``
     - 350 ps
     - 650 ps
   * - ``spine_*``
     - 600 ps
     - 400 ps
   * - ``rst_n``
     - 400 ps
     - 600 ps
   * - Every input and output (shift, 10 ns test clock)
     - 1.0 ns
     - 9.0 ns

Every spine path is one register to the next within one cycle. The longest
are the pull to column 0 and the count from column 0 (about 440 um), the merge
and broadcast hops between columns (123 um, 256 bits each), and the hops of
the commit path (up to 190 um). Flat timing on extracted parasitics across
both levels is the sign-off of these paths, not the budgets.

Power grid and IR drop
----------------------

The static drop limit is shared between the levels, because their drops add. A
partition may drop at most 1% of ``VDD`` from its M6 straps to its cells, and
the top at most 2% from the bumps to the partitions' M6 pins and to its own
cells, so that the two add up to the specification's 3%. ``VDD_PLL`` has its
own 2%, which includes the ground bounce on ``VSS`` at the PLL pins. The
supply is 0.7 V nominal, so the budgets are 7 mV, 14 mV and 14 mV.

Power estimate
~~~~~~~~~~~~~~

.. list-table:: Estimate at 1.0 GHz, typical corner
   :header-rows: 1
   :widths: 25 55 20

   * - Part
     - Basis
     - Power
   * - Staging SRAMs
     - 32 x 2 mW, the specification's assumption
     - 64 mW
   * - Clocked flops
     - About 25,800 flops clocked in every cycle (2,400 in each agent, whose
       snapshot is gated, and 6,600 in the top) at about 2 fJ per flop per
       cycle for the clock pin and its share of the tree
     - 52 mW
   * - Other cells
     - About 136,000 cells, 10% switching in a cycle, about 1 fJ each
     - 14 mW
   * - Spine buses and leakage
     - One 256-bit chain across the die with random data, leakage at TT
     - 4 mW
   * - ``VDD`` total
     - About 191,000 cells and 32 SRAMs
     - 134 mW, 190 mA
   * - ``VDD_PLL``
     - The specification's assumption
     - 3 mW, 4.3 mA

Each partition draws about 14.4 mW (20.6 mA) over 10,881 um², that is 1.9
uA/um², about three times the spine's density. The grid is sized for 2.1
uA/um² everywhere. The PLL's Liberty carries no power, so sign-off adds the
specification's 3 mW for it.

Grid
~~~~

Inside a partition, M1 and M2 rails are joined by M5 and M6 straps, and the
M5 straps reach the SRAMs' M4 supply pins. The M6 straps are exported as the
partition's supply pins and are the only partition shapes allowed on the
reserved tracks. A ``VDD`` and ``VSS`` pair of 0.288 um straps covers 14 M6 tracks, of
which about 4.7 are reserved. To keep at least 90% of the reserved tracks
free, each pair needs at least 47 reserved tracks of its own, a pitch of
9 um. The partition uses 10.8 um, eight pairs. After detailed routing in
partition run 1, 450 of the 489 reserved tracks (92.0%) are free.

At the top, M7 straps of 0.544 um, one ``VDD`` and one ``VSS`` every 12 um, run
over the partitions and land on their M6 strap pins with V6 arrays (cut pitch
0.34 x 0.08 um). M8 and M9 carry ``VDD`` and ``VSS`` straps of 1.6 um every
12 um, joined by V8 arrays (cut pitch 0.114 um). ``VDD`` is kept out of the PLL
region, and wide ``VSS`` straps reach the PLL's ``VSS`` pins. No other strap
crosses the PLL.

The partitions repeat every 125.856 um and the M7 straps every 12 um, so the
nearest landing of a net can lie up to 7.6 um from a partition's centre line,
where sign-off draws the partition's whole current into its pin straps. Over
that stretch of 0.288 um M6 the drop reached 15 mV (``runs/top_ir_feed.rst``).
Each partition therefore gets two more 0.544 um M7 straps of each net beside
its centre line, with V6 arrays on every pin strap of that net. The M8 straps
are 2.0 um wide (M8's widest) with a twin 3 um above each, and the M9 straps
3.2 um, each 1.0 um clear of the other net. ``grid_feed.tcl`` draws these, in
the floorplan's grid step or on a routed layout.

Bump pitch
~~~~~~~~~~

The bumps form a square array of pitch ``b``, with ``VDD`` and ``VSS``
alternating in a checkerboard, so each ``VDD`` bump feeds an area of 2b². The
plan's M8 and M9 straps, 1.6 um every 8 um, form a mesh whose resistance for
one net is 0.4 x 8 / 1.6 = 2.0 ohm per square in each direction, taking 0.4
ohm per square for M8 and M9 (the value that sign-off assigns, since the kit
gives none). For a sheet
of resistance R fed at a point of radius r0 (about 1 um) and drawing a uniform
current density J over a cell of equivalent radius r = b x sqrt(2 / pi), the
largest drop is about R I / (2 pi) x (ln(r / r0) - 1/2), with I = J x 2b² the
bump's current.

.. list-table:: Mesh drop from a ``VDD`` bump at 2.1 uA/um² (estimate)
   :header-rows: 1

   * - Bump pitch ``b``
     - Current per ``VDD`` bump
     - Mesh drop
   * - 30 um
     - 3.8 mA
     - 3.2 mV
   * - 35 um
     - 5.2 mA
     - 4.6 mV
   * - 36 um
     - 5.4 mA
     - 5.0 mV
   * - 40 um
     - 6.7 mA
     - 6.3 mV
   * - 45 um
     - 8.5 mA
     - 8.3 mV
   * - 50 um
     - 10.5 mA
     - 10.7 mV

Of the top's 14 mV, the plan gives the mesh 7 mV and the M7 straps and the
V6 to V8 cuts down to the partitions' pins 3 mV. The rest is margin for the
SRAM rows, whose local density is about 1.5 times the partition's average.
Even with a single V6 cut at each crossing (8.2 ohm), the 98 crossings of a
partition carry its 20.6 mA with a drop of about 1.7 mV.

The bumps form a 36 um checkerboard of 54 ``VDD`` and 54 ``VSS`` bumps, with
2 ``VDD_PLL`` bumps over the PLL. The drawn M8 and M9 pitch of 12 um raises the
mesh's resistance to 3.0 ohm per square, for which the method above gives
about 1.1% at a 36 um pitch. That estimate leaves out the path from the M7
landings into the partitions' pins, which dominated the first sign-off
(3.9% on ``top-r6``). With the centre straps and the wider M8 and M9, sign-off
reads about 1.6% (``runs/top_ir_feed.rst``). Sign-off feeds the grid at the
bump positions only, as three points on the bump's M9 strap.

``VDD_PLL`` comes from its two bumps and reaches the PLL's M8 and M9 pins
through wide plates of its own. The estimated drop at the PLL pins is about
1 mV on ``VDD_PLL`` and about 5 mV of ground bounce, about 6 mV of the
14 mV.

Scan
----

All flops are ``SDFH`` scan flops, whose output is inverting, stitched by
location by the project's own script. There are 36 chains, shifting at
100 MHz on ``test_clk``. Each chain holds the flops of one clock root and
one level only. There are four chains in each agent, three for the top's
core-domain flops and one for its reference-domain flops, numbered as in
:doc:`Sorotin-CSE interface <interface>`. Because the reference root
has far less insertion than the core root, a chain that mixed them would fail
hold in shift mode. With one root per chain no lockup latch is needed. No
chain ends on the first stage of a synchronizer. Clock gates are ``ICGx1``
behind ``cse_clock_gate``, with their test enable on ``test_mode``.

Each agent has four chains of 1,595, 1,595, 1,595 and 1,596 flops, stitched
by location. In partition run 1 the project's shift simulation flushes them on
the final netlist with no wrong bit. The top's 7,235 scan flops form chains 32 to
34 (2,343, 2,343 and 2,344 flops on the core root) and chain 35 (205 flops on
the reference root). The 31 reset synchronizer and reset copy flops have an
asynchronous clear, which no ASAP7 scan flop has, so they are on no chain and
scan does not test them. The longest chain sets one load at about 2,600 shifts,
26 us at 100 MHz. The project's shift simulation passes through all 36 chains
at the top's ports on the placed top.

In test mode both roots carry ``test_clk``. The core root's tree holds the
partitions' insertion delay and the reference root's does not, so without
help the reference root's registers would be clocked some 270 ps earlier at
FF, and every path between the roots (the crossings of the register file)
would miss hold. The clock tree hook therefore puts a chain of the tree's own
``BUFx12`` in front of the reference multiplexer's test input, which no
functional clock passes, until the two roots' mean test clock arrivals at SS
are within half a buffer of each other. Delay cells balanced at FF in run
``top-r6`` left the reference root 285 ps late at SS; in run ``top-r7`` twenty
buffers bring it to 667.9 ps against the core root's 671.3 ps at SS (397.2
and 404.6 ps at FF). The remaining paths between the roots are repaired for
hold like any other. Only shift is timed in test mode. Capture cycles see the
same balanced roots but are not timed.

Targets and results
-------------------

The partition has been taken to GDS twice. Its ECO's own configuration
passes every sign-off check (SIGNOFF PASS): +10.8 ps setup at SS, +5.1 ps
hold at FF, DRC, LVS, routing, equivalence, crossings, 0.51% static drop,
38.2 ps of skew and 26 of 30 mutants. The top (run ``top-r8``, variant
``feed``) is routed with no router violation and has run the whole sign-off:
it passes DRC, LVS, routing, equivalence, the function checks, the static
drop (1.57%) and power (223.5 mW), and misses setup from ``axi_arready``
(-25.1 ps) and on one W data output (-0.4 ps), hold by up to 9.0 ps, the slew
limit on 201 pins at SS and flat skew (115.7 ps). The table below keeps the figures
of the runs named in it. The README and the run records carry the later ones.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Core clock at SS, 0.63 V, 100 C
     - 1.0 GHz
     - Partition +19.0 ps setup, +2.66 ps hold at FF. Top -424 ps at
       placement (see Resets)
     - Partition run 1. Top placement, commit 972229e
   * - Save, commit to last write response (``FIGURE save_cycles``)
     - at most 8,500 cycles
     - 8,386 cycles
     - ``workload``, commit 6dbe8d6
   * - Last ``quiesced`` to ``commit`` (``FIGURE ack_commit_cycles``)
     - at most 8 cycles
     - 5 cycles
     - Every bench run, commit 0e4ead0
   * - Clock skew over all flops, from ``u_pll/clk_out``
     - at most 100 ps
     - 35.3 ps over the partition's flops at SS. Flat skew not run
     - Partition run 1
   * - Static IR drop, ``VDD``
     - 1% in a partition, 2% at the top
     - Not run. About 0.8% at the top (estimate)
     -
   * - Static IR drop, ``VDD_PLL``
     - 2%
     - Not run. About 0.9% (estimate)
     -
   * - SLVT cells
     - at most 35%
     - 16.5% of 25,185 partition cells
     - Partition run 1
   * - Partition utilization entering placement
     - 52%
     - 51.9%
     - ``agent-w64-gp``
   * - Cells, both levels
     - about 191,000
     - 8 x 25,185 routed partitions, top about 15,100 at synthesis
     - Partition run 1. Top placement, commit 972229e

The message and pipeline protocols are model-checked before their RTL, as
described in :doc:`Model checking <model_checking>`. The message model
explores 5.25 million states in about 60 s and the pipeline model 313,000
states in 5 s, both with no error, and each of the six planted bugs gives a
counterexample (commit 1d8440b).
