Khiva-OC integration notes
==========================

Khiva-OC (``khiva_oc``) is a hard block of 580.0 x 232.2 um in the shader
core. The warp scheduler and the APB bus reach it from the west, the ALU
lanes take its operands and return their results at the north edge, and the
L1's load-return bus enters at the south edge and leaves at the north edge.
The four partitions (``khiva_part``, ``u_part0`` in the west to ``u_part3``
in the east) stand in one row along the north edge, each below the four ALU
lanes that it serves. Signals are routed on M2 to M7. M8 and M9 carry the
supply mesh, which is the block's connection to the core's power grid.

The block is not signed off, and every view described here comes from a
design that does not yet meet timing. The section Status and limits below
gives what was run.

Edges
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
     - Pin placement
   * - North
     - ALU lanes
     - ``opd_*``, ``wb_*``, ``ldret_out_*``
     - ``opd_data``, ``wb_mask`` and ``wb_data`` on M5 and M3, each straight above the partition pin that it connects to, so lanes 4p to 4p+3 lie above ``u_part<p>``. ``opd_valid``, ``opd_warp``, ``opd_tag``, ``wb_valid``, ``wb_warp`` and ``wb_reg`` on M5 and M3 in the channel between ``u_part1`` and ``u_part2``. ``ldret_out_*`` on M7, spread evenly over the width of the partition row.
   * - West
     - warp scheduler, APB
     - ``iss_*``, ``pclk``, ``presetn``, ``apb_*``
     - M4 and M6 alternately, spread over the height below the partition row
   * - South
     - L1 load return, clock and test
     - ``ldret_in_*``, ``clk``, ``rst_n``, ``scan_*``
     - ``ldret_in_*`` on M5 and M3, spread under the partition row. ``clk``, ``rst_n`` and the scan ports on M5 and M3 within 10 um of the centre.
   * - East
     - none
     - none
     -

The north pins follow the partitions' own pin order, which the partition
floorplan sets, so their positions are given here as rules and must be taken
from the hand-off LEF.

The neighbours must keep the rules of the interface specification. Those
that concern integration most are the write-back rule for the ALU side
(section Write-back), the load-return reset rule for the L1 (section
Load-return stations) and the minimum reset lengths (section Clocks and
resets).

Ports and budgets
-----------------

Each delay is the share of the cycle that lies outside the block, as the
block's constraints set it. It counts from the mean clock arrival at the
block's registers once the clock tree is built, and from the ideal clock edge
before. Every minimum delay is 0. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Width
     - Clock
     - Delay, func (ps)
     - Delay, shift (ps)
   * - ``iss_valid``, ``iss_pair``
     - in
     - 1, 136
     - ``clk``
     - 400
     - 400
   * - ``iss_ready``
     - out
     - 1
     - ``clk``
     - 400
     - 400
   * - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr``, ``apb_wdata``
     - in
     - 1, 1, 1, 12, 32
     - ``pclk``
     - 2,500
     - 5,000
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - 2,500
     - 5,000
   * - ``opd_valid``, ``opd_warp``, ``opd_tag``, ``opd_data``
     - out
     - 2, 8, 16, 3,072
     - ``clk``
     - 350
     - 350
   * - ``wb_valid``, ``wb_warp``, ``wb_reg``, ``wb_mask``, ``wb_data``
     - in
     - 2, 8, 10, 32, 1,024
     - ``clk``
     - 500
     - 500
   * - ``ldret_in_valid``, ``ldret_in_data``
     - in
     - 1, 512
     - ``clk``
     - 400
     - 400
   * - ``ldret_out_valid``, ``ldret_out_data``
     - out
     - 1, 512
     - ``clk``
     - 400
     - 400
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 400
     - 0
   * - ``scan_in``
     - in
     - 38
     - ``clk``
     - 400
     - 2,500
   * - ``scan_out``
     - out
     - 38
     - ``clk``
     - 400
     - 2,500

The APB budget is half the ``pclk`` period in either mode. ``rst_n`` and
``presetn`` have an input delay of 0 and a maximum delay of 1,000 ps from the
port to the clears of their reset synchronizers (``u_rst_sync``,
``u_prst_sync`` and ``u_apb_regs/u_core_sync``). Removal is not checked on
the paths to those clears, and every other path from a reset port keeps its
hold check.

The constraints take the mean-arrival reference from the sign-off tool's SDC
procedures (``at_mean_arrival``), so a flow that reads the hand-off SDC must
provide them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
     - Mean register arrival in S6, SS / TT / FF (ps)
   * - ``clk``
     - 1.0 GHz
     - core clock
     - 541 / 402 / 324
   * - ``pclk``
     - 200 MHz
     - asynchronous to ``clk``
     - 98 / 69 / 54
   * - ``clk`` and ``pclk`` in shift
     - 100 MHz
     - both from the tester, in phase
     - as in func

The core must balance its own registers on the block's ports against these
arrivals, because the port budgets count from them. Every clock carries 30 ps
of setup and 8 ps of hold uncertainty. Functional paths between ``clk`` and
``pclk`` exist only inside the block, where they are bounded to one ``clk``
period and their hold is not checked. Scan links between the two domains keep
their setup and hold checks, because in the ``shift`` mode both clocks come
from the tester in phase.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - Release
   * - ``rst_n``
     - ``clk``
     - 2 ns, with ``clk`` and ``pclk`` running
     - after five rising edges of ``clk``, with ``iss_ready`` high after edge 5 (first pair accepted at edge 6 if ``iss_valid`` is high)
   * - ``presetn``
     - ``pclk``
     - 10 ns, with ``clk`` and ``pclk`` running
     - at the second rising edge of ``pclk``

Both resets are active low and asserted asynchronously, and either may be
asserted alone or with the other at any time. ``rst_n`` does not touch the
load-return stations. Because the reset inputs are bounded only to 1,000 ps,
a rise of ``rst_n`` may be seen at either of two ``clk`` edges, and a rise of
``presetn`` within 1,000 ps plus the synchronizer flop's recovery time before
a ``pclk`` edge may be seen at that edge or the next, so either release may
come one edge of its clock later.

``pclk`` may stop while no APB access is under way, and ``clk`` while no pair
or result is in flight and no ``clk`` register access is under way or made.

Load-return pass-through
------------------------

The load-return bus passes through two register stations and is not
otherwise used by the block. Station 1 lines the south edge beside the
``ldret_in_*`` pins, and station 2 stands just south of the partition row,
from where the bus runs to the ``ldret_out_*`` pins, which lie on M7 over
the partitions.
A beat sampled at rising edge n is driven on ``ldret_out_*`` from edge n+1
and sampled by the receiver at edge n+2. The stations have no reset, and
their data registers are clock-gated by the valid bit.
``ldret_out_valid`` is unknown after power-up until two edges after
``ldret_in_valid`` is first low, so the L1 must hold ``ldret_in_valid`` low
during its own reset.

.. list-table::
   :header-rows: 1

   * - Hop
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - ``ldret_in_*`` to station 1
     - +65.8
     - +62.1
     - +262.5
     - +32.3
   * - station 1 to station 2
     - +252.2
     - +38.0
     - +530.2
     - +16.1
   * - station 2 to ``ldret_out_*``
     - +324.8
     - +98.1
     - +408.9
     - +42.1

The slacks are from the flat run on S21 and S22 (FL10), against the 400 ps
budgets above. The output buffers stand just south of the partitions,
straight below their ports, and most of the output nets cross the
partitions on M7. The others, at the partitions' outer edges, take the
nearest channel (see the bus plan).

Power
-----

The block's VDD and VSS pins are its M9 straps, 1.6 um wide, which run the
full height of the die with one strap of each net every 12.5 um. The core's
grid connects to them. Below them, M8 straps of the same width and pitch
cross the block, M7 straps (0.544 um at a 10.8 um pitch) cover the whole
block and join the partitions' M6 supply pins, and M5 and M6 straps at a
5.4 um pitch feed the M1 and M2 rails outside the partitions. The strip
between the partitions and the north edge, where the north ports' buffers
stand, has two M6 straps of its own, joined to its rails by short M5 straps
between the groups of north pins. Each partition has an M7 strap of each
net within 1 um of its centre line.

Sign-off run S22 estimates 329.2 mW at TT (0.7 V) on the bench's workload
of 2,025 ns, counting each partition at the 75.9 mW of its own run S21. Of
the partition's figure, 56.5 mW is in the eight register files as their
typical-only Liberty gives it, 3.9 mW in the clock network and 1.2 mW is
leakage (S11, on the database of E9, before the register file straps). The
figures are estimates, because the register file and uniform SRAM models
are typical-only.

Each register file has M5 straps of its own every 1.8 um, joined to its M4
rails and to the partition's M6 straps, except over its lowest 8 um, where
the partition's inputs cross the macro row. The partition's static drop is
0.552% on VSS, over its 0.5% share, and 0.360% on VDD (S21; 0.487% in S19
and 0.854% in S13 without the straps), worst at the pair of register file
clock buffers at a bank channel's mouth. The top's is 1.58% on VSS and
1.23% on VDD against its 2.0% share (S22), worst at the supply points of
``u_part2`` and ``u_part3``. The summed drop is 2.129% on VSS and 1.588% on
VDD, within the 2.5% limit (``make targets`` on S21 and S22).

Scan
----

Every flop except those of the reset synchronizers is a scan flop, and every
clock gate takes ``scan_en`` as its test enable. The chains are stitched by
location after global placement. Each chain holds the flops of one clock and
at most 1,000 flops.

.. list-table::
   :header-rows: 1

   * - Chains (``scan_in`` and ``scan_out`` bit)
     - Level
     - Clock
     - Flops a chain in E3 and E5
   * - 0 to 5
     - top
     - ``clk`` on five chains, ``pclk`` on one (bit 5)
     - 752 or 753 on ``clk``, 116 on ``pclk``
   * - 6 + 8p + c
     - chain c (0 to 7) of partition p
     - ``clk``
     - 749 or 750

In the ``func`` mode ``scan_en`` is held low. In the ``shift`` mode it is
held high for the whole shift, and both clocks run at 100 MHz. ``scan_en``
must stay unchanged for at least 10 shift cycles before and after each
change, because the flow times it with a 10-cycle multicycle. Each link joins
a flop's QN to the next flop's SI, so a chain inverts once per flop. The
scan shift simulation on the final databases of E3 and E5 found the shifted
pattern at ``scan_out`` on all 8 and 38 chains after the traced length and
inversion.

Hand-off views
--------------

``make handoff`` collects the views under ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Use
   * - GDS
     - layout of ``khiva_oc`` with the four partitions' layouts merged
     - the core's layout. The register file and uniform SRAMs are empty cells, because the kit's macros ship no layout, so the memory layouts must be added before DRC and LVS in context.
   * - LEF
     - outline, pins and obstructions, supply pins on M9
     - the core's floorplan, pin access and routing
   * - Liberty SS, TT, FF
     - timing model of the block at each corner, and of the partition
     - the core's timing with the block as a black box. The input setup
       and hold checks of both views are tables of the input transition
       (20, 100 and 300 ps) timed with the 5% derates against the clock
       that each input's checks name. The resets ``rst_n`` and ``presetn``,
       whose checks name two clocks or lie under a ``set_max_delay``, keep
       the single values that ``write_timing_model`` gives, at an ideal
       input edge and without the derates
   * - Netlists with scan
     - Verilog of ``khiva_oc`` and ``khiva_part`` after scan stitching
     - gate-level simulation with the kit's cell models and the project's behavioural SRAM models, LVS, test pattern generation
   * - SPEF
     - extracted parasitics of ``khiva_oc`` and of ``khiva_part``, one extraction for every corner
     - flat timing with the netlists, the partition's parasitics read into each of the four instances
   * - SDC ``func`` and ``shift``
     - clocks, port budgets, crossing and reset exceptions, case analysis of ``scan_en``
     - the block's constraints in the core's timing, one mode at a time

Status and limits
-----------------

The design is not signed off. The partition's sign-off run S21 leaves its
static drop open (0.552% on VSS), and the top's S22 leaves setup (-19.7 ps
at SS), slew at one pin and one router marker open. The flat run on S21
and S22 (FL10) meets hold at SS and FF and setup at FF, and misses setup at
SS on the exchange return into ``u_part3`` by 16.3 ps and inside the top by
3.3 ps. The misses still pending are listed, each with its
figure and cause, under Status in the Khiva-OC README.

The following were not checked:

- the block's static drop with the partitions' current (see Power)
- the static drop with the core's own feed points on the M9 straps
- the SRAMs' internals, which have neither layout nor a slow or fast timing view
- most of the layout by DRC, because the deck ran on 279 of the top's 1,392 windows (S20, S22) and 36 of the partition's 168 (S19, S21)
- antennas, for which the kit has no rules
- timing through the clock gates in the ``shift`` mode, because with ``scan_en`` high OpenSTA passes no rising edge through the kit's clock-gate view, so a plain session reports the gated registers as unconstrained
- test patterns and fault coverage, since no patterns were generated
- the hand-off views against one another, for example the Liberty models against flat timing of the netlists and SPEF, beyond the one dispatch path traced in the record of E18 to FL9
