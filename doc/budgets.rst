Khiva-OC partition abstract and budgets
=======================================

``khiva_part`` is hardened once and placed four times in ``khiva_oc``. The
top is built against an abstract of the partition, which is a LEF and one
Liberty timing view per corner, and the partition is built against the
budgets at its ports that the top's plan sets. Every path across the
partition boundary is a single hop from a register (or macro) on one side to
a register on the other.

Abstract
--------

The LEF gives an outline of 135.0 x 114.21 um with 1,626 signal pins, all on
the north and south edges, and VDD and VSS as M6 straps across the full
width at a 5.4 um pitch. M1 to M6 are obstructed over the whole outline. The
partition routes its signals on M2 to M6, so the top crosses it on M7 only,
and the top's M7 straps land on the partition's M6 supply pins.

Pin positions are set by the partition floorplan and are given here as
rules.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Rule
   * - North
     - ``opd_data``, ``wb_valid``, ``wb_mask``, ``wb_data`` (1,034)
     - Grouped by local lane, lane 0 at the west. The top places each of its ``opd_data``, ``wb_mask`` and ``wb_data`` ports straight above the pin it connects to, so the partition's order sets the top's.
   * - South
     - each bank's ``rd_*``, ``wr_*`` and ``hold_*`` bits, its quarter of ``xchg_out_data``, ``xchg_ret_data`` and ``uni_data``, and two scan chains
     - Within the span of that bank, which is its two macros and the channel between them.
   * - South
     - ``uni_valid``, ``uni_entry``, ``uni_source``, ``uni_half``, ``disp_*``, ``scan_en``, ``rst_n``
     - Each group within the span of one bank.
   * - South
     - ``xchg_ret_valid``, ``xchg_ret_entry``, ``xchg_ret_source``
     - At the centre of the edge, the east end of bank 1's span.
   * - South
     - ``clk``
     - Inside bank 1's channel, because the south centre falls on the backs of two macros.

Pins alternate between M5 and M3, except over a macro, where only M5 is
free.

One Liberty view is written for each corner (SS, TT, FF) by the flow's
abstract script (``flow/abstract.tcl``), each in a session of its own. With
several corners loaded, every view would take the slow clock-to-output and
the top would see too little hold. The sign-off views are written from the
routed partition with its extracted parasitics and propagated clock. Views
from the placed partition serve the top's floorplan and placement, and views
from the partition's clock tree stage serve the top's clock tree and
routing. The build stops if the routed partition's LEF differs from the
placed one, because the top's database keeps the first.

The views are written in the ``func`` mode with ``scan_en`` held low and
without the inputs' driving cell, which the timing model writer would
otherwise count into every arc, the clock's included. They hold setup and
hold arcs on 720 inputs, clock-to-output arcs on the 904 outputs and the
clock tree path of ``clk``, whose mean register arrival is written beside
each view for the top's clock tree. ``scan_en`` has no arc. The views carry
no power data. Every input has a transition limit of 320 ps, the limit of
the port buffer it drives.

The timing model writer sets the derates aside and writes each input's
setup and hold check as one value at an ideal input edge. In the views
from the routed partition these checks are therefore timed again, one
session a corner (``flow/view_checks.tcl``), with the 5% derates, no
uncertainty and the clock at an ideal edge, at input transitions of 20,
100 and 300 ps, and written as tables of the input transition. On E15's
views this raised the setup values by 24.7 to 69.8 ps at 100 ps (median
49.5 ps). The views from the placed partition and from its clock tree stage
keep the writer's values.

Derivation
----------

At SS, a path between two scan flops loses about 240 ps of the 1,000 ps
cycle. That is 30 ps of uncertainty, 110 ps of clock-to-output, 35 ps of
setup and 65 ps of derates. The top's share of a hop is its register's
clock-to-output and the wire across the top. The partition's share is the
rest.

For an input, the partition has about 870 ps minus the input delay for its
logic and wire up to its first register (870 = 1,000 - 30 - 35 - 65). For an
output, it has about 795 ps minus the output delay after its register's
clock-to-output (795 = 1,000 - 30 - 110 - 65).

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Top register or port
     - Wire across the top (ps)
     - Delay (ps)
     - Partition share (ps)
   * - ``rd_*``, ``disp_*``, ``wr_*``, ``hold_*``, ``rst_n``
     - in
     - register at the centre, 110 ps clock-to-output
     - 250 (350 um of buffered M7 and the fan-out to four partitions)
     - 360
     - 510
   * - ``uni_*``
     - in
     - uniform macro, 240 ps clock-to-output with its 10% derate
     - 200
     - 440
     - 430
   * - ``xchg_ret_*``
     - in
     - exchange output register, 110 ps clock-to-output
     - 250
     - 360
     - 510
   * - ``wb_*``
     - in
     - top port, 500 ps input budget
     - 40 (port buffer in the north strip)
     - 540
     - 330
   * - ``opd_data``
     - out
     - top port, 350 ps output budget
     - 40 (port buffer in the north strip)
     - 390
     - 405
   * - ``xchg_out_data``
     - out
     - exchange input register, 50 ps setup
     - 250
     - 300
     - 495
   * - ``scan_en``, ``scan_in``
     - in
     - the issue ports' budget
     - not derived
     - 400
     - 470
   * - ``scan_out``
     - out
     - the issue ports' budget
     - not derived
     - 400
     - 395

The uniform tags (``uni_valid``, ``uni_entry``, ``uni_source``,
``uni_half``) come from top registers but take the data's 440 ps budget.
``rst_n`` comes from the first flop of the top's reset pipeline and is
registered once in the partition.

Constraints
-----------

The partition's constraints set the following on every port group. Delays
count from the mean clock arrival at the partition's registers once the tree
is built, and every minimum delay is 0. The ``shift`` mode runs ``clk`` at
10 ns with ``scan_en`` held high, and its scan budget is the top's 2,500 ps
outside the block and up to 500 ps across the top.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Pins
     - Delay, func (ps)
     - Delay, shift (ps)
     - Drive or load
   * - ``rd_*``
     - in
     - 60
     - 360
     - 360
     - ``BUFx2_ASAP7_75t_R``
   * - ``disp_*``
     - in
     - 58
     - 360
     - 360
     - ``BUFx2_ASAP7_75t_R``
   * - ``wr_*``
     - in
     - 40
     - 360
     - 360
     - ``BUFx2_ASAP7_75t_R``
   * - ``hold_*``
     - in
     - 8
     - 360
     - 360
     - ``BUFx2_ASAP7_75t_R``
   * - ``rst_n``
     - in
     - 1
     - 360
     - 360
     - ``BUFx2_ASAP7_75t_R``
   * - ``uni_*``
     - in
     - 144
     - 440
     - 440
     - ``BUFx2_ASAP7_75t_R``
   * - ``xchg_ret_*``
     - in
     - 135
     - 360
     - 360
     - ``BUFx2_ASAP7_75t_R``
   * - ``wb_*``
     - in
     - 266
     - 540
     - 540
     - ``BUFx2_ASAP7_75t_R``
   * - ``scan_en``
     - in
     - 1
     - 400 (held low)
     - 0 (held high)
     - ``BUFx2_ASAP7_75t_R``
   * - ``scan_in``
     - in
     - 8
     - 400
     - 3,000
     - ``BUFx2_ASAP7_75t_R``
   * - ``xchg_out_data``
     - out
     - 128
     - 300
     - 300
     - 4 fF
   * - ``opd_data``
     - out
     - 768
     - 390
     - 390
     - 4 fF
   * - ``scan_out``
     - out
     - 8
     - 400
     - 3,000
     - 4 fF

The input transition is that of the ``BUFx2_ASAP7_75t_R`` driving the port,
and the SDC sets no transition limit on the inputs. The sessions that write the
views leave the driving cell out.

Flat slack
----------

The flat run on S21 and S22 (FL10) times the final netlists and extracted
parasitics of both levels in one session a corner and mode, with propagated
clocks and each partition's parasitics read into its instance. S21 is the
partition's sign-off run on E20, whose repair stage put select trees in
place of the crossbar's repeater chains and took the hold buffers off the
write-back valid inputs' shared path. S22 is the top's sign-off run on
its repaired database of E21 (route DT9), whose global routes cross the
partitions on M7. E21 has a port buffer on every port. Those of the ``opd_`` and ``wb_`` ports over the
partitions sit in the 5 um strip between the partitions and the north
edge, and those of the ``ldret_out_`` ports just south of the partitions.
The figures below are from the ``func`` mode, and the design does not yet
meet timing at SS. Slack on ``wr_*``, ``xchg_out_data`` and ``uni_*`` is an
estimate, because the register files and uniform memories at their ends
have typical-only timing models.

.. list-table::
   :header-rows: 1

   * - Ports
     - Path
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - ``rd_*``
     - top to partition
     - +172.9
     - +200.9
     - +512.4
     - +68.9
   * - ``disp_*``
     - top to partition
     - +16.1
     - +137.4
     - +392.4
     - +59.9
   * - ``wr_*``
     - top to partition
     - +22.2
     - +191.9
     - +384.7
     - +79.7
   * - ``hold_*``
     - top to partition
     - -3.2
     - +194.5
     - +337.5
     - +94.4
   * - ``rst_n``
     - top to partition
     - +262.0
     - +179.2
     - +550.2
     - +59.2
   * - ``uni_*``
     - top to partition
     - +69.1
     - +201.5
     - +310.4
     - +92.7
   * - ``xchg_ret_*``
     - top to partition
     - -16.3
     - +162.9
     - +289.8
     - +55.4
   * - ``xchg_out_data``
     - partition to top
     - +26.2
     - +153.6
     - +301.5
     - +89.1
   * - ``opd_data``
     - partition to top port
     - +219.9
     - +93.5
     - +432.5
     - +37.5
   * - ``wb_*``
     - top port to partition
     - +49.1
     - +78.8
     - +217.2
     - +23.6

The run reports no slack per group for ``scan_*``. Its worst boundary setup
in the ``shift`` mode is +6,921.4 ps at SS and +7,125.8 ps at FF, from
``u_part2`` to ``scan_out[26]`` and from ``u_part0`` to ``scan_out[8]``.
Its worst boundary hold in either mode is on the ``wb_data`` paths above,
so the scan ports' hold slack is at least +78.8 ps at SS and +23.6 ps at
FF.

The run ends with "FLAT FAIL: 2 failures", both setup failures at SS in the
``func`` mode. ``xchg_ret_*`` misses by 16.3 ps from
``u_exchange/ret_entry[0]`` to ``u_part3/u_operand_out/opd_data[61]``, a
path that the top's own sign-off run S22 reads at -19.7 ps at the
partition's pin on its views. Inside the top, ``iss_pair[13]`` to
``u_bank_sched/issue_ready`` misses by 3.3 ps, and ``hold_*`` reads
-3.2 ps into ``u_part0``, which the script counts under the boundary
failure. The write-back inputs pass at +49.1 ps (FL9: -47.9 ps), since the
partition's clock gate enables no longer wait behind hold buffers, and the
paths inside the partitions pass with +44.5 ps (FL9: +46.5 ps).

Every hold check passes. The worst hold slack at FF in the ``func`` mode is
+11.0 ps in a partition, +16.1 ps in the top and +23.6 ps across the
boundary. The run reports 1 pin over its slew limit at SS and none at
FF, which it does not judge, and its ``check_setup`` report has no line in
any corner and mode.
