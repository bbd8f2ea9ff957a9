Run 17: M5 spacing faults at the engines' south pins
====================================================

Run 17 is the committed flow of commit ``ac4adf2`` rebuilt from a clean
folder at 8 threads. Its top's router leaves 12 M5 spacing faults, three at
the south pins of each engine, in both ``route_drc.rpt`` and
``eco_route_drc.rpt``::

  violation type: Metal Spacing
	srcs: net:_018834_ inst:u_engine0
	bbox = (167.6880, 172.8000) - (167.7120, 172.8840) on Layer M5

  Violations left: 12 Metal Spacing on M5.
    2 at ( 169.99 172.80 ) - ( 171.22 172.88 ): pins or wires hemmed in by obstructions or supply wires

In engine 0 they sit beside ``ar_wr_data[21]``, ``wb_data[91]`` and
``ar_wr_data[101]`` (pins at x = 153.888, 156.192 and 157.344 um in the
engine). Run 16 had them beside ``wb_data[239]``, ``wb_data[91]`` and
``ar_wr_data[95]``, and run 13's one fault per engine has the same box as
run 17's at ``ar_wr_data[101]``.

Cause
-----

Each marker is 24 nm wide and as tall as the pin (84 nm), on one side of
it. The engine's own layout has no M5 there. The nearest shapes are the
neighbouring pins 72 nm away, and sign-off's deck found nothing. In the
abstract, however, the writer merges the edge band's M5 into large blocks
over the pin rows (one of them runs from 150.72 to 167.544 um at 0.052 to
0.661 um, over 111 south pins), and these join the north band
through the closed interior.

We checked the router's view with its checker alone
(``detailed_route -check_only``) on a small top that holds one engine and
the top's wires near engine 0's south edge:

.. list-table::
   :header-rows: 1

   * - case
     - M5 spacing faults
   * - run 17's abstract and run 17's wires
     - 3, the same boxes as in the top
   * - a straight M5 wire onto each of the 651 south pins
     - 3, at the same pins
   * - the band's M5 replaced by one rectangle over the whole width
     - 3, at the same pins
   * - the north band's shape that ends at 153.864 um moved to end at
       153.816 um, or removed
     - 0
   * - that shape ending anywhere from 153.830 to 153.876 um
     - 1, at ``ar_wr_data[21]``
   * - a gap cut into the closed interior at 153.864 to 153.940 um,
       1.6 to 18.5 um up, with that shape removed
     - 2, both sides of ``ar_wr_data[21]``
   * - one pin moved over every M5 track of the south edge
     - 94 positions away from the supply straps, each with an obstruction
       edge 24 nm from the pin's side

These checks fit one reading. The router accepts an obstruction over a
pin, and checks the pin with its wire against each largest rectangle of the
obstruction that does not overlap the pin. Where the merged M5 has a
vertical edge less than 72 nm beside a south pin, anywhere up the engine,
the rectangle bounded by that edge reaches down to the pin and is wider
than 25 nm, so the M5 spacing table asks for 72 nm where there are 24. In
run 17 the edges belong to shapes of the north band at x = 153.864, 156.168 and
157.392 um, and in run 16 to shapes at 145.800, 156.240 and 156.744 um. No
way into such a pin avoids the fault, which is why closing M6 over the pin
rows (commit ``ddfa168``) left it.

Fix
---

The abstract now closes M5 along the north and south bands as well
(commit ``e5f6c20``), from 1 um inside the west edge to 1 um inside the
east edge and 1 um deep. The band's M5 is one rectangle there, every pin
lies inside it, and no edge comes within 72 nm of a pin. Both bands must
be closed, because the edges come from the north band (the third case
above). The top still enters each pin in M5 from
outside, as before, since the merged shapes already covered the pin rows.
The engine's layout is unchanged, and so are its timing views (the same
files as run 17's).

A changed abstract reaches the top's router only through a rebuild from
the top's floorplan, because each stage reads the database of the last,
which keeps the engine master of the floorplan stage. The make rules
rebuild every top stage when the views change, so a full build does this.
To keep run 17's placement, the attempts below that say so were routed
from run 17's global route with the engines swapped to a copy of the new
abstract under another name, in a scratch copy of the flow's scripts.

Attempts
--------

All at 4 threads, on the engine and top of run 17.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - band shapes kept unmerged (the writer's bloat factor 0), top rerun
       from global route through make
     - 12 faults at the same places, because the database still held the
       old engine master
   * - the same abstract, top rebuilt from its floorplan
     - no fault at the engines, but the 4-thread placement differs from
       run 17's and left 478 faults in the spine (231 M6 shorts over the
       SRAM band) after 9 iterations and 552 s, when it was stopped
   * - the same abstract, run 17's placement, engines swapped
     - 0 faults after routing and after the ECO. Rejected: the top's router
       then put 3 V3 and 15 V4 cuts closer than 34 nm to the engine's own
       cuts in the band (least 30.0 and 33.9 nm), which the abstract does
       not show. Run 17's least is 72 nm.
   * - M5 closed along the bands to the corners, run 17's placement,
       engines swapped
     - 6 faults after routing (the ECO was not run): M4 beside the west
       scan pins at the band's top edge, and M5 between the top's supply
       wires and the closure at the east edge
   * - M5 closed along the bands short of the corners (committed), run
       17's placement, engines swapped
     - 0 faults after routing and after the ECO (below)
   * - the committed flow, top rebuilt from its floorplan through make
     - 0 faults after routing and after the ECO (below)

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 17 (8 threads)
     - old abstract, routed again from global route
     - new abstract, run 17's placement
     - new abstract, top rebuilt from its floorplan
   * - router faults after routing / after the ECO
     - 12 / 12
     - 12 / 12
     - 0 / 0
     - 0 / 0
   * - setup at SS after the ECO, WNS / TNS (ps)
     - -21.3 / -2,165.2
     - -21.3 / -2,165.2
     - -19.2 / -1,723.7
     - -10.9 / -236.2
   * - hold at FF after the ECO, WNS / TNS (ps)
     - -2.1 / -31.1
     - -2.1 / -31.1
     - -1.8 / -18.7
     - -5.2 / -335.1
   * - detailed routing stage time
     - 73 s (8 threads)
     - 129 s
     - 111 s
     - 92 s

The timing figures are the flow's own (``reports/11_eco_timing.rpt``). In
every column the worst setup and hold ends are the engines' pixel pins,
which ``dbf_cluster:slack`` already lists (setup at
``u_engine1/pix_data[196]`` in run 17, ``u_engine2/pix_data[196]`` on run
17's placement with the new abstract and ``u_engine0/pix_data[148]`` in the
rebuilt top). On run 17's own placement the new abstract moves the worst
setup by 2.1 ps and the worst hold by 0.3 ps, both for the better. The
rebuilt top was placed anew (its global placement also differs from that of
the 4-thread rebuild with the unmerged abstract), so its figures carry a new
placement and clock tree as well. Among its 20 worst setup ends one is off
the pixel pins, ``u_above_store.gen_pair[7].u_stage.macro_addr[8]`` at
-9.1 ps, and its hold misses by 5.2 ps at ``u_engine1/pix_data[85]``
(run 17: 2.1 ps). On run 17's placement
the top's cuts in the engines' bands stay at least 72 nm (V3) and 170 nm
(V4) from the engine's own cuts, against 72 nm in run 17, and the top's
wires enter the bands about as often as in run 17 (69 M4 wires, against
70).

The flow gate on the rebuilt top passed in every mode. Its drc item read 0
violations in ``eco_route_drc.rpt``, and its slack item took setup -10.9 ps
and hold -5.2 ps as listed under ``flow_slack_dbf_cluster``. The row
``flow_drc_dbf_cluster`` therefore leaves the pending list.

Not run: the committed flow at the project's 8 threads, and sign-off on a
layout routed with the new abstract, its drc check included.
