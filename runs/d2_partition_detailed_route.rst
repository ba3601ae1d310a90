D2: the partition's detailed route, finish and views
====================================================

D2 routed the partition's global route of G5 (commit 93d8fc3, eight
threads) with the detailed router stopped after sixteen iterations. D1, the
same route with up to 64 iterations, had been stopped by the end of its
session after fifteen. Both runs gave the same marker counts, iteration by
iteration, so the router repeats exactly at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 6
     - 8
     - 10
     - 12
     - 14
     - last
   * - Markers
     - 73,035
     - 40,517
     - 43,712
     - 14,768
     - 8,120
     - 3,743
     - 2,204
     - 1,200
     - 707
     - 576
     - 492
   * - Minutes
     - 14.7
     - 18.6
     - 19.5
     - 17.9
     - 11.9
     - 6.3
     - 5.9
     - 7.3
     - 10.0
     - 14.2
     - 18.4

The route took 3 hours 16 minutes, with up to 23.7 GB of memory. It ended
with 492 markers and no antenna violation (the kit has no antenna rules).
The router's last table, by layer:

::

  Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5
  CutSpcTbl            0      0      0      8      0      9      0      1
  EOL                 29      0     16      0     14      0      2      0
  Metal Spacing        9      0     61      0      6      0      2      0
  Recheck              2      0      5      0      2      0      0      0
  Short               62      2     23      0     12      0      5      0
  eolKeepOut          96      0     51      0     57      0     18      0

Wire length is 789,608 um on M2 to M6, against a core of 15,892 um2. In
G5's global route, read from its stored guides, the SRAM read data alone is
31% of the length: 512 nets with 37 loads each, spread over about 100 by
66 um of the crossbar above the macro row. The same guides put about 2,000
nets through each bank channel, at an estimated 90 to 95% of its vertical
capacity in the two middle channels.

Finish and views
----------------

The finish stage (fill and extraction, one SPEF for both corners) gave:

::

  ss setup -706.1 ps  hold -18.1 ps
  ff setup -706.1 ps  hold -19.0 ps
  tns max -160398.5
  xchg_out_data[23] (output)           1141.40 1847.48 -706.07 (VIOLATED)
  u_operand_out/opd_data[652]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1373.72 2069.11 -695.40 (VIOLATED)
  u_collector/gen_operand[28].data[44]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1414.13 1962.79 -548.66 (VIOLATED)
  output1077/A                          320.00 1454.13 -1134.13 (VIOLATED)

Setup was -383.4 ps at global route (G5) and +5.0 ps after the clock tree
(C3). The worst paths run through the read data of one bit position of a
bank, whose detoured nets also carry the worst slews. The views written from
the routed partition give a register clock latency of 377.5 ps at SS and
232.2 ps at FF, 31.3 ps and 12.8 ps more than the views of the clock tree
stage that the top was balanced to.

Not done in D2: any timing repair on the routed partition. Its misses come
from placement and routing load, not from a few paths, so they are for the
placement of the read data (a buffer tree per bit at the fence line, wider
bank channels, the exchange and uniform pins moved over the macros).
