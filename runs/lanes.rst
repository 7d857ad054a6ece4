Lane count
==========

``LANES`` sets the size of the receiver, and the plan expects about 103,000
cells with four lanes. After the survey was rewritten (``synth_first.rst``),
we synthesized the RTL of commit 8f169d3 at each lane count with the project's
synthesis script and the top parameter set (runs S2 and S3, and P4's netlist
for four lanes).

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - buffers and ties
     - logic cells (without buffers and ties)
     - logic cells against 103,000
     - registers
   * - 2
     - 66,821
     - 3,390
     - 63,422
     - -38.4%
     - 9,536
   * - 3
     - 92,979
     - 4,252
     - 88,715
     - -13.9%
     - 13,353
   * - 4
     - 122,762
     - 5,814
     - 116,948
     - +13.5%
     - 17,170

We keep four lanes. Sign-off measures a design's size in logic cells, with
buffers and ties set aside, and by that measure four lanes lie 13.5% above the
estimate and three lie 13.9% below it, so four come nearest, and four is the
planned count with its 15 SRAMs. Counted with buffers, three lanes would come
nearer (10,000 below against 19,800 above). The count stays above the estimate,
mainly because a lane synthesizes to about 28,500 cells against the 22,000
estimated. We report that and neither pad nor cut the function.
