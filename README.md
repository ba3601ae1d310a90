# Khiva-OC

Khiva-OC is the operand collector of a tile-based mobile GPU shader core, in
ASAP7 at 1.0 GHz. It accepts a pair of decoded instructions per cycle, reads
up to three 16-lane sources per instruction from a 32 KB banked vector
register file and a 4 KB uniform register file, applies quad swizzles and
cross-quad shuffles, and drives both instructions' operands north to the ALU
lanes on a 3,072-bit bus. It writes two 512-bit results per cycle back into
the register file and carries the L1 load-return bus from south to north in
two cycles. The design is a top level, `khiva_oc`, and four copies of one
hardened partition, `khiva_part`, each serving four lanes.

![khiva_part after detailed routing, repair and the fix stage (run F6, floorplan of 142f836): the register file macro row along the south edge with its bank channels and the register file straps, the collector, crossbar and output registers above it](runs/images/khiva_part_routed.png)

The design is **not signed off**. The RTL was changed at commit 4480557 so
that no reset reaches a uniform memory's pins between clock edges or changes
the word of a uniform write at its request edge (Resets in the interface
specification), and both levels were built again from synthesis. Both
levels of that RTL have had whole sign-off runs. The top of E23, repaired
against the views of the partition E22, fails (S25): setup at SS misses by
17.8 ps on 5 endpoints, one load-return register is clocked 53.8 ps before
the port registers' mean against 50 ps, one pin is over the slew limit and
two router markers remain, while DRC, LVS, the crossings and its static
drop pass. The flat run across E22 and E23 (FL11) misses setup at SS by
16.4 ps across the boundary. The partition of the floorplan of commit
142f836, which moves the exchange return pins to the centre of the south
edge and changes the strap pattern, is now routed, repaired and fixed
(F6): its finish stage reads -23.2 ps of setup at SS against E22's
-61.2 ps, with no router marker. Its sign-off run S27 passes DRC, LVS, routing, clocks and its share of the static drop (0.465% on VSS, 0.355% on VDD), and fails on slew (26 crossbar input pins over 0.32 ns at SS, 46 at FF, where E22 had none) and on setup (-23.1 ps on 18 endpoints). The top,
built again against its views, repaired and fixed (F7), has had its whole
sign-off run S28: DRC, LVS, crossings and its static drop pass, and setup
misses by 54.6 ps at SS on the exchange return into `u_part3`, 233 port
registers are over the 50 ps port skew limit (63.8 ps at worst), one pin is
over the slew limit (0.3225 ns) and five router markers remain at u_sram0.
The partition repaired again with select trees behind a single repeater
(F8, commit 01bb695) has no slew pin and misses setup by 8.8 ps on one
endpoint (S29); the top has not yet been repaired against its views. Every miss stands in
`signoff/pending` with its figure and cause.

## Targets and results

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Flat timing, both levels, extracted | setup and hold >= 0 at SS and FF | setup at SS -16.4 ps across the boundary (a hold select into `u_part0`), -7.3 ps in the top (a bank scheduler register) and on the exchange return into `u_part3`, +51.1 ps in the partitions; setup at FF met; hold met at SS and FF (+11.8 ps at FF) | FL11, `make flat-timing` on S23 and S24 |
| Clock `clk`, khiva_part, sign-off | setup and hold at SS, TT, FF >= 0 | setup -23.1 ps (SS, 18 of 13,186 endpoints, 190.2 ps in all, the exchange return inputs into the output registers first), hold +11.8 ps (FF); on E22, -60.9 ps on 102 endpoints (S23) | S27 on F6, b9d6e09 |
| Clock `clk`, khiva_part, extracted after the repair and fix stages | setup at SS, hold at FF >= 0 | -42.9 ps after the repair stage (E24), -23.2 ps after the fix stage, +11.8 ps (F6) | E24, F6 |
| Clock `clk`, khiva_part, global route | setup at SS, hold at FF >= 0; overflow 0 | -51.4 ps, +2.1 ps; overflow 0 (the exchange return paths -22.9 ps, against -66.7 ps on the floorplan before 142f836) | D6c, 142f836 |
| Clock `clk`, khiva_oc, sign-off | setup and hold at SS, TT, FF >= 0 | setup -17.8 ps (SS, 5 of 10,956 endpoints, 47.3 ps in all); hold met at every corner (+11.8 ps at FF) | S25 on E23 with E22's views |
| Clock `clk`, khiva_oc, extracted after the repair stage | setup at SS, hold at FF >= 0 | -17.8 ps (5 endpoints: a hold select into `u_part0`, the exchange return into `u_part3`, two bank scheduler registers), +11.8 ps, with the SDC read after the wires (E21 on bdeecea's RTL: -19.7 ps, +16.1 ps) | E23, 5841578 on DT10 with E22's views |
| Clock `clk`, khiva_oc, global route | setup at SS, hold at FF >= 0; overflow 0 | -145.0 ps, -31.5 ps; overflow 0; then routed in detail with no marker (DT11) | GT11, 4480557 RTL with D6c's views |
| Port skew at port registers, clock slew | 50 ps, 60 ps at TT | partition passes (28.0 ps, clock slew 49.7 ps, S27); top fails port skew at SS with 53.8 ps at one load-return register, `u_ldret_station1/out_valid` (41.9 ps at TT, 35.2 ps at FF), clock slew 39.7 ps passes (S25) | S27, S25 |
| Slew and capacitance | 0.32 ns, Liberty limits | partition 26 pins at SS, 28 at TT, 46 at FF, worst `u_xbar/_28609_/C1` at 0.3501 ns at SS (S27; E22 passed in S23); top 1 pin in every corner, `u_part3/uni_data[94]` at 0.3349 ns at SS (S25) | S27, S25 |
| A buffer or pad at every port | every port that switches | passes at both levels | S27, S25 |
| Router markers, DRC, LVS | none beyond a stock block's | partition no marker, drc and lvs pass (S27; E22 had 1 M3 marker in S23); top 2 M3 markers at the uniform macros' north band, drc and lvs pass (S25) | S27, S25 |
| Static IR drop | 0.5% partition, 2.0% top, 2.5% summed | partition 0.465% VSS, 0.355% VDD (S27; E22: 0.468% and 0.556%, S23); top 1.553% VSS, 1.262% VDD (S25, with E22's views); summed on E22 and E23 2.021% VSS, 1.818% VDD | S27, S25, `make targets` on S23 and S25 |
| Partition power, workload | estimate | 75.6 mW at TT | S27 |
| Block power, workload | estimate | 327.4 mW at TT, each partition counted at its own 75.5 mW (S23) | S25 |
| Partition register clock insertion | as low as the tree allows | 137.4 ps (register file read clocks) to 403.1 ps at SS; mean register arrival 344.7 ps (S8); 297.9 ps of latency in E18's views | E7, S8, E18 |
| Throughput, two-source pairs in distinct banks | 1,000 pairs per 1,000 cycles | 1,000 | bench `workload`, S23 and the top's function run on 4480557 |
| Throughput, balanced banks | 1,000 pairs per 1,000 cycles | 1,000 | bench `balanced`, S23 and the top's function run on 4480557 |
| Pair to operands, no conflict | at most 7 cycles | 7 (5 without a shuffled pair ahead) | bench, all runs, S23 |
| Shuffled operands | at most 9 cycles | 8 | bench, all runs, S23 |
| Write-back to readable | at most 4 cycles | 4 | bench, all runs, S23 |
| Per-bank grant among all waiting requests | one cycle | one cycle (assertion in `oc_bank_sched`, no failure in any run) | bench, S23 |
| Partition utilization at floorplan | 48% | 47.9% cells and macros after the synthesis buffers are removed (135 x 114.21 um) | `make targets` on E22 |
| Partition outline | at most 16,000 um2 | 15,418 um2 | S23 (goals) |
| SLVT share of cells | at most 28% | 11.9% partition, 4.2% top, 10.7% of both levels | `make targets` on E22 and E23 |
| Partition cells (synthesis) | lock plans 48,000 | 37,547 | S23 |
| Top cells (synthesis, partitions as black boxes) | lock plans 34,000 | 13,026 | T3 |
| Uncertainty setup 30 ps, hold 8 ps | in every SDC | in every SDC | |

Latency and throughput figures are the largest seen in the bench's runs,
measured at the ports. Flow figures (global route, extracted after repair)
come from the flow's own reports; sign-off figures from `signoff run`.
Figures on paths through the register files and uniform memories rest on
their typical-only models and are estimates.

## Status

Closed: the specification, plan and design review; the reference model, the
RTL of both levels and the bench (all twelve runs pass at both levels);
sizing at five collector entries; constraints by level and mode; the flow of
both levels to GDS with a repair stage and a fix stage on each routed
database; a buffer at every port; the uniform memories' inputs from `clk`
registers alone and the uniform write word copied at its request edge, with
`make reset-sim` failing on the earlier RTL and passing on the current one;
the partition's floorplan at 48% utilization (47.9%, `make targets` on
E22); whole sign-off runs of both levels of the current RTL (S23 on E22,
S25 on E23, S27 on F6), in which DRC, LVS, crossings and power pass, and
at the partition of F6 also routing, clocks and its static drop share; the scan shift and four-state simulations of E22 and E23 (8 and 38
chains) and of F6 (8 chains); CI.

Open, each with its cause in `signoff/pending` and the records in `runs/`:

- Setup at the partition, -23.1 ps at SS on 18 endpoints (S27 on F6): the
  exchange return tags into the output registers (budget 360 ps), then the
  crossbar's arrival match registers and the exchange outputs. The repair
  stage's estimate was -3.6 ps, its detailed route left -42.9 ps, and the
  fix stage's flavour swaps took that to -23.2 ps.
- Setup at the partition of F8, -8.8 ps at SS on one endpoint (S29). The
  slew pins of S27 are gone in S29.
- The top of F7 against F6's views (S28): setup -54.6 ps at SS on the
  exchange return into `u_part3`, port skew 63.8 ps at SS on 233 port
  registers, one slew pin (`u_part3/uni_data[70]`, 0.3225 ns) and five
  router markers at u_sram0's north and east edges. The top is still to be
  repaired against F8's views, and the flat run, `make targets`, the
  hand-off views and pictures are still to run on the new layouts.
- The top against F6's views: GT11 reached global route (-145.0 ps at SS,
  -31.5 ps of hold at FF, overflow 0, before repair), and DT11 routed it in detail with no router marker; its
  repair, fix and finish stages and its sign-off are still to run, and so
  are the flat run, `make targets` and the hand-off views on the new
  layout.
- The top of E23 (S25): setup -17.8 ps at SS on a hold select into
  `u_part0` (three SLVT repeaters over about 220 ps of wire) and the
  exchange return into `u_part3`, port skew 53.8 ps at
  `u_ldret_station1/out_valid`, one slew pin (`u_part3/uni_data[94]`,
  0.3349 ns at SS), two M3 router markers at the uniform macros' north band,
  and the flat run's -16.4 ps across the boundary (FL11).
- Release 1.0: no `make signoff` from a clean checkout has been run, and
  nothing is signed off.

The changes that led here, with their figures before and after, are in the
run records under `runs/` and in the commit messages.

RTL freeze: the RTL of commit f387b90 was frozen. It has changed four times
since, each for a reason named in its commit: the assertions start at the
first reset (992d695, netlist simulations of S1 and S2), each 64-bit group of
a load-return station has its own clock gate (b01ce3e, the top's clock tree
stage CT2), the assertions wait until the reset pipeline has filled
(3e871a8, a random start of the bench), and no reset reaches a uniform
memory's pins between `clk` edges or changes a uniform write's word at its
request edge (4480557, reset crossings). 3e871a8 leaves the synthesized
partition netlist unchanged (same md5), and 4480557 changes modules of the
top level only.

Measured at floorplan, after scan insertion (the floorplan logs of
the partition's P5 and the top's T4 runs):

| Level | Cells | Cell area | Macro area | Outline |
| --- | --- | --- | --- | --- |
| khiva_part | 37,546 | 5,367 um2 | 2,247 um2 (8 register files) | 135.0 x 117.72 um, 15,892 um2, 47.9% cells and macros |
| khiva_oc | 13,020 | 2,299 um2 | 64,973 um2 (4 partitions, 2 uniform memories) | 580.0 x 232.2 um, 134,676 um2, 2.50:1 |

The partition's width is set by its macro row and north pins, and its height
by 48% utilization. The top's width is the partition row (4 x 135 um and
five 8 um channels), and its height follows from 2.5:1.

Known weaknesses:

- Seven mutants survived the bench in the sign-off mutants check at commit
  992d695 (four at the top, three in the partition). Two of them are now
  caught, and five still survive. Each was worked through cycle by cycle
  from the interface specification and the RTL, not proved equivalent. Edges
  are counted from the first rising edge of `clk` after `rst_n` falls as
  edge 1.
  - The partition's registered reset `rst_n_q` held inactive (top 93,
    partition 98) lets the dispatch station take one more dispatch after
    `rst_n` falls, so `opd_data` loads again at edge 4 while `opd_valid` is
    low. The unchanged design loads it only for a delivery, and at edges 1
    to 3 for the dispatches already under way. The bench therefore requires
    `opd_data` to hold in every cycle without a delivery from edge 4 on, and
    the runs `reset_core`, `reset_cross`, `ldret` and `mixed` fail on both
    mutants.
  - The first result-valid bit of partition 0's result registers stuck at 1
    (top 14) keeps the clock gate of the registers beside the banks open, so
    they reload from the north registers on every edge. The north registers
    also load on a result that arrives while the partition is in reset, and
    only then do the two designs hold different values. Every bank write and
    hold-register load follows a result that the top logic took, and the top
    logic takes results only on edges where the partition is out of reset
    too, so in both designs that result has reloaded the registers on the
    edge after its arrival. Only the write data and mask at the register
    files' pins differ, in cycles without a write.
  - Without its clear, the ready flag synchronizer's output flop (top 19)
    falls at the first `pclk` edge after the ready flag falls instead of at
    once. The ready flag falls at edge 3, and the core reset synchronizer
    holds `CORE_READY` low from the fall of `rst_n` until the second `pclk`
    edge after `rst_n` rises. Because `rst_n` is low for at least 2 ns, the
    late fall comes at that edge at the latest, so `CORE_READY` is the same
    in every cycle.
  - A bank's read-command valid bit without its reset (partition 102 and
    104) clears at edge 4 instead of edge 3, so the register file is read
    once more at edge 4. The bank's read-valid bit keeps its reset, so the
    read is never tagged, and the arrival match it sets lasts until edge 5,
    while the dispatch station is held in reset and the output registers do
    not load. Every later use of the bank's read data follows a new read.
  - With the capture condition of `command_write` inverted (top 102 in the
    current draw), the register follows `apb_write` on every `pclk` edge
    except the one where the request rises. The `clk` side reads it only
    when it starts a command, within three `clk` cycles of that rise. The
    mutant has loaded `apb_write` on the transfer's setup edge, where
    `apb_enable` is low, and APB holds `apb_write` stable from then until
    completion, so the command started is the same.
  The exchange-tag survivor of the earlier draw (commit 691a324) is no
  longer drawn. The one stuck tag bit that the bench misses there (bit 2 of
  the return source held at 0) cannot be seen, because the exchange returns
  only to sources 0 and 3. A side-by-side simulation of each of the five
  survivors against the unchanged design compared every output once a cycle
  of its clock and found no difference. At the top it covered the twelve
  runs and seeds 13 to 32 of the runs `apb`, `reset_core`, `reset_apb`,
  `reset_cross`, `ldret` and `mixed`, and in the partition seeds 1 to 32 of
  the five reset and load-return runs and the other runs once. It used the
  sign-off command's generated mutants and is not part of the repository.
  Both bench configurations already hold twelve runs, the most that the
  sign-off command takes, so any later test must go inside an existing run.
- The bench's ALU counted pairs with neither slot valid in the warp
  scheduler's limit of k+1 destinations in one bank in any k consecutive
  pairs until commit 84f46d2. Such a pair is accepted but never delivered,
  and its `writeback` test failed at seed 14 with "bench broke the
  write-back rule" (six results in bank 0 at edges 2284 to 2287, behind an
  empty pair accepted at edge 2275). The bench now leaves them out, and the
  write-back section of the interface specification counts delivered
  pairs.
- The partition is about 37,500 cells at synthesis, against the estimate
  of 24,000, because of the crossbar into the entry storage; that crossbar
  takes most of the partition's routing (47.9% of the global route's
  capacity in G21, 61.1% before its synthesis buffers were removed).
- The top's clock tree and routing use the partition's views from its
  clock tree stage, not from the routed partition; GT4 was balanced to
  297.3 ps of partition latency at SS and 200.2 ps at FF, and the routed
  partition's views of E3 give 295.9 and 190.3 ps.
- The top's flow sessions leave `scan_en` free, so its paths into the APB
  registers can show as setup misses there; the sign-off modes hold it by
  case analysis.
- The repair stage routes the whole level again, which costs the partition
  most of the setup that its repair reaches (+1.4 ps estimated, -43.5 ps
  extracted after routing, E3). Keeping the untouched wires and routing
  only the changed nets ran out of memory in the detailed route's first
  pass (E3b, E3c: about 0.75 GB for each percent of the pass at four
  threads, and 14.5 GB early in the first pass of F1, where 299 nets were
  to be routed again), so no repair round routes only what it changes.
  The fix stage after it therefore only swaps threshold voltage flavours,
  which leaves every wire as it is (F6 on E24: -42.9 to -23.2 ps at SS)
  but cannot mend a path whose cells are already SLVT or whose delay is in
  its wires, such as the top's worst path on E23 (F3).
- The flat run (FL2) counts 248 pins over the slew limit at SS and 121 at
  FF across both levels, which it reports but does not judge; the two
  sign-off runs judge each level's own pins (2 and 212 at SS).
- The top's flow repairs against the partition's views, which give each
  partition's registers a mean clock latency of 295.9 ps at SS; in the flat
  run the partitions' own registers average 308.5 to 311.1 ps from their
  clock pins, 12.6 to 15.2 ps more.

- In the separate checkout of this series, `make part-final
  part-abstract` started again from synthesis twice and once from the
  resize stage, although every stage's stamp matched its inputs by md5sum.
  The first time, the rebuilt netlist and floorplan were identical to the
  old ones (same md5) and the run was stopped in global placement. A make
  with one stage's file as its goal (`make build/khiva_part/9_fix.odb`)
  rebuilt only that stage. The cause was not found, so the rule that a
  stage reruns only when the content of its inputs changes is not assured
  for every goal.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `oc_pkg.sv` holds the sizes |
| `models/` | behavioural models of the two SRAM macros under their LEF pin names |
| `tb/` | reference model and self-checking top-level bench |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the floorplan check and the flow's path report |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | the plan, the interface specification, the design review, the integration notes, the partition budgets, the north-edge pin order and the bus plan |
| `runs/` | table of runs, run records, layout pictures |
| `tests/cases/` | inputs that the project's own checks use |

## Building

`make place` builds both levels from the RTL to detailed placement under
`build/`. `make part-final` and `make top-final` continue each level through
the clock tree, global and detailed routing to the final database, SPEF and
GDS. `make handoff` writes the views for chip integration under
`build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlists with scan,
SPEF, and SDC in `func` and `shift`, for both levels, with a README that
names their sources). Views that rest on the register files' and uniform
memories' typical-only models give estimates. `make signoff` does all of
that and then runs `signoff` on the partition and the top and the project's
own checks below. A stage reruns only
when the content of its inputs changes (with one exception seen, under
Known weaknesses). `THREADS` sets the thread count of
the placement stages and `ROUTE_THREADS` that of the clock tree and routing
stages (both 8 by default), and runs repeat exactly at a fixed count.

The top is floorplanned and placed with the partition's views written from
its placed database. A top make started beside the partition's own make
takes `PART_GIVEN=1`, which leaves the partition's rules out, so that the two
never check or rebuild the same partition stage. Its clock tree and routing use the views written from
the partition's clock tree stage, so that the top is built while the
partition is routed. The top's repair stage (`make top-eco`), its finish and
its sign-off use the views written from the routed partition. Each level has
a repair stage on its routed database (`make part-eco`, `make top-eco`): it
extracts the routed wires and estimates from placement the nets that it
changes, replaces the slew repair chains on the register files' write mask
pins by one buffer for every eight pins and the repeater chains on selects
within the setup margin by one buffer for every 24 loads, gives a distant
register clock pin with a slow edge a leaf buffer of its own, a group of
clock loads far from their driver a buffer at their centre and the port
registers clocked more than 40 ps before their clock's mean a shared clock
buffer, repairs slew, load, setup and hold, and legalizes only the new and
resized cells. The partition then keeps the routing stage's guides and
gives new ones only to the nets that changed; the top is routed globally
again, with layer resistance weighed for the most critical nets and its
clock nets held to M4 and M5, since its detailed route among kept guides
did not converge (E16), and repairs once more on the global route's wires
(`flow/top_reroute.tcl`). Every wire is routed again in detail (records E2,
E3, X9, E15 and E18 in `runs/`). A fix stage on the repaired database
(`make part-fix`, `make top-fix`, `flow/eco_fix.tcl`) then extracts the
wires again and, where a setup, slew or load check still misses, swaps
the combinational cells on the failing paths, and the drivers of pins over
a limit, to SLVT, and takes back a swap on a path that then misses hold.
The kit's flavours of a cell have the same outline and pins, so no wire
changes and the extracted wires stay valid; the stage stops if a cell
changes otherwise or a net loses its wires. With nothing to repair it
passes the database on unchanged. The routed partition's views and the top's
hand-off views have their input setup and hold checks timed again with the
derates, as tables of the input transition (`flow/view_checks.tcl`),
because `write_timing_model` leaves the derates and the input slew out of
them. The partition's register file straps are a stage of their
own between its clock tree and its global route. The LEFs of the placed
and the routed partition must be identical, and the build stops if they are
not.

## Tests

The test command, which CI runs, is

    bash .ci/run

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the reset simulation (`make reset-sim`), the partition's flow through
global placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), a case that plants each of those four faults and
requires the checks to catch it, the floorplan check on the placed partition
and on two cases that must fail (one macro lifted off the south edge, one
pin moved under a supply strap), and
`signoff run --early` at both levels. At the top, the early run has no
partition views in CI, so paths into the partitions are not judged there (its
notes say so). The function checks and the flow steps run as two groups side
by side, each step printing its time, and the run ends with a line
`ci: N passed, N failed, T s` (1,150 s on a clean clone of b9d6e09, beside the top's detailed route).

## The project's own checks

`signoff` does not trace scan chains, simulate the netlists in four states,
time the two levels flat, or judge every target of the specification. These
checks do, and `make signoff` runs them after the two `signoff` runs. Each
exits non-zero on a failure, and each has bad inputs in `tests/cases/` that
it must reject.

| Command | Checks | Bad inputs |
| --- | --- | --- |
| `make scan-sim` | traces every chain of both levels in the database (at most 1,000 flops, one clock and edge, no flop left out), then shifts a pattern through every chain in Verilator at the 10 ns shift period and requires it at `scan_out` after exactly the traced length and inversion; asserts that `scan_en` is steady for 10 shift cycles around each change, the condition under which the flow's multicycle on `scan_en` holds | `make sim-cases` |
| `make reset-sim` | Verilator simulation of the top's RTL in which `rst_n` falls between `clk` edges while a uniform write is granted, and the address and data registers are forced to 0 just after the `pclk` edge where the uniform write's request rises while `presetn` falls; each uniform memory's enable, write, address and data may change only at a `clk` rise, and the addressed word must come out old or new with the other 511 unchanged. It looks inside the design, which the sign-off bench may not | fails on the RTL of bdeecea (run record D5) |
| `make four-state` | Icarus simulation of each level's netlist with minimum-length resets and a little traffic; no control output may be X or Z after reset | `make sim-cases` |
| `make flat-timing` | both levels' final netlists and SPEF from the `signoff` runs in one `sta` session a corner and mode, the partitions by `read_spef -path`; worst setup and hold inside a partition, inside the top and across the boundary, and each long bus's slack | `make flat-cases` |
| `make targets` | partition utilization, plain channels, SLVT share, the sum of both levels' IR drops and the flat clock spread | `make targets-cases` |
| `make pin-order` | writes the north pin table into `doc/` from the top database; fails on a north port that is missing or off the north edge, or on two pins overlapping on one layer | `make pin-order-cases` |
| `make bus-plan` | writes the bus table into `doc/` from the flat run and both databases; fails on a missing input or a bus without a slack figure | `make bus-plan-cases` |

The simulations use the kit's RVT models for every flavour and no delays
beyond 10 ps on each flop output, so timing in shift mode is left to STA.
`make flat-estimated` runs the flat timing on the placed databases with
estimated parasitics and ideal clocks, for work on the scripts only.

## Tools

The project needs the tools installed on the chip machine image: `signoff`
(the sign-off command, configured in `signoff/`), Yosys with `read_slang`,
OpenROAD and its `sta`, Verilator, Icarus Verilog, KLayout, tcllib (its
`json` package), GNU make and `taskset`, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.
