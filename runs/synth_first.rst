First synthesis at full size
============================

The first synthesis of the whole receiver (run S1, with all four lanes)
gave 182,045 cells against the estimate of 103,000, and 25,785 registers.
The synthesis estimate of the layout met the 7.81 ns clock with 6 ps to spare.

Synthesizing the units one at a time showed where the cells were. A lane
came to 32,279 cells (the estimate was 22,000) and the survey alone to
48,382, with 10,243 registers, against 15,000 for all the shared logic. The
survey kept its four 256-bin log-power histograms in flip-flops (9,216 bits)
behind 256-way read multiplexers, and its latest path ran from the survey
state through the histogram index and read into the histogram registers.

The survey was then rewritten to find the median in two steps, a 32-bucket
histogram during the second block and a sweep of the averages inside the
chosen bucket, and the count fell to 122,762 cells at commit 8f169d3.

.. list-table::
   :header-rows: 1

   * - figure
     - S1
     - 8f169d3
   * - cells
     - 182,045
     - 122,762
   * - registers
     - 25,785
     - 17,170
   * - logic cells without buffers, ties and inverters
     - 148,098
     - 100,005
   * - inverters
     - 27,296
     - 16,928
   * - buffers and ties
     - 6,636
     - 5,814
   * - cell area (mm2, before scan)
     - 2.680
     - 1.803

The limits allow 206,000 cells, and sign-off's size check allows 1.5 times
that. The scan flop swap adds 14.5 um2 to each register, about 0.25 mm2 at
17,170 registers. Sign-off's size check and the equivalence check were not
run on either netlist.
