E1: the top's repair stage with the routed partition's views, stopped
====================================================================

E1 ran ``flow/eco.tcl`` at commit 43b1881 and eight threads on the top's
routed database of DT1, with the views written from the routed partition
(D2). It was started by hand with the environment that ``make top-eco``
gives, because the committed detailed route script (sixteen iterations)
would otherwise have routed the top again first. It ran beside both full
sign-off runs and was stopped 45 minutes in, during the first pass of its
detailed route, to leave the machine's memory and cores to the sign-off run
of the top.

The routed partition's views move the top's worst setup from -337.5 ps
(DT1 with the clock tree stage's views) to -596.4 ps, on paths that the
partition's arcs carry from its crowded read data (D2 and S1). The repair
could not move those, and it took 24 ns off the setup TNS and cleared hold:

::

  routed   ss setup -596.4 ps  hold -155.4 ps
  routed   ff setup -512.5 ps  hold -140.4 ps
  routed   setup tns -64922.2 ps
  cells added 6179, resized 680, removed 0
  repaired ss setup -596.4 ps  hold 10.1 ps
  repaired ff setup -512.5 ps  hold 10.0 ps
  repaired setup tns -40708.6 ps
  [INFO RSZ-0038] Inserted 935 buffers in 780 nets.
  [INFO RSZ-0032] Inserted 5239 hold buffers.
  [INFO FLW-0082] eco: 0 clock nets and 33982 signal nets to route again

The global route of every signal net took under five minutes with no
overflow (1,048,377 um). The detailed route's first pass reached 80% in
21 minutes with 81,265 markers, where DT1's first pass ended with 12,502.
The extra markers were not located. The stage keeps the clock tree's wires,
and the 6,179 new cells stand among them, which is one possible cause.

Not done: the rest of the detailed route, the finish and any sign-off of
the repaired top. The top's sign-off run (S2) is on DT1's final database.
