E25 to S28: the top repaired against F6's views, and select trees behind a single repeater
==========================================================================================

This series repairs, fixes and finishes the top of DT11 against the routed
views of F6, runs its whole sign-off, and routes the partition's repair
stage again with a wider select tree rule. The top ran in ``build/`` at
commit 899cc2a. The partition ran in a separate checkout of the same flow
with its own build folder, started from a copy of D6c's stages, so that
``build/`` kept F6 for the top's sign-off. Every stage ran at eight threads.

Top repair, fix and finish (E25, F7)
------------------------------------

The repair stage on DT11 read -117.3 ps at SS and -33.4 ps of hold at FF
on the routed wires, and repaired to -11.6 ps and +30.0 ps on its
estimates (7,280 cells added, 428 resized, 360 removed, 20 select trees).
After the full reroute its second repair on the global route's wires read
+6.5 ps at SS and +20.0 ps at FF, with 1,144 more cells. The detailed
route took 2 h 32 min (peak 25.4 GB) and left 5 markers::

  violations per iteration: 12456 3212 2517 424 198 145 120 58 57 57 29 24 24 5 5 5 5
  [INFO FLW-0081] eco: 5 router markers after routing again

Four are M3 spacing between a wire and the floorplan's keep-out band along
u_sram0's north edge (y = 100.952 um, at x = 264.9, 267.5, 274.5 and
275.1 um, nets net33033, net38478 and net16052), and one is M3 spacing to
u_sram0 itself at its east edge (278.08 um, net u_exchange/net25586). E23
had two of the first kind.

On the extracted wires the fix stage (F7) read -65.1 ps at SS on two
endpoints, swapped three cells to SLVT and left -54.6 ps (TNS -86.8 ps),
hold +16.6 ps at FF, and one pin over the slew limit
(``u_part3/uni_data[70]``, 322.5 ps against 320 ps, 331.3 ps before the
swap)::

  routed   ss setup -65.1 ps  ff hold 16.6 ps  setup tns -97.4 ps
  round 1  ss setup -54.6 ps  ff hold 16.6 ps  setup tns -86.8 ps
  round 1  slew 1  capacitance 0  setup endpoints 2  hold endpoints 0

Both endpoints are the exchange return into ``u_part3``
(``xchg_ret_entry[0]`` -54.6 ps, ``[2]`` -32.2 ps). The launching
registers in ``u_exchange`` are clocked at 580 ps, and the net runs from
x = 242 um east to the pin at the centre of ``u_part3``'s south edge
(x = 503.5 um) through two BUFx24: 171.7 ps to the second one over 127 um
and 41.1 ps over the last 135 um, with 131.9 ps of slew at the pin. The
repair's wire length limit of 200 um leaves such stretches unbuffered, and
its second repair read the path as met on the global route's wires.

Top sign-off (S28)
------------------

S28 is ``signoff run signoff/khiva_oc.toml --record -j 8`` on F7, against
F6's views, beside the partition's runs below::

  PASS  drc          3 of 3 items passed, 5908 s
  PASS  lvs          7 of 7 items passed, 2505 s
  PASS  ir           2 of 2 items passed, 5540 s
  OPEN  electrical   11 of 13 items passed, 5948 s
        fail slew/func/SS: 1 pins over; worst u_part3/uni_data[70] 0.3225 ns (at most 0.32)
  OPEN  slack        41 of 42 items passed, 5949 s
        fail setup/func/SS: -0.054562 ns (at least 0), u_exchange/ret_entry[0]$_DFF_P_/QN to u_part3/xchg_ret_entry[0]; 2 of 10956 endpoints miss
  OPEN  clocks       15 of 16 items passed, 8635 s
        fail port_skew/func/SS/clk: 0.063843 ns (at most 0.05), u_issue/issue_pair[93]$_DFF_P_/CLK at 0.4823, mean 0.5461; 233 of 1220 port registers over
  OPEN  routing      4 of 6 items passed, 9242 s
  SIGNOFF OPEN khiva_oc (not signed off): 24 passed; open: routing, slack, clocks, electrical, levels

DRC, LVS, crossings, power (327.7 mW at TT) and the static drop pass. The
setup miss and the slew pin are those of F7. The four M3 markers and the
M4 marker are the repair stage's own. Port skew is new: 233 of the 1,220
port registers are over 50 ps from the mean at SS, the worst the issue
stage's ``issue_pair[93]`` 63.8 ps early (S25: one register, 53.8 ps). It
was not traced in this series. ``levels`` is open because the partition's
run in ``build/`` is S27. Each open check is in ``signoff/pending``.

Partition select trees (E26, F8)
--------------------------------

In S27 every one of the partition's 46 slew pins lay on one of three nets,
``u_xbar/net15284`` to ``net15286``. Each is driven by a BUFx16f that the
repair stage's slew repair added (``wire15292`` to ``wire15294``) and
carries 50 to 54 loads over about 56 um. Their roots are three decoded
selects of 128 loads each (``u_xbar/_31997_``, ``_32001_``, ``_32007_``),
which on D6c's wires stood behind one repeater with 455 to 492 ps of slew.
The repair stage rebuilt a select tree only behind a chain of two or more
repeaters, so these were left to the slew repair, which sized its buffers
on estimated wires. The worst setup path of S27 also ran through such a
net, 63 loads behind ``u_operand_out/rebuffer7505`` (124.9 ps from the
repeater to one OR3x1 output, most of it wire).

The select tree rule now takes a single repeater as a chain, and also takes
a tree whose loads see over 250 ps of slew on the routed wires, whatever its
slack. On D6c it finds 125 roots instead of 113 and adds 834 group buffers
instead of 756; the twelve new roots include the three selects and
``rebuffer7505``. E26 is the repair stage on D6c with that rule, in the
separate checkout::

  repaired ss setup -3.0 ps  hold 32.0 ps
  violations per iteration: 32094 8826 8361 550 144 110 55 20 20 0
  [INFO DRT-0267] cpu time = 10:55:38, elapsed time = 01:35:29, ..., peak = 20992.27 (MB)

F8, the fix stage on E26, found no pin over a limit on the extracted wires
and took setup from -56.3 ps on 4 endpoints to -8.9 ps on one with 7
flavour swaps::

  routed   ss setup -56.3 ps  ff hold 8.7 ps  setup tns -147.5 ps
  routed   slew 0  capacitance 0  setup endpoints 4  hold endpoints 0
  round 1  ss setup -8.9 ps  ff hold 8.7 ps  setup tns -8.9 ps

The routed views' LEF is the same as the placed one, so the top's
floorplan stands, but the top has not been repaired against F8's views.

S29 is ``signoff run signoff/khiva_part.toml --record -j 6`` on F8, in the
separate checkout, in 32 minutes::

  FAIL  electrical   13 of 14 items passed, 856 s
        fail pending/*: nothing fails under the pending row khiva_part:electrical: remove the row
  OPEN  slack        35 of 36 items passed, 857 s
        fail setup/func/SS: -0.008778 ns (at least 0), xchg_ret_entry[0] to u_operand_out/opd_data[480]$_DFF_P_/D; 1 of 13186 endpoints miss
  SIGNOFF FAIL khiva_part (not signed off): 26 passed; failed: electrical; open: slack

No pin is over a limit, so the pending row for slew is removed, and setup
misses by 8.8 ps on one endpoint. DRC, LVS, routing, clocks, the static
drop share and hold (+8.7 ps at FF) pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - S27 (F6)
     - S29 (F8)
   * - Setup at SS
     - -23.1 ps, 18 endpoints
     - -8.8 ps, 1 endpoint
   * - Hold at FF
     - +11.8 ps
     - +8.7 ps
   * - Slew pins at SS, FF
     - 26, 46
     - 0, 0
   * - Power at TT
     - 75.55 mW
     - 75.58 mW

Not run in this series: the top's repair against F8's views, the flat run
and ``make targets`` on F7 and F8, the hand-off views, the pictures, and
the scan and four-state simulations of F7 and F8. F8 and its runs lie in
the separate checkout's build folder, and ``build/`` holds F6 and F7.
