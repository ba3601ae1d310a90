DT10 to FL11: the top of the new RTL routed, repaired and timed, and the partition floorplan's pins and grid
============================================================================================================

This series routes, repairs and times the top of the RTL of commit
4480557 against the partition of E22, and tries three partition floorplans
to global route in a separate checkout, so that the partition in ``build/``
stayed E22's for the top. The top runs are at eight threads, the partition
trials at eight threads with the lowest scheduling priority beside them.

Top route (DT10)
----------------

The detailed route of GT10's global route converged to no marker::

  violations per iteration: 10367 1637 1043 62 26 26 1 1 1 1 0
  [INFO DRT-0267] cpu time = 13:34:43, elapsed time = 01:53:51, ..., peak = 25977.88 (MB)
  [INFO FLW-0051] detailed route: 0 router markers, 0 antenna violations

It took 1 h 54 min against 41 min for X4 at the same thread count. The
first two iterations took 38 and 45 minutes with the partition trials'
placement beside them on the otherwise idle cores; the cause of the slower
iterations was not traced further.

Top repair (E23)
----------------

E23 ran the repair stage as of 5841578, whose M4 bands on the uniform
macros' pinless edges ran here for the first time, on DT10 with E22's
routed views. The stage's own
report, from its repair record::

  routed   ss setup -167.6 ps  hold -13.9 ps
  routed   ff setup 153.5 ps  hold -18.3 ps
  cells added 7731, resized 404, removed 319
  repaired ss setup -73.8 ps  hold 52.0 ps
  repaired ff setup 178.8 ps  hold 30.0 ps
  rerouted ss setup -4.8 ps  hold 27.7 ps
  rerouted ff setup 182.8 ps  hold -7.5 ps
  cells added on the global route's wires 106
  second   ss setup 10.4 ps  hold 52.3 ps
  second   ff setup 182.8 ps  hold 20.0 ps

The first repair replaced 18 select trees (319 repeaters removed, 112
buffers added), buffered one slow clock sink and all 25 groups of early
port registers, and ended on ``u_part3/xchg_ret_entry[0]`` at -74.5 ps, the
exchange return into the partition farthest from the top's exchange, with
its pin at that partition's east end (E21: -13.9 ps estimated on the same
kind of path). The global route after the repair read -4.8 ps, and the
second repair met setup on its estimates (+10.4 ps).

The detailed route started from 12,000 markers (E21: 3,800) and ended with
two after 14 passes (12000 3001 2226 211 83 55 55 4 4 2 2 2 2 2), in
2 h 15 min (peak 25.5 GB). Both are M3 spacing markers between a wire and
the reroute's obstructions along the north edge of the uniform macros::

  violation type: Metal Spacing
	srcs: obstruction:  obstruction:  obstruction:  net:net33431
	bbox = (262.8720, 100.9520) - (262.8900, 100.9660) on Layer M3
  violation type: Metal Spacing
	srcs: obstruction:  obstruction:  obstruction:  net:u_exchange/net26294
	bbox = (272.0520, 100.9520) - (272.0700, 100.9660) on Layer M3

The M4 band on the macros' pinless edges left no marker at u_sram0's west
edge, where E21 had its one. The finish stage's extraction reads::

  ss setup -17.8 ps  hold 53.9 ps
  ff setup 221.1 ps  hold 11.8 ps
  u_part0/hold_select[0] (khiva_part)   916.08  933.90  -17.82 (VIOLATED)
  u_part3/xchg_ret_entry[0] (khiva_part)  896.46  905.79   -9.33 (VIOLATED)
  u_part3/xchg_ret_entry[2] (khiva_part)  918.35  927.39   -9.04 (VIOLATED)
  u_bank_sched/shuffle_eligible[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1457.59 1464.94   -7.34 (VIOLATED)
  u_bank_sched/xchg_lane[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1457.32 1461.05   -3.72 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - E21 (bdeecea's RTL, E20's views)
     - E23 (4480557's RTL, E22's views)
   * - Setup at SS, finish stage
     - -19.7 ps
     - -17.8 ps, 5 endpoints, 47.3 ps in all
   * - Hold at FF, finish stage
     - +16.1 ps
     - +11.8 ps
   * - Router markers
     - 1 (M4, u_sram0's west edge)
     - 2 (M3, the uniform macros' north band)
   * - Stage time
     - 87 min
     - 2 h 53 min, 2 h 15 min of it in the detailed route

Top sign-off and flat timing (S24, FL11)
----------------------------------------

S24 is ``signoff run signoff/khiva_oc.toml --only timing,routing -j 14`` on
E23, with E22's views for the partitions. The whole run (87 minutes for S22)
did not fit before the end of the series, so function, logic, layout, decks
and project checks were not run on E23, and S24 is no sign-off::

  PASS  parasitics   3 of 3 items passed, 1898 s
  OPEN  electrical   7 of 13 items passed, 1899 s
        fail slew/func/SS: 1 pins over; worst u_part3/uni_data[94] 0.3349 ns (at most 0.32)
  OPEN  slack        41 of 42 items passed, 1900 s
        fail setup/func/SS: -0.017822 ns (at least 0), u_wb_select/hold_select[0]$_DFF_P_/QN to u_part0/hold_select[0]; 5 of 10956 endpoints miss, by 0.04726 ns in all
  PASS  corners      11 of 11 items passed, 1900 s

Sign-off's setup and hold equal the finish stage's (-17.8 ps at SS, +11.8
ps at FF, no hold miss at any corner). The one slew pin is a uniform
broadcast bit at ``u_part3``, the partition farthest from the uniform
macros, at 0.3349, 0.3253 and 0.3206 ns at SS, TT and FF against the views'
0.32 ns input limit. The checks ``clocks``, ``sdc``, ``constrained``,
``exceptions`` and ``routing`` had not printed a result when the series
ended, so port skew, clock slew and sign-off's router count on E23 are not
known.

FL11 is ``make flat-timing`` on S23's and S24's netlists and parasitics:

::

  SS     func   setup  partition        51.1  u_part2/u_bank0/read_source[1]$_DFF_P_/QN -> u_part2/u_collector/gen_operand[14].u_gate/u_icg/ENA
  SS     func   setup  top              -7.3  u_bank_sched/g_entry[2].stored[13]$_DFF_P_/QN -> u_bank_sched/shuffle_eligible[0]$_SDFF_PN0_/D
  SS     func   setup  boundary        -16.4  u_wb_select/hold_select[0]$_DFF_P_/QN -> u_part0/u_bank0/hold_data[69]$_DFF_P_/D
  FF     func   hold   partition        11.9  u_part2/u_bank3/hold_data[15]$_DFF_P_/QN -> u_part2/u_bank3/u_sram_lo/u_macro/wdata_in[15]
  FF     func   hold   top              11.8  u_bank_sched/uni_word[11]$_DFF_P_/QN -> u_uniform/u_sram1/u_macro/addr_in[3]
  SS     func   xchg_ret_*           -7.3      163.1  u_part3/u_operand_out/opd_data[48]$_DFF_P_/D
  FLAT FAIL: 2 failures

Every hold check passes at SS and FF (+11.8 ps at least), as does every FF
setup check. Inside the partitions the worst setup path reads +51.1 ps, so
S23's -60.9 ps on the exchange return comes from its 360 ps input budget:
in the flat run the return from the top's exchange into ``u_part3``'s
output registers reads -7.3 ps (FL10 on bdeecea's RTL: -16.3 ps). The
``hold_*`` bus into ``u_part0`` is the worst path across the boundary
(-16.4 ps; FL10: -3.2 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - S22 and FL10 (bdeecea's RTL, E20 and E21)
     - S24 and FL11 (4480557's RTL, E22 and E23)
   * - Top setup at SS, sign-off
     - -19.7 ps, 3 endpoints
     - -17.8 ps, 5 endpoints
   * - Top hold at FF, sign-off
     - +16.1 ps
     - +11.8 ps
   * - Slew pins at SS
     - 1 (0.3213 ns)
     - 1 (0.3349 ns), also 1 at TT and FF
   * - Flat setup at SS, boundary, top, partitions
     - -16.3, -3.3, +44.5 ps
     - -16.4, -7.3, +51.1 ps
   * - Flat hold at FF
     - +11.0 ps
     - +11.8 ps

Partition floorplan trials (D6a, D6, D6c)
-----------------------------------------

S23 left the partition with two misses that come from its floorplan. The
exchange return tags (``xchg_ret_entry``, ``xchg_ret_source``) select the
source of every lane's output registers, and their pins stood at the
south-east corner (133.5 um), because the shared control buses filled the
banks in bus order and the exchange return came last. Its worst path ran
from the input buffer at (127.1, 47.0) um to a select inverter at x = 53.8
um and back east before the swizzle, 609 ps of logic and wire after the
360 ps input delay. The capture registers' clock arrives at 331.6 ps on the
early, derated capture path against a late arrival of about 378 ps, close
to the mean of 374.6 ps that the input delay counts from; the 43 ps that
S23's row named is the derate, not an early tree branch. The top's repair
on DT10 read the same return into ``u_part3``, the partition farthest from
the top's exchange, at -74.5 ps.

Each trial ran from the floorplan to global route in a separate checkout
with its own build folder, so that ``build/`` kept E22 for the top. The
static drop was judged by a probe, not by sign-off: ``analyze_power_grid``
on the strap stage's database at TT with an input activity of 0.2, which
ranks places but does not give sign-off's figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Clock tree (SS setup, FF hold)
     - Global route (SS setup, FF hold, overflow)
     - Probe, worst VDD and VSS
   * - D5 (E22's)
     - exchange return pins at the east end, M5 at 0.3 um, M6 at 0.513 um, 5.4 um pitch
     - -40.5 ps, +5.0 ps
     - -66.7 ps, +0.3 ps, 1
     - 0.490% at the north edge's port buffers (116.2, 112.6) um, 0.461% at bank 2's channel (77.2, 24.8) um
   * - D6a
     - exchange return pins at the centre, M5 moved east by 1.8 um, M6 centred on the core
     - -14.1 ps, +8.7 ps
     - -55.8 ps, +4.2 ps, 45
     - 0.533% and 0.596% at bank 3's channel (111.1, 25.7) um
   * - D6
     - exchange return pins at the centre, M5 at 0.3 um, M6 centred on the core
     - -5.5 ps, +6.0 ps
     - -103.8 ps, -0.3 ps, 52
     - 0.633% and 0.664% at bank 2's channel (91.4, 30.5) um
   * - D6c
     - exchange return pins at the centre, M5 at a 5.604 um pitch, top M6 pair in the north pin strip
     - +0.7 ps, +1.1 ps
     - -51.4 ps, +2.1 ps, 0
     - 0.314% at the north edge's port buffers (115.6, 112.6) um, 0.331% at (92.7, 111.8) um

In D6a the two M5 pairs at the ends of bank 3's channel fell in the
register files' 1 um halos, where they meet no rail, so the channel's west
end was fed from 4.3 um away. At 0.3 um the same happens in bank 2's
channel (two pairs in it, the others at 75.84 and 92.04 um in the halos),
which was already E22's worst place for VSS in the probe. The banks stand
33.64 um apart, which is no multiple of 5.4 um, so no offset gives every
channel three pairs. D6c's pitch is a sixth of the bank pitch, rounded
down to 4 nm (5.604 um), with the middle pair on bank 0's channel centre:
every channel holds three pairs about 1.7 um from its ends, and the first
and last pairs stand at the west and east edges.

D6 centred the M6 pairs on the core, which put a VSS strap at y = 0.069 to
0.357 um in the south pin strip. Its 52 overflows all lie in the two gcell
rows at y < 1.14 um, among the pins over the macros, for example::

  violation type: Vertical congestion
	srcs: net:xchg_out_data[110] net:xchg_out_data[109] net:xchg_out_data[108] net:xchg_out_data[107] net:xchg_out_data[106]
	comment: capacity:4 usage:5 overflow:1
	bbox = (103.1700, 0.0000) - (103.7400, 0.5700) on Layer -

D6c puts the top pair a strap spacing below the north edge (VSS at
113.442 um, VDD at 113.826 um), where E22 already had a VSS strap in the
north pin strip without overflow, and the lowest pair at 5.442 um, above the
south pin strip. On D6c's global route the paths from the exchange return inputs read
-22.9 ps at worst (``opd_data[457]``), against -66.7 ps on D5's, where they
were the worst paths of the partition (timing sessions on both 8_grt
databases with global route parasitics). The dispatch inputs, whose pins
took the places that the exchange return left, went from -14.8 to -41.2 ps,
and the worst path of D6c is now a crossbar select from
``u_bank3/read_source[2]`` through 14 select buffers into
``u_collector/gen_operand[21].data[38]`` (-51.4 ps), the kind of path that
the repair stage's select trees replace. D6c's global route passes the
routing stage's own bar and is kept in the trial checkout for the next
detailed route; it was not routed in detail in this series, because the
top's detailed routes and sign-off needed the memory and the cores.

Static drop probe at the strap stage (TT, input activity 0.2):

.. list-table::
   :header-rows: 1

   * - Database
     - VDD worst
     - VSS worst
     - North-east corner, VDD and VSS
   * - D5 (E22's floorplan)
     - 0.490%
     - 0.461%
     - 0.373%, 0.249%
   * - D6a
     - 0.533%
     - 0.596%
     - 0.248%, 0.253%
   * - D6
     - 0.633%
     - 0.664%
     - 0.231%, 0.262%
   * - D6c
     - 0.314%
     - 0.331%
     - 0.237%, 0.230%

CI
--

``.ci/run`` ran its steps one after another, and the two ``signoff``
function runs (the top's mutants alone take about 8 minutes) stood ahead of
the partition's flow to global placement and the early checks: 23 min 24 s
on 145607f. The flow steps share nothing with the function checks, so since
9edae88 they run as a second group beside them. Each group keeps its own
log, which is printed in order at the end, each step prints its time, and a
step that leaves no result counts as failed. On a clean clone with an empty
HOME, at the lowest priority but one beside the top's detailed routes:

.. list-table::
   :header-rows: 1

   * - Commit
     - Function group
     - Flow group
     - Whole run
   * - 9edae88
     - 958 s (partition 269 s, top 688 s)
     - 1,015 s
     - ``ci: 12 passed, 0 failed, 1015 s`` (16 min 55 s)
   * - 142f836
     - 933 s (partition 311 s, top 621 s)
     - 981 s
     - ``ci: 12 passed, 0 failed, 981 s`` (16 min 21 s)

Not run or not checked
----------------------

- D6c was not routed in detail, repaired or signed off, and the probe's
  figures are not sign-off's: it gives every input the same activity and
  does not add the macros' 1.5 mW. The partition in ``build/`` and every
  partition figure of sign-off are still E22's.
- The top's floorplan grid places its strip's M5 straps in the gaps
  between the partition's north pin groups, by query. Its comment still
  says the groups repeat every 5.4 um, which is true of E22 and not of a
  partition built from 142f836 (5.604 um); the comment was left, since a
  change to that script would have rebuilt the top while its repair ran.
