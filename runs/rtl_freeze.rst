RTL freeze
==========

The RTL of both levels is frozen at commit 30a527f, the last commit that
changed ``rtl/``. The first full pass (runs P6 and T4) found nothing that
calls for an RTL change: its misses lie in the clock tree, the scan stitch
order and the routing, which the flow scripts own. From here on an RTL change
needs a reason from a report, a review or a failing test, named in its commit.

Coverage of the testbench joined CI at the freeze. The figures below are from
``signoff run --only lock,design,bench,mutants,coverage`` at commit 2efc907.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants caught (bars 26 of 30, 14 of 20)
   * - ``iris_rdu``
     - 100% (875 of 875)
     - 98.9% (364 of 368)
     - 28 of 30, 15 of 20
   * - ``rdu_part``
     - 100% (567 of 567)
     - 99.6% (229 of 230)
     - 26 of 30, 18 of 20

The unreached branches are the ``test_mode`` reset selects of both levels,
which no functional run raises, and the register port's wait for a crossing
that is still open, which the register host never issues reads fast enough to
meet.

Measured size
-------------

Cell areas are the synthesized netlists' standard cells at ``make
floorplan-part`` and ``make floorplan-top`` (taps left out), before scan
insertion swaps the flops.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (flops)
     - Cell area um2
     - SRAM area um2
     - Outline
   * - ``rdu_part``
     - 33,364 (9,577)
     - 5,165.3, plus 698.2 for the scan flops
     - 2,609.5 (three SRAMs)
     - core 142.56 x 106.92 um at 55.9%, die 144.72 x 109.08 um
   * - ``iris_rdu`` own
     - 35,735 (10,036)
     - 5,273.7
     - 3,745.3 (sixteen reorder SRAMs)
     - die 619.06 x 164.43 um, with the four partitions

The partition's outline is what a utilization of 56% gives for its cells, scan
flops, SRAMs and taps, at 4:3 with the long edges north and south
(*Specification*, Floorplan).
