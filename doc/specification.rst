Honeydew-ART specification
==========================

Honeydew-ART is the requester for non-posted remote atomics and stores on one
port of the memory-semantic fabric adapter. Host requests arrive on the west
edge, are mapped to fabric addresses by a range table, ordered per cache line
in a tracker of ``TRACKER_DEPTH`` entries (48), and issued on a credit-based
fabric channel on the east edge. Old values return from the fabric and go back
to the host in acceptance order. The block is closed in ASAP7 at 900 MHz as
one flat level, ``honeydew_art`` (A0), and then changed in metal only to give
``honeydew_art_b0`` (B0).

What is seen at the ports and registers is specified in the interface
specification. This document covers the internal organisation, the pipeline
rules, the physical plan and the B0 change.

Function
--------

A request taken from the host is checked, translated and compared with every
tracker entry in consecutive cycles. A store either combines into the pending
store at the tail of its line or takes a free entry. An atomic always takes a
free entry. An entry that has an older entry on its line waits behind it, so
that each line has at most one request on the fabric. Operands and store data
are written to SRAMs addressed by tracker slot. The issue unit selects ready
entries, reads their data and sends them as one or two flits, within the
credits granted by the link. A fabric reply is matched to its entry by the
slot and epoch in its tag. An answered store frees its entry, while an
answered atomic keeps its entry until the host takes its reply, so that the
old value can be returned in acceptance order.

After a link error, every request that was selected and not answered is sent
again with its original tag and the retry mark, and the target applies each
tag once. Errors of every kind are counted and queued in the event record,
which is read over the register ring.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``art_host_in``
     - Input register and two-entry skid buffer. ``host_req_ready`` is
       registered from the free-entry count.
   * - ``art_range_table``
     - Malformed check, 16 ranges at 4 KiB granularity, lookup and
       translation in one stage with a compare and an offset adder per range,
       request events.
   * - ``art_tracker``
     - Entries in flops (line, state, kind, open and tail flags, predecessor
       slot, epoch, halves, operand half). Admission count, one-cycle line
       match, allocate, combine, chain and wake-up.
   * - ``art_write_path``
     - Bit masks from byte enables, operand extraction, SRAM write ports.
   * - ``art_issue``
     - Replay-first round-robin select, credit counter and tests, SRAM read,
       flit formatting.
   * - ``art_reply``
     - Tag and epoch check, duplicate drop, old-value extraction, tracker
       update, reply events.
   * - ``art_reply_order``
     - FIFO of atomic slot, host tag and 16-byte half in acceptance order,
       old-value read, host reply skid buffer.
   * - ``art_event_record``
     - First-error capture, class and drop counters, eight-entry event
       queue, interrupt source.
   * - ``art_regs``
     - Core-domain register decode and read multiplexer, core half of the
       register handshake.
   * - ``art_ring_node``
     - Ring pass-through, claim by node ID, ring half of the handshake,
       response insertion, interrupt synchronizer.
   * - ``art_sram_64x64``, ``art_clock_gate``, ``art_sync``,
       ``art_reset_sync``
     - Wrappers for the SRAM macro, the ICG cell, the two-flop synchronizer
       and the reset synchronizer.

``TRACKER_DEPTH`` may be set from 32 to 56. The SRAMs are 64 words deep, so
every legal depth fits, and the sustained rate of atomics per fabric round
trip scales with it. The rate is measured with a fixed latency of 400 cycles
from flit to reply, credits to spare, atomics to distinct lines and the host
taking every reply, counted after the tracker has filled. Its goal is
43 × ``TRACKER_DEPTH`` / 48 atomics per round trip.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.111 ns
     - Request and reply paths, tracker, event record, registers and the
       SRAMs.
   * - ``ring_clk``
     - 5.0 ns
     - Ring node and the ring half of the register handshake.

The clocks are asynchronous to each other. Two modes are signed off.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - each at its own period
     - ``scan_en`` and ``test_mode`` at 0.
   * - ``shift``
     - both at 10 ns (100 MHz)
     - ``scan_en`` and ``test_mode`` at 1.

Port budgets
~~~~~~~~~~~~

Every input port is registered before logic, apart from the ring claim below,
the reply compare on ``fab_rsp_valid`` and ``fab_rsp_tag``, the input buffer's
ready logic on ``host_req_valid`` and the host reply register's load on
``host_rsp_ready``. Every output comes from a flop, so each port path has one
side inside the block. The budget is the share of the period given to the
outside. The internal share is what remains after the budget and the 30 ps
setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Interface
     - Period
     - Budget
     - Internal share
   * - Host request and reply
     - 1,111 ps
     - 445 ps
     - 636 ps
   * - Fabric and link error
     - 1,111 ps
     - 555 ps
     - 526 ps
   * - Register ring
     - 5,000 ps
     - 2,250 ps
     - 2,720 ps
   * - Every data port in ``shift``
     - 10,000 ps
     - 4,000 ps
     - 5,970 ps

The ports are driven by ``BUFx4_ASAP7_75t_R`` and see 5 fF of load in every
mode. The ring node's claim compare and pass-through multiplexer sit between
``ring_in_data`` and its first flop, which the 2,720 ps share covers many
times over.

Reset structure
~~~~~~~~~~~~~~~

Each domain has an active-low reset (``rst_n``, ``ring_rst_n``) that is
asserted asynchronously and released through ``art_reset_sync``, two flops
with an asynchronous clear, in its own domain. Every other flop has a
synchronous reset on the synchronized reset, or no reset. ASAP7 has no scan
flop with an asynchronous reset, which is why the synchronous form is used.
Every clock gate's enable includes the in-reset term, so flops behind a gate
see their reset edge. With ``test_mode`` at 1 the reset synchronizers pass the
port through, so reset is controllable during test.

The register handshake crosses the two domains with four-phase ``req`` and
``ack`` levels, each through ``art_sync``. The ring side also receives the
core's reset state through ``art_sync``, while the core does not see the ring
reset. The handshake synchronizers have no reset, so each side follows the
other through its own reset. The address, write data, read data and status
registers of the handshake have no reset either. They load only when an access
starts (address, write data) or is answered (read data, status), so a reset
never changes data that the other side is sampling.

Register access
~~~~~~~~~~~~~~~

The core captures the address, the write flag and the write data on the
synchronized rising edge of ``req`` and pulses ``reg_access`` in the next
cycle. Each unit returns read data and a hit for its own addresses, and
``art_regs`` takes the first hit in the order local registers, event record,
range table. A taken flag marks a ``req`` level that has been served. A core
reset sets it, so a ``req`` that is still high after the reset is never served
twice. Every other rise of the synchronized ``req`` is served, also one that a
ring reset has cleared since, because the node's address, write and data
registers hold while the ring side is in reset.

The ring node counts as busy while ``req``, a waiting response or the
synchronized ``ack`` is high, so after a ring reset it starts no access until
the core has dropped the ``ack`` of the old one. ``core_irq`` is registered in
the core domain before its synchronizer, and ``ring_irq`` takes one more
``ring_clk`` flop after it, so that a ring reset clears the output.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone clears the tracker, the epochs, the credit count, the
range table, ``CONTROL``, the event record and the valid bit of every pipeline
stage. SRAM contents are kept. They are harmless, because an allocation writes
every word that the issue of its entry reads, including the whole byte-valid
word (rule 2). ``host_req_ready``, ``host_rsp_valid`` and ``fab_req_valid``
fall, and fabric inputs are ignored. The core's ``ack`` falls. The ring side
sees the core reset, answers a waiting access and every new one with
CORE_RESET, drops ``req`` and keeps passing ring words. The interrupt falls
because its source is cleared.

A ring reset alone clears the ring node. ``ring_out_valid`` and ``ring_irq``
are held at 0, ring words are neither passed nor claimed, and ``req`` falls.
The core completes the access that the node had started, so a write takes
effect, and then drops ``ack``. The response is lost. Traffic, registers and
the event record in the core domain continue unchanged.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A core reset must reach every core flop and must be seen by the ring side,
which samples the core's synchronized reset on ``ring_clk``. The core does not
have to wait for the ring side to drop ``req``, because the taken flag keeps
the old level from being served again. The synchronized reset stays low for
two ``clk`` edges after ``rst_n`` rises, so about 4 ``clk`` cycles of low
``rst_n`` cover one ``ring_clk`` edge. The figure taken for the logic is two
``ring_clk`` periods, 9 ``clk`` cycles.

A ring reset needs one ``ring_clk`` edge to clear the ring node. The core
domain does not see it, and the node starts no access after it until the core
has dropped ``ack``, so one ``ring_clk`` cycle is enough.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Needed by the logic
     - Required minimum
   * - ``rst_n``
     - 9 ``clk`` cycles (10 ns)
     - 64 ``clk`` cycles (71.1 ns)
   * - ``ring_rst_n``
     - 1 ``ring_clk`` cycle (5 ns)
     - 8 ``ring_clk`` cycles (40 ns)

Both figures assume that both clocks run during the reset. The required
minimum leaves a margin of seven times for the core and eight for the ring,
which also covers a clock that starts late in the reset. The two resets may
overlap or come in any order. A core reset shorter than about 4 ``clk``
cycles can pass unseen by the ring side while it clears the core's half of the
handshake. The ring node then answers BUSY until a core reset of the required
length.

Pipeline
--------

The request path takes one request per cycle. Cycles count from the one in
which the request is taken at the port.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Cycle
     - Unit
     - Work
   * - 0
     - ``art_host_in``
     - Transfer at the port into the input register.
   * - 1
     - ``art_range_table``
     - Malformed check, range lookup and translation, request event.
   * - 2
     - ``art_tracker``
     - Line match against every entry, allocate, combine or chain. The SRAM
       write command and the reply-order push are registered.
   * - 3
     - ``art_write_path``, ``art_issue``
     - SRAM write. Issue select of a ready entry, which may be the new one,
       and its credit charge.
   * - 4
     - ``art_issue``
     - Fields of the selected entry read, refund or second-flit decision.
   * - 5
     - ``art_issue``
     - SRAM read.
   * - 6
     - ``art_issue``
     - Flit formatting and byte-valid masking into the output register.
   * - 7
     - ``art_issue``
     - Flit at the port. The second flit of a two-flit store follows in
       cycle 8.

The reply path counts from the cycle in which a reply is at the port.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Cycle
     - Unit
     - Work
   * - 0
     - ``art_reply``
     - Slot and epoch of the arriving tag compared with every entry, result
       registered with the reply.
   * - 1
     - ``art_reply``
     - Tag check against the live entries, duplicate drop, tracker update,
       reply event, old-value half selected.
   * - 2
     - ``art_reply``
     - Old value written to ``u_old_sram``.
   * - 3
     - ``art_reply_order``
     - The oldest atomic is seen answered and its old value is read.
   * - 4
     - ``art_reply_order``
     - Old-value half placed on the host bus.
   * - 5
     - ``art_reply_order``
     - Host reply at the port.

Host accept to flit takes 7 cycles and fabric reply to host reply 5, within
the 8-cycle limit.

The line match is a one-cycle path by construction. The entry allocated in
the previous cycle takes part in the compare, so that back-to-back requests to
one line are ordered. The new line (destination and fabric line address, 58
bits) is registered in four copies at the end of the range table, and each
copy feeds the comparators and line registers of twelve entries. Each entry
works out from its own hit whether the request combines into it, chains
behind it or waits for it, and the outcome is an OR over groups of eight
entries. A reply's slot and epoch are compared with every entry in the cycle
in which the reply is registered, so that the tag check in the next cycle is
a single gate for each entry. An entry whose epoch changes between the two
cycles has just been allocated, is not yet issued, and takes no reply.

Admission
~~~~~~~~~

``art_host_in`` passes a request on only in a cycle in which ``accept_ok`` is
high, and the request then runs through the range table and the match stage
without a stall. The tracker reserves one entry for every request passed on.
The reservation is returned one cycle late when the request combines or is
dropped in the range table, or when its entry is freed. ``accept_ok`` is
registered and is high while the reservations stay below ``TRACKER_DEPTH``, so
a request reaches the match stage only while a free entry exists for it.
While the tracker is full, accepted requests wait in the two-entry input
buffer and are matched later than two cycles after their acceptance.

Tracker rules
~~~~~~~~~~~~~

The rules below define the tracker, issue and reply stages.

1. A store combines into its line's tail if the tail is a store that has not
   been selected for issue. Otherwise a store or an atomic allocates a free
   entry. A new entry with a tail on its line waits behind it (its
   predecessor is the tail) and becomes the tail. Otherwise it is ready at
   once. A store entry is open while it is its
   line's tail and has not been selected, so it closes when it is selected
   or when another request chains behind it. An atomic answered at once with
   an error status holds no line, so it is never matched, never a tail, and
   nothing waits behind it.
2. An allocation writes the whole byte-valid word, with ones at the new bytes
   and zeros elsewhere. Only a combine writes through the byte mask.
3. A combine decided in the cycle of the issue select of its entry is the
   last one into that entry. The issue read of an entry comes at least one
   cycle after the SRAM write of that last combine. An atomic is charged one
   credit. A new store is charged two if it is open or holds both halves, and
   a reissued store one for each half. An open store that stays one flit gets
   one credit back in the next cycle, unless a link error comes in the
   selecting cycle or the next. The select is idle in the cycle after it
   selects a store that goes as two flits, because the second flit takes that
   cycle's slot in the issue pipeline.
4. When an entry is answered, its line is released and its successor becomes
   ready. An allocation in the same cycle that would wait behind the entry
   being answered is made ready directly. An entry is not freed while the
   issue pipeline still holds it, so a store answered by a late reply during
   the read of its reissue is freed once the pipeline lets go. A slot freed in
   one cycle can be allocated from the next.
5. Replays are selected before new requests. The credit tests are registered
   for each class and flit count (``credit_ok_new_1``, ``credit_ok_new_2``,
   ``credit_ok_replay_1``, ``credit_ok_replay_2``), from the count left after
   that cycle's charges and returns. An open store counts as two flits in
   every test. In A0 a request is selected when the credits cover its flits.
   In B0 a new request also leaves two credits for replays. Within a class the
   flit count is chosen first, one-flit and two-flit requests taking turns
   when both can go, and then the slot, round-robin in two levels over groups
   of eight slots, with a pointer of its own for each class and flit count. A
   request is passed over when it fails its class's credit test. Until it has
   gone, no request of its class with fewer flits is selected. The hold ends
   when the entry is selected or leaves its state, and because the hold flags
   are registered it can last one cycle longer. A two-flit select while a
   one-flit request of its class is ready sets the class's owed turn
   (``owe_new_one``, ``owe_replay_one``), which drops the class's hold and
   keeps it from starting a new one until one of its one-flit requests has
   been selected or none is ready. No new request is selected while any replay
   waits, whether or not the credits cover the replay, so that in A0 a stream
   of one-flit atomics cannot take every returned credit ahead of a two-flit
   replay. With no replay waiting, A0 still issues down to zero credits. The
   bound that these rules set on a request's wait is given in the interface
   specification (Credits).
6. A link error takes effect in the cycle after ``lnk_err_valid`` is at the
   port. In that cycle nothing is selected, the issue pipeline is flushed,
   the credit count and a pending refund are cleared, and every entry that
   has been selected and not answered moves to replay. No flit selected
   before the error leaves more than one cycle after it reaches the port. A
   replay is reissued whole, with its original tag and ``fab_req_retry`` set.
   A reply checked in the cycle in which the link error takes effect is
   taken, so its entry is answered and does not move to replay.
7. A reply is taken only if its slot is issued or in replay and its epoch
   matches. Any other reply is dropped and counted as a duplicate. A replay is
   not selected in a cycle in which a reply to its slot is being checked, so
   that a late reply never frees a slot whose data the issue pipeline is about
   to read. A reissue selected before the reply still leaves, and the reply it
   provokes is dropped as a duplicate.
8. An answered store frees its entry. An answered atomic keeps its entry
   until the host takes its reply.
9. A request that hits no range, or is malformed, raises its event. A store
   is then dropped in the range table, and an atomic takes an entry that is
   answered at once with an error status, to keep reply order. A request with
   a reserved opcode is handled as an atomic.

Tag recurrence
~~~~~~~~~~~~~~

The fabric tag carries a two-bit epoch. A slot's epoch advances at every
allocation of the slot except that of an atomic answered at once with an
error status, which is never sent and needs no tag. Every advance therefore
belongs to a request that goes to the fabric and whose entry is freed only
once it has been answered, and a slot's tag recurs at the fourth such
allocation after the one that used it. The tag width is fixed by the fabric
at eight bits, so the epoch cannot be widened. The design instead relies on
the fabric to bound how long a tag lives outside the block.

Each such use of a slot lasts at least one fabric round trip (``RTT_min``,
from a flit at the east port to its reply at the east port) plus the entry's
minimum use inside the block. That minimum is 7 cycles, from a reply at the
port (reply cycle 0), through the freeing update (cycle 1) and the allocation
of a request taken in the same cycle (request cycle 2), to the new flit at the
port (request cycle 7). A tag therefore recurs no sooner than four round trips
plus four minimum uses, 4 × (``RTT_min`` + 7) cycles, after its first flit.
Counted from the reply that answers a use, the slot's fourth next use can be
selected after three further round trips and 24 cycles, and a reply for that
tag is taken from then on. The resulting requirement on the fabric partner is
stated in the integration notes (Tag lifetime). It is listed as an open
limitation in the design review, because the block cannot check it.

A core reset restarts every epoch at 0, so the fabric is reset with the core
and must keep no record or reply of this requester across it.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the tracker protocol at the smallest size at which
requests collide. They are described, with their settings and state counts,
in the Protocol models document (sections Message model, Pipeline model and
Results). Every configuration that must pass does so within five minutes, and
every configuration that must fail stops on its expected property.

The message model has one requester with two slots on two lines and a credit
limit of two, a link that loses its tail at a link error, replies that travel
unordered with unbounded delay, and a target that answers a retried tag from
its record. It leaves out combining, issue order, the pipeline timing and the
reply data path, as well as partial delivery of a two-flit request and core
reset. The pipeline model runs the tracker, issue and reply stages cycle by
cycle with two entries and rules 1 to 8, on one line with every kind of
request, on two lines, and on two lines in B0 with four credits, where the
replay hold is left out and the reserve alone must bound the wait. It leaves
out the front stages, which are a fixed delay, and also range misses, the
old-value memory, the host reply skid buffer, the event record and core
reset. Both models check ownership, data, per-line order, host reply order,
credit conservation and deadlock.

Rumur's liveness property shows that the tracker can always drain but cannot
show starvation, so each ready request or replay counts the credit returns
that pass it unselected. With the rules above it is selected before four
returns pass it at a credit limit of two, and before eight in B0. The models
found the following, and each finding is a row of the design review:

* A refund that lands after a link error has cleared the count creates a
  credit that the link never granted (rule 3, refund cancel).
* In A0 a two-flit replay is passed over at every returned credit while
  atomics to other lines are ready (rule 5, replay hold).
* A late reply to a replay in the cycle of its new select freed the entry
  with the reissue in the issue pipeline, so the slot could be allocated
  again before the reissue read its data (rule 7).
* A target that drops its record of a tag at the reply to the original
  request applies a retry that is still in the link a second time.
* A slot reused four times while a target still holds the record of its first
  use lets a retry be answered from the old record, and lets a late reply be
  taken for a later request (Tag recurrence).

The last two are requirements on the fabric partner, which are stated in the
integration notes (Replies and targets, Tag lifetime). Both models assume the
partner behaviour that the integration notes require, including a record check
only for requests with the retry mark.

Memories
--------

All fourteen SRAMs are ``fakeregfile_64x64``, 64 words of 64 bits with
separate read and write clocks and a bit write mask, 8.36 by 28 um, with their
signal pins on one vertical edge on M4 (the west edge in R0). Both clocks are
``clk``, each through its own clock gate enabled by the read or write enable.
Every SRAM is addressed by tracker slot.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Instances
     - Contents
     - Written by
     - Read by
   * - ``u_opnd_sram[0:2]``
     - 0 and 1 hold the 16-byte operand half, 2 the request header.
     - match stage
     - issue
   * - ``u_comb_sram[0:8]``
     - 0 to 7 hold line bytes 8\ *k* to 8\ *k* + 7, 8 the 64 byte valids.
     - match stage, masked
     - issue
   * - ``u_old_sram[0:1]``
     - The 16-byte half that holds the old value.
     - reply
     - reply order

The header word holds ``addr[5:0]`` in bits 5 to 0, the size code in bits 7
and 6 and the opcode in bits 11 to 8, and bits 63 to 12 are zero. The operand
SRAMs are always written whole, with the write enable as the mask.
``u_comb_sram[k]`` and ``u_comb_sram[k+4]`` take the same eight bus lanes, and
the half of the store decides which of them is written, so a word without new
bytes is not written at all. The byte-valid word is written with every mask
bit on an allocation and with the new bytes' bits on a combine (rule 2).

Read data is valid in the cycle after the read enable, 218 ps after the clock
edge in the behavioural model. The design never reads and writes one address
in the same cycle (rule 3). The Liberty view is typical only, so a 10% derate
applies to the macros, and figures that depend on their timing or power are
estimates. The SRAM inputs need 50 ps of hold at every corner.

Each macro's Liberty view charges 1.345 pJ on each edge of each clock pin, or
4.8 mW at 900 MHz with both clocks running every cycle. Sign-off adds 2 mW to
each macro's Liberty power on the workload. The grid is therefore sized for
7 mW per SRAM, which holds even if clock gating saves nothing. This figure,
and every figure below that rests on it, is an estimate.

Size
----

The figures below are measured at ``TRACKER_DEPTH`` 48 and name their run.
The synthesis figures are those of the RTL placed in r02, and r01 gives the
split by unit.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - First estimate
     - Measured
     - Run
   * - Flops
     - 11,050
     - 10,703
     - r02
   * - Logic cells
     - 23,000
     - 34,102
     - r02
   * - Range table cells
     - 6,000
     - about 17,700
     - r01
   * - Tracker cells
     - 10,000
     - about 17,100
     - r01
   * - Clock gates
     - 92
     - 241
     - r02
   * - Buffers and ties
     -
     - 3,510
     - r02
   * - Cells after synthesis
     - 34,050
     - 48,556
     - r02
   * - Cell area with scan flops
     - 6,400 um2
     - 7,830 um2
     - r02
   * - Instances after global placement
     -
     - 54,026
     - r02
   * - Instances after spares and repair, before the clock tree
     -
     - 55,919
     - r02

The flops are close to the estimate, but the logic is about 11,000 cells
larger, mainly in two units. Each of the range table's 16 ranges compares the
page and adds its offset in parallel. Selecting the offset first and adding
once missed the one-stage lookup by 261 ps, so the parallel adders stay. The
tracker takes about 7,000 cells more than estimated.

The clock tree and hold repair are still to come. Hold buffering is estimated
at about 3,000 cells on scan paths and up to 3,400 at the SRAM inputs, the
latter from the typical-only SRAM view, which would bring the placed count to
about 62,000 before the clock buffers. This is an estimate. No legal depth
brings the count near the 48,000 planned, since one entry moves about 400
cells and depth 32 still projects above 58,000 (r01). Below about 46 entries
the sustained rate of atomics per fabric round trip falls under 43, its goal
at depth 48, so ``TRACKER_DEPTH`` stays at 48 and the instance count is an
open target (design review, R11).

Outline
~~~~~~~

The core was sized at RTL freeze (0f04acf) from the synthesized netlist with
its scan flops. The 8,004 um2 of cells with 2.5% added for spares and the
14 × 8.36 × 28 = 3,277 um2 of macros, at 52% utilization, give 22,080 um2. At
4:1 on the row and site grid this is 275 rows of 0.27 um and 5,507 sites of
0.054 um. The outline has been fixed since then, because the neighbouring
blocks are planned around it, and the floorplan takes it as given
(``frozen_core`` in ``flow/settings.tcl``). The mended RTL has 8,117 um2 of
cells, 1.4% more, so its spares take 2.3% of the placed logic area instead of
2.5%, which keeps the starting utilization with taps and spares within a point
of 52%.

.. list-table:: Outline (RTL freeze, 0f04acf)
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Core width
     - 297.378 um
   * - Core height
     - 74.250 um
   * - Core area
     - 22,080 um2
   * - Aspect ratio
     - 4.01
   * - Die
     - 301.698 by 78.570 um (23,704 um2)

The core sits 2.16 um inside the die on every side, which keeps it on the row
and track grids and leaves room for the pins on the die edge.

Floorplan
---------

The strip runs west to east with the data. From the west edge it holds the
host input, host reply, reply order, register block, event record and ring
node near the pins, then the range table and the tracker, then the SRAM block,
and last the issue unit, credit counter, reply check and fabric registers near
the east pins.

SRAM rows
~~~~~~~~~

The SRAMs stand in seven columns of two, flush with the north and south core
edges, in R0 and MY only so that their M4 pins stay horizontal. The old-value
pair opens west onto the reply order. The other six columns face each other in
pairs across three shared pin channels of 8 um, and back-to-back neighbours
keep a 2 um gap. A soft blockage keeps global placement out of the channels,
which legalization may still use for repair buffers and spares.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Column
     - North row
     - South row
     - Orientation
     - East of it
   * - 0
     - ``u_old_sram[0]``
     - ``u_old_sram[1]``
     - R0
     - gap, 2 um
   * - 1
     - ``u_opnd_sram[0]``
     - ``u_opnd_sram[1]``
     - MY
     - channel, 8 um
   * - 2
     - ``u_opnd_sram[2]``
     - ``u_comb_sram[8]``
     - R0
     - gap, 2 um
   * - 3
     - ``u_comb_sram[0]``
     - ``u_comb_sram[1]``
     - MY
     - channel, 8 um
   * - 4
     - ``u_comb_sram[4]``
     - ``u_comb_sram[5]``
     - R0
     - gap, 2 um
   * - 5
     - ``u_comb_sram[2]``
     - ``u_comb_sram[3]``
     - MY
     - channel, 8 um
   * - 6
     - ``u_comb_sram[6]``
     - ``u_comb_sram[7]``
     - R0
     - issue logic

A row is 7 × 8.36 + 3 × 8 + 3 × 2 = 88.52 um long and spans x = 186.7 to
275.3 um, which leaves 8% of the core width (23.7 um) east of it for the issue
unit, the reply check and the fabric registers. The west end holds the host
input, reply order, registers, event record, ring node, range table and
tracker. With a sixth of the core east of the block, the tracker spilled into
the band and the east end, and about 2,600 nets crossed the SRAM columns
against some 1,900 horizontal tracks (runs, r07). Placement runs at a
density of 0.55 with two free sites to the right of each cell. A density of
0.70 packed the range table and the tracker so tightly that detailed routing
had not converged after five passes, and at 0.60 with one free site two passes
still left 18,264 violations over the tracker (runs, r13), whose match logic
takes the request address to all 48 entries. The two rows take 56 um of the core height and leave a band of 18.22 um
between them for the SRAM interface logic. Combining lanes k and k + 4 take the
same host data lane and share their 64 write data nets, so each such pair
faces across one pin channel.

The band in front of columns 0 and 1, from the block's west edge to the first
pin channel, serves no SRAM pin and is kept free of cells by a hard placement
blockage. Cells placed there added about 200 nets to those crossing the old-value
column (runs, r09). Its tap cells stand at its east edge.

A facing pair brings up to 416 signal pins into its channel, and every one of
them leaves the channel vertically toward the band. The vertical layers M3,
M5 and M7 give 64 tracks per um, so an 8 um channel has 512 tracks, or 384 at
the flow's 75% routing capacity. That is fewer than the pins, so the channels
are judged at global route together with the band.

Pins
~~~~

Signal pins are on the two short edges only, with every bus in bit order and
every interface in one contiguous group. On each edge the pins alternate
between M4 and M6 at an even pitch, with 1 um kept clear at each corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group, north to south
     - West pins
     - East pins
     - Edge
   * - Host request
     - 358
     -
     - west
   * - ``clk``, ``rst_n``
     - 2
     -
     - west
   * - Host reply
     - 270
     -
     - west
   * - ``ring_clk``, ``ring_rst_n``
     - 2
     -
     - west
   * - Register ring
     - 133
     -
     - west
   * - Scan
     - 18
     -
     - west
   * - Fabric request and credit return
     -
     - 370
     - east
   * - Fabric reply
     -
     - 267
     - east
   * - Link error
     -
     - 3
     - east
   * - Total
     - 783
     - 640
     -
   * - Pitch along the edge
     - 0.097 um
     - 0.119 um
     -

Each layer thus takes a pin every 0.194 um on the west edge, about every
fourth M4 track and every third M6 track. With this order ``clk`` lands
35.8 um from the north corner, near the middle of the west edge, where the
clock trunk starts.

Routing over the SRAM rows
~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros block M1 to M4. M5 and M7 are vertical, so M6 is the only
horizontal signal layer over the rows, and every east-west net crosses the
SRAM block either on M6 over a row or in the band.

.. list-table::
   :header-rows: 1
   :widths: 62 18 20

   * - Nets crossing the SRAM block
     - Direction
     - Nets
   * - Store data and byte enables to the combining SRAMs
     - east
     - 288
   * - SRAM write slot, enables and operand header
     - east
     - 20
   * - Ready and replay state per entry for the issue select
     - east
     - 96
   * - Selected entry's line, destination, epoch, kind and halves
     - east
     - 63
   * - Epoch and issued state per entry for the reply check
     - east
     - 144
   * - Old value, slot and enable to the old-value SRAMs
     - west
     - 135
   * - Reply slot, status and answered strobe to the tracker
     - west
     - 10
   * - Credit, flush and link-error control
     - both
     - 8
   * - Total
     -
     - 764

.. list-table::
   :header-rows: 1
   :widths: 62 18 20

   * - Horizontal capacity across the SRAM block
     - Tracks
     - Usable at 75%
   * - M6 over the two rows, 2 × 437 tracks, less 64 under via stacks
     - 810
     - 608
   * - M6 in the band, less 12 under its one strap pair
     - 264
     - 198
   * - M4 in the band
     - 368
     - 276
   * - Total
     - 1,442
     - 1,082

No M6 strap runs over the SRAM rows, and the via stacks over the rows keep
two cut rows, so that each blocks at most 4 M6 tracks (see `Power grid`_). The
crossing nets alone take 71% of the usable capacity. The band also carries the
SRAM pins' own nets and the interface logic's local nets on M2 and M4, and
this is where the first placement fails. Its global route leaves an overflow
of 47,066 on M2, M4 and M6 in the band and the pin channels, at a total use of
44% (r02). Most of it lies over the SRAM rows, where wires pass over the
macros on M6. With each pair of combining SRAMs (lanes k and k + 4, which share
their write data) facing across one pin channel, and placement without
routability inflation, the overflow falls to 8,537 (r03). After the clock tree,
1,746 nets crossed the old-value column against about 1,600 usable tracks, and
the global route did not converge (r08). With the band mouth kept free and M6
routed at its full capacity, it converges with no overflow (r09, r11).

Power grid
----------

The standard-cell rails are on M1 with M2 followpins. M5 and M6 straps in the
logic areas and M5 straps over the macros carry current up to M8 and M9,
which carry nothing else. The M9 straps are the block's supply pins over
their whole length.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 18 38

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Where
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - Followpins on every row.
   * - M5
     - vertical
     - 0.12 um
     - 2.7 um
     - Logic areas and pin channels over the full height, the band between
       the rows.
   * - M6
     - horizontal
     - 0.288 um
     - 10.8 um
     - Logic areas, and one strap per net through the band.
   * - M5
     - vertical
     - 0.312 um
     - 1.08 um
     - Over each SRAM, 7 or 8 per net, crossing its 18 M4 pins of each net.
   * - M8
     - horizontal
     - 1.6 um
     - 8.0 um
     - Whole core, 4 per net over each SRAM row.
   * - M9
     - vertical
     - 1.6 um
     - 16.0 um
     - Whole core, 18 for ``VDD`` and 19 for ``VSS``, block pins.

The M5 straps over the macros reach M8 through via stacks at the M8
crossings, with two rows of cuts, leaving M6 to signals. The core M6 straps
are removed over the SRAM rows together with their M5 vias.

The limit is a static drop of 2.5% of the 0.7 V supply, 17.5 mV, on each net.
The SRAMs draw 14 × 7 mW = 98 mW and the logic is estimated at 35 mW, mostly
clock, so the block draws 190 mA on each net. One SRAM draws 10 mA. The table
follows that current from an SRAM's M4 pins to the M9 pins of the placed grid
(r02), with the via and wire resistances of the flow's RC settings and
0.4 ohm per square assumed for M8.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Segment
     - Current
     - Resistance
     - Drop
   * - V4 from the M4 pins to M5, 126 connections of 5 cuts
     - 0.08 mA each
     - 2.4 ohm
     - 0.2 mV
   * - M5 over the macro, 8 um between stacks, loaded along its length
     - 0.41 mA
     - 11.9 ohm / 8
     - 0.6 mV
   * - Stack from M5 to M8, 23 per macro and net, 8 cuts per level
     - 0.43 mA
     - 3.5 ohm
     - 1.5 mV
   * - M8 between M9 straps, 16 um, loaded along its length
     - 3.2 mA
     - 4.0 ohm / 8
     - 1.6 mV
   * - V8 to M9
     - 3.2 mA
     - 0.03 ohm
     - 0.1 mV
   * - Total at the worst SRAM
     -
     -
     - 4.0 mV

The estimate leaves 13.5 mV, more than three quarters of the limit, for the
logic's share, for the M1 rails between M5 straps 2.7 um apart and for the
error in the M8 and M9 resistance. It rests on the typical-only SRAM power,
and the sign-off IR figure on the routed design replaces it.

Clock structure
---------------

The ``clk`` tree starts at the west pin and runs as a trunk along the strip
with balanced leaves, built on M5-like wire with ``BUFx4`` to ``BUFx12`` LVT
buffers. The SRAM clock pins hang on an early tap of the register tree, not on
a tree of their own. The 28 SRAM clock gates are held off the tree while it is
built. Each then takes the trunk buffer whose arrival, plus the gate's delay
and its wire, comes nearest to 50 ps ahead of the mean flop latency. This
takes about 1,700 SRAM inputs out of the reach of the register tree's skew,
so that the HB delay cells can cover their 50 ps hold without five buffers
each. An SRAM clock pin loads 25 fF, which an ``ICGx1`` drives with an edge of
about 400 ps at the slow corner, so the SRAM gates are ``ICGx8DC``.

Clock gates are ``ICGx1`` cells behind ``art_clock_gate``, with ``scan_en`` on
the test enable. There is one per tracker entry (48), one per range and field
of the range table (112) and one per SRAM clock pin (28), and there are two in
the host input and 51 in the reply order. Before the tree is built, every gate
that clocks more than about one leaf of flops is copied, on the same enable,
test enable and clock, until each copy clocks a group of about 24 flops, and
each copy is placed at the centre of its group. The tracker entries' gates
clocked about 130 flops each, and the three-level trees under them ran their
flops late and took about 180 ps from every enable path (runs, r10). The ``ring_clk`` tree stays at the
west end, under the ring node.

Timing is repaired after the tree at the slow and fast corners together, with
the HB delay cells allowed for hold and a hold margin of 10 ps.

Scan
----

The floorplan replaces every plain flop with ``SDFHx1``. The four flops of the
two reset synchronizers have an asynchronous clear and stay off the chains.
The chains are stitched by location after global placement. Chains 0 to 6
take the ``clk`` flops in seven slices from west to east, each snaking through
bands of ten rows, and chain 7 takes the ``ring_clk`` flops. No chain mixes
clocks, and a synchronizer's first stage is always followed by its own second
stage, so no chain ends on it.

Once the tree is built, each chain is reordered so that flops on one leaf net
follow each other. Neighbours on different gated branches see the skew between
the branches, and the order by location alone needed a delay cell on most
shift paths. A flop that feeds the next flop's D input keeps that follower.

.. list-table:: Chains (r02)
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - Flops each
     - Load at 100 MHz
   * - 0 to 6 (``clk``, spare flops included)
     - 1,525 (chain 6: 1,524)
     - 15.3 us
   * - 7 (``ring_clk``)
     - 153
     - 1.5 us

Spares
------

Spare groups stand at the centres of a grid of 11 columns by 3 rows over the
core, 26.8 um by 24.6 um, so no site is more than 20 um from a group. The six
grid points on the SRAM rows are dropped. Each of the six pin channels holds
its own group at mid-height, because the channel ends are out of reach of the
band. This gives 33 groups.

.. list-table:: One spare set
   :header-rows: 1
   :widths: 60 20

   * - Cell
     - Count
   * - ``SDFHx1``
     - 1
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 2 each
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``XOR2x2``, ``AND2x2``,
       ``OR2x2``, ``BUFx2``
     - 1 each
   * - Total, 1.59 um2
     - 14

The number of sets is 2.3% of the placed logic area over the set area (2.5% on
the frozen RTL, 128 sets at r02), shared out over the groups, three or four to
a group, and each group has one tie cell for the spare inputs. The spare flops
are clocked from existing ``clk`` leaf nets and are in the chains. Spare
inputs are tied through M2 and above, so that B0 can rewire them without
touching M1. For the same reason each spare gate output gets a VIA12 and a
piece of M2 (38 to 58 nm) on a special net of its own once the layout's last
route has run (``8_spare_access``). The via sits on the pin's vertical M1 bar,
on the M2 track nearest mid-row that is clear. The piece keeps 32 nm end to
end to the shapes on its track, and to those on the next tracks either a
parallel run at 18 nm or 21 nm corner to corner. The cut keeps 30 nm to every
other V1 cut. An output without such a place gets no via and is listed.

.. list-table:: Spares (r02)
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Groups
     - 33
   * - Cells, ties included
     - 1,825
   * - Area
     - 204.9 um2, 2.52% of the 8,115 um2 of placed logic
   * - Farthest site from a group
     - 15.9 um

B0
--

B0 makes two changes, each with at most 30 spare gates and without adding,
moving or resizing a cell.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Change
     - A0 behaviour and B0 change
     - Nets kept in A0
   * - Replay credit reserve
     - The D inputs of the two ``credit_ok_new_*`` flops change from at
       least 1 and 2 credits to at least 3 and 4.
     - ``credit_ok_new_1``, ``credit_ok_new_2``, ``credit_ok_replay_1``,
       ``credit_ok_replay_2``, ``credit_after[5:0]``
   * - Sticky drop flag
     - ``EVENT_STATUS`` bit 3 reads 0 in A0. In B0 a spare flop holds the
       flag, set by a drop, cleared by a write of 1 and ORed into the
       interrupt source.
     - ``drop_pulse``, ``status_w1c``, ``status_sel``, ``irq_or``,
       ``event_rdata``

``credit_after`` is the count after the cycle's charges and returns, from
which all four credit tests are formed. ``status_sel`` is the ``EVENT_STATUS``
address decode, from which B0 forms the read data of the flag. Every net in
the table must carry a keep attribute in A0. ``drop_pulse`` is one bit,
although up to three events can be dropped in one cycle, because the flag only
needs to know that one was. The replay tests have the same D logic as the
new-request tests in A0, and synthesis merges equal flops, so the replay flops
are kept too. Otherwise B0's new thresholds would reach the replays.

A drop in the cycle of a clear leaves the flag set. The credit tests map onto
about 10 spare gates, and the flag onto one spare flop and about 8 gates.

B0's RTL is a patch in ``eco/`` applied to a copy of A0's RTL. The ECO script
reconnects spares on A0's routed database, routes on M2 to M7 only, and is
proved equivalent to the patched RTL. B0 must XOR clean against A0 through
M1 and on M8 and M9.

The router picks its own access via on every pin of a net that it routes
and moves the wires of nearby nets, so B0's nets are not routed in B0's
database. Every touched net loses its wires above M1 and keeps the VIA12 of
each of its pins where A0 has it (a spare output's with its M2 piece). A
scratch copy of the layout, read from DEF, holds every other net as special
wiring and gives each touched net a block pin on the M2 of each kept via.
The router joins those pins on M2 to M7, and its wires are written back onto
the touched nets in B0's database, where a rule check runs around each of
them.
