E7, S8, GT6 to S9: the strip's own supply
=========================================

S7 measured 11.0% of static drop on VSS and 10.5% on VDD at the top, worst
in the strip between the partitions and the north edge, and 2.92% at the
partitions' own supply points. This series gave the strip a supply of its
own, halved the pitch of the M8 and M9 mesh, and placed and routed the top
again from its floorplan (commit b798884) at eight threads in the main build
folder. The partition's repair stage ran again first, because its input
script had changed since E3.

Partition repair stage again (E7, S8)
-------------------------------------

The repair stage's reroute weighs layer resistance for the worst tenth of
the nets since commit be46678, and the partition's database still came from
the older script. E7 reran it on D3 with no other change. Its repair figures
are those of E3 to the digit, and the reroute left no marker:

::

  routed   ss setup -118.9 ps  hold 11.1 ps
  repaired ss setup 1.4 ps  hold 24.6 ps
  router markers 0
  10_final     setup    -37.7 ps (E3: -43.5 ps)

Sign-off S8 on E7 (``signoff run signoff/khiva_part.toml --record -j 6``,
15 minutes) ends ``SIGNOFF OPEN`` with the same three open checks as S4:

.. list-table::
   :header-rows: 1

   * - Check
     - S4 (E3)
     - S8 (E7)
   * - setup at SS
     - -61.1 ps, 102 endpoints
     - -58.7 ps, 111 endpoints
   * - hold
     - +5.5 ps
     - +7.2 ps
   * - slew pins at SS
     - 2 (0.370 ns)
     - 4 (0.392 ns)
   * - static drop VSS, VDD
     - 0.854%, 0.817%
     - 0.854%, 0.817%
   * - workload power
     - 75.7 mW
     - 75.7 mW

The worst setup path is unchanged: ``wr_select[6]`` to a register file's
mask pin through three hold buffers and a chain of nine ``BUFx6f`` slew
repair buffers along the macro's pin edge.

Cause in the strip
------------------

The strip holds nine rows (228.42 to 230.85 um) over the whole die. The
partition grid's halo keeps every core strap out of it, because the north
ports' M3 and M5 wires run straight down to their partition pins. Its M2
rails, 18 nm wide, were fed only from the M5 straps of the channels, 143 um
apart. Read from GT5's floorplan, the north pins of a partition come in
groups of 24 on each of M3 and M5, 5.4 um apart, with gaps of 0.54 to
0.67 um between the groups at the same places on both layers.

Fix
---

- Two M6 straps of 0.288 um run the width of the die in the strip, VDD on
  its lowest VDD rail (228.69 um) and VSS three rows higher (229.50 um). The
  VSS M7 straps already reached 229.8 um, and the VDD M7 straps, which ended
  at 223.88 um over the partitions, are carried up to their strap. Each M7
  strap and each channel M5 strap joins its net's M6 strap through the
  grid's own via arrays (62 joins on VDD, 61 on VSS).
- In the gaps between the pin groups, short M5 straps of 0.12 um join the
  M6 straps to every rail of their net, with the same via stacks that the
  grid puts under the channels' M5 straps. Each keeps 0.144 um from the
  centre of an M5 pin and 0.126 um from that of an M3 pin, one free track
  beyond spacing. A gap that is wide enough takes one of each net, 0.192 um
  apart, and a narrower one a single strap of alternate nets: 156 straps in
  all, 60 of them alone in their gap.
- The M8 and M9 mesh goes from a 25 um to a 12.5 um pitch, so that the M7
  straps over the partitions are fed every 12.5 um and each M8 strap
  carries half the current. No signal routes above M7.

The floorplan check passed every pin-to-strap rule on the new floorplan. The
first try overwrote the floorplan script's ``centre`` with a pin position,
so the clock, reset and scan ports went to the east edge and global
placement stalled (an HPWL of 3.5e7 um against 5.4e5 um); the floorplan
check showed the misplaced pins, and the run was stopped and started again
after the variable was renamed.

Placement, routing and repair (GT6, DT6, E8)
--------------------------------------------

Placement and the clock tree gave the figures of C1 to the digit (-16.1 ps
setup at SS, +9.9 ps hold at FF), since neither reads the supply straps.

::

  [INFO FLW-0041] global route overflow 0
  8_grt        setup    -43.8 ps  tns     -380.4 ps  hold    -46.8 ps
  [INFO DRT-0267] cpu time = 03:26:05, elapsed time = 00:29:01, peak = 21853.67 (MB)
  [INFO FLW-0051] detailed route: 0 router markers, 0 antenna violations

GT5 had -170.7 ps at global route and DT5 two markers after 38 min 43 s.
The repair stage on DT6 with E7's views:

::

  routed   ss setup -470.6 ps  hold 12.3 ps
  routed   ff setup 163.8 ps  hold -13.6 ps
  cells added 1742, resized 558, removed 0
  repaired ss setup -72.4 ps  hold 33.8 ps
  repaired ff setup 164.5 ps  hold 15.0 ps
  router markers 2

The routed database's worst setup path before the slew repair read
-470.6 ps; after it the setup repair started from -148.7 ps at
``u_exchange/ret_data[11]`` and ended at -72.4 ps on the write commands to
``u_part0``. The hold repair added 1,068 buffers (E6: 1,573). The finish
stage read -38.1 ps of setup at SS and -4.2 ps of hold at FF from extracted
parasitics, with -144.2 ps in all (E6: -65.3, +3.9, -156.6). The two
markers are M2 spacing to ``u_uniform/u_sram0`` at (261.35, 56.16) and
(278.08, 64.53) um, on the macro's pin edge, the class of S7's third marker.

Sign-off (S9)
-------------

S9 (``signoff run signoff/khiva_oc.toml --record -j 8`` on E8, 66 minutes)
ends ``SIGNOFF OPEN`` with 23 checks passed. ``port_buffers`` passes again.

::

  OPEN  ir    fail drop/VSS: 2.0814 % (at most 2), 14.6 mV at u_part3 (504.579, 182.188)
              fail drop/VDD: 2.0889 % (at most 2), 14.6 mV at u_part3 (504.684, 183.277)
              note: static, with ideal supplies: VSS over its 47 pin shapes on M9

The worst drop by region, read from S9's voltage files (mV, VSS and VDD):

.. list-table::
   :header-rows: 1

   * - Region
     - S7 (E6)
     - S9 (E8)
   * - strip above the partitions
     - 77.3 (VSS)
     - 3.3, 4.7
   * - band under the partitions
     - 
     - 3.5, 3.5
   * - supply points of ``u_part0`` and ``u_part1``
     - 14.4, 13.7 (VSS)
     - 8.1, 8.5
   * - supply points of ``u_part2`` and ``u_part3``
     - 20.1, 20.4 (VSS)
     - 14.6, 14.6

The strip is fixed. What is left is the feed of the partitions, which
draw 303 of the block's 328 mW. Halving the M8 and M9 pitch took their
supply points from 20.4 to 14.6 mV. The two eastern partitions read almost
twice the drop of the western two, although the count of V6, V7 and V8
arrays over each partition is within 10% of the others. Sign-off's voltage
file holds each partition as one point on its centre line (x 75.6, 218.6,
361.6 and 504.6 um, y 182.19 um), and the largest
currents in the VSS current file run on the partitions' M6 pins from that
line to the nearest top M7 strap (2.5 mA on the M6 segment from 75.7 to
76.6 um in ``u_part0``). The drop follows the distance from the centre line
to that strap:

.. list-table::
   :header-rows: 1

   * - Partition
     - VSS strap distance (um)
     - VSS drop (mV)
     - VDD strap distance (um)
     - VDD drop (mV)
   * - ``u_part0``
     - 1.0
     - 8.05
     - 2.0
     - 8.52
   * - ``u_part1``
     - 1.6
     - 8.03
     - 0.6
     - 7.76
   * - ``u_part2``
     - 4.2
     - 14.46
     - 3.2
     - 13.37
   * - ``u_part3``
     - 4.0
     - 14.57
     - 5.1
     - 14.62

The M7 straps' 10.8 um pitch is not a divisor of the partitions' 143 um
pitch, so each partition sees another phase. An M7 strap of each net on
every partition's centre line, or M7 straps at half the pitch over the row,
is the next step; neither was tried.

The other open checks:

- slack: setup -38.1 ps at SS from ``u_wb_select/wr_select[2]`` to
  ``u_part0/wr_select[2]`` (7 endpoints; S7 -52.7 ps), and hold -4.2 ps at
  FF on the scan path ``opd_warp[0]`` to ``opd_warp[4]/SI`` (4 endpoints),
  where the repair stage's estimate before its reroute was +15.0 ps at
  worst.
- electrical: 143 slew pins at SS, 97 of them the inputs of the
  load-return output port buffers (``output17739/A``, 0.596 ns), whose nets
  from station 2 climb the channels and run along the strip, and 38 at the
  exchange's return registers (S7: 129 pins, without those port buffers).
- clocks: port skew 63.9 ps at SS on 156 of 1,220 port registers
  (``u_issue/issue_pair[44]`` 64 ps before the mean), 53.6 ps at TT and
  53.0 ps at FF on 16, and 61.5 ps of clock slew at TT at
  ``u_ldret_station1/out_valid`` (S7: 55.9 ps at SS only).
- routing: the two M2 markers of E8 at ``u_sram0``'s pin edge.
- levels: S8 is not signed off.

Scan shift (38 chains) and the four-state simulation pass on E7 and E8.

Flat run and targets (FL4)
--------------------------

``make flat-timing`` on S8 and S9 took 12 minutes:

::

  FLAT FAIL: SS func setup partition slack -26.4 ps, u_part1/u_bank1/read_exchange$_DFF_P_/QN to u_part1/u_collector/gen_operand[27].data[73]$_DFF_P_/D
  FLAT FAIL: SS func setup top slack -20.7 ps, u_bank_sched/g_entry[0].stored[12]$_DFF_P_/QN to u_bank_sched/shuffle_eligible[9]$_SDFF_PN0_/D
  FLAT FAIL: SS func setup boundary slack -137.0 ps, u_wb_select/wr_select[2]$_SDFF_PP0_/QN to u_part0/u_bank1/u_sram_hi/u_macro/wmask_in[32]
  FLAT FAIL: FF func hold top slack -4.2 ps, opd_warp[0]$_DFF_P_/QN to opd_warp[4]$_DFF_P_/SI

FL3 had -95.9, -50.4 and -21.1 ps and met hold. The boundary miss grew
with the top's part of the write command path (S9 -38.1 ps at the
partition pin) on top of the partition's mask chain. ``make targets``
fails ``utilization_floorplan`` (46.5%), ``ir_drop_sum`` (2.943%, from
11.9%) and ``clock_flat_spread`` (129.7 ps at SS, 97.6 ps at FF); channels
and SLVT (4.9% at the top) pass.

Not checked in this series: the hand-off views of E7 and E8 against flat
timing, and the static drop of any variant of the grid before routing,
since OpenROAD's own analysis of the partitions' current on E6 gave a
meaningless result (a worst drop of 6.9 V) and was not pursued.
