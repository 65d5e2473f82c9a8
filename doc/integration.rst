Honeydew-ART integration
========================

Honeydew-ART is one flat hard block, delivered as ``honeydew_art`` (A0) and as
``honeydew_art_b0`` (B0), its metal-only respin. Both revisions have the same
outline, pins and views. The block sits in the adapter between the link
layer's digital column to the north and a cache slice to the south. Host
channels and the register ring connect on the west edge, the fabric and
link-error channels on the east edge. The behaviour at the ports is given in
the interface specification.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Outline
     - Die 299.214 by 78.030 um, core 294.894 by 73.710 um inset 2.16 um on
       every side, as placed in the first placement run (r02). The outline is
       fixed once the clock tree and hold repair confirm the instance
       count.
   * - Orientation
     - R0 or MX. Both keep the host side on the west and the fabric side on
       the east. MX reverses the pin order along each edge.
   * - Signal pins
     - West and east edges only, on M4 and M6. The north and south edges have
       none.
   * - Supply pins
     - ``VDD`` and ``VSS`` on M9, vertical straps over the full height.
   * - Routing over the block
     - None. The block routes signals on M1 to M7, and its grid fills M8 and
       M9.

From north to south, the west edge carries the host request, ``clk`` and
``rst_n``, the host reply, ``ring_clk`` and ``ring_rst_n``, the register ring
and scan. The east edge carries the fabric request with the credit return, the
fabric reply and the link error. Every bus keeps its bit order along the
edge.

Clocks
------

``clk`` (900 MHz) and ``ring_clk`` (200 MHz) are asynchronous to each other
and have no defined phase. Both must run whenever either reset is asserted,
because each reset clears the register handshake through the other domain. In
scan shift both run at 100 MHz with ``scan_en`` and ``test_mode`` at 1. In
functional mode ``scan_en``, ``test_mode`` and ``scan_in`` must be held at 0.
The external share of each port path is given in the specification (Port
budgets).

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and may be asserted
asynchronously. Their release is synchronized inside the block, so it needs
no timing relation to either clock.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 64 ``clk`` cycles
     - The core domain, the fabric side and every register.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - The ring node.

The lengths are derived in the specification (Minimum reset lengths). The
resets may be asserted and released in any order, and either may be asserted
alone while the other domain runs. At power-up both must be asserted together
and held for their own minimum lengths with both clocks running. Software must
program the ranges again after a core reset, because it disables them.

The link to the fabric partner must be reset with the core. A ring master must
send no word to the block until the node takes words again after a ring reset
(interface specification, Resets), because earlier words are lost.

Fabric partner
--------------

The fabric partner is the link layer together with the fabric and the targets
behind it. The block has no ready on the fabric reply and relies on the
partner for the following.

Credits
~~~~~~~

* The partner grants at most 63 credits in total, because the credit count
  is 6 bits wide. A0 needs at least 2, because an open store is always
  charged two. B0 needs at least 4 to send a store while keeping its replay
  reserve.
* After a core reset the partner grants its credits again, starting no
  earlier than the cycle given in the interface specification (Credits).
* The partner returns a credit only for a flit that it has taken out of its
  buffer, and at most one per cycle.

Link errors
~~~~~~~~~~~

* Every flit or reply that the link loses is followed by a link error. The
  block resends only after a link error, so a loss without one leaves the
  request and every later request on its line waiting for good.
* From the cycle in which it asserts ``lnk_err_valid`` until it returns its
  first credit after retraining, the partner discards every flit it receives.
  This covers the flits that the block may still send in the error cycle and
  the next.
* After retraining, the partner grants its whole pool again. It returns no
  credit in the cycle in which it asserts ``lnk_err_valid``, because the
  block discards that return.
* A request in the link at a link error is either delivered to its target
  before the error or lost. No copy of a request reaches a target after its
  own retry.
* An incomplete two-flit store (a first flit without its ``fab_req_last``
  flit) is discarded by the partner at the link error.

Replies and targets
~~~~~~~~~~~~~~~~~~~

* A reply is sent only after the last flit of its request has been received.
  The partner may deliver one reply in every cycle.
* A target applies each tag at most once. It keeps a record of every tag it
  has applied, with the reply it gave. It answers a request with
  ``fab_req_retry`` at 1 whose tag is in that record with the recorded reply,
  without applying it again, and it applies every request without the retry
  mark. This is what makes a retried request take effect exactly once.
* No request or reply of this requester survives a core reset. Targets drop
  their records of it and no reply for a request sent before the reset is
  delivered after it.

Tag lifetime
~~~~~~~~~~~~

The fabric tag has a two-bit epoch, so a slot's tag comes back at the fourth
allocation of that slot to a request that goes to the fabric after the one
that used it (interface specification, Tags). Each such allocation holds the
slot for at least one fabric round trip plus the entry's minimum use inside
the block, as derived in the specification (Tag recurrence). The partner must
end every use of a tag before the tag can return.

Let ``RTT_min`` be the shortest time, in ``clk`` cycles, from a flit leaving
the block to its reply arriving at the block. Counted from the cycle in which
the reply that answers a tag reaches the block, the following must hold
within 3 × ``RTT_min`` + 24 cycles:

* the target has dropped its record of that tag, and
* every further reply carrying that tag, such as the answer to a retry that
  was already in flight, has reached the block or been discarded.

A target must keep the record until every copy of the request that can
still arrive has arrived. That includes a reissue that the block had already
selected when the answering reply reached it, which can leave the block up to
5 cycles after that reply. A partner that cannot meet the bound would let a
retried request be taken for an earlier one with the same tag, or a late reply
be taken as the old value of a later request. The block cannot detect either,
so this is an open limitation of the design and is listed in the design
review.

Register ring master
--------------------

* Every node on the ring has its own ID. ``ring_node_id`` is a strap and must
  not change while ``ring_rst_n`` is high.
* The master waits for the response to each access before it sends the next
  to the same node, or retries an access that was answered BUSY. A BUSY or
  CORE_RESET response means that the access had no effect.
* The master leaves idle slots on the ring, since a response is only
  inserted into a slot with ``ring_in_valid`` at 0. On a ring that is never
  idle a waiting response waits indefinitely. The response time given in the
  interface specification (Node behaviour) holds on an otherwise idle
  ring.
* While the core is in reset, every access is answered CORE_RESET.

``ring_irq`` is a level in the ``ring_clk`` domain. A handler reads
``EVENT_STATUS``, drains ``EVENT_QUEUE`` until it reads 0, and clears the
first error by writing 1 to ``EVENT_STATUS`` bit 0 (and bit 3 in B0).

Power
-----

``VDD`` and ``VSS`` enter on the M9 straps, 18 for ``VDD`` and 19 for ``VSS``,
1.6 um wide at a pitch of 16 um for each net. The estimated draw is 133 mW, or
190 mA on each net at 0.7 V, with the SRAMs sized at 7 mW each. This is an
estimate, because the SRAM Liberty view is typical only. The block's own
static drop is limited to 2.5% of the supply, measured from its M9 pins. IR
drops add up through the hierarchy, so the parent grid must deliver the supply
at these pins within the chip's budget less the block's 2.5%.

Scan
----

There are eight chains between ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains
0 to 6 are clocked by ``clk`` and chain 7 by ``ring_clk``. ``test_mode`` at 1
bypasses both reset synchronizers, so the reset ports act directly. Clock
gates are transparent while ``scan_en`` is 1.

Hand-off views
--------------

Each revision is handed over as the views below, built by the Makefile from
that revision's final routed database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Layout with the ASAP7 cells and SRAM macros referenced.
   * - LEF
     - Abstract with the outline, signal pins on M4 and M6, supply pins on M9
       and obstructions on M1 to M9.
   * - Liberty
     - Timing model of the ports at the slow and fast corners, in functional
       mode. Figures that depend on the SRAM macros are estimates, because
       their Liberty view is typical only.
   * - Netlist
     - Verilog netlist with scan chains and spares.
   * - SPEF
     - Extracted parasitics of the routed block.
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes, with clocks and port
       budgets.

B0's GDS matches A0's through M1 and on M8 and M9, and differs only in M2 to
M7 and their vias.
