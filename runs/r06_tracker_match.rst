r06 Tracker match stage restructured
====================================

The worst paths of r03 and r05 ran from the range table's output register
through the 48 line comparators of the tracker, the wide ORs of the match
result and the allocation decision into the entry registers. Four changes
were made to the RTL:

* The line and destination of a request are registered in four copies at the
  end of the range table. Each copy drives the comparators and line registers
  of twelve entries.
* Each entry decides from its own hit whether the request combines into it,
  chains behind it or waits for it. The outcome is an OR over groups of eight
  entries, kept through synthesis.
* A reply's slot and epoch are compared with every entry in the cycle in which
  the reply is registered, so the tag check in the next cycle is one gate.
* The entry fields are loaded by the first free entry on every request, so
  the clock-gate enable of an entry no longer depends on the match.

The bench passes all ten runs. The mutant run caught 26 of 30 in the whole
design and passes the control group. Placement with the flow of r03::

    place: 56875 instances after spares and repair (54953 before spares)
    worst slack max -48.71
    tns max -613.80
    Total          3144628       1446487           46.00%            23 / 11 / 54534

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Overflow
     - Instances
   * - r05 (commit e2ebf42)
     - -155.5
     - -23.4
     - 33,239
     - 55,922
   * - r06
     - -48.7
     - -0.6
     - 54,534
     - 56,875

Setup at placement is now within the -55 ps allowed at this stage. The
remaining failing endpoints are the line copies themselves, fed from the
range table's address adders.

The overflow grew. It lies on the horizontal layers (M2 17,120, M4 25,002,
M6 12,342), while M5 is 25% used and M7 3%. The congestion figure of this
placement is red over the tracker and across the band between the SRAM rows.
The figure comes from the throwaway global route of the placement stage,
limited to ten rip-up rounds; the global route after the clock tree decides
whether detailed routing can start.
