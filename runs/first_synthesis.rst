First synthesis: cells by unit at 6, 8, 9 and 10 dense taps
===========================================================

We synthesized the RTL of commit a9447ce at the slow corner with the units
kept as modules (``make cell-count``), and counted cells by unit without the
synthesis buffers (``scripts/cell_count``). Registers are counted among the
cells. The seven SRAMs are not counted.

==============  ======  ======  ======  ======
Unit            6       8       9       10
==============  ======  ======  ======  ======
canceller       25,357  26,476  32,490  33,081
delay line       9,040   9,078   8,951   8,903
Farrow          10,214   9,656  10,102   9,685
correlator       5,464   5,453   5,470   5,543
sample control   3,715   3,703   3,691   3,765
tracker          2,259   2,523   2,676   2,731
register file    1,155   1,280   1,282   1,313
register port      453     454     454     454
top and resets      48      46      45      50
Total           57,705  58,669  65,161  65,525
Registers        5,801   6,011   6,373   6,477
Buffers left out 2,317   2,463   2,788   3,012
==============  ======  ======  ======  ======

Nine and ten taps take a fourth complex MAC, which is the step between 8 and 9.
Six taps come nearest 32,000 cells, so ``DENSE_TAPS`` is set to 6.

Every tap count is 80% or more above the statement's 32,000. The estimate of
the plan assumed about 850 cells for a 16 x 18 multiplier; at 7.3 ns in this
library each single-cycle multiplier maps to about 1,400 cells, and the design
has nine of them in the MAC array (three real products per complex tap
product), two wide ones in the Farrow, whose fixed latency of four cycles needs
a 21 x 24 multiply-add per component, and two in the correlator. Before this
count we had already shared the LMS update among the MAC units (tap weights
13,300 to 7,300 cells), formed each complex product with three real multiplies
(MAC array 19,300 to 17,600) and time-shared the correlator's complex
multiplier over two cycles (10,200 to 5,500). The remaining excess is listed as
open in the README.
