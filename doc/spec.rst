Beam decoder specification
==========================

The beam decoder is the k-mer CRF beam-search stage of a nanopore basecalling
accelerator. For each step of a read chunk the encoder streams the INT8
log-scores of all 5,120 transitions among the 1,024 five-base states. The block
keeps the best K hypotheses of each chunk, stores a backpointer row per step,
and traces back from the best hypothesis to emit bases. Two chunks (slots 0 and
1) are decoded at once and alternate steps.

The block is one flat level, ``beam_decoder``, closed in ASAP7 at 1.2 GHz
(``clk_core``, 833.3 ps) with 19 SRAM macros. The register port runs on
``clk_reg`` at 100 MHz, asynchronous to the core. Ports and registers are
specified in ``doc/interface.rst``. The floorplan and clocking are in
``doc/floorplan.rst``.

Since the block is a single flat level, there is no hierarchy to time flat. The
sign-off timing of the block is its whole timing.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``K``
     - 128
     - survivor list entries, a multiple of 4 from 64 to 128
   * - ``GROUPS``
     - K/4
     - candidate groups per period
   * - ``PERIOD``
     - 5K/4
     - cycles of one list period
   * - states
     - 1,024
     - five-base k-mers, two bits a base, newest base in bits 1:0
   * - steps per chunk
     - 129 to 2,048
     - chunk length L
   * - beats per step
     - 128
     - 320-bit score beats

K is set from the first synthesis count (see "Sizing" below).

Scores and states
-----------------

A state ``s`` is ten bits, five bases with the newest in bits 1:0. A move with
base ``b`` leads from ``s`` to ``d = {s[7:0], b}``. A stay leads from ``s`` to
``s``. Each destination ``d`` therefore has one stay and four moves, from the
predecessors ``{j, d[9:2]}`` for ``j`` = 0 to 3.

Beat ``b`` of a step (0 to 127) carries the 40 scores of destinations ``8b`` to
``8b+7``. For destination ``8b+e`` the five scores sit in bytes ``5e`` to
``5e+4`` of ``sc_data``, the stay first and then the moves from ``j`` = 0 to 3.
Scores are signed INT8.

Decoding
--------

One step of a chunk works as follows.

* Each hypothesis ``i`` of the previous step (valid, score, state) is rebased:
  ``r = sat16(score - best)``, where ``best`` is the score of entry 0 of the
  previous step's list. At a chunk's first step the K start hypotheses are
  valid, have score 0 and states ``floor(i * 1024 / K)``, and ``best`` is 0.
* Each valid hypothesis gives five candidates: its stay into ``s`` and its four
  moves into ``{s[7:0], b}``, each with score ``sat16(r + t)`` where ``t`` is
  the transition's INT8 score. A candidate is valid only if its hypothesis is
  valid and its score is at least ``-margin``. The compare is done on 18-bit
  signed values, so no margin wraps. The candidate's parent is ``i`` and its
  move code is ``3'b000`` for a stay and ``{1'b1, b}`` for a move.
* The candidates of a step arrive in a fixed order. For group ``g`` (0 to
  K/4-1): the stays of hypotheses ``4g`` to ``4g+3``, then the four moves of
  hypothesis ``4g`` (``b`` = 0 to 3), then those of ``4g+1``, ``4g+2`` and
  ``4g+3``. That is five groups of four candidates for every four hypotheses.
* The new list holds the K best valid candidates, sorted by score with the
  best first. Ties go to the candidate that arrived first. The result equals a
  stable sort of all valid candidates in arrival order, cut at K. Fewer than K
  valid candidates leave the tail entries invalid.
* The list's entries (valid, score, state) are the next step's hypotheses, in
  list order. Parent and move of every entry form the step's backpointer row.

The margin floor of 128 keeps the best hypothesis's stay and moves alive (its
rebased score is 0 and no transition is below -128), so a list is never empty.

Traceback and output
--------------------

Steps of a chunk are numbered from 0. Rows of the backpointer memory hold the
last 128 steps of each slot.

* Regular traceback. After step ``n`` with ``n >= 127`` and ``n mod 32 = 31``,
  unless ``n`` is the chunk's last step, the chunk is traced from entry 0 of
  step ``n``. The 96 rows ``n`` down to ``n-95`` are followed without output.
  The moves of the next 32 rows, steps ``n-96`` down to ``n-127``, are
  emitted.
* Final traceback. After the chunk's last step ``L-1``, the chunk is traced
  from entry 0 of step ``L-1`` and every row not yet emitted is emitted: steps
  ``L-1`` down to ``u``, where ``u`` is ``n-95`` for the last regular
  traceback ``n``, or 0 if there was none. At most 128 rows are read.
* Following a row. The entry selected in step ``j``'s row gives the move
  taken into step ``j`` and the parent, which selects the entry in step
  ``j-1``'s row. A move code ``{1'b1, b}`` emits base ``b``; a stay emits
  nothing.
* Stitching. Chunks of a read overlap by 128 steps and are cut at the middle
  of the overlap. A chunk that is not its read's first (``head`` low) drops
  the bases of steps 0 to 63. A chunk that is not its read's last (``tail``
  low) drops the bases of steps ``L-64`` and later.
* Beats. The bases of each traceback are emitted in step order, oldest first,
  32 bases to a beat, the first base in bits 1:0. A regular traceback gives at
  most 32 bases, so it makes one beat, and none if every base was dropped. The
  final traceback makes full beats of 32 bases and then the chunk's last beat,
  which has ``bs_last`` set and carries the remaining 1 to 32 bases. A full
  beat is held until the next kept base or the end of the job, so a final
  traceback that keeps 64 bases gives two beats, the second of them last. Only
  a final traceback that keeps no base gives a last beat with 0 bases. Every beat carries the
  chunk's tag and slot. Beats of one slot leave in step order. Beats of the two
  slots interleave by traceback.

Chunk handling
--------------

The score stream's sideband (``sc_slot``, ``sc_first``, ``sc_last``,
``sc_head``, ``sc_tail``, ``sc_tag``) is sampled with a step's first beat and
stored with that step's score buffer. It travels with the step, because the
loader works up to two steps ahead of the list.

Each slot has two chunk contexts. A chunk takes its slot's context 0 if it
is free, else context 1. A context holds the tag, head and tail
flags, the margin, the step count and, once the last step has run, the chunk
length. A context is taken at the chunk's first step, when the margin register
is copied into it, so a margin written mid-chunk applies from the next chunk
of each slot. It is released when the chunk's last beat has been accepted
(``bs_valid``, ``bs_ready`` and ``bs_last`` high). One context is therefore
held by a chunk in traceback and the other by the chunk being decoded.

A chunk's first step starts only when its slot has a free context. Under
backpressure on the base stream, a slot can hold a chunk whose last beat
waits at the output and a short chunk that waits for its final traceback. A
third chunk in that slot waits until one of them has left.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - score loader
     - ``score_loader``
     - input skid buffer, lane permutation, four step buffers, sideband
   * - step sequencer
     - ``step_sequencer``
     - period start, chunk contexts, traceback requests
   * - expansion
     - ``expansion``
     - beam read, rebase, score read, candidates, margin
   * - candidate sort
     - ``candidate_sort``
     - stable sort of each group of four
   * - survivor list
     - ``survivor_list``
     - K-entry sorted insert, one group a cycle
   * - shadow bank
     - ``shadow_bank``
     - copy of the list, drain to backpointer and beam memories
   * - traceback
     - ``traceback``
     - backpointer reads, job queue, move LIFO
   * - base packer
     - ``base_packer``
     - stitching, beats, output skid buffer
   * - register block
     - ``register_block``, ``register_port``
     - registers in ``clk_core``, handshake in ``clk_reg``
   * - wrappers
     - ``sram_*``, ``regfile_128x64``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - macros, clock gates, synchronisers

Period
~~~~~~

The list works in periods of ``PERIOD`` = 5K/4 cycles, 160 at K = 128. In each
period it inserts the candidates of one step of one slot while the shadow
drains the other slot's previous step. Periods alternate between the slots. A
period of slot ``s`` starts when all of these hold:

* the next step of slot ``s`` is fully loaded;
* slot ``s`` has no list in the list or the shadow that has not been written
  to its beam memory;
* the newest list not yet written to the backpointer memory (still in the
  list, or in the shadow) can be written without waiting for a traceback, that
  is, no traceback of its slot still has to read its row;
* for a chunk's first step, slot ``s`` has a free context.

The slot other than the last one started is tried first. When neither slot is
ready, the list waits. A lone chunk therefore runs one step in 239 cycles at
K = 128. The loader takes one beat a cycle, so a step never takes less than 128
cycles, and the sustained rate with both slots busy is
``max(5K/4, 128)`` cycles a step.

The third condition guarantees that the shadow is free when the period's list
is complete: the list before it writes its backpointer row two cycles after
its copy, and its K/2 beam words in the cycles after that, well inside one
period.

Score loader
~~~~~~~~~~~~

* ``sc_ready`` and the input beat are flops at the port. A two-entry skid
  buffer holds the beats that arrive while ``sc_ready`` falls.
* The loader counts beats 0 to 127. At beat 0 it needs ``sc_start``; a beat 0
  without it is dropped. The step's slot and sideband are taken from beat 0.
* Step buffers: two for each slot, used in turn. A buffer is free when the
  expansion has finished reading the step in it. A step's beat 0 waits until
  its slot's next buffer is free, and its later beats never wait.
* Beat ``b`` writes moves word ``b`` (256 bits) and stays word ``b`` (64 bits)
  of the buffer. Move score of destination ``8b+e`` from predecessor ``j``
  goes to moves byte ``4 * (2j + e[2]) + e[1:0]``, and its stay to stays byte
  ``e``. A buffer's moves are two ``fakeram7_64x256``, word ``b`` in the one
  given by ``b[6]`` at address ``b[5:0]``. Its stays are one
  ``fakeram7_128x64``.
* After a core reset each slot discards its steps until a step of that slot
  arrives with ``sc_first``. A discarded step's beats are accepted and dropped.
  Each slot has its own discard flag, so a slot whose chunk was cut by the reset
  never resumes it mid-chunk. From release 1.1 a step dropped this way also
  sets the slot's drop flag, which only a core reset clears.

Expansion
~~~~~~~~~

* Beam memory: one ``fakeregfile_128x64`` for each slot. Word ``w`` holds
  entries ``2w`` (bits 26:0) and ``2w+1`` (bits 58:32), each as
  ``{valid, score[15:0], state[9:0]}``.
* Each group of five cycles reads two beam words, registers the four
  hypotheses and only then addresses the score memories, so a flop stage
  separates the beam macro from the score macros. At a chunk's first step no
  beam word is read and the start hypotheses are generated.
* The moves of state ``s`` are moves word ``s[7:1]``, lane ``2 * s[9:8] +
  s[0]`` (32 bits, bases 0 to 3 in bytes 0 to 3). Its stay is stays word
  ``s[9:3]``, byte ``s[2:0]``.
* The expansion tells the loader when it has read a step's last score word,
  which frees the buffer.

Candidate sort and survivor list
--------------------------------

* Each group of four candidates is sorted by score, best first, stably.
  Invalid candidates go last.
* The list has K entries ``{valid, score, state, parent, move}`` (37 bits),
  sorted best first. In each cycle every entry compares its score with the four
  candidates. A candidate beats an entry only if the candidate is valid and
  either its score is strictly greater or the entry is invalid. An invalid
  candidate never enters the list. Entry ``p`` takes its next value
  from itself, from entries ``p-1`` to ``p-4``, or from one candidate. An entry
  pushed past K is lost.
* The first group of a period treats every entry as invalid, so no cycle is
  lost between steps. The list keeps its values in cycles without a group.
* This insert is one cycle, by architecture, and carries no timing exception.

Shadow bank
~~~~~~~~~~~

* In the cycle after a period's last group, the shadow copies the whole list.
* Two cycles after the copy at the earliest, the shadow writes its 1,280
  parent and move bits to the backpointer memory in one write, at row ``slot * 128 + step mod 128``. Entry
  ``i`` sits in bits ``10i+9`` to ``10i`` as ``{parent[6:0], move[2:0]}``;
  entries at and above K are written as zero. Macro ``m`` of the five
  ``fakeram7_256x256`` holds bits ``256m+255`` to ``256m``.
* The backpointer write waits while a traceback of the same slot still has to
  read that row, or while the job that the step calls for finds the job queue
  full. Rows are compared, not step numbers. The write enable is a flop that
  samples this hold a cycle ahead. That is safe, because jobs are queued only
  at a backpointer write, so a hold that has dropped cannot return before the
  write.
* After the backpointer write the shadow writes valid, score and state of two
  entries a cycle to the slot's beam memory, K/2 cycles in all. Invalid
  entries keep stale payload, which is why the valid bit is stored.
* Entry 0's score is kept for the slot as the next step's ``best``.

Traceback
~~~~~~~~~

* A traceback job is requested after the backpointer write of a step that
  calls for one (see "Traceback and output"). It names the slot, the context,
  the newest step, the number of rows to follow without output and the number
  to emit. Jobs run one at a time, in the order requested.
* The engine reads one row a cycle, newest first. A read takes all five
  macros, and the entry is selected from the 1,280 bits by the index taken from
  the previous row. The backpointer write has priority over a read, which then
  waits a cycle.
* Emitted moves are pushed into a 128-entry LIFO, newest first, so they leave
  oldest first. A job pushes only when the LIFO is empty, and its moves all
  leave before the next job pushes.

Base packer
~~~~~~~~~~~

* Moves leave the LIFO with their step numbers. The packer drops stays and
  the steps that stitching cuts, and packs the rest into beats as above.
* The beat and ``bs_valid`` are flops at the port, fed from a two-entry
  buffer, and ``bs_valid`` is also gated by the synchronised core reset. ``bs_ready`` passes through no more than two gates before the port
  register, the buffer pop and the status flops, which fits its 300 ps input
  budget.
* Backpressure stalls the LIFO, then the traceback, then the backpointer
  write, then new periods, then the loader and ``sc_ready``. No base is ever
  dropped or labelled with another chunk's tag.

Clocks, resets and modes
------------------------

* ``clk_core`` clocks the decoder and the core side of the register block.
  ``clk_reg`` clocks only the register port side.
* Each reset port is asynchronous at the pin and passes a two-flop
  synchroniser in its domain. A domain is in reset from the second edge after
  its port falls to the second edge after it rises. The raw reset pin
  reaches only the synchroniser's first flop. The synchroniser flops are scan
  flops, so scan patterns control the reset without a bypass.
* In test mode (``scan_mode`` high) every SRAM macro's enables are held low,
  so scan patterns neither write the memories nor read them.
* Control state, counters, valid bits and handshake flops have a synchronous
  reset. Data registers (list and shadow payload, pipelines, buffers) have
  none. A synchronous reset acts at the first edge that samples the
  synchronised reset, one cycle into the domain's reset, so the outputs that
  must hold from its first cycle (``sc_ready``, ``bs_valid``, ``reg_ack`` and
  ``reg_rdata``) are gated by the synchronised reset as well.
* Every register group with an enable is clocked through a ``clock_gate``
  (ICG cell) whose test enable is ``scan_en``. Registers that share an enable
  share a gate. A gate opens only in the cycles in which its group takes a new
  value, so pointers, counters, valid bits and state flags have gates of their
  own, down to a single flop, and no register holds its value through a
  multiplexer. Every clock-gate enable that serves a group with a reset
  includes the synchronised reset, so a gated group sees its reset.
* Some registers keep their own output as a data input, by design. A
  survivor-list entry chooses every insert cycle among itself, its upper
  neighbours and the candidates, and that choice is the one-cycle insert.
  The flow's held-register check lists every such register by name and fails
  on any other.
* In ``shift`` mode ``scan_en`` is 1 and both clocks carry the 100 MHz shift
  clock. The scan outputs are tied low in the RTL and driven once the flow
  stitches the 16 chains.
* In ``capture`` mode ``scan_en`` is 0 and ``scan_mode`` stays 1. One pulse of
  the tester clock reaches both clock ports together, so the block takes one
  functional step from the state that shift loaded, with every clock gate
  opening on its own enable. The paths between the two clock trees are then
  synchronous and are timed with hold. The SRAM macros stay idle, so the flops
  that load their read data capture an unknown value.

Reset behaviour is given port by port in ``doc/interface.rst``.

Sizing
------

K is set at the first synthesis to the multiple of 4 from 64 to 128 whose
cell count comes nearest 80,000. Every such K meets the 160-cycle step,
because the step takes ``max(5K/4, 128)`` cycles. Values above 128 do not fit
the backpointer row. The count and the choice are recorded in ``runs/``.

RTL freeze
----------

The RTL is frozen as of commit fad0229, the last change to ``rtl/``. The runs
to the routed layout and the coverage of the testbench (100% of lines and
99.6% of branches) called for no further change. From here on an RTL change
needs a reason from a report, a review or a failing test, and is recorded in
``runs/``.

One change was made after the freeze, for the requirement of clock gating on
every enabled register group. The control registers of a few bits in the
score loader, expansion, step sequencer, shadow, traceback, base packer and
register port had held through multiplexers. Each now has a gate that opens
exactly when the register changes, and the behaviour at every port is the
same cycle for cycle, which the testbench, the unit testbenches and the
equivalence proof check again. ``runs/`` records the change and its cost.

The outline is frozen with it: a die of 307.098 x 205.470 um (63,099 um2),
1.5:1 with the long edge north, whose core of 304.938 x 203.310 um held the
synthesised netlist and the macros at 62.0% at the floorplan.

Release 1.1
-----------

Release 1.1 is a metal-only change of the released layout of release 1.0. It
adds two read-only register fields and changes nothing else at the ports.

* ``STATUS`` bits 7:6 are sticky drop flags, bit 6 for slot 0 and bit 7 for
  slot 1. The loader sets a slot's flag when it drops a whole step of that
  slot because the slot discards (a first beat without ``sc_first``).
* ``PARAMS`` bits 23:16 hold the revision, ``0x11``. Release 1.0 reads 0 in
  both fields.

The flags are two flops ``dropped[1:0]`` in the score loader, beside
``cur_slot`` and ``cur_drop`` under the open-step clock gate, whose enable
holds the synchronised reset and every first beat that the loader takes. A
flag can change only at such an edge. On the edge that ends the cycle in which
a discarding slot's first beat is taken (``open_drop``), the flag of that
beat's slot is set. At the other edges of the gate each flag keeps its value
through its own OR term, so the flags are registers that keep their own output
as a data input, and the held-register check must list them by name. A gate
that opens only when a flag is set would be a new clock gate, and none of the
spare cells of the released layout is one. The register block reads the flags
in ``STATUS`` and returns the constant ``{8'd0, 8'h11, PERIOD, K}`` for
``PARAMS``.

A clear by a ``CONTROL`` write was considered and left out, because no clock
gate of the loader opens on such a write. A slot discards only from a core
reset until its first chunk starts. A flag can only be set in that window, so
a clear by core reset alone loses nothing.

The released sources stay as they are, so that the Makefile still rebuilds
the database of release 1.0. Every RTL and test change of release 1.1 is a
patch in ``eco/`` (``rtl.patch``, ``tests.patch`` and ``design.patch``), and
``make r11-src`` applies them to a copy of the sources in ``build/r11/src/``.
The exact timing of a flag, as a host sees it, is given in
``doc/interface.rst``.

1.333 GHz grade
---------------

The chip's faster part runs the data spine at one eighth of the
LPDDR5X-10667 rate, 1.333 GHz, and the grade is this block laid out anew for
a ``clk_core`` period of 750 ps. Its function, registers and ports are those
of release 1.1, the revision field ``0x11`` included, since software sees no
change. At 160 cycles a step it decodes 8.33 million steps a second. The
register clock, the port budgets in picoseconds, the outline, the pins and
their order, and the M8 and M9 straps are release 1.0's, since the spine's
flops and wires and the abutting router are the same.

One change of the RTL is made for the grade. Each drop flag gets a clock gate
of its own, enabled by the synchronised reset or by a drop of that slot's
step, and takes the inverted reset at each edge of that gate. The flags then
no longer keep their own output through an OR term, and the grade's
held-register check runs with release 1.0's list. What the host sees is
unchanged: a flag is set at the edge that ends the cycle in which its slot's
discarded first beat is taken, and cleared only by core reset.

The grade's sources are release 1.1's patched sources with the patches in
``grade/1333/`` on top, which ``make g1333-src`` applies in
``build/g1333/src/``. Releases 1.0 and 1.1 keep rebuilding as released.

Release 1.2
-----------

Release 1.2 is release 1.1's function laid out anew at 833.3 ps with a clock
gate on every SRAM clock pin, to recover the power that the macros' clock
pins draw. Its registers, ports and revision field (``0x11``) are release
1.1's, since software sees no change. The outline, the pins and their order,
the M8 and M9 straps and the places of the column macros, the backpointer row
and the stays macros are release 1.0's, so that the chip takes the block as a
drop-in replacement and only the timing models change.

Each SRAM wrapper takes its macro's clock through a clock gate of its own,
enabled by the macro's enable for that clock:

.. list-table::
   :header-rows: 1

   * - Macros
     - Clock pins
     - Gate enable
     - Clocked cycles in the workload
   * - moves, eight ``fakeram7_64x256``
     - ``clk``
     - ``ce`` (write or read)
     - 20%
   * - stays, four ``fakeram7_128x64``
     - ``clk``
     - ``ce`` (write or read)
     - 40%
   * - backpointer, five ``fakeram7_256x256``
     - ``clk``
     - ``ce`` (row write or traceback read)
     - 3%
   * - beam, two ``fakeregfile_128x64``
     - ``rclk``, ``wclk``
     - read enable, write enable
     - about 20% each

``scan_en`` opens every gate in shift, and ``scan_mode`` keeps the macros
idle in shift and capture as before. An idle macro is not clocked, so it
keeps the word of its last read on its outputs, where release 1.1's macros
gave an unknown word in cycles without a read. No logic uses a read word
after the edge that follows the read, so the block's function is unchanged.
The drop flags sit on clock gates of their own, as in the 1.333 GHz grade.

Release 1.2 gates ``bs_valid``, ``reg_ack`` and ``reg_rdata`` with their
domain's synchronised reset, so that they hold the interface's reset values
from the first cycle of a reset (``doc/interface.rst``, "Resets"), as
releases 1.0.1 and 1.1.1 and the grade's release 1.1.1 do.

Release 1.2's sources are release 1.1's patched sources with the grade's
drop-flag patch (``grade/1333/rtl.patch``), the patches in ``release/1.2/``
and the reset mend (``release/reset_outputs.patch``) on top, which ``make
r12-src`` applies in ``build/r12/src/``. Releases 1.0 and 1.1 and the grade
keep rebuilding as released.

Releases 1.0.1 and 1.1.1 and the grade's release 1.1.1
------------------------------------------------------

Releases 1.0.1 and 1.1.1 and the grade's release 1.1.1 are metal-only
changes of the released layouts of release 1.0, release 1.1 and the
1.333 GHz grade, and take their places. Each gates ``bs_valid``,
``reg_ack`` and ``reg_rdata`` with its domain's synchronised reset, as
``sc_ready`` is gated and as release 1.2 does, so that the three outputs
hold the interface's reset values in every cycle of their domain's reset
(``doc/interface.rst``, "Resets"). In the releases they replace, the three
outputs were flops cleared by the synchronous reset, which acts one edge
after the synchroniser raises ``rst``, so for one cycle a waiting base beat
could be taken, ``reg_ack`` could rise for a withdrawn request and
``reg_rdata`` kept its last word. Nothing else changes at the ports or in
the registers, the revision field included. Each keeps its base's core
clock, outline, pins, pin order and straps, so that the chip takes it in
its base's place with new timing models.

The RTL mend, shared with release 1.2 (``release/reset_outputs.patch``),
renames the three flops (``valid_q`` in the base packer, ``ack_q`` and
``rdata_q`` in the register port) and drives each port through a gate on
``rst``:

::

   assign bs_valid  = valid_q && !rst;
   assign reg_ack   = ack_q && !rst;
   assign reg_rdata = rst ? '0 : rdata_q;

The block's own logic reads the flops, so its behaviour outside a reset is
unchanged. In each layout the flop drives its port through an inverter on
its ``QN`` and a port buffer. The metal change (``flow/eco_reset_outputs.tcl``)
moves each port buffer's input to a spare ``NOR2`` of ``QN`` and ``rst``, or
to a spare ``AOI22`` wired as one: 34 gates. A spare cluster that gates
several ports takes ``rst`` through two of its spares wired as inverters (an
``INVx2`` or a ``NAND2`` with both inputs joined), and a cluster that gates
one port takes it directly. Each takes ``rst`` from the reset tree's
shallowest buffered nets that carry it, the nearest of those, since the
tree's leaves arrive too late for the output budget of ``bs_valid``. No
cell is added, removed, moved or resized, fill included.

The released sources stay as they are, so that the Makefile still rebuilds
the three bases. Each release's sources are its base's with the reset mend
and its own design patch (``release/1.0.1/``, ``release/1.1.1/``,
``release/1333-1.1.1/``), which ``make r101-src``, ``make r111-src`` and
``make g111-src`` apply in ``build/r101/src/``, ``build/r111/src/`` and
``build/g111/src/``. The design patch adds the bench run ``base_reset``.
