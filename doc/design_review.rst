Honeydew-ART design review
==========================

The plan of Honeydew-ART was reviewed against its requirements before design
work, by working concrete cases through it: budgets of area, pins, timing and
power, and the hazards of the tracker, the credits and the resets. Rows R1 to
R13 come from the first review and R14 to R17 from a second. R18 and R19 are
counterexamples of the protocol models, and R20 to R22 are weaknesses of the
RTL. Each row gives the failing case, its fix or the reason there is none, and
the test or run that covers it. A row is open while that run does not exist
yet, its figure misses the target, or the case has no fix.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R1
     - With one credit left, an open low-half store is selected in the cycle
       in which a high-half store combines into it. It is priced at one flit
       but holds two, so it either overdraws the credits or loses bytes.
     - high
     - An open store is charged two credits, and the unused one is returned
       a cycle later (rule 3).
     - pipeline model, bench run test=credits
     - closed
   * - R2
     - One registered credit bit per class cannot serve both one-flit and
       two-flit requests, and B0 needs two thresholds.
     - high
     - Separate registered tests per class and flit count, from the count
       after the cycle's charges and returns. B0 changes the two new-request
       tests (rule 5).
     - pipeline model, bench run test=credits on A0 and B0
     - open
   * - R3
     - An 8-byte fetch-add at offset 0x18 returns its old value in the wrong
       lanes, because no address bit is kept for the reply.
     - high
     - ``addr[4]`` is kept per slot and in the reply order, and the whole
       16-byte half is stored and returned.
     - bench run test=atomics
     - closed
   * - R4
     - With credits returning one at a time and one-flit atomics always
       ready, a two-flit store never sees two credits and host replies stall
       behind it.
     - medium
     - A request passed over for credits holds back smaller requests of its
       class until it has gone (rule 5).
     - bench run test=credits
     - closed
   * - R5
     - A 16-byte compare-and-swap needs 32 bytes of values, more than one
       operand half holds.
     - medium
     - Compare-and-swap takes 4 or 8 bytes in a window of twice the size.
       Only swap takes 16.
     - bench run test=atomics
     - closed
   * - R6
     - Gated flops reset synchronously, but their gates are closed in reset,
       so tracker states and range enables keep random values.
     - high
     - Every clock gate's enable includes the in-reset term.
     - four-state reset simulation, bench run test=resets
     - open
   * - R7
     - A credit returned just before reset ends, or a flit lost at a link
       error, leaves the count short for good, so A0 stops at zero.
     - high
     - Credits may return only from a fixed cycle after reset. A link error
       flushes the issue pipeline and clears the count, and the link grants
       every credit again (rule 6).
     - message model, bench run test=link
     - closed
   * - R8
     - A core reset between the core's read answer and the ring's capture
       zeroes the read data, which returns with good status.
     - medium
     - The handshake's data and status registers have no reset and load only
       when an access starts or is answered.
     - bench run test=resets
     - closed
   * - R9
     - A slot reused for a store to bytes 8 to 15 keeps byte valids 0 to 7
       from its previous store, so stale bytes reach the target.
     - high
     - An allocation writes the whole byte-valid word. Only a combine is
       masked (rule 2).
     - bench run test=ordering
     - closed
   * - R10
     - The grid was to be sized for the 2 mW that sign-off adds to each SRAM,
       but the SRAM's own Liberty clock power comes on top of it and is
       larger.
     - high
     - The grid is sized for 7 mW per SRAM and each SRAM clock is gated.
     - sign-off IR on the routed design
     - open
   * - R11
     - The SRAM inputs need a large hold margin, about five buffers each with
       the stock cells, which overflows the instance count and the pin
       channels.
     - medium
     - SRAM clocks come from an early tap and HB delay cells are allowed.
       Depth is confirmed after the first hold repair.
     - run r08 repairs hold after the tree with 2,733 HB cells and 60,577
       instances in all, and run r11 after the gate copies with 60,316. The
       SRAM inputs hold with the early tap, but the count stays 26% above the
       48,000 planned, mainly because the logic is larger than estimated.
     - open
   * - R12
     - Only M6 crosses the macro rows east to west, and it has fewer usable
       tracks than there are nets that must cross the SRAM block.
     - medium
     - No M6 strap over the SRAM rows, and the band's M4 and M6 carry the
       rest. Judged at global route.
     - run r02 leaves a global-route overflow of 47,066 and r08 does not
       converge after the tree. With the band mouth kept free of cells and
       M6 not derated (r09), the route after the tree of run r11 converges
       with no overflow.
     - closed
   * - R13
     - Sites at the outer ends of the SRAM pin channels are out of reach of
       spare groups on a 28 um grid.
     - medium
     - Each pin channel holds its own spare group at mid-height.
     - spare check (``scripts/check_spares.tcl``), farthest site 15.9 um in
       run r02
     - closed
   * - R14
     - The two-bit epoch lets a tag recur after four uses of its slot. A
       target that still holds the earlier use's record answers a retried
       request without applying it, and a late duplicate can be taken as a
       later request's old value. A core reset restarts the epochs.
     - high
     - None inside the block, because the 8-bit fabric tag is fixed. The
       fabric partner must end each use of a tag within the bound given in
       the integration notes (Tag lifetime) and must be reset with the core.
     - bench run test=errors (late duplicates within the bound), bench
       directed run (tag_recurrence for a late answer, tag_record for a
       retry answered from a kept record)
     - open
   * - R15
     - A refund for an open store lands after a link error has cleared the
       count, so the count shows a credit that the link never granted.
     - high
     - A link error in the selecting cycle or the next cancels the refund
       (rules 3 and 6).
     - pipeline model, bench run test=credits, bench run test=link
     - closed
   * - R16
     - In A0, new one-flit atomics take every returned credit ahead of a
       two-flit replay, which is then never sent.
     - medium
     - No new request is selected while a replay waits, so returned credits
       go to the replay first (rule 5).
     - pipeline model, bench run test=credits
     - closed
   * - R17
     - A second ring access reaches a node whose first access is still in
       progress and is neither stalled nor answered, so the write is lost.
     - medium
     - The node answers it BUSY at once and touches no register.
     - bench run test=ring
     - closed
   * - R18
     - A late reply to a replay arrives in the cycle in which the replay is
       selected again. The entry is freed with its reissue in the issue
       pipeline, and the slot can be allocated again before the reissue reads
       its data.
     - high
     - A replay is not selected while a reply to its slot is checked, and an
       entry is not freed while the issue pipeline holds it (rules 4 and 7).
     - pipeline model, bench run test=link
     - closed
   * - R19
     - A reply to the original request arrives after a link error while its
       retry is still in the link. A target that drops its record at that
       reply applies the retry a second time.
     - high
     - None inside the block. The target must keep the record until every
       copy of the request has arrived (integration notes, Tag lifetime).
     - message model
     - closed
   * - R20
     - A waiting ring response is inserted only into an idle slot, so on a
       ring that never has one the response is never sent and the node
       answers BUSY from then on.
     - low
     - None inside the block. The ring master must leave idle slots
       (integration notes, Register ring master).
     - bench run test=ring (a full ring for a while)
     - open
   * - R21
     - A core reset shorter than about 4 ``clk`` cycles can pass unseen by
       the ring side, which then waits for an acknowledge that never comes
       and answers BUSY until a longer core reset.
     - low
     - None inside the block. The required minimum of 64 ``clk`` cycles
       covers it (integration notes, Resets).
     - bench run test=resets at the minimum length
     - open
   * - R22
     - Both flit counts of a class share its round-robin state. A two-flit
       select at the last slot of a group sends that group's next search back
       to its lowest slot, so with that slot and the last one refilled between
       turns, a one-flit request in between can be passed over for as long as
       the pattern lasts. A steady stream of two-flit stores on few credits
       also held back a one-flit request for good, since each store that was
       passed over started a new hold.
     - low
     - Each class keeps a round-robin pointer for each flit count, and a
       two-flit select while a one-flit request of its class is ready makes
       the class drop its hold until a one-flit request has had its turn
       (rule 5). The wait of a request is then bounded in selects of its class
       (interface specification, Credits).
     - bench directed run (round_robin_starvation, one_flit_starvation)
     - closed
