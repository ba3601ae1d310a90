GT5, DT5, E6 and S7: the top's supply bands and north ports
===========================================================

S6 measured a static drop of 40.9% on VSS and 38.3% on VDD at the top. This
series placed and routed the top again from its floorplan with the cause
removed, on the partition views of E3, at eight threads in the main build
folder (commit 0a90941).

Cause
-----

The worst instances in S6's voltage file lie in two bands:

::

  VSS 0.286 V  y 230.58 um   4,791 instances   output21052, output17902, ...
  VSS 0.253 V  y 108.00 um   4,859 instances   (station 2, wire repeaters)
  VDD 0.268 V  y 107.73 um   5,575 instances

The first is the strip above the partitions, whose rows held 3,611 output
and 1,076 input port buffers for the ports straight above the partition
pins. The second is the band under the partitions. The top's M5 straps keep
out of the strip and end 2.5 um below the partitions (design review row W2),
so the rails of both bands were fed only from the channels, up to 70 um
away, and carried the current of the strip's 4,687 port buffers and of
station 2 and its repeaters.

Fix
---

- The rows in the band under the partitions that no strap reaches are
  removed. The straps stop at the last rail of their own net below the
  partition grid's halo (VDD at 106.67 um, VSS at 106.40 um under a halo
  edge of 106.94 um), so the band is 2.5 um and two rows deep, 12 rows in
  all. Station 2's region now ends at the highest row left below the row.
- The north ports over the partitions got no port buffer (commit 0a90941).
  Their nets were kept untouched from global placement to the clock tree:
  the operand and result nets are 5 um wires from a partition pin to its
  port, and the load return's 492 nets ran from station 2's drivers, which
  the clock tree stage sized (492 inverters resized). The resize stage
  inserted 756 input and 120 output port buffers in place of E5's 1,812 and
  3,684. Sign-off rejected this in S7 (below), and commit 3c216b3 restored
  the port buffers.
- The strip kept its rows. A first run without them stopped in detailed
  placement, because the resize stage puts four repeaters of ``wb_valid``,
  which runs along the strip from the centre channel to every partition's
  north pin, over partitions 1 and 2 (``[ERROR DPL-0036]`` on ``wire20171``
  to ``wire20175``).
- The clock tree stage's hold repair stopped with ``[ERROR RSZ-0060] Max
  buffer count reached`` after 6,089 buffers, since its 20% limit counted
  against 4,400 fewer cells. E5 had taken 6,658. The limit was raised to
  30% for this series (GT5 took 6,316) and went back to 20% with the port
  buffers.
- A routing keep-out of 0.2 um on M1 to M4 along the uniform macros' south
  and north edges, for the M3 markers that DT4, E4 and E5 left 13 nm below
  ``u_sram0``'s south edge.

A static drop estimate on the placed databases, with OpenROAD's power-grid
analysis at a default input activity of 0.2, gave the table below. It is not
the sign-off method and serves only to compare the two placements. It comes
before the clock tree, so it leaves out the hold buffers that later stood
in the strip.

.. list-table::
   :header-rows: 1

   * - Placed database
     - VDD
     - VSS
     - Worst instance
   * - E5's placement (GT4)
     - 49.1%
     - 60.3%
     - ``wire15282`` (213.0, 107.7) um in the band under the partitions
   * - GT5
     - 2.13%
     - 1.15%
     - ``u_exchange`` clock gates beside ``u_sram1`` (320.3, 61.8) um, which
       drive their registers directly before the clock tree

Global and detailed route (GT5, DT5)
------------------------------------

::

  [INFO FLW-0041] global route overflow 0
  [INFO FLW-0043] global route setup -170.7 ps, hold -65.8 ps
  DT5 [INFO DRT-0199] Number of violations = 12098. ... 2387, 1709, 179, 25,
      23, 23, 4, 4, 4, 3, 3, 2, 2, 2, 2, 2
  [INFO FLW-0051] detailed route: 2 router markers, 0 antenna violations

DT5 took 38 min 43 s at a peak of 21.7 GB. The M3 markers under
``u_sram0`` are gone. The two markers left are M4 spacing between the new
keep-out and ``uni_data[0]`` and ``uni_data[64]`` at the macros' lower pin
corners (278.06, 55.30) and (301.97, 55.30) um, because the first pin of
each macro lies 0.05 um above its south edge on M4. The keep-out is now on
M1 to M3 only (commit a9fbff6); that change was not routed in this series.

The global route's worst setup path is the exchange's return data,
``u_exchange/input_select[51]`` to ``u_exchange/ret_data[6]``: the select
register drives about 64 loads through a chain of 11 slew repair buffers (422 ps),
and the last gates (``OA21x2``, ``OA222x2``, ``NAND2x1``) drive about 25 fF
each with 190 to 410 ps of slew toward the return registers. GT4 had
-104.4 ps.

The load return does not cross the partitions on M7 as planned. Of the 512
``ldret_out_data`` nets in DT5, 57 run over the partitions on M7 (about
125 um each); the others leave station 2 downward, climb a channel on M3 and
run along the strip on M4 (``ldret_out_data[180]``: 153 um of M3 and 114 um
of M4, 0.6 um of M7). The global route's guides already take that path,
although the driver stands 0.6 um from its port's x and M7 is 2.5% used
over the die. The global route again on GT5's clock tree database, in a
separate folder, gave 52 nets with more than 50 um of M7 guides with the
flow's 10% reserve on M7 and 66 with none, so M7's capacity is not the
cause. The route leaves each driver downward first and enters the strip
from a channel, which suggests that the router's two-dimensional stage,
which adds the layers' capacities together, sees the cells at the row's
south and north edges as full of the partition pins' M3 to M6 wires; that
was not confirmed.

Repair and sign-off (E6, S7)
----------------------------

E6 is the repair stage on DT5 with E3's routed views, on commit 0a90941:

::

  routed   ss setup -211.7 ps  hold -44.8 ps
  routed   ff setup 159.9 ps  hold -70.0 ps
  cells added 2221, resized 930, removed 0
  repaired ss setup -52.2 ps  hold 35.0 ps
  repaired ff setup 159.9 ps  hold 15.0 ps
  router markers 3

The reroute took 17 iterations (14,432 markers after the first). The finish
stage read -65.3 ps of setup at SS and +3.9 ps of hold at FF from extracted
parasitics, with -156.6 ps in all. The third marker is M2 spacing between
``uni_data[6]`` and ``u_sram0`` on the macro's pin edge at (278.09, 94.38) um.

S7 (``signoff run signoff/khiva_oc.toml --record -j 8`` on E6, 72 minutes)
ended ``SIGNOFF OPEN``: 23 checks passed and routing, ir, slack, clocks,
electrical and levels failed, each on a pending row. Its lines:

::

  fail drop/VSS: 11.047 % (at most 2), 77.3 mV at hold22684 (502.713, 229.5)
  fail drop/VDD: 10.503 % (at most 2), 73.5 mV at hold22684 (502.713, 229.77)
  fail setup/func/SS: -0.052712 ns (at least 0), wb_valid[1] to u_wb_select/arrived[1]$_SDFF_PN0_/D; 10 of 10810 endpoints miss
  fail slew/func/SS: 129 pins over; worst u_exchange/ret_data[114]$_DFF_P_/D 0.5047 ns (at most 0.32)
  fail port_buffers: 3021 ports meet logic with no buffer or pad between: opd_data[0], ...
  fail port_skew/func/SS/clk: 0.055945 ns (at most 0.05), u_issue/issue_pair[98]$_DFF_P_/CLK at 0.485, mean 0.5409

The static drop by region, read from S7's voltage files:

.. list-table::
   :header-rows: 1

   * - Region
     - S7 VSS
     - S7 VDD
   * - Strip above the partitions
     - 11.05%
     - 10.50%
   * - Partition supply points (``u_part3``)
     - 2.92%
     - 3.03%
   * - Band under the partitions (y 103 to 109.4 um)
     - 0.65%
     - 0.69%
   * - Below the row
     - 0.83%
     - 0.82%

The band is fixed. The strip still held the repair stage's hold buffers and
other cells on its unfed rails. The partitions' supply points, where the
analysis draws each partition's current, are above the top's 2.0% share
too. S6 could not show this behind its 40.9%.

Sign-off requires a buffer or pad at every port that switches
(``port_buffers``), so a port wired straight to a partition pin is not
accepted, and the port buffers went back into the flow (commit 3c216b3).
The strip therefore needs a supply of its own. Straps or via stacks into it
must keep off the M3 and M5 tracks of the north pins, which take about 84%
of the M5 tracks over each partition. That was not tried. Read from GT5's
floorplan database: the top's M7 straps stop at y 227.84 um, just above the
partitions, so nothing above M2 crosses the strip except in the channels,
and 275 of the 4,174 north pins on M3 and M5 (135 and 140) lie within a
pin's spacing of an M7 strap's column, so via stacks under every M7 strap
would stand in their way. Stacks placed only where neither layer has a
north pin, under M6 straps along the strip that join M7 straps carried to
the die edge, would not.

.. list-table::
   :header-rows: 1

   * - Figure
     - S6 (E5)
     - S7 (E6)
   * - Setup at SS (ps), failing endpoints, total
     - -80.9, 6, -0.210 ns
     - -52.7, 10, -0.144 ns
   * - Hold at FF (ps)
     - +7.5
     - +3.9
   * - Static drop VSS, VDD
     - 40.9%, 38.3%
     - 11.0%, 10.5%
   * - Slew pins over 0.32 ns at SS, worst
     - 212, 0.696 ns
     - 129, 0.505 ns
   * - Port buffers
     - pass
     - 3,021 ports without one
   * - Port skew at SS
     - 57.9 ps (150 registers)
     - 55.9 ps (137 registers)
   * - Router markers
     - 4
     - 3
   * - Workload power at TT
     - 328.4 mW
     - 326.3 mW
   * - Instances after repair
     - 44,480
     - 39,042

The scan shift simulation (38 chains) and the four-state simulation pass on
E6 (``make scan-sim-top four-state-top``).

Flat run (FL3)
--------------

``make flat-timing`` on S4 and S7 ended ``FLAT FAIL: 3 failures``, all
setup at SS: -95.9 ps across the boundary (``u_wb_select/wr_select[1]`` to
``u_part0/u_bank0/u_sram_hi/u_macro/wmask_in[33]``), -50.4 ps inside the top
(``wb_valid[1]`` to ``u_wb_select/arrived[1]``) and -21.1 ps inside
``u_part1``. Every hold check passes (worst +3.9 ps at FF) and every setup
check at FF. Against FL2 on S4 and S6, the boundary miss fell from -188.5 ps,
and the buses that miss at SS are ``wr_*`` (-95.9 ps), ``xchg_ret_*``
(-54.6 ps), ``wb_*`` (-26.4 ps) and ``hold_*`` (-10.3 ps). The load-return
output hop has +128.9 ps (FL2 +89.4 ps).

Check of the restored flow (C1)
-------------------------------

The flow of commit dc6b01f, with the port buffers back, ran from the top's
floorplan to its clock tree in a separate folder at eight threads on G21's
and the partition clock tree's views. The resize stage inserted 1,812 input
and 3,684 output port buffers, detailed placement passed, and the clock
tree stage's hold repair took 6,166 buffers within its 20% limit, ending at
-16.1 ps of setup at SS and +9.9 ps of hold at FF.

The placed static drop estimate (the method above) gives 1.16% on VDD and
1.24% on VSS, 0.64% in the band under the partitions. It puts 0.48% in the
strip, the same as on E5's placement, where S6 measured 40.9%, because its
default activity leaves the port buffers nearly idle. It cannot judge the
strip, so that must wait for a routed run with the workload's activity.

Trials that were not adopted
----------------------------

- X1, partition: the mask fan-out built by gain-based buffering
  (``repair_design -buffer_gain 4`` on the 16 nets that drive the register
  files' mask pins, before the general repair), in a separate folder at
  four threads from G21's global placement. At the repair stage, with ideal
  clocks, the mask fan-out took about 110 ps (``AO222x2``, ``BUFx2``, two
  ``BUFx24``) in place of 360 ps through 15 buffers, and the worst mask pin
  went from +10.5 to +30.3 ps. The global route then gave -75.9 ps setup
  (the baseline -55.2 ps) and +4.1 ps hold (-3.1 ps), with the worst paths
  at the collector's data registers in both, and 21 overflow (23). The
  mask paths are not the partition's worst until the routed repair puts
  hold buffers on them, so the trial cannot be judged before the repair
  stage, and the option is marked deprecated (``RSZ-0149``).
- X2, top: gain-based buffering (``repair_design -pre_placement``) of the
  206 nets with 12 or more loads after GT5's global placement, on through
  the global route at three threads. The run lost the north ports'
  untouched mark, so its resize stage put the port buffers back, and its
  figures compare only the exchange. The select now fans out through two
  ``BUFx24`` (323 ps to the leaves instead of 565 ps), but the last buffer
  drives 95 fF spread over the exchange, so the mux input arrives 313 ps
  later and the path ends at -142.0 ps. The cause is the distance between
  the select registers and the return registers, not the tree.
