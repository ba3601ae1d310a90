E15 to FL8: the repair stage's estimates, kept guides and late clock groups
==========================================================================

S15 and S16 left misses at both levels that came from the repair stage
rather than from the routed databases it started from: slew pins on nets
that its reroute lengthened, setup lost between its estimate and sign-off,
and six hold buffers on the top's ``wb_valid[0]`` path. This series found
two causes in the stage and one in the top's clock tree, and ran both
levels again from their detailed routes. All runs are at eight threads in
the main build folder unless a row says otherwise.

Causes
------

The repair ran with no parasitics source. Every net that ``repair_design``
or ``repair_timing`` changed lost its extracted values and was timed with no
wire at all, which the log says once for each repair command::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0046] Found 4119 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6054 hold buffers.

The hold repair therefore saw each buffer it added on a net of zero length.
Trial X11 ran the repair on the top's DT9 with ``estimate_parasitics
-placement`` before the extracted values are read (``read_spef`` replaces
the estimates on every net, and the routed figures before the repair were
the same to 0.1 ps). With the same 30 ps hold margin it put two hold
buffers on the ``wb_valid[0]`` path instead of six, and the path's estimate
went from -62.3 to +44.9 ps of setup at SS, with +41.1 ps of hold at FF. In
all it added 5,730 hold buffers against E14's 6,054, counted by instance
name in the databases (DT9 already holds 6,167). Its log reports 1,827
(``RSZ-0032``), which is not the number in its database, so the counts in
this record are instance counts.

The stage then destroyed every wire and routed the level globally again, so
every net got a new guide. That reroute is what moved the clock nets to M6
and M7 (E12), lengthened ``net6682`` in the partition from 76 to 207 um
(E13), and took the slack that the repair had left. The stage now starts
the global router incrementally before the repair, so that only the nets
that the repair changes get new guides, and the detailed router follows the
kept guides of the routing stage. Wires are still all removed first, since
a detailed route among kept wires grew by 0.75 GB for each percent of its
first pass (E3c).

At the top one clock net stood out on DT9's wires. ``clkbuf_3_7_0_clk_regs``
stands at (259, 93) um and 13 of its 15 leaf buffers lie about 90 um east
of it, around (350, 96) um, with up to 93.9 ps of wire between the driver
and their inputs at SS; the next worst clock net has 48.7 ps. The port
registers of ``u_wb_select`` behind those leaves were clocked 86 ps after
the mean of the 1,220 port registers (scratch session on DT9 with the
stage's extraction, 588.9 ps against 675.3 ps, late derate included). This
lateness is mostly wire delay, which does not scale between corners, so at
FF the same registers sit later against the mean than at SS, and the hold
repair buffered their inputs. A load of a clock net more than 60 ps of wire
from its driver at SS now gets a buffer at the centre of such loads. On DT9
that is one buffer, ``late_clock_buffer0`` at (349.6, 96.3) um.

The top's hold margin went back from 30 to 15 ps, the partition's, since
the wider margin covered the full reroute that the stage no longer makes.
These changes are commit 0f4bb10.

Partition (E15, S17)
--------------------

The first run of the new stage, E15a, stopped with a segmentation fault in
the detailed router's pin access (``drt::FlexPA::prepPatternInstHelper``)
when the incremental global route ended, because the stage had run
``pin_access`` before the netlist changed. The stage no longer runs it, and
E15b routed normally until it was stopped in its first detailed routing
pass to take in the late clock groups, which changed the stage file. E15
then ran the stage as committed: the repair estimated +21.2 ps of setup at
SS and +15.0 ps of hold at FF, the detailed route took 44 minutes (peak
21.2 GB) and left no marker, and the finish stage's extraction read
-20.8 ps at SS and +9.7 ps at FF.

S17 (``signoff run --record -j 6``, 16 minutes):

.. list-table::
   :header-rows: 1

   * - Check
     - S15 (E13, full reroute)
     - S17 (E15, kept guides)
   * - Setup at SS
     - -29.3 ps, 51 endpoints
     - -33.8 ps, 72 endpoints; output setup -2.7 ps on 2
   * - Hold at FF
     - +6.7 ps
     - +11.7 ps
   * - Slew pins over 0.32 ns
     - 12 at SS, 10 at TT and FF
     - none (worst 0.295 ns)
   * - Static drop, VSS and VDD
     - 0.499%, 0.361%
     - 0.488%, 0.362%
   * - Power, workload at TT
     - 75.6 mW
     - 75.7 mW
   * - Verdict
     - ``SIGNOFF FAIL``, 25 passed
     - ``SIGNOFF FAIL``, 26 passed; failed electrical (its pending row is
       now void and was removed); open slack

::

   FAIL  electrical   13 of 14 items passed, 398 s
           fail pending/*: nothing fails under the pending row khiva_part:electrical: remove the row
   OPEN  slack        34 of 36 items passed, 398 s
           fail setup/func/SS: -0.033803 ns (at least 0), xchg_ret_source[2] to u_collector/gen_operand[3].data[116]$_DFF_P_/D; 72 of 13186 endpoints miss, by 0.7333 ns in all
           fail output_setup/func/SS: -0.002743 ns (at least 0), u_bank3/read_valid$_SDFF_PN0_/QN to xchg_out_data[0]; 2 of 904 endpoints miss, by 0.003507 ns in all

The slew class is closed at the partition. The worst setup path moved to
the exchange return: ``xchg_ret_source[2]`` is decoded and drives a select
that runs across the crossbar through a chain of three BUFx16f repeaters
(``u_xbar/wire6258``, ``wire6257``, ``load_slew6256``, placed at x = 100,
47 and 16 um by the resize stage), each with about 27 loads, 254 ps from
the decoder's output to the last repeater's. The repair's estimate of the
level was +21.2 ps, the flow's extraction after routing -20.8 ps and
sign-off's -33.8 ps, so even with the guides kept the route and the
extraction move this path by 55 ps. A tree in place of the chain, as the
stage builds for the write masks, is the next step at the partition.

Top (X12, E16, E17)
-------------------

Trial X12 ran the new stage on DT9 with E13's views up to the incremental
global route. It buffered the far clock sinks as before and the one late
clock group (13 loads, up to 93.9 ps of wire), added 2,614 cells (E14:
7,458), of them 1,091 hold buffers at the 15 ps margin (E14: 6,054 at
30 ps, X11: 5,730), and ended its repair at -80.0 ps of setup at SS and +15.0 ps of hold
at FF. Every setup miss left in its estimate runs from a ``wb_valid`` input
to a partition's ``wb_valid`` pin::

   wb_valid[1] -> u_part0  -80.0
   wb_valid[1] -> u_part3  -71.3
   wb_valid[0] -> u_part0  -52.4
   wb_valid[0] -> u_part3  -24.6
   wb_valid[1] -> u_part1  -15.0
   wb_valid[0] -> u_part1   +3.1

The port ``wb_valid[1]`` lies at x = 291.8 um on the north edge, and the
pin of ``u_part0`` at x = 75.7 um, so the net runs 216 um along the strip
above the partitions; the top spends 157 ps on it after the 500 ps input
delay (port buffer, three repeaters and the last wire), where the
partition's constraints allow 40 ps. Inside the partition the bit drives
the enables of the two clock gates of the north result registers, through
two hold buffers (53.5 ps at SS) that its 0 ps minimum input delay asks
for, and the gate's enable setup is 71.9 ps (scratch session on E13).
Neither the repair stage nor the top's routing can close this: it needs a
change in the partition (the enable taken from a register, or a minimum
input delay that counts the top's strip) or in the budget.

E16 ran the stage on DT9 with E15's views. Its repair matched X12 (-82.1 ps
and +15.0 ps), but its detailed route among the kept guides did not
converge, while the partition's had::

   pass          0       1      2      3      4      5      6
   E16       18,925  7,862  7,275  4,478  3,915  3,663  3,580
   E15       32,058  9,311  7,616     52      7      5      5

E16 was stopped after its seventh pass, about 70 minutes into its detailed
route. Why the top's route did not converge was not traced, since the run
left no database. The top now routes globally again after its repair, as
in E14, with its 30 ps hold margin, and keeps the estimates and the late
clock groups (commit e2136c5). The partition runs the same commands as in
E15, so E15 stands; E17 was run from the Makefile's stage commands outside
make, since make would first have run the partition's repair stage again
for the changed file.

E17 ran the stage as committed on DT9 with E15's views. Its repair added
6,994 cells, 5,471 of them hold buffers at the 30 ps margin, and ended at
-82.1 ps of setup at SS (the ``wb_valid`` inputs to ``u_part0``, as in X12)
and +30.0 ps of hold at FF. The stage took 77 minutes, and its routes
left 3 markers, two M2 spacing markers at the pin edge
of ``u_uniform/u_sram0`` and one M3 spacing marker against VSS near
``u_exchange``. The stage's database was written, and the picture and
report step after it stopped, because the session that ran it outside
make lacked the offscreen Qt setting that the Makefile exports; the finish
stage ran with it. The finish stage's extraction reads -26.3 ps of setup
at SS and +6.9 ps of hold at FF (E14: -71.0 and -11.3 ps).

S18 (``signoff run --record -j 12``):

.. list-table::
   :header-rows: 1

   * - Check
     - S16 (E14)
     - S18 (E17)
   * - Setup at SS
     - -60.3 ps, 7 endpoints (``wb_valid[0]`` to
       ``u_wb_select/arrived[0]`` through six hold buffers)
     - -14.0 ps, 4 endpoints (``wb_valid`` to the pins of ``u_part0`` and
       ``u_part3``; ``disp_entry[1]`` to ``u_part3`` at -0.0 ps)
   * - Hold at FF
     - -11.3 ps, 6 endpoints
     - +1.5 ps (``ldret_in_valid`` to ``u_ldret_station1/out_valid``)
   * - Port skew at SS
     - 53.0 ps, 84 registers over
     - 50.3 ps, 7 registers over (``u_issue/issue_pair[36]`` 0.498 ns,
       mean 0.548 ns)
   * - Slew pins over 0.32 ns
     - 13 at SS, 2 at TT and FF
     - 8 at SS (worst ``u_exchange/ret_data[185]/D``, 0.377 ns), 1 at TT,
       none at FF
   * - Router markers
     - 3
     - 3
   * - Verdict
     - ``SIGNOFF OPEN``, 24 passed
     - ``SIGNOFF OPEN``, 24 passed; open routing, slack, clocks,
       electrical and levels

::

   OPEN  slack        41 of 42 items passed, 1736 s
           fail setup/func/SS: -0.014017 ns (at least 0), wb_valid[0] to u_part0/wb_valid[0]; 4 of 10810 endpoints miss, by 0.03931 ns in all
   OPEN  clocks       15 of 16 items passed, 3168 s
           fail port_skew/func/SS/clk: 0.050285 ns (at most 0.05), u_issue/issue_pair[36]$_DFF_P_/CLK at 0.4976, mean 0.5478; 7 of 1220 port registers over

With the estimates the top's repair no longer buffers the ``wb_valid[0]``
path into a setup miss, and its hold holds through the reroute: every hold
check passes at every corner, where S16 missed by 11.3 ps. The late clock
group took the ``u_wb_select`` registers off the late end of the port skew,
and the issue stage's registers, clocked early at SS, now set it 0.3 ps
over the limit. Scan shift (38 chains) and the four-state simulation pass
on E17, and on E15 (8 chains).

FL8 (``make flat-timing`` on S17 and S18, 20 minutes) ends with two
failures, both setup at SS: -53.9 ps across the boundary from
``u_bank_sched/disp_entry[1]`` to ``u_part3/u_xbar/arrival_hit[0][6]``, a
path that S18 reads at -0.0 ps on the partition's views (FL7: ``disp_*``
-3.8 ps), and -12.4 ps inside ``u_part1`` on the exchange return select.
The top's own paths pass with +18.1 ps (FL7: -62.2 ps), every hold check
passes (+10.4 ps at FF at least; FL7: -11.3 ps) and so does every FF setup
check. ``wb_*`` reads -51.8 ps and ``xchg_ret_*`` -34.2 ps (FL7: -44.8 and
-52.6 ps).

``make targets`` on E15 and E17 fails on the partition's utilization at
floorplan (46.5%, unchanged) and the flat clock spread (109.0 ps at SS,
64.6 ps at FF; FL7: 102.9 and 67.8 ps); the summed static drop is 2.060% on
VSS and 1.586% on VDD, the channels are at most 8.21 um, and SLVT is 10.4%
of the partition's cells, 4.0% of the top's and 9.4% of both. ``make
bus-plan`` regenerated the bus table from FL8.

Not run in this series: ``make handoff`` on E15 and E17, so the views in
the build folder are still those of E13 and E14.
