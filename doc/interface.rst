Honeydew-ART interface
======================

Honeydew-ART takes non-posted atomics and stores from the host on a 256-bit
valid/ready channel, translates them through a range table, and sends them to
the memory fabric on a credit-based channel. Atomics return their old value to
the host in the order in which they were accepted. Stores get no host reply.
Registers and the event record are reached over a 64-bit register ring in its
own clock domain. This document defines everything that can be seen at the
ports and registers of ``honeydew_art`` (A0) and ``honeydew_art_b0`` (B0). The
two revisions have the same ports and differ only where `B0 differences`_
says so.

Conventions
-----------

A transfer on the host channels takes place at a rising ``clk`` edge at which
valid and ready are both 1. The block makes no assumption about the host
request before it is taken, so the host may change or withdraw a request that
has not been accepted. The block holds ``host_rsp_valid`` and the reply payload
stable until the reply is taken.

Every output port is driven from a flop, and every input port is registered
before any logic, with these exceptions:

* The ring node's claim decision is made on ``ring_in_data`` ahead of the
  flop that drives ``ring_out_data``, so that a word passes the node in one
  ``ring_clk`` cycle.
* ``fab_rsp_valid`` and ``fab_rsp_tag`` are compared with the slot and epoch
  of every tracker entry ahead of the reply registers.
* ``host_req_valid`` feeds the ready logic of the input buffer.
* ``host_rsp_ready`` feeds the load of the host reply register.

Cycle *n* after a reset is the clock cycle that begins with the *n*-th rising
edge of the domain's clock at which the reset port is sampled high. Cycle
counts in this document are in ``clk`` cycles unless ``ring_clk`` is named.

``TRACKER_DEPTH`` is the number of tracker entries. It is 48 in the delivered
design and may be set from 32 to 56. Tracker slots are numbered from 0 to
``TRACKER_DEPTH`` - 1.

Ports
-----

All ports are on the two short edges of the block. The west edge takes the
clocks, resets, host channels, ring and scan. The east edge takes the fabric
and link-error channels. Within each group the ports are listed in the order of
the module header.

Clocks and resets (west)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 900 MHz.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion.
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 200 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous assertion.

Host request (west, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Bits
     - Function
   * - ``host_req_valid``
     - in
     - 1
     - A request is offered.
   * - ``host_req_ready``
     - out
     - 1
     - The block takes the request offered in this cycle.
   * - ``host_req_opcode``
     - in
     - 4
     - Operation, see `Operations`_.
   * - ``host_req_addr``
     - in
     - 52
     - Host byte address.
   * - ``host_req_size``
     - in
     - 2
     - Operand size of an atomic (0 for 4 bytes, 1 for 8, 2 for 16). Ignored
       for stores.
   * - ``host_req_tag``
     - in
     - 10
     - Returned with the host reply. Not interpreted and need not be unique.
   * - ``host_req_data``
     - in
     - 256
     - Store data or atomic operands, in byte lanes.
   * - ``host_req_be``
     - in
     - 32
     - Store byte enables, one per lane. Ignored for atomics.

Host reply (west, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Bits
     - Function
   * - ``host_rsp_valid``
     - out
     - 1
     - A reply to an atomic is offered.
   * - ``host_rsp_ready``
     - in
     - 1
     - The host takes the reply.
   * - ``host_rsp_tag``
     - out
     - 10
     - The request's ``host_req_tag``.
   * - ``host_rsp_status``
     - out
     - 2
     - See `Host replies`_.
   * - ``host_rsp_data``
     - out
     - 256
     - Old value, in the 16-byte half of the bus selected by the request's
       ``addr[4]``.

Register ring (west, ``ring_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Bits
     - Function
   * - ``ring_in_valid``
     - in
     - 1
     - A ring word is present on ``ring_in_data``.
   * - ``ring_in_data``
     - in
     - 64
     - Ring word from the previous node.
   * - ``ring_out_valid``
     - out
     - 1
     - A ring word is present on ``ring_out_data``.
   * - ``ring_out_data``
     - out
     - 64
     - Ring word to the next node. Undefined while ``ring_out_valid`` is 0.
   * - ``ring_irq``
     - out
     - 1
     - Interrupt, a level.
   * - ``ring_node_id``
     - in
     - 2
     - This node's ring address. A strap, held constant while ``ring_rst_n``
       is high.

Scan (west)
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Bits
     - Function
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held at 0 in functional mode.
   * - ``test_mode``
     - in
     - 1
     - Test mode. Held at 0 in functional mode. At 1 it bypasses both reset
       synchronizers.
   * - ``scan_in``
     - in
     - 8
     - Chain inputs. Seven chains are clocked by ``clk`` and chain 7 by
       ``ring_clk``.
   * - ``scan_out``
     - out
     - 8
     - Chain outputs. Constant 0 in the RTL, because the chains are stitched
       after placement.

Fabric request and credit (east, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Bits
     - Function
   * - ``fab_req_valid``
     - out
     - 1
     - A flit is sent in this cycle. There is no ready. Every other
       ``fab_req_*`` output holds its value while this is 0, except in the
       second cycle after a cycle with ``lnk_err_valid`` at 1, when the fields
       of the flushed flit may appear with this at 0.
   * - ``fab_req_opcode``
     - out
     - 4
     - Operation, encoded as on the host channel.
   * - ``fab_req_retry``
     - out
     - 1
     - The flit belongs to a request reissued after a link error.
   * - ``fab_req_tag``
     - out
     - 8
     - Fabric tag ``{epoch[1:0], slot[5:0]}``.
   * - ``fab_req_dest``
     - out
     - 12
     - Destination, from the range that mapped the request.
   * - ``fab_req_addr``
     - out
     - 52
     - Fabric byte address.
   * - ``fab_req_size``
     - out
     - 2
     - Size code of an atomic, or 3 for a store flit.
   * - ``fab_req_data``
     - out
     - 256
     - Store data or atomic operands, in byte lanes.
   * - ``fab_req_be``
     - out
     - 32
     - Byte enables, one per lane.
   * - ``fab_req_last``
     - out
     - 1
     - Last flit of the request. 1 on every single-flit request.
   * - ``fab_crd_return``
     - in
     - 1
     - One flit credit is returned in each cycle in which this is 1.

Fabric reply and link error (east, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Bits
     - Function
   * - ``fab_rsp_valid``
     - in
     - 1
     - A reply is delivered in this cycle. There is no ready.
   * - ``fab_rsp_tag``
     - in
     - 8
     - Fabric tag of the request being answered.
   * - ``fab_rsp_status``
     - in
     - 2
     - 0 for success, any other value for a target error.
   * - ``fab_rsp_data``
     - in
     - 256
     - Old value of an atomic, in the 16-byte half at the request's
       ``addr[4]``. Ignored for stores.
   * - ``lnk_err_valid``
     - in
     - 1
     - The link layer reports a link error in this cycle.
   * - ``lnk_err_code``
     - in
     - 2
     - Error code. Recorded in the event record only.

Host requests
-------------

Operations
~~~~~~~~~~

Data on every 256-bit bus sits in byte lanes, where lane *i* carries bits
``8i+7`` to ``8i``. A request belongs to the 64-byte line ``addr[51:6]``.

.. list-table::
   :header-rows: 1
   :widths: 8 18 14 60

   * - Opcode
     - Operation
     - Sizes (bytes)
     - Effect at the target
   * - 0
     - store
     - up to 32
     - Writes the enabled bytes.
   * - 1
     - fetch-add
     - 4, 8
     - Adds the operand, wrapping.
   * - 2
     - swap
     - 4, 8, 16
     - Writes the operand.
   * - 3
     - AND
     - 4, 8
     - Bitwise AND with the operand.
   * - 4
     - OR
     - 4, 8
     - Bitwise OR with the operand.
   * - 5
     - XOR
     - 4, 8
     - Bitwise XOR with the operand.
   * - 6
     - signed maximum
     - 4, 8
     - Keeps the larger value, as two's complement.
   * - 7
     - signed minimum
     - 4, 8
     - Keeps the smaller value, as two's complement.
   * - 8
     - unsigned maximum
     - 4, 8
     - Keeps the larger value, unsigned.
   * - 9
     - unsigned minimum
     - 4, 8
     - Keeps the smaller value, unsigned.
   * - 10
     - compare-and-swap
     - 4, 8
     - Writes the swap value if memory equals the compare value.
   * - 11 to 15
     - reserved
     -
     - Malformed.

Every atomic returns the old value of its operand bytes. Values are
little-endian within their lanes.

A store writes the bytes enabled by ``host_req_be`` within the 32-byte half
``addr[5]`` of its line. Lane *i* carries byte ``32 * addr[5] + i`` of the
line. ``host_req_size`` and ``addr[4:0]`` of a store are ignored.

An atomic of *n* bytes has its operand in lanes ``addr[4:0]`` to
``addr[4:0] + n - 1``, inside the 16-byte half of the bus that ``addr[4]``
selects. A compare-and-swap of *n* bytes works on a window of 2\ *n* bytes
aligned to 2\ *n*. The compare value lies in the half of the window that
``addr`` addresses, and the swap value in the other half. ``host_req_be`` of
an atomic is ignored.

Malformed and unmapped requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request is malformed if any of the following holds:

* its opcode is reserved,
* it is an atomic whose size is not listed for its opcode in `Operations`_,
* it is an atomic whose address is not aligned to its size,
* it is a store whose ``host_req_be`` is 0.

A request is unmapped if no enabled range holds its page (see
`Range translation`_). The malformed check comes first, so a request that is
both is treated as malformed only.

A malformed or unmapped store raises its event and is then dropped. It takes
no tracker entry and reaches neither the fabric nor the host reply channel.

A malformed or unmapped atomic raises its event and takes a tracker entry,
which is answered at once with the error status. The atomic is never sent to
the fabric. Its host reply keeps its place in acceptance order. A request with
a reserved opcode is handled as an atomic, so it gets a host reply with
status 3.

Acceptance
~~~~~~~~~~

The block takes at most one request per cycle. ``host_req_ready`` is 0 while
``rst_n`` is low and in cycles 1 and 2 after it rises, and 1 from cycle 4.
In cycle 3 it may be either, depending on how the reset synchronizer
resolves.

A request is incomplete from the cycle of its acceptance up to and including
the cycle in which the host takes its reply (an atomic), or in which the
fabric reply that answers the flits carrying its bytes is at the port (a
store). A store dropped as malformed or unmapped is complete when it is
accepted. Outside the reset window above, ``host_req_ready`` is 1 in every
cycle that follows four cycles in each of which at most ``TRACKER_DEPTH`` - 8
requests were incomplete. The block may lower ``host_req_ready`` at any other
time. It stays low when the tracker is full, which includes the case of
atomics whose replies the host does not take.

The sustained accept rate with free entries is one request per cycle.

Host replies
~~~~~~~~~~~~

Only atomics get a host reply, one for each accepted atomic, in the order in
which the atomics were accepted.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Status
     - Meaning
     - ``host_rsp_data``
   * - 0
     - success
     - The 16-byte half ``addr[4]`` of the fabric reply's data, copied
       unchanged, and zeros in the other half.
   * - 1
     - the fabric reply had a nonzero status
     - All zeros.
   * - 2
     - unmapped
     - All zeros.
   * - 3
     - malformed
     - All zeros.

Range translation
-----------------

The range table holds 16 ranges, each set through its registers (see
`Range registers`_). A request's page is ``addr[51:12]``. Range *n* holds the
page if its enable bit is 1 and ``BASE`` <= page <= ``LIMIT``, compared
unsigned with both bounds included. Where several ranges hold the page, the
lowest index is used. The fabric address is
``{(page + OFFSET) mod 2^40, addr[11:0]}``, and the destination is the
range's ``dest`` field.

A request is translated with the register values of the cycle in which it is
looked up. A request accepted after the ring response to a range write has
left the node always sees that write. Because the halves of a bound or offset
are separate registers, software should clear a range's enable bit while it
changes the range.

The line of a request is its destination together with the fabric line
address (fabric ``addr[51:6]``). Two host addresses that translate to the same
destination and fabric line are on the same line.

Fabric requests
---------------

Flits
~~~~~

A request is one flit, or two flits for a store with bytes in both halves of
its line. The two flits of a store are sent in consecutive cycles, the low half
first, with the same opcode, size, tag, destination and retry mark.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Field
     - Atomic
     - Store flit
   * - ``fab_req_opcode``
     - Host opcode.
     - Always 0
   * - ``fab_req_size``
     - Host size code.
     - Always 3
   * - ``fab_req_addr``
     - Translated byte address.
     - Fabric line address, ``addr[5]`` set to the flit's half, ``addr[4:0]``
       zero.
   * - ``fab_req_data``
     - The host's 16-byte half ``addr[4]``, copied unchanged, and zeros in the
       other half.
     - The 32 bytes of the half. Lane *i* carries line byte
       ``32 * addr[5] + i``. Lanes whose enable is 0 are driven to 0.
   * - ``fab_req_be``
     - The operand lanes, or the whole window for compare-and-swap.
     - The byte valids of the half.
   * - ``fab_req_last``
     - Always 1
     - 1 on the only or second flit, 0 on the first of two.
   * - ``fab_req_retry``
     - 1 on every flit of a reissue after a link error, else 0.
     - As for an atomic.
   * - ``fab_req_tag``
     - ``{epoch, slot}`` of the request's entry.
     - As for an atomic.
   * - ``fab_req_dest``
     - The range's destination.
     - As for an atomic.

Tags
~~~~

A new request takes the lowest free slot. Every tracker slot has a two-bit
epoch, set to 0 by a core reset and incremented modulo 4 at each allocation of
the slot to a request that goes to the fabric, so the first such request in a
slot after a reset carries epoch 1. An atomic answered at once with an error
status is never sent, and its allocation leaves the epoch unchanged. The
request in a slot is sent with the tag ``{epoch, slot}``, and keeps that tag
when it is reissued. A slot's tag therefore recurs at the fourth allocation of
the slot to a request that goes to the fabric after the one that used it. The
bound that the fabric must keep because of this is given in the integration
notes (Tag lifetime).

Credits
~~~~~~~

Each flit uses one credit, and each cycle with ``fab_crd_return`` at 1 returns
one. The count is 6 bits wide and starts at 0 after a core reset. Returns are
ignored in core reset, and the partner may return credits from cycle 4 after
``rst_n`` rises.

The block never sends a flit that the count does not cover. A request is
selected only if the count after that cycle's charges and returns covers all
of its flits. An atomic is charged one credit and a reissued store one for
each of its flits. A new store is charged two credits if it holds bytes in
both halves or is still open when it is selected. A store is open while it is
the newest request to its line and has not been selected, so it could still
take a combining store. An open store counts as two flits in every credit
test, and if it is sent as one flit, the unused credit is added back one cycle
later.

Requests are selected in this order:

1. While any request waits for reissue after a link error, no new request is
   selected, even when the count could cover it.
2. A request that is passed over because the count does not cover it holds
   back every request of its class (reissue or new) with fewer flits until it
   has been sent. An open store counts as two flits here as well. The hold may
   last one cycle after that. A two-flit select made while a one-flit request
   of the same class is ready leaves the class owing its one-flit requests a
   turn, which ends when one of them is selected or none is ready any more.
   From the second cycle after that select up to and including the cycle after
   the turn ends, the class holds nothing back.
3. Otherwise, when a one-flit and a two-flit request of one class can both be
   selected, the class takes the other flit count than at its previous
   select, starting with one flit after a core reset. A request can be
   selected when it is ready, its class's credit test covers it and rule 2
   does not hold it back. Among the requests of the chosen flit count, the
   slot is then selected round-robin.

The round-robin select works on groups of eight slots (0 to 7, 8 to 15, and
so on). Each class keeps a separate state for each flit count, which is the
group of its last select of that flit count and the slot that it last
selected in each group. A select changes only the state of its own class and
flit count. It takes the first group after the last group of that state that
holds a request of the chosen flit count that can be selected, and in that
group the first such slot after the last slot of that state there. Both
searches wrap around, so they end at the last group or slot itself. After a
core reset the group search starts at the lowest group, and the search in a
group starts at its lowest slot until a select of that class and flit count
has been made there. The state follows a select one cycle later, so a select
in the next cycle still searches from the state before it. Which requests can
be selected in a cycle depends on internal timing, so apart from this rule
the order of requests to different lines on the fabric is free.

These rules bound the wait of a request in selects of its class. A request
that stays ready is selected within 8 × ceil(``TRACKER_DEPTH`` / 8) selects
of its class and flit count (48 at depth 48) if no two of them come in
consecutive cycles, and within 16 × ceil(``TRACKER_DEPTH`` / 8) - 2 (94)
otherwise, because of the state's lag of one cycle. While a one-flit request
waits, at most two two-flit selects of its class come between two one-flit
selects of that class, and two only in consecutive cycles. While a two-flit
request waits, at most two one-flit selects of its class come between two
two-flit selects of that class. Reissues come before new requests (rule 1)
and every select needs credits, so the bound is in selects, not in cycles.
A reissue is also not ready in a cycle in which a reply whose tag carries its
slot is checked, whatever the reply's epoch, so a stream of replies to that
slot, duplicates included, delays the reissue beyond this bound for as long
as it lasts.

In A0 a new request may use the last credit. In B0 a new request is selected
only if it leaves at least two credits for reissues, so a one-flit request
needs three and a two-flit request four. The thresholds apply to the count
after the cycle's charges and returns.

Replies
~~~~~~~

A reply is taken only if its slot holds a request that has been selected for
sending or is waiting to be reissued, and its epoch matches the slot's. Every
other reply is dropped and recorded as DUPLICATE. This covers a second reply
to one tag, a reply for a slot that is free, waiting behind another request or
already answered, and a reply whose slot number is ``TRACKER_DEPTH`` or more.

A taken reply with status 0 answers the request. A taken reply with a nonzero
status also answers it, raises a TARGET event, and gives an atomic host status
1. A request is never reissued because of a target error.

Link errors
~~~~~~~~~~~

A cycle with ``lnk_err_valid`` at 1 has the following effects:

* The credit count becomes 0. A credit returned in the same cycle is
  discarded, and a credit refund that is still pending is cancelled.
* Flits may still leave in that cycle and the next. They count as sent
  before the error, so their requests are reissued. No other flit selected
  before the error leaves after it, including the second flit of a store
  whose first flit has left.
* Every request that has been selected and not answered waits for reissue. It
  is sent again whole, with its original tag and ``fab_req_retry`` at 1.
* A LINK event is raised with the code.

A reply delivered in the same cycle as a link error is taken first, so its
request is answered and not reissued. A reply that arrives later for a request
waiting for reissue is also taken, and the reissue is then dropped. If the
reissue has already been selected, it is still sent, and the reply that it
provokes is dropped as a duplicate.

Requests that had not been selected at the link error are sent normally later,
with ``fab_req_retry`` at 0.

Latency
~~~~~~~

Without contention, the first flit of a request leaves at most 8 cycles after
the request is accepted, and a host reply is offered at most 8 cycles after
the fabric reply that answers it. Without contention, the host reply of a
malformed or unmapped atomic is offered at most 8 cycles after its acceptance.
Contention here means any of the following: an earlier request on the same
line that is not answered, a count that does not cover the request, another
ready request or a reissue, a link error, an earlier atomic whose host reply
has not been taken, or ``host_rsp_ready`` at 0.

Ordering and conflicts
----------------------

Requests to one line reach the fabric in the order in which the host gave
them, and at most one request per line is outstanding on the fabric at a time.
A request waits until the previous request on its line has been answered.
Requests to different lines are not ordered among themselves. The table gives
the outcome of every case in which requests can meet on one address or one
resource. Where it says that the order is free, either result is correct and a
testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A store follows a store to the same line that has not been selected.
     - The new bytes combine into the older request, overwriting any bytes
       that both enable. No new entry is used.
   * - A store follows a store to the same line that has been selected.
     - The new store takes its own entry and is sent after the older one is
       answered.
   * - A store follows a store to the same line, and the older one is
       selected in the same cycle in which the new one would combine.
     - The combine is made, and the older request is sent with the new bytes.
       Whether a store combines or is sent on its own depends on issue timing,
       so the order is free. In every case each fabric store request on a
       line carries the merge of a run of host stores that follow each other
       on that line with no atomic between them, merged in acceptance order.
       Its enables are the union of theirs, and every store's bytes reach the
       fabric exactly once. An atomic answered with an error status does not
       end a run.
   * - A store is accepted while the tracker is full.
     - The store waits in the block and is matched against its line once an
       entry is free. Whether it then combines depends on the state of the
       line's tail at that time, so the order is free. Its bytes reach the
       fabric in acceptance order either way.
   * - Two stores to the two halves of one line combine.
     - The request becomes a two-flit store.
   * - An atomic follows any request to the same line, or a store follows an
       atomic.
     - The new request takes its own entry and is sent after the older one is
       answered. Atomics never combine.
   * - A request arrives for a line whose last request is answered in the
       same cycle.
     - The new request is ready at once, as if the line were free.
   * - Several lines have ready requests.
     - The order is free within the selection rules in `Credits`_.
   * - A reply and a link error are delivered in the same cycle.
     - The reply is taken, and the request is not reissued.
   * - A second reply for one tag, or a reply with a stale epoch.
     - Dropped and counted as DUPLICATE. The request's own outcome is
       unchanged.
   * - A credit return and a link error in the same cycle.
     - The return is discarded.
   * - A link error while a store refund is pending.
     - The refund is cancelled.
   * - Events from the link, reply and request sources in one cycle.
     - Each is handled as if it came alone, in the order given in
       `Event record`_.
   * - An event finds the event queue full.
     - The event is dropped and counted in ``COUNT_DROP``. It is still
       counted in its class counter and can still be captured as the first
       error.
   * - A ring read pops the event queue in the cycle in which an event finds
       it full.
     - The event is dropped, because the pop makes room from the next cycle.
   * - A first-error clear and a new event in the same cycle.
     - The old record is cleared and the new event is captured, so
       ``FIRST_ERROR`` stays valid with the new entry.
   * - A counter clear and an event of that counter in the same cycle.
     - The counter reads the events of that cycle afterwards (1, or the
       number dropped for ``COUNT_DROP``).
   * - A ring write to a range and a host request to that range.
     - The order is free until the write's ring response has left the node.
       Afterwards every request sees the write.
   * - A ring access and any host or fabric traffic.
     - The access is carried out in one ``clk`` cycle. A read returns the
       value of that cycle.
   * - A second ring request to this node before the node is free again
       (see `Node behaviour`_).
     - Answered BUSY at once. No register is touched.
   * - A ring request while the core is in reset.
     - Answered CORE_RESET, as given in `Resets`_. No register is touched.
   * - A ring access in progress when the core reset is asserted.
     - Answered OK if the ring side captured the core's answer before it saw
       the reset, else CORE_RESET. Either way every core register then holds
       its reset value.
   * - A ring access in progress when the ring reset is asserted.
     - The core completes the access, so a write takes effect. The response
       is lost.

Registers
---------

Registers are 32 bits wide at byte addresses in a 12-bit space and are reached
only over the ring. Every register resets to 0 on a core reset unless stated.
Bits not listed read 0 and ignore writes. An address that is not listed,
including any address with bits [1:0] not zero, gives a DECODE response, has
no effect and reads 0. A write to a read-only register is answered OK and has
no effect.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 48

   * - Address
     - Register
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x48444152.
   * - 0x004
     - ``CONTROL``
     - RW
     - See below.
   * - 0x008
     - ``STATUS``
     - RO
     - See below.
   * - 0x010
     - ``EVENT_STATUS``
     - see below
     - See below.
   * - 0x014
     - ``FIRST_ERROR``
     - RO
     - The captured event entry, 0 while no first error is held.
   * - 0x018
     - ``EVENT_QUEUE``
     - RO, read pops
     - The oldest event entry, which a read removes. Reads 0 and removes
       nothing when the queue is empty. A write removes nothing.
   * - 0x020
     - ``COUNT_UNMAPPED``
     - RO, write clears
     - UNMAPPED events.
   * - 0x024
     - ``COUNT_MALFORMED``
     - RO, write clears
     - MALFORMED events.
   * - 0x028
     - ``COUNT_TARGET``
     - RO, write clears
     - TARGET events.
   * - 0x02C
     - ``COUNT_DUPLICATE``
     - RO, write clears
     - DUPLICATE events.
   * - 0x030
     - ``COUNT_LINK``
     - RO, write clears
     - LINK events.
   * - 0x034
     - ``COUNT_DROP``
     - RO, write clears
     - Events dropped at a full queue.
   * - 0x100 + 32\ *n* + 4\ *f*
     - range *n*, field *f*
     - RW
     - See `Range registers`_. *n* is 0 to 15 and *f* is 0 to 6.

The counters are 32 bits wide and wrap.

.. list-table:: ``CONTROL``
   :header-rows: 1
   :widths: 10 20 10 60

   * - Bits
     - Field
     - Access
     - Function
   * - 0
     - ``irq_enable``
     - RW
     - Enables ``ring_irq``.

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 10 30 60

   * - Bits
     - Field
     - Function
   * - 7:0
     - tracker entries
     - Tracker entries allocated, one cycle late.
   * - 15:8
     - credit count
     - Fabric credit count, after charges (bits 15:14 read 0).
   * - 23:16
     - reply-order entries
     - Atomics past the match stage whose host reply has not been taken.

.. list-table:: ``EVENT_STATUS``
   :header-rows: 1
   :widths: 10 25 15 50

   * - Bits
     - Field
     - Access
     - Function
   * - 0
     - first error valid
     - RO, W1C
     - ``FIRST_ERROR`` holds an event. Writing 1 clears it.
   * - 1
     - queue not empty
     - RO
     - The event queue holds at least one entry.
   * - 2
     - queue full
     - RO
     - The event queue holds eight entries.
   * - 3
     - drop flag
     - RO 0 in A0, W1C in B0
     - B0 only. Set when an event is dropped, held until written with 1.

Range registers
~~~~~~~~~~~~~~~

Each range has eight 32-bit fields. Pages are 40-bit values of 4 KiB each.
Field 7 is reserved and gives a DECODE response.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 62

   * - *f*
     - Field
     - Bits
     - Content
   * - 0
     - ``BASE_LO``
     - 31:0
     - First page, bits 31:0.
   * - 1
     - ``BASE_HI``
     - 7:0
     - First page, bits 39:32.
   * - 2
     - ``LIMIT_LO``
     - 31:0
     - Last page, bits 31:0.
   * - 3
     - ``LIMIT_HI``
     - 7:0
     - Last page, bits 39:32.
   * - 4
     - ``OFFSET_LO``
     - 31:0
     - Page offset added to the host page, bits 31:0.
   * - 5
     - ``OFFSET_HI``
     - 7:0
     - Page offset, bits 39:32.
   * - 6
     - ``CTRL``
     - 0
     - Enable.
   * -
     -
     - 27:16
     - Destination.

Event record
------------

The event record keeps every error that the block sees. Each event is counted
in its class counter, offered to an eight-entry queue, and captured as the
first error if none is held. Software can therefore tell from the counters how
many events occurred, from ``COUNT_DROP`` how many the queue lost, and from
the queue which ones it kept, as recommended in Management Over CXL.io,
section 12 (Three Numbers, Not One).

.. list-table::
   :header-rows: 1
   :widths: 8 16 36 40

   * - Class
     - Name
     - Raised when
     - Info bits
   * - 1
     - UNMAPPED
     - A request is unmapped.
     - [13:10] opcode, [9:0] host tag.
   * - 2
     - MALFORMED
     - A request is malformed.
     - [13:10] opcode, [9:0] host tag.
   * - 3
     - TARGET
     - A reply with nonzero status is taken.
     - [9:8] reply status, [7:0] fabric tag.
   * - 4
     - DUPLICATE
     - A reply is dropped.
     - [9:8] reply status, [7:0] fabric tag.
   * - 5
     - LINK
     - ``lnk_err_valid`` is 1.
     - [1:0] link error code.

Info bits not listed are 0. An event entry is the word ``{class[3:0], 4'b0,
info[23:0]}``, so class 0 never appears in an entry.

At most one event of each source (link, reply, request) occurs per cycle, so a
class counter advances by at most one per cycle and ``COUNT_DROP`` by up to
three. Events of one cycle enter the queue in the order link, reply, request.
A LINK event is raised in the cycle after ``lnk_err_valid`` is 1, a reply's
event in the second cycle after the reply is at the port, and a request's
event in the second cycle after its acceptance, or later while the tracker is
full. An event that finds the queue full is dropped. A read of ``EVENT_QUEUE``
removes the oldest entry at the end of the cycle in which the core performs
the read.

While ``EVENT_STATUS`` bit 0 is 0, the first event is captured in
``FIRST_ERROR`` and bit 0 is set. When several events occur in that cycle, the
queue order above picks the one captured. The record is held until bit 0 is
written with 1, so later events never overwrite it. The races between these
actions and software's pops and clears are resolved as given in
`Ordering and conflicts`_.

The interrupt source is the OR of ``EVENT_STATUS`` bit 0 and bit 1, and in B0
also bit 3. ``ring_irq`` is that OR gated by ``CONTROL.irq_enable``, and
follows it within 3 ``ring_clk`` cycles.

Register ring
-------------

The ring carries 64-bit words from node to node, one per ``ring_clk`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Content
   * - 63
     - kind
     - 0 for a request, 1 for a response.
   * - 62
     - write
     - 1 for a write. A response repeats the request's value.
   * - 61:60
     - node
     - The addressed node. A response carries the answering node.
   * - 59:58
     - status
     - Responses only, see below. Ignored in requests.
   * - 57:44
     -
     - Zero in responses. Ignored in requests.
   * - 43:32
     - address
     - Register byte address. A response repeats the request's value.
   * - 31:0
     - data
     - Write data in a write request, ignored in a read request. Read data in
       an OK read response. 0 in every other response.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Status
     - Name
     - Meaning
   * - 0
     - OK
     - The access was carried out.
   * - 1
     - BUSY
     - This node already had an access in progress or a response waiting.
   * - 2
     - CORE_RESET
     - The core domain was in reset.
   * - 3
     - DECODE
     - The address is not a register.

Node behaviour
~~~~~~~~~~~~~~

Every word passes from ``ring_in`` to ``ring_out`` one ``ring_clk`` cycle
later, except in these cases:

* A request whose node field equals ``ring_node_id`` is claimed. Responses
  are never claimed.
* If the ring side sees the core in reset, a claimed request is replaced by a
  CORE_RESET response in the same slot.
* Else, if an access of this node is in progress or its response is waiting,
  the claimed request is replaced by a BUSY response in the same slot.
* Else the access starts and the slot leaves empty.
* A response that is waiting is placed in the first idle slot, one in which
  ``ring_in_valid`` is 0. A claimed slot always carries its own request's
  refusal or leaves empty.

The node is free from the ``ring_clk`` cycle that follows the one in which its
response is on ``ring_out_data``. A request claimed before then is answered
BUSY.

A BUSY or CORE_RESET response touches no register. The core performs each
started access exactly once.

On an otherwise idle ring, the response to an access leaves no later than 10
``ring_clk`` cycles after the request entered ``ring_in``. On a ring that
never has an idle slot, a waiting response is never inserted. A ring master
that sends requests back to back to one node gets BUSY for every request after
the first until the node is free again, so it must wait for each response or
retry on BUSY.

Resets
------

The two resets act independently, and either may be asserted or released
while the other domain runs. Their minimum lengths and the order of release
are given in the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port or state
     - During and after a core reset (``rst_n``)
   * - ``host_req_ready``
     - Held at 0, see `Acceptance`_.
   * - Requests in flight
     - Lost. No host reply is given for them.
   * - ``host_rsp_valid``, ``fab_req_valid``
     - Held at 0.
   * - Other ``fab_req_*`` outputs
     - ``fab_req_dest``, ``fab_req_addr`` and ``fab_req_data`` have no reset
       and are undefined until the first flit. The others are held at 0.
   * - ``fab_rsp_valid``, ``lnk_err_valid``, ``fab_crd_return``
     - Ignored. The partner must not deliver replies to requests sent before
       the reset. The partner drives none of them before cycle 4 after
       ``rst_n`` rises.
   * - Credit count, tracker, epochs, event record, registers
     - 0, with all ranges disabled.
   * - Ring accesses
     - A request claimed while ``rst_n`` is low is answered CORE_RESET, at
       once or as soon as the ring side sees the reset. So is one claimed in
       the ``ring_clk`` cycle in which ``rst_n`` rises. One claimed from
       ``ring_clk`` cycle 5 after ``rst_n`` rises is carried out. Between
       them either outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port or state
     - During and after a ring reset (``ring_rst_n``)
   * - ``ring_out_valid``, ``ring_irq``
     - Held at 0.
   * - ``ring_in``
     - Ignored, and words are not passed on, while ``ring_rst_n`` is low and
       in ``ring_clk`` cycle 1 after it rises. Words in cycle 2 may be lost.
       Every word from cycle 3 on is taken.
   * - Access in progress
     - Completed by the core, response lost.
   * - Core domain
     - Unaffected. Traffic, registers and the event record continue.

B0 differences
--------------

B0 changes two behaviours and nothing else:

* A new request is selected only if it leaves two credits for reissues (see
  `Credits`_).
* ``EVENT_STATUS`` bit 3 is a sticky drop flag. It is set in every cycle in
  which an event is dropped, cleared by writing 1, and a set in the same cycle
  as a clear wins. It joins the interrupt source.
