========================================
R01: first synthesis and BUTTERFLIES
========================================

We synthesized each level at full size at the slow corner, the lane alone and
the top with the eight lanes as black boxes. The transform engine was also
synthesized alone at every value of ``BUTTERFLIES``, with its busy time taken
from simulation.

.. list-table::
   :header-rows: 1

   * - ``BUTTERFLIES``
     - busy with hand-off (``clk_half`` cycles)
     - transform cells
     - transform registers
   * - 1
     - 389
     - 19,876
     - 2,843
   * - 2
     - 213
     - 20,108
     - 3,309
   * - 3
     - 177
     - 24,777
     - 3,775
   * - 4
     - 157
     - 30,241
     - 4,241

Only 3 and 4 meet the 200-cycle block period. The whole lane came out at
30,663 cells at 3 (5,028 registers, 4,300 um2, SLVT 5.1%), which is the value
nearest 30,000 among those two, so ``BUTTERFLIES`` stays at 3. Four units
would add about 5,500 cells to every lane. The top's own logic came out at
23,039 cells (5,852 registers, 27 clock gates, SLVT 0.6%).

The operand binding matters here. With every butterfly port reading all 64
registers the transform alone was 47,111 cells at 3 units, against 24,777
with the binding of ``scripts/binding.py`` (each register on at most three
unit ports, the widest port multiplexer 28 inputs).

Lines from the synthesis log::

   Note: [FLOW-040] 30663 cells, 5028 of them registers, area 4300.4; the clock of 676 ps is met with 6 ps to spare
   Note: [FLOW-040] 23061 cells, 5852 of them registers, area 48851.6; the clock of 676 ps is met with 2 ps to spare

The slack that synthesis prints is its own estimate after trading spare time
for area, not a timing result.
